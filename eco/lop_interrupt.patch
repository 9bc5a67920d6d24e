diff --git a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
index 3163595..91eef54 100644
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -65,6 +65,11 @@ module ahb_regs (
   localparam logic [3:0] CHANNEL_AIS = 4'h3;
   localparam logic [3:0] CHANNEL_TX_AIS = 4'h4;
   localparam logic [3:0] CHANNEL_ALARM_LATCH = 4'h5;
+  localparam logic [3:0] CHANNEL_LOP_LATCH = 4'h6;
+  localparam logic [3:0] CHANNEL_ALARM_ENABLE = 4'h7;
+
+  // ALARM_ENABLE kept as {LOP_LATCH enable, ALARM_LATCH enables}
+  localparam logic [5:0] ALARM_ENABLE_RESET = 6'b01_1111;
 
   // configuration kept as {margin, threshold, filter_shift, concat_16c, concat_4c, bmp, enable}
   // verilator lint_off UNUSEDSIGNAL
@@ -124,6 +129,8 @@ module ahb_regs (
 
   logic [3:0]  cfg_select;
   logic [3:0]  latch_select;
+  logic [3:0]  lop_latch_select;
+  logic [3:0]  enable_select;
   logic        write_ctrl;
   logic        write_irq_status;
   logic        write_irq_enable;
@@ -139,6 +146,9 @@ module ahb_regs (
   logic [15:0]  tx_ais [4];
   logic [4:0]   alarm_previous [4];
   logic [4:0]   alarm_latch [4];
+  logic [15:0]  lop_previous [4];
+  logic [15:0]  lop_latch [4];
+  logic [5:0]   alarm_enable [4];
   logic [19:0]  config_register [4];
 
   // address phase
@@ -366,6 +376,8 @@ module ahb_regs (
     for (int k = 0; k < 4; k++) begin
       cfg_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_CFG;
       latch_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_ALARM_LATCH;
+      lop_latch_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_LOP_LATCH;
+      enable_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_ALARM_ENABLE;
     end
   end
 
@@ -381,6 +393,9 @@ module ahb_regs (
       for (int k = 0; k < 4; k++) begin
         alarm_previous[k] <= 5'd0;
         alarm_latch[k] <= 5'd0;
+        lop_previous[k] <= 16'd0;
+        lop_latch[k] <= 16'd0;
+        alarm_enable[k] <= ALARM_ENABLE_RESET;
       end
     end else begin
       if (write_irq_enable) begin
@@ -393,6 +408,11 @@ module ahb_regs (
       for (int k = 0; k < 4; k++) begin
         alarm_previous[k] <= alarm[k];
         alarm_latch[k] <= (alarm[k] & ~alarm_previous[k]) | (alarm_latch[k] & ~(latch_select[k] ? ahb_hwdata[4:0] : 5'd0));
+        lop_previous[k] <= lop[k];
+        lop_latch[k] <= (lop[k] & ~lop_previous[k]) | (lop_latch[k] & ~(lop_latch_select[k] ? ahb_hwdata[15:0] : 16'd0));
+        if (enable_select[k]) begin
+          alarm_enable[k] <= {ahb_hwdata[8], ahb_hwdata[4:0]};
+        end
       end
 
       ahb_irq <= (irq_status & irq_enable) != 6'd0;
@@ -401,7 +421,7 @@ module ahb_regs (
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      irq_status[k] = alarm_latch[k] != 5'd0;
+      irq_status[k] = (alarm_latch[k] & alarm_enable[k][4:0]) != 5'd0 || (alarm_enable[k][5] && lop_latch[k] != 16'd0);
     end
     irq_status[5:4] = irq_sticky;
   end
@@ -554,6 +574,8 @@ module ahb_regs (
           CHANNEL_AIS: register_data = {16'd0, ais[k]};
           CHANNEL_TX_AIS: register_data = {16'd0, tx_ais[k]};
           CHANNEL_ALARM_LATCH: register_data = {27'd0, alarm_latch[k]};
+          CHANNEL_LOP_LATCH: register_data = {16'd0, lop_latch[k]};
+          CHANNEL_ALARM_ENABLE: register_data = {23'd0, alarm_enable[k][5], 3'd0, alarm_enable[k][4:0]};
           default: register_data = 32'd0;
         endcase
       end
diff --git a/tb/ahb_master.sv b/tb/ahb_master.sv
index c024da8..02589f9 100644
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -29,13 +29,14 @@ module ahb_master (
   localparam int LIMIT = 2000;
 
   // transfers of one sequence, issued back to back
-  bit item_write [16];
-  logic [11:0] item_addr [16];
-  logic [2:0] item_size [16];
-  logic [31:0] item_wdata [16];
-  logic [31:0] item_rdata [16];
-  bit item_error [16];
-  int item_waits [16];
+  localparam int ITEMS = 256;
+  bit item_write [ITEMS];
+  logic [11:0] item_addr [ITEMS];
+  logic [2:0] item_size [ITEMS];
+  logic [31:0] item_wdata [ITEMS];
+  logic [31:0] item_rdata [ITEMS];
+  bit item_error [ITEMS];
+  int item_waits [ITEMS];
 
   int errors = 0;
   int transfers = 0;
diff --git a/tb/dmap_tb_pkg.sv b/tb/dmap_tb_pkg.sv
index 4043021..f36ac4d 100644
--- a/tb/dmap_tb_pkg.sv
+++ b/tb/dmap_tb_pkg.sv
@@ -32,9 +32,13 @@ package dmap_tb_pkg;
   localparam logic [11:0] REG_AIS = 12'h10C;
   localparam logic [11:0] REG_TX_AIS = 12'h110;
   localparam logic [11:0] REG_ALARM_LATCH = 12'h114;
+  localparam logic [11:0] REG_LOP_LATCH = 12'h118;
+  localparam logic [11:0] REG_ALARM_ENABLE = 12'h11C;
   localparam logic [11:0] REG_COUNT = 12'h800;
   localparam logic [31:0] ID_VALUE = 32'h444D4150;
   localparam logic [31:0] CFG_RESET = 32'h10044001;
+  localparam logic [31:0] ALARM_ENABLE_RESET = 32'h0000001F;
+  localparam logic [31:0] ALARM_ENABLE_BITS = 32'h0000011F;
 
   // event counter indices
   localparam int EV_INC = 0;
@@ -87,6 +91,14 @@ package dmap_tb_pkg;
     return 1;
   endfunction
 
+  // AU-4s that become or stop being members of a group, its first member aside
+  function automatic logic [15:0] member_changes(logic [31:0] old_cfg, logic [31:0] new_cfg);
+    logic [15:0] changed;
+    for (int g = 0; g < 16; g++)
+      changed[g] = (first_member(g, old_cfg[7:4], old_cfg[8]) != g) != (first_member(g, new_cfg[7:4], new_cfg[8]) != g);
+    return changed;
+  endfunction
+
   function automatic logic [15:0] pointer_word(bit ndf, int value);
     logic [9:0] field;
     field = 10'(value);
diff --git a/tb/dmap_top_tb.sv b/tb/dmap_top_tb.sv
index 86c0055..6d2d1b1 100644
--- a/tb/dmap_top_tb.sv
+++ b/tb/dmap_top_tb.sv
@@ -406,6 +406,133 @@ module dmap_top_tb;
     if (value != 32'(expected)) fail($sformatf("%s: channel %0d counter %0d is %0d, expected %0d", what, k, index, value, expected));
   endtask
 
+  // transfers queued for u_ahb.run, and their responses
+  function automatic void set_item(int i, bit write, logic [11:0] addr, logic [31:0] data = '0);
+    u_ahb.item_write[i] = write;
+    u_ahb.item_addr[i] = addr;
+    u_ahb.item_size[i] = 3'd2;
+    u_ahb.item_wdata[i] = data;
+  endfunction
+
+  function automatic void check_item(int i, logic [31:0] expected, logic [31:0] mask, string what);
+    if (u_ahb.item_error[i] || u_ahb.item_waits[i] != 0)
+      fail($sformatf("%s: transfer %0d at %03h got error %0d after %0d wait states", what, i, u_ahb.item_addr[i], u_ahb.item_error[i],
+                     u_ahb.item_waits[i]));
+    else if ((u_ahb.item_rdata[i] & mask) != (expected & mask))
+      fail($sformatf("%s: transfer %0d at %03h reads %08h, expected %08h under mask %08h", what, i, u_ahb.item_addr[i],
+                     u_ahb.item_rdata[i], expected, mask));
+  endfunction
+
+  // ALARM_ENABLE as written, and the channel bits of IRQ_STATUS that it gives
+  logic [31:0] alarm_enable [4] = '{ALARM_ENABLE_RESET, ALARM_ENABLE_RESET, ALARM_ENABLE_RESET, ALARM_ENABLE_RESET};
+  logic [31:0] alarm_latch [4] = '{0, 0, 0, 0};
+  logic [31:0] lop_latch [4] = '{0, 0, 0, 0};
+
+  function automatic logic [3:0] channel_irq();
+    logic [3:0] bits;
+    for (int k = 0; k < 4; k++)
+      bits[k] = (alarm_latch[k][4:0] & alarm_enable[k][4:0]) != 0 || (alarm_enable[k][8] && lop_latch[k][15:0] != 0);
+    return bits;
+  endfunction
+
+  task automatic read_latches();
+    for (int k = 0; k < 4; k++) begin
+      reg_read(channel_reg(k, REG_ALARM_LATCH), alarm_latch[k]);
+      reg_read(channel_reg(k, REG_LOP_LATCH), lop_latch[k]);
+    end
+  endtask
+
+  task automatic write_alarm_enable(input int k, input logic [31:0] value);
+    reg_write(channel_reg(k, REG_ALARM_ENABLE), value);
+    alarm_enable[k] = value & ALARM_ENABLE_BITS;
+  endtask
+
+  task automatic reset_alarm_enables();
+    for (int k = 0; k < 4; k++) write_alarm_enable(k, ALARM_ENABLE_RESET);
+  endtask
+
+  task automatic clear_lop_latches();
+    for (int k = 0; k < 4; k++) begin
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'hFFFFFFFF);
+      lop_latch[k] = 0;
+    end
+  endtask
+
+  // a write, then ahb_irq in the cycle after its data phase (old level) and in the next (new level)
+  task automatic write_irq(input logic [11:0] addr, input logic [31:0] data, input bit old_level, input bit new_level, input string what);
+    reg_write(addr, data);
+    @(negedge ahb_clk);
+    if (ahb_irq != old_level) fail($sformatf("%s: ahb_irq %0d in the cycle after the write, expected %0d", what, ahb_irq, old_level));
+    @(negedge ahb_clk);
+    if (ahb_irq != new_level) fail($sformatf("%s: ahb_irq %0d two cycles after the write, expected %0d", what, ahb_irq, new_level));
+  endtask
+
+  // every enable on its own and all but one, with the latches standing; IRQ_STATUS is read in the
+  // cycle right after each write, and ahb_irq with only bit k of IRQ_ENABLE set
+  task automatic check_alarm_enable(input int k, input string what);
+    logic [31:0] values [16] = '{32'h000, 32'h001, 32'h002, 32'h004, 32'h008, 32'h010, 32'h01E, 32'h01D, 32'h01B, 32'h017,
+                                 32'h00F, 32'h100, 32'hFFFFFEE0, 32'hFFFFFFFF, 32'h000, ALARM_ENABLE_RESET};
+    logic [3:0] old_irq;
+    logic [3:0] new_irq;
+    bit irq_old;
+    bit irq_new;
+    read_latches();
+    note($sformatf("%s: channel %0d ALARM_LATCH %02h LOP_LATCH %04h", what, k, alarm_latch[k], lop_latch[k]));
+    reg_write(REG_IRQ_ENABLE, 32'(1 << k));
+    ahb_cycles(2);
+    @(negedge ahb_clk);
+    old_irq = channel_irq();
+    if (ahb_irq != old_irq[k]) fail($sformatf("%s: ahb_irq %0d with channel %0d alone enabled, expected %0d", what, ahb_irq, k, old_irq[k]));
+    foreach (values[i]) begin
+      alarm_enable[k] = values[i] & ALARM_ENABLE_BITS;
+      new_irq = channel_irq();
+      set_item(0, 1, channel_reg(k, REG_ALARM_ENABLE), values[i]);
+      set_item(1, 0, REG_IRQ_STATUS);
+      set_item(2, 0, channel_reg(k, REG_ALARM_ENABLE));
+      @(posedge ahb_clk);
+      fork
+        u_ahb.run(3);
+        begin
+          repeat (3) @(negedge ahb_clk);
+          irq_old = ahb_irq;
+          @(negedge ahb_clk);
+          irq_new = ahb_irq;
+        end
+      join
+      check_item(0, 0, 0, $sformatf("%s: ALARM_ENABLE %08h", what, values[i]));
+      check_item(1, 32'(new_irq), 32'h0F, $sformatf("%s: IRQ_STATUS right after ALARM_ENABLE %08h", what, values[i]));
+      check_item(2, values[i] & ALARM_ENABLE_BITS, 32'hFFFFFFFF, $sformatf("%s: ALARM_ENABLE read back", what));
+      if (irq_old != old_irq[k] || irq_new != new_irq[k])
+        fail($sformatf("%s: ahb_irq %0d then %0d after ALARM_ENABLE %08h, expected %0d then %0d", what, irq_old, irq_new,
+                       values[i], old_irq[k], new_irq[k]));
+      old_irq = new_irq;
+    end
+    expect_reg(channel_reg(k, REG_ALARM_LATCH), alarm_latch[k], 32'hFFFFFFFF, $sformatf("%s: ALARM_LATCH kept", what));
+    expect_reg(channel_reg(k, REG_LOP_LATCH), lop_latch[k], 32'hFFFFFFFF, $sformatf("%s: LOP_LATCH kept", what));
+    reg_write(REG_IRQ_ENABLE, 0);
+  endtask
+
+  // LOP, as read before an event, and LOP_LATCH after it
+  logic [31:0] lop_before [4];
+
+  task automatic read_lop_before();
+    for (int k = 0; k < 4; k++) reg_read(channel_reg(k, REG_LOP), lop_before[k]);
+  endtask
+
+  task automatic wait_lop(input int k, input logic [15:0] expected, input int limit, input string what);
+    logic [31:0] lop;
+    int waited;
+    waited = 0;
+    reg_read(channel_reg(k, REG_LOP), lop);
+    while (lop != {16'h0, expected} && waited < limit * FRAME_WORDS) begin
+      sys_cycles(1000);
+      waited += 1000;
+      reg_read(channel_reg(k, REG_LOP), lop);
+    end
+    if (lop != {16'h0, expected}) fail($sformatf("%s: channel %0d LOP %08h after %0d frames, expected %04h", what, k, lop, limit, expected));
+    else note($sformatf("%s: channel %0d LOP %04h after %0d cycles", what, k, expected, waited));
+  endtask
+
   task automatic measure_throughput();
     real window_from = 0.0;
     int limit;
@@ -481,6 +608,7 @@ module dmap_top_tb;
           fail($sformatf("channel %0d AU-4 %0d sent a new pointer while pulses were missing", k, g));
     expect_clean_alarms("steady traffic");
 
+    control_lop_latches();
     control_latches();
     control_counts();
     control_odu_reset();
@@ -514,7 +642,8 @@ module dmap_top_tb;
     bit error;
     int waits;
     logic [11:0] unlisted [9];
-    unlisted = '{12'h014, 12'h018, 12'h0FC, 12'h118, 12'h13C, 12'h200, 12'h7FC, 12'hC00, 12'hFFC};
+    logic [31:0] enables [4];
+    unlisted = '{12'h014, 12'h018, 12'h0FC, 12'h120, 12'h13C, 12'h200, 12'h7FC, 12'hC00, 12'hFFC};
 
     // an access in the first cycle after ahb_rst_n, with odu and sys still in reset
     ahb_cycles(3);
@@ -530,8 +659,23 @@ module dmap_top_tb;
     for (int k = 0; k < 4; k++) begin
       expect_reg(channel_reg(k, REG_CFG), CFG_RESET, 32'hFFFFFFFF, "CFG reset value");
       expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'hFFFFFFFF, "ALARM_LATCH reset value");
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH reset value");
+      expect_reg(channel_reg(k, REG_ALARM_ENABLE), ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE reset value");
       expect_alarms(k, 0, 0, 0, 0, "sys in reset");
     end
+
+    // ALARM_ENABLE keeps bits 4:0 and 8 of each channel, LOP_LATCH clears only, odu and sys in reset
+    enables = '{32'hFFFFFFFF, 32'h00000100, 32'hFFFFFEEA, 32'h00000015};
+    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_ENABLE), enables[k]);
+    for (int k = 0; k < 4; k++) begin
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'hFFFFFFFF);
+      expect_reg(channel_reg(k, REG_ALARM_ENABLE), enables[k] & ALARM_ENABLE_BITS, 32'hFFFFFFFF, "ALARM_ENABLE fields");
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after a write");
+      expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'hFFFFFFFF, "ALARM_LATCH after writes to its neighbours");
+    end
+    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, "IRQ_STATUS with clear latches and every enable");
+    reset_alarm_enables();
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_ALARM_ENABLE), ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE written back");
     reg_write(12'h014, 32'hFFFFFFFF);
     reg_write(12'hC00, 32'hFFFFFFFF);
     for (int i = 0; i < 9; i++) expect_reg(unlisted[i], 0, 32'hFFFFFFFF, "unlisted address");
@@ -582,6 +726,36 @@ module dmap_top_tb;
     reg_write(REG_IRQ_ENABLE, 0);
   endtask
 
+  // every AU-4 starts in loss of pointer, so the start is latched in every channel
+  task automatic control_lop_latches();
+    logic [31:0] kept [4];
+    logic [31:0] expected;
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 32'hFFFF, 32'hFFFFFFFF, "LOP_LATCH after start");
+      reg_read(channel_reg(k, REG_ALARM_LATCH), kept[k]);
+    end
+    for (int k = 0; k < 4; k++) check_alarm_enable(k, "after start");
+
+    // W1C of no bit, of bits 31:16, of one bit, then of all
+    for (int k = 0; k < 4; k++) begin
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'h0);
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'hFFFF0000);
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 32'hFFFF, 32'hFFFFFFFF, "LOP_LATCH after writes of 0 and of bits 31:16");
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'(1 << ((5 * k + 1) % 16)));
+      for (int j = 0; j < 4; j++) begin
+        if (j < k) expected = 0;
+        else if (j == k) expected = 32'hFFFF ^ 32'(1 << ((5 * k + 1) % 16));
+        else expected = 32'hFFFF;
+        expect_reg(channel_reg(j, REG_LOP_LATCH), expected, 32'hFFFFFFFF, $sformatf("LOP_LATCH after a W1C of one bit of channel %0d", k));
+      end
+      reg_write(channel_reg(k, REG_LOP_LATCH), 32'hFFFFFFFF);
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after a W1C of all bits");
+      expect_reg(channel_reg(k, REG_ALARM_LATCH), kept[k], 32'hFFFFFFFF, "ALARM_LATCH after a W1C of LOP_LATCH");
+      lop_latch[k] = 0;
+    end
+    expect_clean_alarms("after LOP_LATCH was cleared");
+  endtask
+
   task automatic control_latches();
     logic [31:0] data;
     logic [31:0] status;
@@ -768,25 +942,63 @@ module dmap_top_tb;
     if (pending) fail("received adjustments not sent before odu_rst_n");
     sys_cycles(1000);
     snapshot();
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP before odu_rst_n");
+    clear_lop_latches();
     for (int k = 0; k < 4; k++) u_monitor.expect_recentre(k, 1);
     @(posedge odu_clk);
     odu_rst_n <= 0;
     fork
       repeat (400) @(posedge odu_clk);
       begin
-        ahb_cycles(20);
+        // LOP within three sys_clk and three ahb_clk cycles of the fall, LOP_LATCH a cycle later
+        @(posedge ahb_clk);
+        for (int k = 0; k < 4; k++) begin
+          set_item(k, 0, channel_reg(k, REG_ALARM_ENABLE));
+          set_item(k + 4, 0, channel_reg(k, REG_LOP));
+          set_item(k + 8, 0, channel_reg(k, REG_LOP_LATCH));
+        end
+        u_ahb.run(12);
+        for (int k = 0; k < 4; k++) begin
+          check_item(k, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE during odu_rst_n");
+          check_item(k + 4, 32'hFFFF, 32'hFFFFFFFF, $sformatf("LOP %0d cycles after odu_rst_n fell", k + 5));
+          check_item(k + 8, 32'hFFFF, 32'hFFFFFFFF, $sformatf("LOP_LATCH %0d cycles after odu_rst_n fell", k + 9));
+        end
+        ahb_cycles(6);
         expect_reg(REG_STATUS, 32'h20, 32'hFFFFFFFF, "STATUS with odu alone in reset");
+        write_alarm_enable(2, 32'h0000000A);
+        expect_reg(channel_reg(2, REG_ALARM_ENABLE), 32'h0A, 32'hFFFFFFFF, "ALARM_ENABLE during odu_rst_n");
       end
     join
     odu_rst_n <= 1;
+
+    // from the first cycle after odu_rst_n, back to back
     @(posedge ahb_clk);
-    u_ahb.read_now(channel_reg(0, REG_CFG), data, error);
-    if (error || data != cfg_value[0]) fail($sformatf("CFG read in the first cycle after odu_rst_n: %08h error %0d", data, error));
+    set_item(0, 0, channel_reg(0, REG_CFG));
+    set_item(1, 0, channel_reg(1, REG_LOP_LATCH));
+    set_item(2, 0, channel_reg(2, REG_ALARM_ENABLE));
+    set_item(3, 0, REG_IRQ_STATUS);
+    set_item(4, 1, channel_reg(2, REG_ALARM_ENABLE), ALARM_ENABLE_RESET);
+    set_item(5, 0, channel_reg(2, REG_ALARM_ENABLE));
+    set_item(6, 0, channel_reg(1, REG_LOP));
+    u_ahb.run(7);
+    alarm_enable[2] = ALARM_ENABLE_RESET;
+    check_item(0, cfg_value[0], 32'hFFFFFFFF, "CFG in the first cycle after odu_rst_n");
+    check_item(1, 32'hFFFF, 32'hFFFFFFFF, "LOP_LATCH right after odu_rst_n");
+    check_item(2, 32'h0A, 32'hFFFFFFFF, "ALARM_ENABLE right after odu_rst_n");
+    check_item(3, 0, 32'hFFFFFFF0, "IRQ_STATUS right after odu_rst_n");
+    check_item(4, 0, 0, "ALARM_ENABLE write right after odu_rst_n");
+    check_item(5, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE written right after odu_rst_n");
+    check_item(6, 32'hFFFF, 32'hFFFFFFFF, "LOP right after odu_rst_n");
     for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), cfg_value[k], 32'hFFFFFFFF, "CFG after odu_rst_n");
     ahb_cycles(20);
     expect_reg(REG_STATUS, 0, 32'h30, "STATUS after odu_rst_n");
 
     wait_locked(lock_frames, "after odu_rst_n");
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP after odu_rst_n");
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 32'hFFFF, 32'hFFFFFFFF, "LOP_LATCH after odu_rst_n");
+    end
+    clear_lop_latches();
     snapshot();
     for (int k = 0; k < 4; k++) begin
       for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after odu_rst_n");
@@ -806,6 +1018,9 @@ module dmap_top_tb;
     read_count(0, EV_NDF_TX, kept);
     read_count(0, EV_NDF_TX, kept);
     if (kept == 0) fail("no generated NDF counted before sys_rst_n");
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP before sys_rst_n");
+    clear_lop_latches();
+    read_latches();
     sys_cycles(3000);
 
     // sys_rst_n falls while a COUNT read waits for its answer
@@ -827,18 +1042,44 @@ module dmap_top_tb;
         u_ahb.read(count_reg(2, EV_B1), data, error);
         if (!error || u_ahb.item_waits[0] > 2)
           fail($sformatf("COUNT read with sys alone in reset: error %0d after %0d wait states", error, u_ahb.item_waits[0]));
+        for (int k = 0; k < 4; k++) begin
+          expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP during sys_rst_n");
+          expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH during sys_rst_n");
+        end
+        write_alarm_enable(1, 32'h00000100);
+        expect_reg(channel_reg(1, REG_ALARM_ENABLE), 32'h100, 32'hFFFFFFFF, "ALARM_ENABLE during sys_rst_n");
       end
     join
     sys_rst_n <= 1;
+
+    // from the first cycle after sys_rst_n, back to back
     @(posedge ahb_clk);
-    u_ahb.read_now(count_reg(0, EV_NDF_TX), data, error);
+    set_item(0, 0, count_reg(0, EV_NDF_TX));
+    set_item(1, 0, channel_reg(1, REG_ALARM_ENABLE));
+    set_item(2, 0, channel_reg(2, REG_LOP_LATCH));
+    set_item(3, 0, REG_IRQ_STATUS);
+    set_item(4, 1, channel_reg(1, REG_ALARM_ENABLE), ALARM_ENABLE_RESET);
+    set_item(5, 0, channel_reg(1, REG_ALARM_ENABLE));
+    u_ahb.run(6);
+    data = u_ahb.item_rdata[0];
+    error = u_ahb.item_error[0];
     if (!error && data != 0) fail($sformatf("COUNT read in the first cycle after sys_rst_n gave %0d, expected ERROR or 0", data));
     note($sformatf("COUNT read right after sys_rst_n: error %0d data %0d", error, data));
+    check_item(1, 32'h100, 32'hFFFFFFFF, "ALARM_ENABLE right after sys_rst_n");
+    check_item(2, 0, 32'hFFFFFFFF, "LOP_LATCH right after sys_rst_n");
+    check_item(3, 32'(channel_irq()), 32'hFFFFFFFF, "IRQ_STATUS right after sys_rst_n");
+    check_item(4, 0, 0, "ALARM_ENABLE write right after sys_rst_n");
+    check_item(5, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE written right after sys_rst_n");
+    alarm_enable[1] = ALARM_ENABLE_RESET;
     for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), cfg_value[k], 32'hFFFFFFFF, "CFG after sys_rst_n");
     ahb_cycles(20);
     expect_reg(REG_STATUS, 0, 32'h30, "STATUS after sys_rst_n");
     for (int k = 0; k < 4; k++) expect_count(k, EV_NDF_TX, 0, "snapshot after sys_rst_n");
     wait_locked(lock_frames, "after sys_rst_n");
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP after sys_rst_n");
+      expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after sys_rst_n with every pointer kept");
+    end
     snapshot();
     for (int k = 0; k < 4; k++) begin
       for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after sys_rst_n");
@@ -865,6 +1106,7 @@ module dmap_top_tb;
     reg_write(channel_reg(3, REG_CFG), cfg_value[3]);
     sys_cycles(2000);
     u_monitor.expect_recentre(0, 1);
+    read_lop_before();
 
     // the reset ends just after the pointer row, so that the stores are recentred well before
     // the first new pointer of the next frame
@@ -877,15 +1119,26 @@ module dmap_top_tb;
     if (error || data != CFG_RESET) fail($sformatf("CFG read in the first cycle after ahb_rst_n: %08h error %0d", data, error));
     for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), CFG_RESET, 32'hFFFFFFFF, "CFG after ahb_rst_n");
     expect_reg(REG_IRQ_ENABLE, 0, 32'h3F, "IRQ_ENABLE after ahb_rst_n");
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_ALARM_ENABLE), ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE after ahb_rst_n");
+      alarm_enable[k] = ALARM_ENABLE_RESET;
+    end
     expect_count(3, EV_ODU_OOF, int'(kept), "counter kept over ahb_rst_n");
 
     // recentres counted on their own, before any new pointer is sent
     wait_output_word(8000);
+
     snapshot();
     expect_count(0, EV_RECENTRE, 16, "recentres before the new pointers");
     expect_count(0, EV_NDF_TX, 0, "generated NDF before the pointer row");
 
     wait_channel_locked(0, 5, "after ahb_rst_n left BMP");
+
+    // the reset configuration takes channel 3's group apart, which restarts its three members
+    note($sformatf("LOP before ahb_rst_n: %04h %04h %04h %04h", lop_before[0], lop_before[1], lop_before[2], lop_before[3]));
+    expect_reg(channel_reg(0, REG_LOP_LATCH), lop_before[0], 32'hFFFFFFFF, "LOP_LATCH after ahb_rst_n left BMP");
+    expect_reg(channel_reg(3, REG_LOP_LATCH), lop_before[3] | 32'(member_changes(cfg_value[3], CFG_RESET)), 32'hFFFFFFFF,
+               "LOP_LATCH after ahb_rst_n took a group apart");
     snapshot();
     expect_count(0, EV_RECENTRE, 0, "recentres after the new pointers");
     expect_count(0, EV_NDF_TX, 16, "generated NDF after BMP changed");
@@ -1025,12 +1278,18 @@ module dmap_top_tb;
     adjust_skip[2][5] = 1;
     adjust_skip[2][9] = 1;
     adjust_skip[1][2] = 1;
+    adjust_skip[3][2] = 1;
     start_traffic();
     wait_locked(lock_frames, "start");
     reg_write(REG_IRQ_ENABLE, 32'h0F);
     for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);
     expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS before the failures");
     if (ahb_irq) fail("ahb_irq high with clear latches");
+
+    // the start is latched, but LOP_LATCH does not reach IRQ_STATUS by default
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP_LATCH), 32'hFFFF, 32'hFFFFFFFF, "LOP_LATCH after start");
+    clear_lop_latches();
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after a W1C of all bits");
     wait_output_word(4500);
     snapshot();
     for (int k = 0; k < 4; k++)
@@ -1051,6 +1310,8 @@ module dmap_top_tb;
     u_source.request_ais[2][5] = 6;
     u_monitor.expect_recentre_stream(2, 9, 1);
     u_source.request_lop[2][9] = 9;
+    u_monitor.expect_recentre_stream(3, 2, 1);
+    u_source.request_lop[3][2] = 9;
     u_monitor.disturb(1, 2, 1);
     u_source.request_ais[1][2] = 6;
 
@@ -1066,6 +1327,7 @@ module dmap_top_tb;
     expect_reg(channel_reg(2, REG_LOP), 32'h0200, 32'hFFFF, "LOP");
     expect_reg(channel_reg(2, REG_AIS), 32'h0000, 32'h0200, "AIS during LOP");
     expect_reg(channel_reg(2, REG_TX_AIS), 32'h0200, 32'hFFDF, "AU-AIS sent during LOP");
+    network_lop_latches();
     if (adjust_for > 9) sys_cycles((adjust_for - 9) * FRAME_WORDS - FRAME_WORDS / 2);
     wait_locked(lock_frames, "after the received failures");
 
@@ -1127,6 +1389,8 @@ module dmap_top_tb;
     expect_count(2, EV_LOP, 1, "LOP entered");
     // the source ends its LOP with one NDF, which is not taken in LOP
     expect_count(2, EV_NDF_RX, 0, "received NDF in LOP");
+    expect_count(3, EV_LOP, 1, "LOP entered by the first member of a group");
+    expect_count(3, EV_NDF_RX, 0, "received NDF in LOP of a group");
     expect_count(1, EV_NDF_RX, 1, "received NDF after AU-AIS of a group");
     read_count(1, EV_AIS_RX, value);
     if (value == 0) fail("received AU-AIS of a group not counted");
@@ -1163,6 +1427,40 @@ module dmap_top_tb;
       if (count != 0)
         fail($sformatf("channel 2 AU-4 %0d: %0d generated justifications with the fill inside a margin of %0d", g, count, quiet_margin));
     end
+
+    // neither the end of the losses of pointer nor a CFG write without a group change is latched
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH at the end");
+    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS at the end, LOP enabled on channels 2 and 3");
+  endtask
+
+  // AU-4 9 of channel 2, and the first member of group 2 of channel 3 whose other members keep
+  // receiving the concatenation indication, stand in loss of pointer
+  task automatic network_lop_latches();
+    expect_reg(channel_reg(3, REG_LOP), 32'h0004, 32'hFFFFFFFF, "LOP of the first member of a group");
+    expect_reg(channel_reg(0, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH with no loss of pointer");
+    expect_reg(channel_reg(1, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH with AU-AIS received");
+    expect_reg(channel_reg(2, REG_LOP_LATCH), 32'h0200, 32'hFFFFFFFF, "LOP_LATCH of a single AU-4");
+    expect_reg(channel_reg(3, REG_LOP_LATCH), 32'h0004, 32'hFFFFFFFF, "LOP_LATCH of the first member of a group");
+    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS with LOP_LATCH set and not enabled");
+    @(negedge ahb_clk);
+    if (ahb_irq) fail("ahb_irq high with LOP_LATCH set and not enabled");
+
+    // the enable raises IRQ_STATUS at once; W1C of other bits keeps the latch, of its own bit clears it
+    write_irq(channel_reg(2, REG_ALARM_ENABLE), 32'h11F, 0, 1, "LOP enabled on channel 2");
+    alarm_enable[2] = 32'h11F;
+    expect_reg(REG_IRQ_STATUS, 32'h04, 32'h0F, "IRQ_STATUS with LOP enabled on channel 2");
+    reg_write(channel_reg(2, REG_LOP_LATCH), 32'hFFFFFDFF);
+    expect_reg(channel_reg(2, REG_LOP_LATCH), 32'h0200, 32'hFFFFFFFF, "LOP_LATCH after a W1C of the other bits");
+    write_irq(channel_reg(2, REG_LOP_LATCH), 32'h0200, 1, 0, "LOP_LATCH bit 9 cleared");
+    expect_reg(channel_reg(2, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after a W1C of its bit");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h100, 0, 1, "LOP alone enabled on channel 3");
+    alarm_enable[3] = 32'h100;
+    expect_reg(REG_IRQ_STATUS, 32'h08, 32'h0F, "IRQ_STATUS with LOP alone enabled on channel 3");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h0FF, 1, 0, "LOP disabled on channel 3");
+    expect_reg(channel_reg(3, REG_LOP_LATCH), 32'h0004, 32'hFFFFFFFF, "LOP_LATCH kept while disabled");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h100, 0, 1, "LOP enabled again on channel 3");
+    write_irq(channel_reg(3, REG_LOP_LATCH), 32'hFFFFFFFF, 1, 0, "LOP_LATCH of channel 3 cleared");
+    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS after LOP_LATCH was cleared");
   endtask
 
   // new pointers with NDF on single AU-4s while sys_clk stands, so that nothing leaves the queue
@@ -1290,6 +1588,7 @@ module dmap_top_tb;
       expect_count(k, EV_OVERFLOW, queued_ndf[k] > QUEUE_DEPTH ? queued_ndf[k] - QUEUE_DEPTH : 0, "events lost while sys_clk stood");
     end
     for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);
+    write_alarm_enable(3, 0);
 
     // STM-16 OOF from the fourth errored A1/A2 pattern until the pattern has been back for two frames
     stm_start = u_source.stm_frames[3];
@@ -1334,6 +1633,15 @@ module dmap_top_tb;
     expect_count(3, EV_ODU_OOF, 1, "ODU1 OOF after five errored FAS");
     expect_reg(channel_reg(0, REG_ALARM_LATCH), 32'h00, 32'h1F, "ALARM_LATCH after errors short of OOF");
     expect_reg(channel_reg(3, REG_ALARM_LATCH), 32'h05, 32'h1F, "ALARM_LATCH after STM-16 and ODU1 OOF");
+
+    // latched while disabled, and in IRQ_STATUS as soon as enabled
+    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS with the latched alarms disabled");
+    @(negedge ahb_clk);
+    if (ahb_irq) fail("ahb_irq high with the latched alarms disabled");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h04, 0, 1, "ODU1 OOF enabled alone");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h1A, 1, 0, "every alarm enabled but OOF and ODU1 OOF");
+    write_irq(channel_reg(3, REG_ALARM_ENABLE), 32'h01, 0, 1, "OOF enabled alone");
+    write_alarm_enable(3, ALARM_ENABLE_RESET);
     expect_reg(REG_IRQ_STATUS, 32'h08, 32'h09, "IRQ_STATUS after OOF");
     if (!ahb_irq) fail("ahb_irq low with a latched alarm enabled");
     reg_write(channel_reg(3, REG_ALARM_LATCH), 32'h1F);
@@ -1404,6 +1712,7 @@ module dmap_top_tb;
     // ENABLE cleared and set again by two writes back to back, so that the channel is disabled
     // for under one round: every AU-4 must still recentre and send a new pointer
     snapshot();
+    reg_write(channel_reg(0, REG_LOP_LATCH), 32'hFFFFFFFF);
     u_monitor.expect_recentre(0, 1);
     for (int i = 0; i < 2; i++) begin
       u_ahb.item_write[i] = 1;
@@ -1414,6 +1723,8 @@ module dmap_top_tb;
     @(posedge ahb_clk);
     u_ahb.run(2);
     wait_channel_locked(0, 3, "after ENABLE was cleared and set");
+    sys_cycles(FRAME_WORDS / 4);
+    expect_reg(channel_reg(0, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after ENABLE was cleared and set");
     snapshot();
     expect_count(0, EV_RECENTRE, 16, "recentres after ENABLE was cleared and set");
     expect_count(0, EV_NDF_TX, 16, "generated NDF after ENABLE was cleared and set");
@@ -1423,6 +1734,306 @@ module dmap_top_tb;
     reg_write(channel_reg(0, REG_CFG), cfg_word(0, 0, 4'b0000, 0, 4, 4, 16));
     sys_cycles(300);
     expect_reg(channel_reg(0, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent by a disabled channel");
+
+    // LOP_LATCH and ALARM_ENABLE against each reset and group change, channel 3's former members
+    // standing in loss of pointer; channel 0 is no longer followed
+    u_monitor.hold[0] = 1;
+    wait_lop(3, 16'h1110, 2, "former members with the indication");
+    for (int k = 1; k < 4; k++) check_alarm_enable(k, "alarms standing");
+    lop_ahb_resets();
+    lop_group_changes();
+    lop_odu_reset();
+  endtask
+
+  // ahb_rst_n alone for ten cycles, then the queued transfers, from the first cycle that takes one
+  task automatic ahb_reset_then(input int count, input string what);
+    @(posedge ahb_clk);
+    ahb_rst_n <= 0;
+    ahb_cycles(4);
+    @(negedge ahb_clk);
+    if (ahb_irq) fail($sformatf("%s: ahb_irq high during ahb_rst_n", what));
+    ahb_cycles(5);
+    ahb_rst_n <= 1;
+    u_ahb.run(count);
+    for (int k = 0; k < 4; k++) alarm_enable[k] = ALARM_ENABLE_RESET;
+  endtask
+
+  // a loss of pointer standing through ahb_rst_n reads in LOP from the first transfer and in
+  // LOP_LATCH from the second, so a write in the first transfer meets the latch as it sets
+  task automatic lop_ahb_resets();
+    logic [31:0] alarm [4];
+    logic [31:0] alarmed;
+    logic [31:0] one_bit;
+    read_lop_before();
+    alarmed = 0;
+    for (int k = 0; k < 4; k++) begin
+      reg_read(channel_reg(k, REG_ALARM), alarm[k]);
+      alarmed[k] = alarm[k][4:0] != 0;
+    end
+    note($sformatf("before ahb_rst_n: LOP %04h %04h %04h %04h, ALARM %02h %02h %02h %02h", lop_before[0], lop_before[1],
+                   lop_before[2], lop_before[3], alarm[0], alarm[1], alarm[2], alarm[3]));
+    if (lop_before[3] == 0 || alarm[3] == 0) fail("no loss of pointer and alarm standing on channel 3 before ahb_rst_n");
+    one_bit = lop_before[3] & -lop_before[3];
+
+    // reads from the first transfer
+    set_item(0, 0, channel_reg(3, REG_LOP));
+    set_item(1, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(2, 0, channel_reg(3, REG_ALARM_ENABLE));
+    set_item(3, 0, channel_reg(3, REG_ALARM_LATCH));
+    set_item(4, 0, channel_reg(0, REG_LOP_LATCH));
+    set_item(5, 0, REG_IRQ_STATUS);
+    set_item(6, 0, channel_reg(2, REG_LOP_LATCH));
+    ahb_reset_then(7, "LOP first");
+    check_item(0, lop_before[3], 32'hFFFFFFFF, "LOP in the first transfer after ahb_rst_n");
+    check_item(1, lop_before[3], 32'hFFFFFFFF, "LOP_LATCH in the second transfer after ahb_rst_n");
+    check_item(2, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE after ahb_rst_n");
+    check_item(3, alarm[3], 32'hFFFFFFFF, "ALARM_LATCH of a standing alarm after ahb_rst_n");
+    check_item(4, lop_before[0], 32'hFFFFFFFF, "LOP_LATCH of channel 0 after ahb_rst_n");
+    check_item(5, alarmed, 32'h3F, "IRQ_STATUS after ahb_rst_n with alarms standing");
+    check_item(6, lop_before[2], 32'hFFFFFFFF, "LOP_LATCH of channel 2 after ahb_rst_n");
+
+    set_item(0, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(1, 0, channel_reg(3, REG_LOP_LATCH));
+    ahb_reset_then(2, "LOP_LATCH first");
+    check_item(0, 0, 32'hFFFFFFFF, "LOP_LATCH in the first transfer after ahb_rst_n");
+    check_item(1, lop_before[3], 32'hFFFFFFFF, "LOP_LATCH in the second transfer after ahb_rst_n");
+
+    // a W1C in the cycle in which the bits set: the set wins
+    set_item(0, 1, channel_reg(3, REG_LOP_LATCH), 32'hFFFFFFFF);
+    set_item(1, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(2, 1, channel_reg(3, REG_LOP_LATCH), one_bit);
+    set_item(3, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(4, 1, channel_reg(3, REG_LOP_LATCH), 32'hFFFFFFFF);
+    set_item(5, 0, channel_reg(3, REG_LOP_LATCH));
+    ahb_reset_then(6, "W1C first");
+    check_item(0, 0, 0, "LOP_LATCH W1C in the first transfer after ahb_rst_n");
+    check_item(1, lop_before[3], 32'hFFFFFFFF, "LOP_LATCH after a W1C in the cycle of its set");
+    check_item(2, 0, 0, "LOP_LATCH W1C of one bit");
+    check_item(3, lop_before[3] ^ one_bit, 32'hFFFFFFFF, "LOP_LATCH after a W1C of one bit");
+    check_item(4, 0, 0, "LOP_LATCH W1C of all bits");
+    check_item(5, 0, 32'hFFFFFFFF, "LOP_LATCH after a W1C of all bits");
+
+    // an ALARM_ENABLE write in the cycle in which the latches set acts together with them
+    set_item(0, 1, channel_reg(3, REG_ALARM_ENABLE), 32'h0);
+    set_item(1, 0, REG_IRQ_STATUS);
+    set_item(2, 0, channel_reg(3, REG_ALARM_LATCH));
+    set_item(3, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(4, 0, channel_reg(3, REG_ALARM_ENABLE));
+    set_item(5, 1, channel_reg(3, REG_ALARM_ENABLE), ALARM_ENABLE_RESET);
+    set_item(6, 0, REG_IRQ_STATUS);
+    ahb_reset_then(7, "ALARM_ENABLE off first");
+    check_item(0, 0, 0, "ALARM_ENABLE write of 0 in the first transfer after ahb_rst_n");
+    check_item(1, alarmed & 32'h07, 32'h3F, "IRQ_STATUS right after the enables were cleared as the latches set");
+    check_item(2, alarm[3], 32'hFFFFFFFF, "ALARM_LATCH set while disabled");
+    check_item(3, lop_before[3], 32'hFFFFFFFF, "LOP_LATCH set while disabled");
+    check_item(4, 0, 32'hFFFFFFFF, "ALARM_ENABLE after a write of 0");
+    check_item(5, 0, 0, "ALARM_ENABLE write of the reset value");
+    check_item(6, alarmed, 32'h3F, "IRQ_STATUS right after the alarm enables were set again");
+
+    set_item(0, 1, channel_reg(3, REG_ALARM_ENABLE), 32'h100);
+    set_item(1, 0, REG_IRQ_STATUS);
+    set_item(2, 1, REG_IRQ_ENABLE, 32'h08);
+    set_item(3, 0, REG_IRQ_ENABLE);
+    ahb_reset_then(4, "ALARM_ENABLE.LOP first");
+    check_item(0, 0, 0, "ALARM_ENABLE write of LOP alone in the first transfer after ahb_rst_n");
+    check_item(1, alarmed | 32'h08, 32'h3F, "IRQ_STATUS right after LOP was enabled as LOP_LATCH set");
+    check_item(2, 0, 0, "IRQ_ENABLE write");
+    check_item(3, 32'h08, 32'hFFFFFFFF, "IRQ_ENABLE read back");
+    @(negedge ahb_clk);
+    if (!ahb_irq) fail("ahb_irq low in the cycle after IRQ_ENABLE met the LOP_LATCH interrupt");
+
+    // IRQ_STATUS first: the latches are still clear in the first transfer
+    set_item(0, 0, REG_IRQ_STATUS);
+    set_item(1, 0, REG_IRQ_STATUS);
+    set_item(2, 0, channel_reg(3, REG_ALARM_ENABLE));
+    ahb_reset_then(3, "IRQ_STATUS first");
+    check_item(0, 0, 32'hFFFFFFFF, "IRQ_STATUS in the first transfer after ahb_rst_n");
+    check_item(1, alarmed, 32'hFFFFFFFF, "IRQ_STATUS in the second transfer after ahb_rst_n");
+    check_item(2, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE after ahb_rst_n");
+    @(negedge ahb_clk);
+    if (ahb_irq) fail("ahb_irq high after ahb_rst_n");
+
+    set_item(0, 0, channel_reg(1, REG_ALARM_ENABLE));
+    set_item(1, 1, channel_reg(1, REG_ALARM_ENABLE), 32'hFFFFFEFF);
+    set_item(2, 0, channel_reg(1, REG_ALARM_ENABLE));
+    set_item(3, 0, channel_reg(1, REG_LOP_LATCH));
+    set_item(4, 1, channel_reg(1, REG_ALARM_ENABLE), ALARM_ENABLE_RESET);
+    ahb_reset_then(5, "ALARM_ENABLE first");
+    check_item(0, ALARM_ENABLE_RESET, 32'hFFFFFFFF, "ALARM_ENABLE in the first transfer after ahb_rst_n");
+    check_item(1, 0, 0, "ALARM_ENABLE write after ahb_rst_n");
+    check_item(2, 32'h1F, 32'hFFFFFFFF, "ALARM_ENABLE read back after ahb_rst_n");
+    check_item(3, lop_before[1], 32'hFFFFFFFF, "LOP_LATCH of channel 1 after ahb_rst_n");
+    check_item(4, 0, 0, "ALARM_ENABLE write of the reset value");
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP), lop_before[k], 32'hFFFFFFFF, "LOP after the ahb_rst_n tests");
+  endtask
+
+  // a CFG write that changes groups on channel k: an AU-4 that becomes or stops being a member
+  // starts again from loss of pointer, which is a rise unless it was lost already, within a
+  // frame, 100 odu_clk cycles and the crossing to LOP_LATCH; every other AU-4 keeps its pointer
+  task automatic change_groups(input int k, input logic [3:0] concat_4c, input bit concat_16c, input string what);
+    logic [31:0] old_cfg;
+    logic [31:0] new_cfg;
+    logic [31:0] lop;
+    logic [31:0] latch;
+    logic [31:0] after;
+    logic [15:0] changed;
+    logic [15:0] risen;
+    reg_read(channel_reg(k, REG_CFG), old_cfg);
+    new_cfg = old_cfg;
+    new_cfg[7:4] = concat_4c;
+    new_cfg[8] = concat_16c;
+    reg_write(channel_reg(k, REG_LOP_LATCH), 32'hFFFFFFFF);
+    reg_read(channel_reg(k, REG_LOP), lop);
+    changed = member_changes(old_cfg, new_cfg);
+    risen = changed & ~lop[15:0];
+    reg_write(channel_reg(k, REG_CFG), new_cfg);
+    sys_cycles(FRAME_WORDS + 150);
+    reg_read(channel_reg(k, REG_LOP_LATCH), latch);
+    reg_read(channel_reg(k, REG_LOP), after);
+    note($sformatf("%s: channel %0d members changed %04h, LOP %04h before and %04h a frame after, LOP_LATCH %04h", what, k,
+                   changed, lop[15:0], after[15:0], latch));
+    if (latch != {16'h0, risen})
+      fail($sformatf("%s: channel %0d LOP_LATCH %08h a frame after the CFG write, expected %04h", what, k, latch, risen));
+    if ((after[15:0] & changed) != changed || (after[15:0] & ~changed & ~lop[15:0]) != 0)
+      fail($sformatf("%s: channel %0d LOP %08h a frame after the CFG write, expected bits %04h set and no other rise from %04h",
+                     what, k, after, changed, lop[15:0]));
+  endtask
+
+  // channel 3's source sends one AU-4-4c, group 0, and single AU-4s
+  task automatic lop_group_changes();
+    change_groups(3, 4'b0000, 1, "CONCAT_16C set");
+    // members that receive the indication regain their pointers, the others stay lost
+    wait_lop(3, 16'hEEEE, 5, "AU-4-16c against one AU-4-4c");
+    change_groups(3, 4'b0101, 1, "CONCAT_4C changed under CONCAT_16C");
+    change_groups(3, 4'b0000, 0, "CONCAT_16C cleared");
+    wait_lop(3, 16'h1110, 5, "single AU-4s again");
+    change_groups(3, 4'b0010, 0, "CONCAT_4C bit 1 set");
+    lop_sys_reset();
+  endtask
+
+  // sys_rst_n alone with channel 3's former and new members in loss of pointer
+  task automatic lop_sys_reset();
+    read_lop_before();
+    clear_lop_latches();
+    for (int k = 0; k < 4; k++) write_alarm_enable(k, 0);
+    @(posedge sys_clk);
+    sys_rst_n <= 0;
+    fork
+      sys_cycles(300);
+      begin
+        ahb_cycles(10);
+        for (int k = 0; k < 4; k++) begin
+          expect_reg(channel_reg(k, REG_LOP), 0, 32'hFFFFFFFF, "LOP during sys_rst_n");
+          expect_reg(channel_reg(k, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH during sys_rst_n");
+        end
+      end
+    join
+    sys_rst_n <= 1;
+
+    // from the first cycle after sys_rst_n; LOP is back within five sys_clk and three ahb_clk
+    // cycles, which the data phase of transfer 6 follows, and LOP_LATCH a cycle later
+    @(posedge ahb_clk);
+    set_item(0, 0, channel_reg(3, REG_LOP_LATCH));
+    set_item(1, 0, REG_IRQ_STATUS);
+    set_item(2, 1, channel_reg(2, REG_ALARM_ENABLE), 32'h100);
+    set_item(3, 0, channel_reg(2, REG_ALARM_ENABLE));
+    set_item(4, 0, channel_reg(3, REG_ALARM_ENABLE));
+    set_item(5, 0, channel_reg(1, REG_ALARM_ENABLE));
+    set_item(6, 0, channel_reg(3, REG_LOP));
+    set_item(7, 0, channel_reg(3, REG_LOP_LATCH));
+    u_ahb.run(8);
+    alarm_enable[2] = 32'h100;
+    check_item(0, 0, ~lop_before[3], "LOP_LATCH in the first cycle after sys_rst_n");
+    check_item(1, 0, 32'hFFFFFFFF, "IRQ_STATUS right after sys_rst_n with every enable cleared");
+    check_item(2, 0, 0, "ALARM_ENABLE write right after sys_rst_n");
+    check_item(3, 32'h100, 32'hFFFFFFFF, "ALARM_ENABLE right after sys_rst_n");
+    check_item(4, 0, 32'hFFFFFFFF, "ALARM_ENABLE of channel 3 right after sys_rst_n");
+    check_item(5, 0, 32'hFFFFFFFF, "ALARM_ENABLE of channel 1 right after sys_rst_n");
+    check_item(6, lop_before[3], 32'hFFFFFFFF, "LOP seven cycles after sys_rst_n");
+    check_item(7, lop_before[3], 32'hFFFFFFFF, "LOP_LATCH eight cycles after sys_rst_n");
+
+    // a loss of pointer across the reset is latched again, a kept pointer is not
+    sys_cycles(2000);
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_LOP), lop_before[k], 32'hFFFFFFFF, "LOP after sys_rst_n");
+      expect_reg(channel_reg(k, REG_LOP_LATCH), lop_before[k], 32'hFFFFFFFF, "LOP_LATCH after sys_rst_n");
+    end
+    reset_alarm_enables();
+  endtask
+
+  // odu_rst_n alone: every AU-4 restarts in loss of pointer, and each that was not lost is latched.
+  // channel 0's LOP_LATCH takes a W1C in every cycle from before the reset falls, with its LOP
+  // bits alone on ahb_irq. Each set must reach ahb_irq for the one cycle before the next write
+  // clears it, so a set that loses to the W1C in its own cycle leaves ahb_irq low.
+  localparam int WINDOW = 120;
+
+  task automatic lop_odu_reset();
+    int high_cycles;
+    int first_high;
+    int errors_before;
+    read_lop_before();
+    if (lop_before[0] != 0) fail("odu_rst_n: channel 0 in loss of pointer before the reset");
+    clear_lop_latches();
+    for (int k = 0; k < 4; k++) write_alarm_enable(k, 0);
+    write_alarm_enable(0, 32'h100);
+    reg_write(REG_IRQ_ENABLE, 32'h01);
+    ahb_cycles(2);
+    @(negedge ahb_clk);
+    if (ahb_irq) fail("odu_rst_n: ahb_irq high before the reset");
+    for (int i = 0; i < WINDOW; i++) set_item(i, 1, channel_reg(0, REG_LOP_LATCH), 32'hFFFF);
+    high_cycles = 0;
+    first_high = -1;
+    @(posedge ahb_clk);
+    fork
+      u_ahb.run(WINDOW);
+      for (int c = 0; c < WINDOW + 3; c++) begin
+        @(negedge ahb_clk);
+        if (ahb_irq) begin
+          high_cycles++;
+          if (first_high < 0) first_high = c;
+        end
+      end
+      begin
+        ahb_cycles(20);
+        @(posedge odu_clk);
+        odu_rst_n <= 0;
+      end
+    join
+    errors_before = errors;
+    for (int i = 0; i < WINDOW && errors == errors_before; i++) check_item(i, 0, 0, "W1C in every cycle");
+    note($sformatf("W1C in every cycle: ahb_irq high in %0d cycles, the first in cycle %0d of %0d, odu_rst_n fell in cycle 20",
+                   high_cycles, first_high, WINDOW));
+    if (high_cycles == 0) fail("odu_rst_n: ahb_irq never high, so the LOP_LATCH set was lost to the W1C in its cycle");
+    // three sys_clk and three ahb_clk cycles to LOP, one each to LOP_LATCH and ahb_irq
+    else if (first_high <= 20 || first_high > 28) fail($sformatf("odu_rst_n: ahb_irq first high in cycle %0d, expected 21 to 28", first_high));
+    expect_reg(channel_reg(0, REG_LOP_LATCH), 0, 32'hFFFFFFFF, "LOP_LATCH after a W1C in every cycle");
+    @(negedge ahb_clk);
+    if (ahb_irq) fail("odu_rst_n: ahb_irq high after the W1C writes");
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(channel_reg(k, REG_LOP), 32'hFFFF, 32'hFFFFFFFF, "LOP during odu_rst_n");
+      if (k > 0) expect_reg(channel_reg(k, REG_LOP_LATCH), 32'hFFFF & ~lop_before[k], 32'hFFFFFFFF, "LOP_LATCH during odu_rst_n");
+    end
+    repeat (100) @(posedge odu_clk);
+    odu_rst_n <= 1;
+
+    // the first cycle after odu_rst_n
+    @(posedge ahb_clk);
+    set_item(0, 1, channel_reg(0, REG_ALARM_ENABLE), 32'hFFFFFEE5);
+    set_item(1, 0, channel_reg(0, REG_ALARM_ENABLE));
+    set_item(2, 0, channel_reg(0, REG_LOP_LATCH));
+    set_item(3, 0, REG_IRQ_STATUS);
+    set_item(4, 1, channel_reg(0, REG_ALARM_ENABLE), ALARM_ENABLE_RESET);
+    set_item(5, 0, channel_reg(3, REG_LOP_LATCH));
+    u_ahb.run(6);
+    check_item(0, 0, 0, "ALARM_ENABLE write in the first cycle after odu_rst_n");
+    check_item(1, 32'h05, 32'hFFFFFFFF, "ALARM_ENABLE right after odu_rst_n");
+    check_item(2, 0, 32'hFFFFFFFF, "LOP_LATCH right after odu_rst_n");
+    check_item(3, 0, 32'hFFFFFFF0, "IRQ_STATUS right after odu_rst_n");
+    check_item(4, 0, 0, "ALARM_ENABLE write right after odu_rst_n");
+    check_item(5, 32'hFFFF & ~lop_before[3], 32'hFFFFFFFF, "LOP_LATCH right after odu_rst_n");
+    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_LOP), 32'hFFFF, 32'hFFFFFFFF, "LOP right after odu_rst_n");
+    reg_write(REG_IRQ_ENABLE, 0);
+    reset_alarm_enables();
   endtask
 
   // framing: four errored A1/A2 patterns on channels 0 to 2 whose OOF falls in the output's
@@ -1861,6 +2472,7 @@ module dmap_top_tb;
     case (test_name)
       "workload": watchdog_frames = 36;
       "network": watchdog_frames = 36;
+      "alarms": watchdog_frames = 48;
       default: watchdog_frames = 30;
     endcase
     void'($value$plusargs("watchdog_frames=%d", watchdog_frames));
