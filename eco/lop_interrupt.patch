diff --git a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
index 378866a..7f4c7a1 100644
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
@@ -119,6 +124,8 @@ module ahb_regs (
 
   logic [3:0]  cfg_select;
   logic [3:0]  latch_select;
+  logic [3:0]  lop_latch_select;
+  logic [3:0]  enable_select;
   logic        write_ctrl;
   logic        write_irq_status;
   logic        write_irq_enable;
@@ -134,6 +141,9 @@ module ahb_regs (
   logic [15:0]  tx_ais [4];
   logic [4:0]   alarm_previous [4];
   logic [4:0]   alarm_latch [4];
+  logic [15:0]  lop_previous [4];
+  logic [15:0]  lop_latch [4];
+  logic [5:0]   alarm_enable [4];
   logic [19:0]  config_register [4];
 
   // address phase
@@ -330,6 +340,8 @@ module ahb_regs (
     for (int k = 0; k < 4; k++) begin
       cfg_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_CFG;
       latch_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_ALARM_LATCH;
+      lop_latch_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_LOP_LATCH;
+      enable_select[k] = write_phase && phase_address[9:6] == 4'h1 && phase_address[5:4] == 2'(k) && phase_address[3:0] == CHANNEL_ALARM_ENABLE;
     end
   end
 
@@ -345,6 +357,9 @@ module ahb_regs (
       for (int k = 0; k < 4; k++) begin
         alarm_previous[k] <= 5'd0;
         alarm_latch[k] <= 5'd0;
+        lop_previous[k] <= 16'd0;
+        lop_latch[k] <= 16'd0;
+        alarm_enable[k] <= ALARM_ENABLE_RESET;
       end
     end else begin
       if (write_irq_enable) begin
@@ -357,6 +372,11 @@ module ahb_regs (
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
@@ -365,7 +385,7 @@ module ahb_regs (
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      irq_status[k] = alarm_latch[k] != 5'd0;
+      irq_status[k] = (alarm_latch[k] & alarm_enable[k][4:0]) != 5'd0 || (alarm_enable[k][5] && lop_latch[k] != 16'd0);
     end
     irq_status[5:4] = irq_sticky;
   end
@@ -504,6 +524,8 @@ module ahb_regs (
           CHANNEL_AIS: register_data = {16'd0, ais[k]};
           CHANNEL_TX_AIS: register_data = {16'd0, tx_ais[k]};
           CHANNEL_ALARM_LATCH: register_data = {27'd0, alarm_latch[k]};
+          CHANNEL_LOP_LATCH: register_data = {16'd0, lop_latch[k]};
+          CHANNEL_ALARM_ENABLE: register_data = {23'd0, alarm_enable[k][5], 3'd0, alarm_enable[k][4:0]};
           default: register_data = 32'd0;
         endcase
       end
