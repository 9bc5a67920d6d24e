module dmap_top_tb;
  import dmap_tb_pkg::*;

  // clocks
  real sys_period = 9.645;
  real odu_period = 9.564;
  real ahb_period = 20.0;
  real sys_ppm = 0.0;
  real odu2_ppm = 0.0;
  logic sys_clk = 0;
  logic odu_clk = 0;
  logic ahb_clk = 0;
  bit sys_clock_stopped = 0;

  // ports
  logic sys_rst_n = 0;
  logic odu_rst_n = 0;
  logic ahb_rst_n = 0;
  logic [95:0] odu_data;
  logic odu_valid;
  logic odu_sof;
  logic [3:0] odu_sof_lane;
  logic xc_fp = 0;
  logic [95:0] xc_data;
  logic xc_j0;
  logic [11:0] xc_j1;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;
  int source_frame [64];

  dmap_top dut (
    .odu_clk(odu_clk), .odu_rst_n(odu_rst_n), .odu_data(odu_data), .odu_valid(odu_valid),
    .odu_sof(odu_sof), .odu_sof_lane(odu_sof_lane),
    .sys_clk(sys_clk), .sys_rst_n(sys_rst_n), .xc_fp(xc_fp), .xc_data(xc_data), .xc_j0(xc_j0), .xc_j1(xc_j1),
    .ahb_clk(ahb_clk), .ahb_rst_n(ahb_rst_n), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  odu2_source u_source (
    .odu_clk(odu_clk), .odu_data(odu_data), .odu_valid(odu_valid), .odu_sof(odu_sof),
    .odu_sof_lane(odu_sof_lane), .vc4_frame(source_frame)
  );

  xc_monitor u_monitor (
    .sys_clk(sys_clk), .sys_rst_n(sys_rst_n), .xc_fp(xc_fp), .xc_data(xc_data), .xc_j0(xc_j0), .xc_j1(xc_j1),
    .source_frame(source_frame)
  );

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  ahb_master u_ahb (
    .ahb_clk(ahb_clk), .hsel(ahb_hsel), .haddr(ahb_haddr), .htrans(ahb_htrans), .hwrite(ahb_hwrite),
    .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hready(ahb_hready), .hresp(ahb_hresp), .hrdata(ahb_hrdata)
  );

  // clock generation in femtoseconds, delays rounded to picoseconds
  task automatic run_clock(input int which);
    longint half_fs;
    longint target_fs;
    longint now_ps;
    longint step_ps;
    target_fs = 0;
    now_ps = 0;
    forever begin
      case (which)
        0: half_fs = longint'(sys_period * (1.0 + sys_ppm * 1.0e-6) * 1.0e6 / 2.0);
        1: half_fs = longint'(odu_period * 1.0e6 / 2.0);
        default: half_fs = longint'(ahb_period * 1.0e6 / 2.0);
      endcase
      target_fs += half_fs;
      step_ps = target_fs / 1000 - now_ps;
      #(step_ps * 1ps);
      now_ps += step_ps;
      case (which)
        0: sys_clk = sys_clock_stopped ? 1'b0 : ~sys_clk;
        1: odu_clk = ~odu_clk;
        default: ahb_clk = ~ahb_clk;
      endcase
    end
  endtask

  initial run_clock(0);
  initial run_clock(1);
  initial run_clock(2);

  // frame pulse from the cross-connect
  int fp_counter = 0;
  bit fp_enable = 0;
  int fp_skip = 0;
  int fp_jump = 0;
  int fp_move_cycle = -1;
  int fp_pulse_cycle = -1;
  realtime fp_pulse_time = 0;
  int sys_cycle = 0;

  always @(posedge sys_clk) begin
    int next;
    sys_cycle <= sys_cycle + 1;
    next = (fp_counter + 1 + fp_jump) % FRAME_WORDS;
    fp_jump = 0;
    if (sys_cycle == fp_move_cycle) next = 0;
    fp_counter <= next;
    if (fp_enable && next == 0) begin
      if (fp_skip > 0) begin
        fp_skip--;
        xc_fp <= 0;
      end else begin
        xc_fp <= 1;
        fp_pulse_cycle = sys_cycle;
        fp_pulse_time = $realtime;
      end
    end else begin
      xc_fp <= 0;
    end
  end

  // run settings
  string test_name = "workload";
  int measure_frames = 2;
  int lock_frames = 14;
  int fixed_ais = 0;
  int errors = 0;
  logic [31:0] cfg_value [4];
  real client_ppm [4];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f us: %s", $realtime / 1us, message);
  endfunction

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge sys_clk);
  endtask

  task automatic ahb_cycles(input int count);
    repeat (count) @(posedge ahb_clk);
  endtask

  task automatic wait_frames(input int count);
    sys_cycles(count * FRAME_WORDS);
  endtask

  // registers
  int count_reads = 0;
  int count_waits_min = 1000000;
  int count_waits_max = 0;

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    u_ahb.read(addr, data, error);
    waits = u_ahb.item_waits[0];
    if (error) fail($sformatf("read of %03h got ERROR", addr));
    if (addr[11:10] != 2'b10 && waits != 0) fail($sformatf("read of %03h took %0d wait states", addr, waits));
    if (addr[11:10] == 2'b10 && !error) begin
      count_reads++;
      if (waits < count_waits_min) count_waits_min = waits;
      if (waits > count_waits_max) count_waits_max = waits;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error) fail($sformatf("write of %03h got ERROR", addr));
    if (u_ahb.item_waits[0] != 0) fail($sformatf("write of %03h took %0d wait states", addr, u_ahb.item_waits[0]));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data, expected, mask));
  endtask

  task automatic expect_error_read(input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    u_ahb.read(addr, data, error, size);
    if (!error) fail($sformatf("%s: read of %03h size %0d got OKAY", what, addr, size));
  endtask

  task automatic expect_error_write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size, input string what);
    bit error;
    u_ahb.write(addr, value, error, size);
    if (!error) fail($sformatf("%s: write of %03h size %0d got OKAY", what, addr, size));
  endtask

  task automatic read_count(input int k, input int index, output logic [31:0] value);
    reg_read(count_reg(k, index), value);
  endtask

  // a snapshot pass, waited for on IRQ_STATUS bit 4
  task automatic snapshot();
    logic [31:0] status;
    int polls;
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_IRQ_STATUS, status);
      polls++;
    end while (!status[4] && polls < 200);
    if (!status[4]) fail("IRQ_STATUS bit 4 not set after a snapshot");
    expect_reg(REG_STATUS, 0, 32'h1, "STATUS.SNAPSHOT_BUSY after the pass");
    reg_write(REG_IRQ_STATUS, 32'h10);
  endtask

  // channels
  function automatic void setup_channel(int k, bit bmp, logic [3:0] concat_4c, bit concat_16c, int offset, real ppm,
                                        int filter_shift, int threshold, int margin);
    u_source.bmp[k] = bmp;
    u_source.concat_4c[k] = concat_4c;
    u_source.concat_16c[k] = concat_16c;
    u_source.bit_offset[k] = offset;
    u_monitor.concat_4c[k] = concat_4c;
    u_monitor.concat_16c[k] = concat_16c;
    client_ppm[k] = ppm;
    cfg_value[k] = cfg_word(1, bmp, concat_4c, concat_16c, filter_shift, threshold, margin);
  endfunction

  // justification ratios that give each client its rate against the system clock
  function automatic void set_rates();
    real odu_rate;
    real sys_rate;
    real duty;
    real total;
    odu_rate = 1.0e3 / odu_period;
    sys_rate = 1.0e3 / (sys_period * (1.0 + sys_ppm * 1.0e-6));
    duty = (239.0 / 237.0) * 9953.28 / 96.0 * (1.0 + odu2_ppm * 1.0e-6) / odu_rate;
    if (duty > 1.0) duty = 1.0;
    u_source.duty = duty;
    for (int k = 0; k < 4; k++) begin
      total = sys_rate * (1.0 + client_ppm[k] * 1.0e-6) / (duty * odu_rate * (15232.0 / 15296.0) * (15232.0 / 15296.0));
      if (u_source.bmp[k]) begin
        u_source.tributary_ratio[k] = total;
        u_source.client_ratio[k] = 1.0;
      end else begin
        u_source.tributary_ratio[k] = $sqrt(total);
        u_source.client_ratio[k] = $sqrt(total);
      end
      if (u_source.tributary_ratio[k] > 1.00006 || u_source.tributary_ratio[k] < 0.99994 ||
          u_source.client_ratio[k] > 1.00006 || u_source.client_ratio[k] < 0.99994)
        fail($sformatf("channel %0d: offset %0.1f ppm is out of the justification range", k, client_ppm[k]));
    end
  endfunction

  task automatic write_config();
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_CFG), cfg_value[k]);
  endtask

  task automatic release_ahb_reset();
    ahb_cycles(3);
    @(posedge ahb_clk);
    ahb_rst_n <= 1;
    ahb_cycles(4);
  endtask

  // the source sends AU-AIS until both framers of every channel are in frame, then new pointers with NDF
  bit framed_channel [4] = '{1, 1, 1, 1};

  task automatic release_source_ais();
    logic [31:0] alarm;
    bit framed;
    int waited;
    waited = 0;
    do begin
      sys_cycles(1000);
      waited += 1000;
      framed = 1;
      for (int k = 0; k < 4; k++) begin
        reg_read(channel_reg(k, REG_ALARM), alarm);
        if (framed_channel[k] && alarm[3:0] != 0) framed = 0;
      end
    end while (!framed && waited < 10 * FRAME_WORDS);
    if (!framed) fail("ALARM still shows OOF or LOF 10 frames after the start");
    note($sformatf("framers in frame after %0d cycles", waited));
    u_source.release_ais();
  endtask

  // resets released, configuration written, traffic and frame pulse started
  task automatic start_traffic();
    set_rates();
    if (!ahb_rst_n) release_ahb_reset();
    write_config();
    if (fixed_ais == 0) u_source.start_ais_frames = 1000000;
    else u_source.start_ais_frames = fixed_ais;
    u_source.enable = 1;
    @(posedge odu_clk);
    odu_rst_n <= 1;
    @(posedge sys_clk);
    sys_rst_n <= 1;
    fp_jump = 4321;
    fp_enable = 1;
    if (frame_lead_ns != 0.0) place_frame();
    if (fixed_ais == 0) release_source_ais();
  endtask

  // one displaced pulse puts the output's pointer row frame_lead_ns after the end of the
  // A1/A2 pattern that the source sends on channel 0
  real frame_lead_ns = 0.0;

  task automatic place_frame();
    realtime last;
    real period;
    real ahead;
    repeat (2) begin
      last = u_source.pattern_time[0];
      while (u_source.pattern_time[0] == last) @(posedge odu_clk);
    end
    @(posedge sys_clk);
    period = sys_period * (1.0 + sys_ppm * 1.0e-6);
    ahead = (u_source.pattern_time[0] - $realtime) / 1ns + frame_lead_ns;
    while (ahead < (3 * ROW_WORDS + 100) * period) ahead += FRAME_WORDS * period;
    fp_move_cycle = sys_cycle + int'(ahead / period) - (3 * ROW_WORDS + 5);
    while (sys_cycle <= fp_move_cycle) @(posedge sys_clk);
  endtask

  task automatic dump_status();
    logic [31:0] alarm;
    logic [31:0] lop;
    logic [31:0] ais;
    logic [31:0] tx_ais;
    reg_read(REG_STATUS, alarm);
    reg_read(REG_IRQ_STATUS, lop);
    $display("  STATUS %08h IRQ_STATUS %08h", alarm, lop);
    for (int k = 0; k < 4; k++) begin
      reg_read(channel_reg(k, REG_ALARM), alarm);
      reg_read(channel_reg(k, REG_LOP), lop);
      reg_read(channel_reg(k, REG_AIS), ais);
      reg_read(channel_reg(k, REG_TX_AIS), tx_ais);
      $display("  channel %0d ALARM %02h LOP %04h AIS %04h TX_AIS %04h", k, alarm[4:0], lop[15:0], ais[15:0], tx_ais[15:0]);
    end
    snapshot();
    for (int k = 0; k < 4; k++) begin
      string line;
      line = "";
      for (int i = 0; i < 64; i++) begin
        read_count(k, i, alarm);
        if (alarm != 0) line = {line, $sformatf(" %0d:%0d", i, alarm)};
      end
      $display("  channel %0d counters%s", k, line);
    end
  endtask

  task automatic wait_locked(input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_monitor.all_locked() && waited < limit * FRAME_WORDS) begin
      sys_cycles(500);
      waited += 500;
    end
    if (!u_monitor.all_locked()) begin
      fail($sformatf("%s: payload not locked after %0d frames", what, limit));
      for (int k = 0; k < 4; k++)
        for (int g = 0; g < 16; g++)
          if (u_monitor.is_first(k, g) && (u_monitor.state[k][g] != 1 || u_monitor.need_realign[k][g]))
            $display("  channel %0d AU-4 %0d state %0d need_realign %0d H1 %02h H2 %02h", k, g, u_monitor.state[k][g],
                     u_monitor.need_realign[k][g], u_monitor.last_h1[k][g], u_monitor.last_h2[k][g]);
      dump_status();
    end else begin
      note($sformatf("%s: locked, monitor frame %0d", what, u_monitor.frames[0]));
    end
  endtask

  task automatic wait_channel_locked(input int k, input int limit, input string what);
    for (int waited = 0; !u_monitor.channel_locked(k) && waited < limit * FRAME_WORDS; waited += 500) sys_cycles(500);
    if (!u_monitor.channel_locked(k)) fail($sformatf("%s: channel %0d not locked after %0d frames", what, k, limit));
    else note($sformatf("%s: channel %0d locked", what, k));
  endtask

  // wait for a given word of the output frame, as the monitor sees it
  task automatic wait_output_word(input int word);
    while (!(u_monitor.synced[0] && u_monitor.position[0] == word)) @(posedge sys_clk);
  endtask

  task automatic expect_alarms(input int k, input logic [31:0] alarm, input logic [15:0] lop, input logic [15:0] ais,
                               input logic [15:0] tx_ais, input string what);
    expect_reg(channel_reg(k, REG_ALARM), alarm, 32'hFFFFFFFF, $sformatf("%s ALARM channel %0d", what, k));
    expect_reg(channel_reg(k, REG_LOP), {16'h0, lop}, 32'hFFFFFFFF, $sformatf("%s LOP channel %0d", what, k));
    expect_reg(channel_reg(k, REG_AIS), {16'h0, ais}, 32'hFFFFFFFF, $sformatf("%s AIS channel %0d", what, k));
    expect_reg(channel_reg(k, REG_TX_AIS), {16'h0, tx_ais}, 32'hFFFFFFFF, $sformatf("%s TX_AIS channel %0d", what, k));
  endtask

  task automatic expect_clean_alarms(input string what);
    for (int k = 0; k < 4; k++) expect_alarms(k, 0, 0, 0, 0, what);
  endtask

  task automatic expect_count(input int k, input int index, input int expected, input string what);
    logic [31:0] value;
    read_count(k, index, value);
    if (value != 32'(expected)) fail($sformatf("%s: channel %0d counter %0d is %0d, expected %0d", what, k, index, value, expected));
  endtask

  task automatic measure_throughput();
    real window_from = 0.0;
    int limit;
    int slowest;
    real per_cycle;
    u_monitor.start_window(measure_frames);
    limit = 0;
    while (!u_monitor.window_done && limit < (measure_frames + 3) * FRAME_WORDS) begin
      sys_cycles(100);
      limit += 100;
      if (u_monitor.window_frames == 1 && window_from == 0.0) window_from = $realtime / 1ns;
    end
    $display("FIGURE workload_from_ns %0d", longint'(window_from));
    $display("FIGURE workload_to_ns %0d", longint'($realtime / 1ns));
    if (!u_monitor.window_done) fail("measurement window did not end");
    slowest = u_monitor.window_clean[0];
    for (int k = 1; k < 4; k++) if (u_monitor.window_clean[k] < slowest) slowest = u_monitor.window_clean[k];
    per_cycle = (u_monitor.window_cycles > 0) ? real'(slowest) * FRAME_BYTES / real'(u_monitor.window_cycles) : 0.0;
    note($sformatf("window of %0d frames, %0d cycles, clean frames %0d %0d %0d %0d", measure_frames, u_monitor.window_cycles,
                   u_monitor.window_clean[0], u_monitor.window_clean[1], u_monitor.window_clean[2], u_monitor.window_clean[3]));
    $display("FIGURE channel_bytes_per_cycle %0.3f", per_cycle);
    if (per_cycle < 3.0) fail($sformatf("channel_bytes_per_cycle %0.3f is below 3.0", per_cycle));
  endtask

  task automatic report_latency();
    $display("FIGURE fp_latency_cycles %0d", u_monitor.latency_max);
    if (u_monitor.latency_count == 0) fail("no frame pulse latency measured");
    else if (u_monitor.latency_max > 7) fail($sformatf("frame pulse latency %0d cycles is above 7", u_monitor.latency_max));
    if (u_monitor.latency_min != u_monitor.latency_max)
      fail($sformatf("frame pulse latency varies from %0d to %0d cycles", u_monitor.latency_min, u_monitor.latency_max));
  endtask

  function automatic int stream_count(int k);
    int count;
    count = 0;
    for (int g = 0; g < 16; g++) if (u_monitor.is_first(k, g)) count++;
    return count;
  endfunction

  task automatic expect_stream_count(input int k, input int index, input string what);
    expect_count(k, index, stream_count(k), what);
  endtask

  // workload: AMP and BMP, AU-4, AU-4-4c and AU-4-16c; registers, counters and resets; then the frame pulse cases
  task automatic test_workload();
    int restarts;
    int ndf [4][16];
    setup_channel(0, 1, 4'b0000, 0, 0, -15.0, 4, 4, 16);
    setup_channel(1, 0, 4'b0000, 1, 6, -8.0, 4, 4, 16);
    setup_channel(2, 0, 4'b0011, 0, 5, 15.0, 4, 4, 16);
    setup_channel(3, 0, 4'b0000, 0, 3, 12.0, 4, 4, 16);
    u_source.start_lane = 1;

    // idle input words next to the NJO data bytes of channel 2, the only one of this run's
    // channels whose client is fast enough for NJO data
    u_source.gap_before_njo[2] = 1;

    control_registers();
    start_traffic();
    wait_locked(lock_frames, "start");
    expect_reg(REG_STATUS, 0, 32'h33, "STATUS with every domain running");

    // missing pulses during the measurement: the frame runs on, and the next pulse changes nothing
    restarts = u_monitor.restarts;
    for (int k = 0; k < 4; k++) for (int g = 0; g < 16; g++) ndf[k][g] = u_monitor.ndf_domains[k][g];
    fp_skip = measure_frames;
    measure_throughput();
    sys_cycles(100);
    if (u_monitor.restarts != restarts) fail("frame restarted while pulses were missing");
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++)
        if (u_monitor.is_first(k, g) && u_monitor.ndf_domains[k][g] != ndf[k][g])
          fail($sformatf("channel %0d AU-4 %0d sent a new pointer while pulses were missing", k, g));
    expect_clean_alarms("steady traffic");

    control_latches();
    control_counts();
    control_odu_reset();
    control_sys_clock_stop();
    control_sys_reset();
    control_sys_reset_train();

    // a displaced pulse restarts the frame, and every AU-4 sends AU-AIS and a new pointer
    for (int k = 0; k < 4; k++) for (int g = 0; g < 16; g++) ndf[k][g] = u_monitor.ndf_domains[k][g];
    restarts = u_monitor.restarts;
    sys_cycles(3000);
    fp_jump = 5000;
    sys_cycles(FRAME_WORDS);
    if (u_monitor.restarts != restarts + 1) fail($sformatf("%0d frame restarts after one displaced pulse", u_monitor.restarts - restarts));
    wait_locked(5, "after the displaced pulse");
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++)
        if (u_monitor.is_first(k, g) && u_monitor.ndf_domains[k][g] == ndf[k][g])
          fail($sformatf("channel %0d AU-4 %0d sent no new pointer with NDF after the displaced pulse", k, g));
    expect_clean_alarms("after the resets");

    // the gaps reached both places in front of the NJO word
    note($sformatf("idle words next to NJO data of channel 2: %0d", u_source.sent_njo_gaps[2]));
    if (u_source.sent_njo_gaps[2] < 2) fail($sformatf("%0d idle words next to NJO data of channel 2, expected 2 or more", u_source.sent_njo_gaps[2]));

    report_latency();
  endtask

  // registers, counters, a stopped sys_clk, and the odu and sys resets alone
  task automatic control_registers();
    logic [31:0] data;
    bit error;
    int waits;
    logic [11:0] unlisted [9];
    unlisted = '{12'h014, 12'h018, 12'h0FC, 12'h118, 12'h13C, 12'h200, 12'h7FC, 12'hC00, 12'hFFC};

    // an access in the first cycle after ahb_rst_n, with odu and sys still in reset
    ahb_cycles(3);
    @(posedge ahb_clk);
    ahb_rst_n <= 1;
    u_ahb.read_now(REG_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID read in the first cycle after ahb_rst_n: %08h error %0d", data, error));
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_reg(REG_STATUS, 32'h30, 32'hFFFFFFFF, "STATUS with odu and sys in reset");
    expect_reg(REG_CTRL, 0, 32'hFFFFFFFF, "CTRL");
    expect_reg(REG_IRQ_STATUS, 0, 32'hFFFFFFFF, "IRQ_STATUS reset value");
    expect_reg(REG_IRQ_ENABLE, 0, 32'hFFFFFFFF, "IRQ_ENABLE reset value");
    for (int k = 0; k < 4; k++) begin
      expect_reg(channel_reg(k, REG_CFG), CFG_RESET, 32'hFFFFFFFF, "CFG reset value");
      expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'hFFFFFFFF, "ALARM_LATCH reset value");
      expect_alarms(k, 0, 0, 0, 0, "sys in reset");
    end
    reg_write(12'h014, 32'hFFFFFFFF);
    reg_write(12'hC00, 32'hFFFFFFFF);
    for (int i = 0; i < 9; i++) expect_reg(unlisted[i], 0, 32'hFFFFFFFF, "unlisted address");
    u_ahb.read(count_reg(1, 3), data, error);
    waits = u_ahb.item_waits[0];
    if (!error || waits > 2) fail($sformatf("COUNT read with sys in reset: error %0d after %0d wait states", error, waits));
    expect_error_write(REG_CTRL, 32'h1, 3'd2, "SNAPSHOT with sys in reset");
    reg_write(count_reg(1, 3), 32'hFFFFFFFF);

    // sizes, alignment, read-only and read-write registers
    for (int size = 0; size < 8; size++) if (size != 2) expect_error_read(REG_ID, 3'(size), "size");
    expect_error_read(12'h101, 3'd2, "unaligned");
    expect_error_read(12'h802, 3'd2, "unaligned");
    expect_error_write(REG_IRQ_ENABLE, 32'h3F, 3'd1, "size");
    expect_error_write(REG_IRQ_ENABLE, 32'h3F, 3'd0, "size");
    expect_error_write(12'h112, 32'hFFFF, 3'd2, "unaligned");
    expect_reg(REG_IRQ_ENABLE, 0, 32'h3F, "IRQ_ENABLE after ERROR writes");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_STATUS, 32'h30, 32'hFFFFFFFF, "STATUS after a write");
    reg_write(channel_reg(1, REG_ALARM), 32'h1F);
    reg_write(channel_reg(1, REG_LOP), 32'hFFFF);
    reg_write(channel_reg(1, REG_AIS), 32'hFFFF);
    reg_write(channel_reg(1, REG_TX_AIS), 32'hFFFF);
    expect_alarms(1, 0, 0, 0, 0, "after writes");
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFEA);
    expect_reg(REG_IRQ_ENABLE, 32'h2A, 32'hFFFFFFFF, "IRQ_ENABLE");
    // every bit written as 1 but ENABLE of channels 0 and 2, and BMP of channels 2 and 3
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_CFG), 32'hFFFFFFFE ^ 32'(k));
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), (32'hFFFFFFFE ^ 32'(k)) & 32'h3F0F71F3, 32'hFFFFFFFF, "CFG fields");

    // a write and reads, back to back
    u_ahb.item_write[0] = 1;
    u_ahb.item_addr[0] = REG_IRQ_ENABLE;
    u_ahb.item_size[0] = 3'd2;
    u_ahb.item_wdata[0] = 32'h15;
    u_ahb.item_write[1] = 0;
    u_ahb.item_addr[1] = REG_IRQ_ENABLE;
    u_ahb.item_size[1] = 3'd2;
    u_ahb.item_write[2] = 0;
    u_ahb.item_addr[2] = REG_ID;
    u_ahb.item_size[2] = 3'd2;
    @(posedge ahb_clk);
    u_ahb.run(3);
    if (u_ahb.item_rdata[1][5:0] != 6'h15 || u_ahb.item_error[1]) fail($sformatf("read after write back to back: %08h", u_ahb.item_rdata[1]));
    if (u_ahb.item_rdata[2] != ID_VALUE || u_ahb.item_error[2]) fail($sformatf("ID back to back: %08h", u_ahb.item_rdata[2]));
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  task automatic control_latches();
    logic [31:0] data;
    logic [31:0] status;
    for (int k = 0; k < 4; k++) begin
      reg_read(channel_reg(k, REG_ALARM_LATCH), data);
      if (!data[0]) fail($sformatf("channel %0d: ALARM_LATCH %02h after start, expected OOF latched", k, data));
      expect_reg(REG_IRQ_STATUS, 32'(1 << k), 32'(1 << k), "IRQ_STATUS follows ALARM_LATCH");
      reg_write(REG_IRQ_STATUS, 32'h0F);
      expect_reg(REG_IRQ_STATUS, 32'(1 << k), 32'(1 << k), "IRQ_STATUS bit of a set ALARM_LATCH after a write of 1");
      reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1);
      expect_reg(channel_reg(k, REG_ALARM_LATCH), data & 32'h1E, 32'h1F, "ALARM_LATCH after clearing bit 0");
      reg_write(REG_IRQ_ENABLE, 32'(1 << k));
      ahb_cycles(2);
      if (ahb_irq != (data[4:1] != 0)) fail($sformatf("ahb_irq %0d with ALARM_LATCH %02h enabled", ahb_irq, data & 32'h1E));
      reg_write(channel_reg(k, REG_ALARM_LATCH), 32'hFFFFFFFF);
      expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'h1F, "ALARM_LATCH after clearing");
      expect_reg(REG_IRQ_STATUS, 0, 32'(1 << k), "IRQ_STATUS after clearing ALARM_LATCH");
      ahb_cycles(2);
      if (ahb_irq) fail("ahb_irq high after clearing ALARM_LATCH");
    end

    // snapshot: busy from the write, then the done interrupt
    reg_write(REG_CTRL, 32'h0);
    expect_reg(REG_STATUS, 0, 32'h01, "STATUS.SNAPSHOT_BUSY after a CTRL write of 0");
    reg_write(REG_IRQ_ENABLE, 32'h10);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS.SNAPSHOT_BUSY low right after the SNAPSHOT write");
    reg_write(REG_CTRL, 32'h1);
    sys_cycles(700);
    ahb_cycles(4);
    expect_reg(REG_STATUS, 0, 32'h01, "STATUS.SNAPSHOT_BUSY after 600 cycles");
    if (!ahb_irq) fail("ahb_irq low after the snapshot with bit 4 enabled");
    expect_reg(REG_IRQ_STATUS, 32'h10, 32'h3F, "IRQ_STATUS after a snapshot");
    reg_write(REG_IRQ_STATUS, 32'h10);
    ahb_cycles(2);
    if (ahb_irq) fail("ahb_irq high after IRQ_STATUS bit 4 was cleared");
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  // known events over four frames, with snapshots taken while they arrive
  task automatic add_counts(ref longint total [4][64], input bit all);
    logic [31:0] value;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 64; i++)
        if (all || (k == 0 && i < 32) || i == EV_B1 || i == EV_JC || i == EV_NDF_RX || (k > 0 && (i == EV_INC || i == EV_DEC || i == EV_INC + 1 || i == EV_INC + 5))) begin
          read_count(k, i, value);
          total[k][i] += value;
        end
  endtask

  task automatic control_counts();
    longint total [4][64];
    int inc0 [4][16];
    int dec0 [4][16];
    int ndf0;
    int b1 [4];
    int jc0;
    int b1_last;
    longint expected;
    snapshot();
    for (int k = 0; k < 4; k++) begin
      b1[k] = u_source.sent_b1_bits[k];
      for (int i = 0; i < 64; i++) total[k][i] = 0;
      for (int n = 0; n < 16; n++) begin
        inc0[k][n] = u_source.sent_inc[k][n];
        dec0[k][n] = u_source.sent_dec[k][n];
      end
    end
    ndf0 = u_source.sent_ndf[3][7];
    jc0 = u_source.sent_jc_errors[3];

    // B1 errors on channel 3 in three frames in a row, each of them counted
    b1_last = -1;
    fork
      begin
        for (int n = 0; n < 3; n++) begin
          u_source.request_b1[3] = 8'h11 << n;
          while (u_source.request_b1[3] != 0) @(posedge odu_clk);
        end
        b1_last = u_source.stm_frames[3];
      end
    join_none
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 16; n++)
        if (n % 4 == round) begin
          if ((n / 4) % 2 == round % 2) u_source.request_inc[0][n] = 1;
          else u_source.request_dec[0][n] = 1;
        end
      case (round)
        0: begin
          u_source.request_dec[1][0] = 1;
          u_source.request_inc[3][0] = 1;
          u_source.request_b1[0] = 8'h81;
          u_monitor.disturb(3, 7, 0);
          u_source.request_ndf[3][7] = 400;
        end
        default: begin
          u_source.request_inc[2][1] = 1;
          u_source.request_b1[3] = 8'hFF;
          u_source.request_jc_error[3] = 1;
        end
      endcase
      u_source.request_b1[2] = 8'h01;
      while (u_source.pointer_cycle[0] == 0 || u_source.cycle - u_source.pointer_cycle[0] > 100) @(posedge odu_clk);
      sys_cycles(20 + 40 * round);
      reg_write(REG_CTRL, 32'h1);
      sys_cycles(700);
      add_counts(total, round == 0);
      reg_write(REG_IRQ_STATUS, 32'h10);
    end
    wait_locked(4, "after the received NDF");
    while (b1_last < 0 || u_source.stm_frames[3] <= b1_last) @(posedge odu_clk);
    snapshot();
    add_counts(total, 1);
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 16; n++) begin
        expected = u_source.sent_inc[k][n] - inc0[k][n];
        if (total[k][EV_INC + n] != expected)
          fail($sformatf("channel %0d received increments of AU-4 %0d over the snapshots: %0d, sent %0d", k, n, total[k][EV_INC + n], expected));
        expected = u_source.sent_dec[k][n] - dec0[k][n];
        if (total[k][EV_DEC + n] != expected)
          fail($sformatf("channel %0d received decrements of AU-4 %0d over the snapshots: %0d, sent %0d", k, n, total[k][EV_DEC + n], expected));
      end
      expected = u_source.sent_b1_bits[k] - b1[k];
      if (total[k][EV_B1] != expected) fail($sformatf("channel %0d B1 errors over the snapshots: %0d, sent %0d", k, total[k][EV_B1], expected));
      for (int i = 49; i < 64; i++)
        if (i != EV_NDF_RX && i != EV_JC && !(k == 3 && (i == EV_RECENTRE || i == EV_NDF_TX)) && total[k][i] != 0)
          fail($sformatf("channel %0d counter %0d counted %0d with no such event", k, i, total[k][i]));
    end
    if (total[3][EV_NDF_RX] != u_source.sent_ndf[3][7] - ndf0) fail($sformatf("received NDF counted %0d, sent %0d", total[3][EV_NDF_RX], u_source.sent_ndf[3][7] - ndf0));
    if (total[3][EV_JC] != u_source.sent_jc_errors[3] - jc0) fail($sformatf("JC disagreements counted %0d, sent %0d", total[3][EV_JC], u_source.sent_jc_errors[3] - jc0));
    for (int k = 0; k < 3; k++) if (total[k][EV_JC] != 0) fail($sformatf("channel %0d counted %0d JC disagreements", k, total[k][EV_JC]));
    for (int k = 0; k < 3; k++) if (total[k][EV_NDF_RX] != 0) fail($sformatf("channel %0d counted %0d received NDF", k, total[k][EV_NDF_RX]));
    expect_reg(REG_STATUS, 0, 32'h02, "STATUS.EVT_OVERFLOW");
  endtask

  // a COUNT read while sys_clk stands ends with ERROR, and so does the next
  task automatic control_sys_clock_stop();
    logic [31:0] data;
    logic [31:0] kept [2];
    bit error;
    int waits;
    read_count(0, EV_B1, kept[0]);
    read_count(2, EV_B1, kept[1]);
    for (int k = 0; k < 4; k++) u_monitor.allow_realign[k] = 1;
    sys_clock_stopped = 1;
    ahb_cycles(20);
    u_ahb.read(count_reg(0, EV_B1), data, error);
    waits = u_ahb.item_waits[0];
    note($sformatf("COUNT read with sys_clk stopped: error %0d after %0d wait states", error, waits));
    if (!error || waits < 250 || waits > 270) fail($sformatf("COUNT read with sys_clk stopped: error %0d after %0d wait states", error, waits));
    u_ahb.read(count_reg(2, EV_B1), data, error);
    waits = u_ahb.item_waits[0];
    note($sformatf("second COUNT read with sys_clk stopped: error %0d after %0d wait states", error, waits));
    if (!error || waits > 270) fail($sformatf("second COUNT read with sys_clk stopped: error %0d after %0d wait states", error, waits));
    expect_error_write(REG_CTRL, 32'h1, 3'd2, "SNAPSHOT with a COUNT read outstanding");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID with sys_clk stopped");
    expect_reg(channel_reg(2, REG_CFG), cfg_value[2], 32'hFFFFFFFF, "CFG with sys_clk stopped");
    sys_clock_stopped = 0;
    sys_cycles(50);
    ahb_cycles(20);
    expect_count(0, EV_B1, int'(kept[0]), "COUNT after sys_clk restarts");
    expect_count(2, EV_B1, int'(kept[1]), "COUNT after sys_clk restarts");
    wait_locked(6, "after sys_clk restarts");
    for (int k = 0; k < 4; k++) u_monitor.allow_realign[k] = 0;
  endtask

  task automatic control_odu_reset();
    logic [31:0] data;
    bit error;
    bit pending;
    // events just through the queue, so that stale entries would show
    for (int n = 0; n < 8; n++) begin
      u_source.request_inc[0][4 * (n / 2) + 2 + n % 2] = 1;
      u_source.request_dec[3][n + 8] = 1;
    end
    pending = 1;
    for (int waited = 0; pending && waited < 6 * FRAME_WORDS; waited += 500) begin
      sys_cycles(500);
      pending = 0;
      for (int n = 0; n < 16; n++) if (u_source.request_inc[0][n] || u_source.request_dec[3][n]) pending = 1;
    end
    if (pending) fail("received adjustments not sent before odu_rst_n");
    sys_cycles(1000);
    snapshot();
    for (int k = 0; k < 4; k++) u_monitor.expect_recentre(k, 1);
    @(posedge odu_clk);
    odu_rst_n <= 0;
    fork
      repeat (400) @(posedge odu_clk);
      begin
        ahb_cycles(20);
        expect_reg(REG_STATUS, 32'h20, 32'hFFFFFFFF, "STATUS with odu alone in reset");
      end
    join
    odu_rst_n <= 1;
    @(posedge ahb_clk);
    u_ahb.read_now(channel_reg(0, REG_CFG), data, error);
    if (error || data != cfg_value[0]) fail($sformatf("CFG read in the first cycle after odu_rst_n: %08h error %0d", data, error));
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), cfg_value[k], 32'hFFFFFFFF, "CFG after odu_rst_n");
    ahb_cycles(20);
    expect_reg(REG_STATUS, 0, 32'h30, "STATUS after odu_rst_n");

    wait_locked(lock_frames, "after odu_rst_n");
    snapshot();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after odu_rst_n");
      expect_count(k, EV_NDF_RX, 0, "received NDF after odu_rst_n");
      expect_count(k, EV_OVERFLOW, 0, "event overflow after odu_rst_n");
      expect_stream_count(k, EV_RECENTRE, "recentres after odu_rst_n");
      expect_stream_count(k, EV_NDF_TX, "generated NDF after odu_rst_n");
    end
  endtask

  task automatic control_sys_reset();
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    // an odd number of counter reads before the reset
    read_count(0, EV_NDF_TX, kept);
    read_count(0, EV_NDF_TX, kept);
    read_count(0, EV_NDF_TX, kept);
    if (kept == 0) fail("no generated NDF counted before sys_rst_n");
    sys_cycles(3000);

    // sys_rst_n falls while a COUNT read waits for its answer
    fork
      begin
        ahb_cycles(6);
        sys_rst_n <= 0;
      end
    join_none
    u_ahb.read(count_reg(0, EV_NDF_TX), data, error);
    note($sformatf("COUNT read cut by sys_rst_n: error %0d data %0d", error, data));
    if (!error && data != kept) fail($sformatf("COUNT read cut by sys_rst_n gave %0d with OKAY, expected ERROR or %0d", data, kept));
    wait (!sys_rst_n);
    fork
      sys_cycles(300);
      begin
        ahb_cycles(10);
        expect_reg(REG_STATUS, 32'h10, 32'hFFFFFFFF, "STATUS with sys alone in reset");
        u_ahb.read(count_reg(2, EV_B1), data, error);
        if (!error || u_ahb.item_waits[0] > 2)
          fail($sformatf("COUNT read with sys alone in reset: error %0d after %0d wait states", error, u_ahb.item_waits[0]));
      end
    join
    sys_rst_n <= 1;
    @(posedge ahb_clk);
    u_ahb.read_now(count_reg(0, EV_NDF_TX), data, error);
    if (!error && data != 0) fail($sformatf("COUNT read in the first cycle after sys_rst_n gave %0d, expected ERROR or 0", data));
    note($sformatf("COUNT read right after sys_rst_n: error %0d data %0d", error, data));
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), cfg_value[k], 32'hFFFFFFFF, "CFG after sys_rst_n");
    ahb_cycles(20);
    expect_reg(REG_STATUS, 0, 32'h30, "STATUS after sys_rst_n");
    for (int k = 0; k < 4; k++) expect_count(k, EV_NDF_TX, 0, "snapshot after sys_rst_n");
    wait_locked(lock_frames, "after sys_rst_n");
    snapshot();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after sys_rst_n");
      expect_count(k, EV_OVERFLOW, 0, "event overflow after sys_rst_n");
      expect_stream_count(k, EV_NDF_TX, "generated NDF after sys_rst_n");
    end
  endtask

  // ALARM and LOP of every channel, read while sys_rst_n pulses and after
  int level_misses = 0;

  task automatic check_levels(input string what);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      reg_read(channel_reg(k, REG_ALARM), data);
      if (data[4:0] != 0) level_miss($sformatf("%s: ALARM channel %0d reads %02h", what, k, data[4:0]));
      reg_read(channel_reg(k, REG_LOP), data);
      if (data[15:0] != 0) level_miss($sformatf("%s: LOP channel %0d reads %04h", what, k, data[15:0]));
    end
  endtask

  function automatic void level_miss(string message);
    level_misses++;
    if (level_misses <= 12) fail(message);
    else errors++;
  endfunction

  // Many sys_rst_n pulses, 16 cycles low and 24 high. Each frame's train starts 8 cycles
  // later than the last, so after five frames a release has fallen within 8 cycles ahead of
  // every word of every channel's frame, pointer rows and NJO and PJO bytes included. No
  // interpreter may leave its pointer, and channel 0 must stay BMP although its JC is 01.
  task automatic control_sys_reset_train();
    int train_start;
    int pulses;
    bit pulsing;
    int odu1_start;
    int from;
    int ndf [4][16];
    u_source.bmp_jc[0] = 2'b01;
    odu1_start = u_source.odu1_frames[0];
    while (u_source.odu1_frames[0] < odu1_start + 2) @(posedge odu_clk);
    expect_clean_alarms("before the sys_rst_n pulses");
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'h1F, "ALARM_LATCH before the sys_rst_n pulses");

    pulses = 0;
    pulsing = 1;
    @(posedge sys_clk);
    train_start = sys_cycle;
    fork
      begin
        for (int pass = 0; pass < 5; pass++) begin
          while (sys_cycle < train_start + pass * (FRAME_WORDS + 8)) @(posedge sys_clk);
          for (int i = 0; i < FRAME_WORDS / 40; i++) begin
            sys_rst_n <= 0;
            sys_cycles(16);
            sys_rst_n <= 1;
            sys_cycles(24);
            pulses++;
          end
        end
        pulsing = 0;
      end
      while (pulsing) check_levels("during the sys_rst_n pulses");
    join
    note($sformatf("%0d sys_rst_n pulses", pulses));
    for (int k = 0; k < 4; k++) for (int g = 0; g < 16; g++) ndf[k][g] = u_monitor.ndf_domains[k][g];

    // the levels again within the first frame, and while every AU-4 locks
    ahb_cycles(10);
    check_levels("right after the sys_rst_n pulses");
    from = sys_cycle;
    while (!u_monitor.all_locked() && sys_cycle - from < lock_frames * FRAME_WORDS) check_levels("after the sys_rst_n pulses");
    wait_locked(1, "after the sys_rst_n pulses");
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++)
        if (u_monitor.is_first(k, g) && u_monitor.ndf_domains[k][g] != ndf[k][g] + 1)
          fail($sformatf("channel %0d AU-4 %0d sent %0d pointers with NDF after the sys_rst_n pulses, expected 1", k, g,
                         u_monitor.ndf_domains[k][g] - ndf[k][g]));
    from = sys_cycle;
    while (sys_cycle - from < FRAME_WORDS) check_levels("locked after the sys_rst_n pulses");
    if (level_misses > 0) note($sformatf("%0d ALARM or LOP reads not 0", level_misses));

    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'h1F, "ALARM_LATCH after the sys_rst_n pulses");
    snapshot();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after the sys_rst_n pulses");
      for (int i = EV_B1; i <= EV_AIS_RX; i++) expect_count(k, i, 0, "received failures after the sys_rst_n pulses");
      expect_count(k, EV_JC, 0, "JC disagreements after the sys_rst_n pulses");
      expect_count(k, EV_OVERFLOW, 0, "event overflow after the sys_rst_n pulses");
      expect_stream_count(k, EV_NDF_TX, "generated NDF after the sys_rst_n pulses");
    end
    u_source.bmp_jc[0] = 2'b00;
  endtask

  // ahb_rst_n alone in traffic. The reset configuration is AMP without groups, so channel 0
  // leaves BMP and must recentre every AU-4. Its BMP source sends JC 00, which AMP decodes
  // alike, so the payload stays intact. Channel 3 also loses its group, which its source
  // keeps, so its former members must stop sending the concatenation indication.
  task automatic control_ahb_reset();
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    read_count(3, EV_ODU_OOF, kept);
    // odd and even numbers of configuration loads before the reset
    reg_write(channel_reg(0, REG_CFG), cfg_value[0]);
    reg_write(channel_reg(1, REG_CFG), cfg_value[1]);
    reg_write(channel_reg(1, REG_CFG), cfg_value[1]);
    reg_write(channel_reg(2, REG_CFG), cfg_value[2]);
    reg_write(channel_reg(3, REG_CFG), cfg_value[3]);
    reg_write(channel_reg(3, REG_CFG), cfg_value[3]);
    sys_cycles(2000);
    u_monitor.expect_recentre(0, 1);

    // the reset ends just after the pointer row, so that the stores are recentred well before
    // the first new pointer of the next frame
    wait_output_word(3 * ROW_WORDS + 100);
    @(posedge ahb_clk);
    ahb_rst_n <= 0;
    ahb_cycles(10);
    ahb_rst_n <= 1;
    u_ahb.read_now(channel_reg(0, REG_CFG), data, error);
    if (error || data != CFG_RESET) fail($sformatf("CFG read in the first cycle after ahb_rst_n: %08h error %0d", data, error));
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_CFG), CFG_RESET, 32'hFFFFFFFF, "CFG after ahb_rst_n");
    expect_reg(REG_IRQ_ENABLE, 0, 32'h3F, "IRQ_ENABLE after ahb_rst_n");
    expect_count(3, EV_ODU_OOF, int'(kept), "counter kept over ahb_rst_n");

    // recentres counted on their own, before any new pointer is sent
    wait_output_word(8000);
    snapshot();
    expect_count(0, EV_RECENTRE, 16, "recentres before the new pointers");
    expect_count(0, EV_NDF_TX, 0, "generated NDF before the pointer row");

    wait_channel_locked(0, 5, "after ahb_rst_n left BMP");
    snapshot();
    expect_count(0, EV_RECENTRE, 0, "recentres after the new pointers");
    expect_count(0, EV_NDF_TX, 16, "generated NDF after BMP changed");
    for (int n = 4; n < 16; n += 4)
      if (u_monitor.last_h1[3][n] == Y_BYTE) fail($sformatf("channel 3 AU-4 %0d still sends the concatenation indication after ahb_rst_n", n));
  endtask

  // alignment: filler bytes between whole ODU2 frames, so that the next FAS comes a few bytes
  // late. Frames start 8 lanes apart, as 15,296 bytes are 8 bytes over a whole number of words.
  // Each case waits for a frame that starts in the given lane and sends the filler after its
  // last byte. The first 8 cases and those of 8 to 10 bytes put the new FAS into a word that
  // still holds bytes of the earlier frame.
  int case_lane [15] = '{1, 10, 8, 11, 8, 9, 8, 8, 10, 5, 10, 5, 9, 5, 5};
  int case_filler [15] = '{1, 2, 7, 1, 5, 3, 4, 6, 11, 9, 11, 8, 12, 16, 10};

  task automatic next_odu2_frame(output bit started);
    int frames;
    int waited;
    frames = u_source.odu2_frames;
    for (waited = 0; u_source.odu2_frames == frames && waited < 2 * ODU_BYTES / 12; waited++) @(posedge odu_clk);
    started = u_source.odu2_frames != frames;
    if (!started) fail("no ODU2 frame start for two frame lengths");
  endtask

  task automatic test_alignment();
    int frames [4];
    int clean [4];
    int shared;
    int expected_lane;
    bit expected_shared;
    bit started;
    bit found;
    setup_channel(0, 0, 4'b0000, 0, 3, 10.0, 4, 4, 16);
    setup_channel(1, 1, 4'b0000, 1, 0, -10.0, 4, 4, 16);
    setup_channel(2, 0, 4'b0101, 0, 6, 5.0, 4, 4, 16);
    setup_channel(3, 1, 4'b0000, 0, 1, -5.0, 4, 4, 16);
    u_source.start_lane = 1;
    start_traffic();
    wait_locked(lock_frames, "start");

    // clean counters and latches before the late starts
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);
    snapshot();
    wait_output_word(0);
    for (int k = 0; k < 4; k++) begin
      frames[k] = u_monitor.frames[k];
      clean[k] = u_monitor.clean_frames[k];
    end

    // late frame starts
    shared = 0;
    for (int i = 0; i < $size(case_lane); i++) begin
      found = u_source.frame_lane == case_lane[i];
      for (int tries = 0; tries < 3 && !found; tries++) begin
        next_odu2_frame(started);
        found = started && u_source.frame_lane == case_lane[i];
      end
      if (!found) begin
        fail($sformatf("no ODU2 frame started in lane %0d for filler of %0d bytes", case_lane[i], case_filler[i]));
        break;
      end
      u_source.request_filler = case_filler[i];
      expected_lane = (case_lane[i] + 8 + case_filler[i]) % 12;
      expected_shared = (case_lane[i] + 7) % 12 + 1 + case_filler[i] <= 11;
      if (expected_shared) shared++;
      next_odu2_frame(started);
      note($sformatf("frame from lane %0d, %0d filler bytes, next FAS in lane %0d", case_lane[i], case_filler[i], u_source.frame_lane));
      if (u_source.frame_lane != expected_lane || u_source.last_shared != expected_shared)
        fail($sformatf("source sent the FAS after %0d filler bytes in lane %0d (shared word %0d), expected lane %0d (%0d)",
                       case_filler[i], u_source.frame_lane, u_source.last_shared, expected_lane, expected_shared));
    end
    if (u_source.filler_starts != $size(case_lane) || u_source.shared_starts != shared)
      fail($sformatf("%0d late starts sent, %0d of them in a word of the earlier frame, expected %0d and %0d",
                     u_source.filler_starts, u_source.shared_starts, $size(case_lane), shared));

    // a frame for the last bytes to leave
    wait_frames(1);
    wait_output_word(0);
    if (!u_monitor.all_locked()) fail("payload not locked after the late starts");
    for (int k = 0; k < 4; k++) begin
      note($sformatf("channel %0d: %0d of %0d frames clean since the first late start", k, u_monitor.clean_frames[k] - clean[k],
                     u_monitor.frames[k] - frames[k]));
      if (u_monitor.frames[k] - frames[k] < 2) fail($sformatf("channel %0d: %0d frames seen since the first late start", k, u_monitor.frames[k] - frames[k]));
      if (u_monitor.clean_frames[k] - clean[k] != u_monitor.frames[k] - frames[k]) fail($sformatf("channel %0d: errored frames after the late starts", k));
    end
    expect_clean_alarms("after the late starts");
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'h1F, "ALARM_LATCH after the late starts");
    snapshot();
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received adjustments after the late starts");
      for (int i = EV_B1; i <= EV_JC; i++) expect_count(k, i, 0, "events after the late starts");
    end
  endtask

  // network: justifications under frequency offsets, and failures of the received signal
  bit keep_adjusting = 0;
  bit adjust_increment [4][16];
  bit adjust_skip [4][16];

  task automatic adjust_forever();
    while (keep_adjusting) begin
      for (int k = 0; k < 4; k++)
        for (int g = 0; g < 16; g++)
          if (u_monitor.is_first(k, g) && !adjust_skip[k][g]) begin
            if (adjust_increment[k][g]) u_source.request_inc[k][g] = 1;
            else u_source.request_dec[k][g] = 1;
          end
      sys_cycles(1000);
    end
  endtask

  task automatic test_network();
    int sent_a [4][16];
    int sent_b [4][16];
    int seen_a [4][16];
    int seen_b [4][16];
    int seen_next [4][16];
    int adjust_for = 12;
    int margin_frames = 6;
    int quiet_margin = 54;
    int ndf_sent;
    int last;
    int count;
    logic [31:0] value;
    void'($value$plusargs("adjust_frames=%d", adjust_for));
    setup_channel(0, 0, 4'b0000, 1, 2, 110.0, 7, 15, 63);
    setup_channel(1, 1, 4'b1110, 0, 6, 45.0, 0, 1, 16);
    setup_channel(2, 0, 4'b0000, 0, 1, -100.0, 7, 15, 63);
    setup_channel(3, 0, 4'b0101, 0, 4, 100.0, 0, 1, 16);
    u_source.start_lane = 3;
    // channel 1 justifies both ways, increments for group 1 and decrements for the rest
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) begin
        adjust_increment[k][g] = k >= 2 || (k == 1 && g == 1);
        adjust_skip[k][g] = 0;
      end
    adjust_skip[2][5] = 1;
    adjust_skip[2][9] = 1;
    adjust_skip[1][2] = 1;
    start_traffic();
    wait_locked(lock_frames, "start");
    reg_write(REG_IRQ_ENABLE, 32'h0F);
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);
    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS before the failures");
    if (ahb_irq) fail("ahb_irq high with clear latches");
    wait_output_word(4500);
    snapshot();
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) begin
        seen_a[k][g] = u_monitor.channel_adjustments(k, g);
        sent_a[k][g] = adjust_increment[k][g] ? u_source.sent_inc[k][g] : u_source.sent_dec[k][g];
        u_source.last_adjust[k][g] = u_source.stm_frames[k] - 4 + g % 4;
      end
    ndf_sent = u_source.sent_ndf[2][9];

    // received adjustments at the fastest rate, AU-AIS, LOP and OOF, all at once
    keep_adjusting = 1;
    fork
      adjust_forever();
    join_none
    u_monitor.disturb(2, 5, 1);
    u_source.plain_resume[2][5] = 1;
    u_source.request_ais[2][5] = 6;
    u_monitor.expect_recentre_stream(2, 9, 1);
    u_source.request_lop[2][9] = 9;
    u_monitor.disturb(1, 2, 1);
    u_source.request_ais[1][2] = 6;

    // errors that must change nothing: three errored A1/A2 patterns, one short of OOF, and
    // single JC copies of the ODTU12 in error where the majority asks for NJO data
    for (int k = 0; k < 4; k++) u_source.request_oof[k] = 3;
    u_source.request_tsjc_errors[0] = 6;
    wait_frames(5);
    expect_alarms(2, 0, 0, 16'h0020, 16'h0020, "received AU-AIS");
    expect_reg(channel_reg(1, REG_AIS), 32'h0004, 32'h0004, "received AU-AIS of a group");
    expect_reg(channel_reg(1, REG_TX_AIS), 32'h4444, 32'hFFFF, "AU-AIS sent for a group");
    sys_cycles(7 * FRAME_WORDS / 2);
    expect_reg(channel_reg(2, REG_LOP), 32'h0200, 32'hFFFF, "LOP");
    expect_reg(channel_reg(2, REG_AIS), 32'h0000, 32'h0200, "AIS during LOP");
    expect_reg(channel_reg(2, REG_TX_AIS), 32'h0200, 32'hFFDF, "AU-AIS sent during LOP");
    if (adjust_for > 9) sys_cycles((adjust_for - 9) * FRAME_WORDS - FRAME_WORDS / 2);
    wait_locked(lock_frames, "after the received failures");

    // the last received adjustments are counted before the snapshot
    keep_adjusting = 0;
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) begin
        u_source.request_inc[k][g] = 0;
        u_source.request_dec[k][g] = 0;
      end
    sys_cycles(500);
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) sent_b[k][g] = adjust_increment[k][g] ? u_source.sent_inc[k][g] : u_source.sent_dec[k][g];
    wait_output_word(4500);
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) seen_b[k][g] = u_monitor.channel_adjustments(k, g);
    snapshot();
    wait_frames(1);
    wait_output_word(4500);
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) seen_next[k][g] = u_monitor.channel_adjustments(k, g) - seen_b[k][g];

    // the justifications: all members in one frame, and the fastest rate under the raw-fill override
    for (int k = 0; k < 4; k++) begin
      string line;
      line = "";
      foreach (u_monitor.adjust_frames[k][0][i]) line = {line, $sformatf(" %0d", u_monitor.adjust_frames[k][0][i])};
      note($sformatf("channel %0d AU-4 0 justified in frames%s", k, line));
    end
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++) begin
        if (!u_monitor.is_first(k, g)) begin
          expect_count(k, EV_JUST + g, 0, "generated justifications of a group member");
          continue;
        end
        if (adjust_skip[k][g]) continue;
        count = seen_b[k][g] - seen_a[k][g];
        if (count < 2) fail($sformatf("channel %0d AU-4 %0d: %0d generated justifications under the offset", k, g, count));
        if (adjust_increment[k][g] ? u_monitor.decs[k][g] != 0 : u_monitor.incs[k][g] != 0)
          fail($sformatf("channel %0d AU-4 %0d: generated justification of the wrong sign", k, g));
        if (k == 0 || k == 2) begin
          last = u_monitor.adjust_frames[k][g].size() - 1;
          if (last < 2) fail($sformatf("channel %0d AU-4 %0d: %0d justifications under the raw-fill override", k, g, last + 1));
          else if (u_monitor.adjust_frames[k][g][last] - u_monitor.adjust_frames[k][g][last - 1] != 4 ||
                   u_monitor.adjust_frames[k][g][last - 1] - u_monitor.adjust_frames[k][g][last - 2] != 4)
            fail($sformatf("channel %0d AU-4 %0d: last justifications %0d and %0d frames apart under the raw-fill override", k, g,
                           u_monitor.adjust_frames[k][g][last - 1] - u_monitor.adjust_frames[k][g][last - 2],
                           u_monitor.adjust_frames[k][g][last] - u_monitor.adjust_frames[k][g][last - 1]));
        end
        expect_count(k, adjust_increment[k][g] ? EV_INC + g : EV_DEC + g, sent_b[k][g] - sent_a[k][g], "received adjustments");
        read_count(k, EV_JUST + g, value);
        if (int'(value) < count || int'(value) > count + seen_next[k][g])
          fail($sformatf("channel %0d AU-4 %0d: %0d generated justifications counted, %0d to %0d seen", k, g, value, count,
                         count + seen_next[k][g]));
      end

    // the failures, as counted and latched
    expect_count(2, EV_AIS_RX, 1, "received AU-AIS entered");
    expect_count(2, EV_LOP, 1, "LOP entered");
    // the source ends its LOP with one NDF, which is not taken in LOP
    expect_count(2, EV_NDF_RX, 0, "received NDF in LOP");
    expect_count(1, EV_NDF_RX, 1, "received NDF after AU-AIS of a group");
    read_count(1, EV_AIS_RX, value);
    if (value == 0) fail("received AU-AIS of a group not counted");
    for (int k = 0; k < 4; k++) begin
      expect_count(k, EV_OOF, 0, "STM-16 OOF after three errored frames");
      expect_count(k, EV_OVERFLOW, 0, "event overflow");
      expect_reg(channel_reg(k, REG_ALARM_LATCH), 0, 32'h1F, "ALARM_LATCH after three errored frames");
    end
    expect_reg(REG_STATUS, 0, 32'h02, "STATUS.EVT_OVERFLOW");
    expect_clean_alarms("after the received failures");
    expect_reg(REG_IRQ_STATUS, 0, 32'h0F, "IRQ_STATUS with no alarm latched");
    if (ahb_irq) fail("ahb_irq high with no alarm latched");

    // the stimulus reached what it was meant to
    if (u_source.sent_ndf[2][9] - ndf_sent != 1)
      fail($sformatf("%0d NDF sent at the end of the LOP, expected 1", u_source.sent_ndf[2][9] - ndf_sent));
    if (u_source.sent_tsjc_errors[0] != 6) fail($sformatf("%0d ODTU12 JC copies sent in error, expected 6", u_source.sent_tsjc_errors[0]));
    for (int k = 0; k < 4; k += 3)
      if (u_source.njo_lanes[k][0] == 0 || u_source.njo_lanes[k][1] == 0 || u_source.njo_lanes[k][2] == 0)
        fail($sformatf("channel %0d: NJO data bytes in lanes %0d %0d %0d, expected some in each", k, u_source.njo_lanes[k][0],
                       u_source.njo_lanes[k][1], u_source.njo_lanes[k][2]));

    // A margin of 54 leaves the stores of channel 2 alone. The override at 63 has justified at every
    // fourth frame while a store's fill, apart from the up to 3 words of the overhead phase, stood at
    // 60 or less, and the received increments came at most every fourth frame. One increment not yet
    // answered and -100 ppm over the 14 frames of increments (1.1 words) take that fill to 57.9 at
    // worst, so every sample stays above 54.
    reg_write(channel_reg(2, REG_CFG), cfg_word(1, 0, 4'b0000, 0, 7, 15, quiet_margin));
    wait_frames(1);
    for (int g = 0; g < 16; g++) seen_a[2][g] = u_monitor.channel_adjustments(2, g);
    wait_frames(margin_frames);
    for (int g = 0; g < 16; g++) begin
      count = u_monitor.channel_adjustments(2, g) - seen_a[2][g];
      if (count != 0)
        fail($sformatf("channel 2 AU-4 %0d: %0d generated justifications with the fill inside a margin of %0d", g, count, quiet_margin));
    end
  endtask

  // new pointers with NDF on single AU-4s while sys_clk stands, so that nothing leaves the queue
  localparam int QUEUE_DEPTH = 32;
  int queued_ndf [4] = '{35, 0, 0, 37};
  localparam int FOUND_FRAMES = 8;

  // every AU-4 out of LOP and AIS, so that an NDF is taken
  task automatic wait_pointers_found(input int k, input int limit, input string what);
    logic [31:0] lop;
    logic [31:0] ais;
    int waited;
    waited = 0;
    reg_read(channel_reg(k, REG_LOP), lop);
    reg_read(channel_reg(k, REG_AIS), ais);
    while ((lop[15:0] != 0 || ais[15:0] != 0) && waited < limit * FRAME_WORDS) begin
      sys_cycles(500);
      waited += 500;
      reg_read(channel_reg(k, REG_LOP), lop);
      reg_read(channel_reg(k, REG_AIS), ais);
    end
    if (lop[15:0] != 0 || ais[15:0] != 0)
      fail($sformatf("%s: channel %0d LOP %04h AIS %04h after %0d frames", what, k, lop[15:0], ais[15:0], limit));
  endtask

  task automatic fill_event_queues();
    int left [4];
    bit pending;
    left = queued_ndf;
    for (int batch = 1; left[0] + left[1] + left[2] + left[3] > 0; batch++) begin
      for (int k = 0; k < 4; k++)
        for (int g = 0; g < 16; g++)
          if (u_monitor.is_first(k, g) && left[k] > 0) begin
            u_source.request_ndf[k][g] = (u_source.start_pointer[k][g] + 211 * batch) % UNITS;
            left[k]--;
          end
      do begin
        @(posedge odu_clk);
        pending = 0;
        for (int k = 0; k < 4; k++)
          for (int g = 0; g < 16; g++) if (u_source.request_ndf[k][g] >= 0) pending = 1;
      end while (pending);
    end
    // the interpreter sends its events about 30 words after H2
    repeat (200) @(posedge odu_clk);
  endtask

  // Channel 3 loses its ODU1 30 to 79 us after the A1/A2 pattern of source frame found_frame,
  // where its framer finds the STM-16 again and then waits a frame for the second pattern. Six
  // errored FAS keep the ODU1 out of frame for three of its frames (147 us), so that the first
  // pattern after the ODU1 is back comes 24 to 73 us later.
  task automatic lose_client_after_found(input int found_frame, output int odu1_start);
    realtime last;
    realtime pattern_period;
    realtime odu1_period;
    realtime found_time;
    int frames;
    last = u_source.pattern_time[3];
    while (u_source.pattern_time[3] == last) @(posedge odu_clk);
    last = u_source.pattern_time[3];
    while (u_source.pattern_time[3] == last) @(posedge odu_clk);
    pattern_period = u_source.pattern_time[3] - last;
    found_time = u_source.pattern_time[3] + (found_frame - u_source.stm_frames[3]) * pattern_period;

    frames = u_source.odu1_frames[3];
    while (u_source.odu1_frames[3] == frames) @(posedge odu_clk);
    last = $realtime;
    frames = u_source.odu1_frames[3];
    while (u_source.odu1_frames[3] == frames) @(posedge odu_clk);
    odu1_period = $realtime - last;

    // the fifth errored FAS goes out five ODU1 frames after the one that starts now
    while ($realtime + 5 * odu1_period < found_time + 30us) begin
      frames = u_source.odu1_frames[3];
      while (u_source.odu1_frames[3] == frames) @(posedge odu_clk);
    end
    if ($realtime + 4 * odu1_period >= found_time + 30us) fail("ODU1 loss of channel 3 placed too late");
    odu1_start = u_source.odu1_frames[3];
    u_source.request_fas_errors[3] = 6;
  endtask

  // stall detection after 64 rounds of 16 cycles; the slack covers the input pipeline, the
  // round in progress and the register read, and stays well short of the 30 extra rounds
  // that the raised fill would take to drain to its end stop
  localparam int FILL_ROUNDS = 30;
  localparam int STALL_CYCLES = 64 * 16;
  localparam int STALL_SLACK = 240;

  // alarms: channel 1 never finds A1/A2 and channel 2 never finds the ODU1 FAS, so both reach
  // LOF from the start; channels 0 and 3 take the event queue overflow and the errors that
  // stop one short of OOF or reach it. The monitor follows only channel 0, from just before
  // ahb_rst_n on.
  task automatic test_alarms();
    int stm_start;
    int odu1_start;
    int odu1_mark;
    realtime last;
    bit stm_back;
    setup_channel(0, 1, 4'b0000, 0, 1, 20.0, 4, 4, 16);
    setup_channel(1, 0, 4'b0000, 0, 2, 0.0, 4, 4, 16);
    setup_channel(2, 1, 4'b0000, 0, 7, 0.0, 4, 4, 16);
    setup_channel(3, 1, 4'b0001, 0, 5, -20.0, 4, 4, 16);
    u_source.start_lane = 2;
    u_source.request_oof[1] = 1000000;
    u_source.request_fas_errors[2] = 1000000;
    framed_channel = '{1, 0, 0, 1};
    for (int k = 0; k < 4; k++) u_monitor.hold[k] = 1;
    start_traffic();
    reg_write(REG_IRQ_ENABLE, 32'h0F);

    // every AU-4 starts in LOP, so the queues are filled once each has found its pointer, and
    // the new pointers after AU-AIS are counted before that
    for (int k = 0; k < 4; k += 3)
      for (int g = 0; g < 16; g++) while (u_monitor.is_first(k, g) && u_source.sent_ndf[k][g] == 0) @(posedge odu_clk);
    for (int k = 0; k < 4; k += 3) wait_pointers_found(k, FOUND_FRAMES, "pointers found before the queued NDFs");
    sys_cycles(2000);
    snapshot();
    sys_clock_stopped = 1;
    fill_event_queues();
    sys_clock_stopped = 0;
    sys_cycles(2000);
    snapshot();
    for (int k = 0; k < 4; k++) begin
      expect_count(k, EV_NDF_RX, queued_ndf[k] < QUEUE_DEPTH ? queued_ndf[k] : QUEUE_DEPTH, "received NDF queued while sys_clk stood");
      expect_count(k, EV_OVERFLOW, queued_ndf[k] > QUEUE_DEPTH ? queued_ndf[k] - QUEUE_DEPTH : 0, "events lost while sys_clk stood");
    end
    for (int k = 0; k < 4; k++) reg_write(channel_reg(k, REG_ALARM_LATCH), 32'h1F);

    // STM-16 OOF from the fourth errored A1/A2 pattern until the pattern has been back for two frames
    stm_start = u_source.stm_frames[3];
    u_source.request_oof[0] = 3;
    u_source.request_oof[3] = 4;
    // channel 3 also loses its ODU1 while its framer waits for the second pattern
    stm_back = 0;
    lose_client_after_found(stm_start + 5, odu1_start);
    while (u_source.stm_frames[3] < stm_start + 5) @(posedge odu_clk);
    repeat (2000) @(posedge odu_clk);
    expect_reg(channel_reg(3, REG_ALARM), 32'h01, 32'h1F, "STM-16 OOF after four errored frames");
    expect_reg(channel_reg(3, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent during STM-16 OOF");
    expect_reg(channel_reg(0, REG_ALARM), 32'h00, 32'h1F, "STM-16 in frame after three errored frames");

    // ODU1 OOF from the fifth errored FAS
    odu1_mark = u_source.odu1_frames[3];
    u_source.request_fas_errors[0] = 4;
    while (u_source.odu1_frames[3] < odu1_start + 6) @(posedge odu_clk);
    repeat (300) @(posedge odu_clk);
    expect_reg(channel_reg(3, REG_ALARM), 32'h04, 32'h0C, "ODU1 OOF after five errored FAS");

    // the search starts again once the ODU1 is in frame, at its second intact FAS, so the
    // STM-16 is in frame at the second pattern after that
    fork
      begin
        while (u_source.odu1_frames[3] < odu1_start + 8) @(posedge odu_clk);
        repeat (2) begin
          last = u_source.pattern_time[3];
          while (u_source.pattern_time[3] == last) @(posedge odu_clk);
        end
        repeat (1000) @(posedge odu_clk);
        stm_back = 1;
      end
    join_none
    while (u_source.odu1_frames[3] < odu1_mark + 6) @(posedge odu_clk);
    repeat (300) @(posedge odu_clk);
    expect_reg(channel_reg(0, REG_ALARM), 32'h00, 32'h1F, "ODU1 in frame after four errored FAS");
    snapshot();
    expect_count(0, EV_OOF, 0, "STM-16 OOF after three errored frames");
    expect_count(3, EV_OOF, 1, "STM-16 OOF after four errored frames");
    expect_count(0, EV_ODU_OOF, 0, "ODU1 OOF after four errored FAS");
    expect_count(3, EV_ODU_OOF, 1, "ODU1 OOF after five errored FAS");
    expect_reg(channel_reg(0, REG_ALARM_LATCH), 32'h00, 32'h1F, "ALARM_LATCH after errors short of OOF");
    expect_reg(channel_reg(3, REG_ALARM_LATCH), 32'h05, 32'h1F, "ALARM_LATCH after STM-16 and ODU1 OOF");
    expect_reg(REG_IRQ_STATUS, 32'h08, 32'h09, "IRQ_STATUS after OOF");
    if (!ahb_irq) fail("ahb_irq low with a latched alarm enabled");
    reg_write(channel_reg(3, REG_ALARM_LATCH), 32'h1F);
    reg_write(REG_IRQ_ENABLE, 0);

    // the long stop of sys_clk has left channel 0 running on new pointers long since
    wait_output_word(3 * ROW_WORDS + 40);
    u_monitor.resync(0);
    // meanwhile the ODU1 of channel 3, found again at the first intact FAS, is in frame at the second
    fork
      wait_channel_locked(0, 2, "followed from its pointers");
      begin
        while (u_source.odu1_frames[3] < odu1_start + 8) @(posedge odu_clk);
        repeat (1000) @(posedge odu_clk);
        expect_reg(channel_reg(3, REG_ALARM), 32'h00, 32'h04, "ODU1 in frame at the second intact FAS");
        wait (stm_back);
        expect_reg(channel_reg(3, REG_ALARM), 32'h00, 32'h0F, "STM-16 in frame at the second pattern after the ODU1");
      end
    join
    control_ahb_reset();

    // a stopped ODU2 input: AU-AIS on every AU-4, then new pointers; the LOF timers stand meanwhile.
    // A stop of sys_clk just before raises every fill by about 30 words, so that the stores
    // outlast 64 rounds without a write, and that limit, not the end stop, must send AU-AIS.
    u_monitor.expect_recentre(0, 1);
    sys_clock_stopped = 1;
    repeat (FILL_ROUNDS * 16) @(posedge odu_clk);
    sys_clock_stopped = 0;
    u_source.stopped = 1;
    sys_cycles(STALL_CYCLES + STALL_SLACK);
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent 64 rounds after the last write");
    repeat (3000) @(posedge odu_clk);
    for (int k = 0; k < 4; k++) expect_reg(channel_reg(k, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent with the ODU2 input stopped");
    u_source.stopped = 0;
    wait_channel_locked(0, 5, "after the ODU2 input stop");
    expect_alarms(0, 0, 0, 0, 0, "after the ODU2 input resumed");
    reg_write(REG_IRQ_ENABLE, 32'h06);

    // loss of frame after 24 STM-16 frames and after 61 ODU1 frames out of frame
    // (the source counts frames from the start, the framers from their first words, which
    // puts STM-16 LOF near the end of source frame 23 and ODU1 LOF near the end of 61)
    while (u_source.stm_frames[1] < 23) @(posedge odu_clk);
    expect_reg(channel_reg(1, REG_ALARM), 32'h01, 32'h03, "STM-16 OOF without LOF before 24 frames");
    while (u_source.odu1_frames[2] < 60) @(posedge odu_clk);
    expect_reg(channel_reg(2, REG_ALARM), 32'h04, 32'h0C, "ODU1 OOF without LOF before 61 frames");
    while (u_source.stm_frames[1] < 24) @(posedge odu_clk);
    repeat (3000) @(posedge odu_clk);
    expect_reg(channel_reg(1, REG_ALARM), 32'h03, 32'h1F, "STM-16 LOF");
    expect_reg(channel_reg(1, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent during STM-16 LOF");
    while (u_source.odu1_frames[2] < 62) @(posedge odu_clk);
    repeat (3000) @(posedge odu_clk);
    expect_reg(channel_reg(2, REG_ALARM), 32'h0C, 32'h0C, "ODU1 LOF");
    expect_reg(channel_reg(2, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent during ODU1 LOF");

    // channel 3 lost its group at ahb_rst_n, so AU-4s 4, 8 and 12 receive the indication as non-members
    expect_reg(channel_reg(3, REG_ALARM), 32'h10, 32'h10, "CI_MISMATCH of the former members");
    expect_reg(channel_reg(3, REG_ALARM_LATCH), 32'h10, 32'h10, "ALARM_LATCH after CI_MISMATCH");
    snapshot();
    for (int k = 0; k < 4; k++) expect_count(k, EV_LOF, (k == 1) ? 1 : 0, "STM-16 LOF entered");
    expect_reg(channel_reg(1, REG_ALARM_LATCH), 32'h02, 32'h02, "ALARM_LATCH after STM-16 LOF");
    expect_reg(channel_reg(2, REG_ALARM_LATCH), 32'h08, 32'h08, "ALARM_LATCH after ODU1 LOF");
    expect_reg(REG_IRQ_STATUS, 32'h06, 32'h06, "IRQ_STATUS after LOF");
    if (!ahb_irq) fail("ahb_irq low with LOF latched and enabled");
    reg_write(REG_IRQ_ENABLE, 0);
    ahb_cycles(2);
    if (ahb_irq) fail("ahb_irq high with no interrupt enabled");

    // ENABLE cleared and set again by two writes back to back, so that the channel is disabled
    // for under one round: every AU-4 must still recentre and send a new pointer
    snapshot();
    u_monitor.expect_recentre(0, 1);
    for (int i = 0; i < 2; i++) begin
      u_ahb.item_write[i] = 1;
      u_ahb.item_addr[i] = channel_reg(0, REG_CFG);
      u_ahb.item_size[i] = 3'd2;
      u_ahb.item_wdata[i] = cfg_word(i, 0, 4'b0000, 0, 4, 4, 16);
    end
    @(posedge ahb_clk);
    u_ahb.run(2);
    wait_channel_locked(0, 3, "after ENABLE was cleared and set");
    snapshot();
    expect_count(0, EV_RECENTRE, 16, "recentres after ENABLE was cleared and set");
    expect_count(0, EV_NDF_TX, 16, "generated NDF after ENABLE was cleared and set");

    // a disabled channel sends AU-AIS on every AU-4
    u_monitor.allow_realign[0] = 1;
    reg_write(channel_reg(0, REG_CFG), cfg_word(0, 0, 4'b0000, 0, 4, 4, 16));
    sys_cycles(300);
    expect_reg(channel_reg(0, REG_TX_AIS), 32'hFFFF, 32'hFFFF, "AU-AIS sent by a disabled channel");
  endtask

  // framing: four errored A1/A2 patterns on channels 0 to 2 whose OOF falls in the output's
  // pointer row, a CFG change of channel 3 that takes effect there too, and then five ODU1
  // frames with errored FAS on channel 3. The output frame is placed against channel 0's
  // pattern, and channels 1 and 2 send theirs six cycles before and after it, so that their
  // OOFs reach the row at three places across the H1 and H2 rounds.
  localparam int PATTERN_STAGGER = 18;

  task automatic test_framing();
    string line;
    bit hit;
    int cfg_onset;
    int cfg_ahead;
    frame_lead_ns = 160.0;
    cfg_ahead = 52;
    void'($value$plusargs("frame_lead_ns=%f", frame_lead_ns));
    void'($value$plusargs("cfg_ahead=%d", cfg_ahead));
    setup_channel(0, 0, 4'b0000, 0, 3, 0.0, 4, 4, 16);
    setup_channel(1, 0, 4'b0000, 0, 5, 0.0, 4, 4, 16);
    setup_channel(2, 1, 4'b0000, 0, 1, 0.0, 4, 4, 16);
    setup_channel(3, 1, 4'b0000, 0, 6, 0.0, 4, 4, 16);
    u_source.start_byte[0] = 0;
    u_source.start_byte[1] = PATTERN_STAGGER;
    u_source.start_byte[2] = FRAME_BYTES - PATTERN_STAGGER;
    u_source.start_lane = 2;
    start_traffic();
    wait_locked(lock_frames, "start");
    line = "";
    for (int k = 0; k < 4; k++) line = {line, $sformatf(" %0.1f", (u_source.pattern_time[k] - u_source.pattern_time[0]) / 1ns)};
    note($sformatf("A1/A2 pattern ends against channel 0's, in ns:%s", line));
    snapshot();

    for (int k = 0; k < 3; k++) u_monitor.expect_recentre(k, 1);
    for (int k = 0; k < 3; k++) u_source.request_oof[k] = 4;
    u_monitor.print_limit = 200;

    // channel 3 leaves BMP, which takes effect between its H1 and H2 words, and recentres (its
    // BMP source sends JC 00, which AMP decodes alike)
    u_monitor.expect_recentre(3, 1);
    wait_output_word(3 * ROW_WORDS - cfg_ahead);
    reg_write(channel_reg(3, REG_CFG), cfg_word(1, 0, 4'b0000, 0, 4, 4, 16));
    wait_channel_locked(3, 4, "after BMP was cleared");
    cfg_onset = u_monitor.ais_onset[3];

    // the STM-16 is found again two frames after its OOF, and the ODU1 at the same place two
    // frames after its own. Channel 3 may recentre or keep its pointers, but every byte that it
    // sends under a pointer must still be the received VC-4's.
    u_monitor.allow_realign[3] = 1;
    u_source.request_fas_flips[3] = 5;
    // not wait_locked, whose report on a failure would take the snapshot checked below
    for (int waited = 0; !u_monitor.all_locked() && waited < 12 * FRAME_WORDS; waited += 500) sys_cycles(500);
    if (!u_monitor.all_locked()) fail("after the framing errors: payload not locked after 12 frames");
    else note($sformatf("after the framing errors: locked, monitor frame %0d", u_monitor.frames[0]));
    u_monitor.allow_realign[3] = 0;

    line = "";
    hit = 0;
    for (int k = 0; k < 3; k++) begin
      line = {line, $sformatf(" %0d", u_monitor.ais_onset[k])};
      if (u_monitor.ais_onset[k] >= 3 * ROW_WORDS && u_monitor.ais_onset[k] < 3 * ROW_WORDS + 64) hit = 1;
    end
    note($sformatf("AU-AIS began at output words%s, and %0d after the CFG write", line, cfg_onset));
    if (!hit) fail("no OOF reached the output inside a pointer row");
    if (cfg_onset < 3 * ROW_WORDS || cfg_onset >= 3 * ROW_WORDS + 64) fail("the CFG change did not reach the output inside a pointer row");
    if (u_source.sent_fas_flips[3] != 5) fail($sformatf("%0d ODU1 frames sent with FAS bits 7 and 0 inverted, expected 5", u_source.sent_fas_flips[3]));

    snapshot();
    for (int k = 0; k < 3; k++) expect_count(k, EV_OOF, 1, "STM-16 OOF after four errored patterns");
    expect_count(3, EV_ODU_OOF, 1, "ODU1 OOF after five errored FAS");
    for (int k = 0; k < 4; k++) begin
      expect_count(k, EV_NDF_RX, 0, "received NDF with none sent");
      expect_count(k, EV_LOP, 0, "LOP with no invalid pointer sent");
    end
    expect_clean_alarms("after the framing errors");
  endtask

  // pointers: the receive pointer rules of G.707 annex C, one case on each AU-4 named below, all
  // running together. The four sources keep one frame phase, so that one sample at row 7 of each
  // source frame sees every channel after its pointer row, and requests made there go out in the
  // next frame.
  localparam int POINTER_STEPS = 12;
  localparam int SAMPLE_ROW = 7;

  task automatic wait_source_sample(input int frame);
    while (u_source.stm_frames[0] < frame || (u_source.stm_frames[0] == frame && u_source.byte_index[0] < SAMPLE_ROW * ROW_BYTES))
      @(posedge odu_clk);
    for (int k = 1; k < 4; k++)
      if (u_source.stm_frames[k] != frame || u_source.byte_index[k] < (SAMPLE_ROW - 2) * ROW_BYTES ||
          u_source.byte_index[k] > (SAMPLE_ROW + 1) * ROW_BYTES)
        fail($sformatf("source channel %0d at frame %0d byte %0d, out of phase with channel 0", k, u_source.stm_frames[k],
                       u_source.byte_index[k]));
  endtask

  function automatic bit looks_adjusted(int value, int active);
    return $countones((value ^ active) & int'(I_BITS)) >= 3 || $countones((value ^ active) & int'(D_BITS)) >= 3;
  endfunction

  // valid values other than the active one that are read as neither increment nor decrement
  function automatic void other_values(int active, int count, output int values [8]);
    int candidate;
    int step;
    step = 1;
    for (int i = 0; i < count; i++) begin
      do begin
        candidate = (active + 89 * step) % UNITS;
        step++;
      end while (candidate == active || candidate >= 700 || looks_adjusted(candidate, active));
      values[i] = candidate;
    end
  endfunction

  function automatic int ndf_value(int active, int step);
    return (active + 150 * (step + 1)) % 690;
  endfunction

  task automatic expect_bits(input int k, input logic [11:0] base, input logic [15:0] expected, input logic [15:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(channel_reg(k, base), data);
    if ((data[15:0] & mask) != (expected & mask))
      fail($sformatf("%s: channel %0d reads %04h, expected %04h under mask %04h", what, k, data[15:0], expected, mask));
  endtask

  // LOP, TX_AIS, AIS and ALARM against what each case gives at the sample of a step
  task automatic check_pointer_step(input int step);
    logic [15:0] lop;
    logic [15:0] lop_mask;
    logic [15:0] tx_ais;
    logic [15:0] tx_mask;
    string when;
    when = $sformatf("pointer step %0d", step);
    for (int k = 0; k < 4; k++) begin
      lop = 16'h0000;
      lop_mask = 16'hFFFF;
      tx_ais = 16'h0000;
      tx_mask = 16'hFFFF;
      case (k)
        0: begin
          // eight NDF enabled, eight invalid with a new value first, eight new values, invalid then NDF
          lop[1] = step >= 7 && step <= 10;
          lop[2] = step >= 7 && step <= 9;
          lop[3] = step >= 7 && step <= 9;
          lop[4] = step >= 7 && step <= 10;
          for (int n = 1; n <= 4; n++) begin
            tx_ais[n] = lop[n];
            tx_mask[n] = (lop[n] && step >= 8) || (n > 1 && step <= 6);
          end
          tx_mask[5] = 0;
        end
        1: begin
          for (int n = 1; n <= 3; n++) tx_mask[n] = step <= 1;
        end
        3: begin
          if (step >= 3) begin
            lop_mask = 16'h0000;
            tx_ais = 16'hFFFF;
            tx_mask = (step <= 4) ? 16'hFFFF : 16'h0000;
          end
        end
        default: ;
      endcase
      expect_bits(k, REG_LOP, lop, lop_mask, {when, " LOP"});
      expect_bits(k, REG_TX_AIS, tx_ais, tx_mask, {when, " TX_AIS"});
      expect_bits(k, REG_AIS, 16'h0000, (k == 3 && step >= 3) ? 16'h0000 : 16'hFFFF, {when, " AIS"});
      if (k < 3 || step <= 2) expect_bits(k, REG_ALARM, 16'h0000, 16'h001F, {when, " ALARM"});
      else if (step <= 4) expect_bits(k, REG_ALARM, 16'h0001, 16'h001F, {when, " ALARM during STM-16 OOF"});
    end
  endtask

  // Channel 0: AU-4 1 gets nine NDF enabled values in a row and AU-4 5 seven, AU-4 2 a new value
  // and seven out-of-range ones, AU-4 3 eight new values, AU-4 4 eight invalid pointers, then an
  // NDF enabled value and that value with normal NDF. Channel 1: AU-4s 1 to 3 get a new value in
  // three frames, the last with the data moved, and an increment one, two or three frames later;
  // AU-4 5 its pointer with SS bits 00, 01 and 11. Channel 2: the members of two groups get the
  // concatenation indication with one NDF bit wrong or other SS bits. Channel 3: four frames
  // with every A1 and A2 errored, and justifications of AU-4s 1 to 6 in the fourth and of 7 to
  // 12 in the next.
  task automatic test_pointers();
    int base;
    int active [4][16];
    int fresh [8];
    int picked [8];
    int target [4];
    int near;
    int ais_seen [16];
    int sent [4][16];
    logic [15:0] word;
    logic [7:0] wrong_ndf [4];
    logic [7:0] other_ss [3];
    wrong_ndf = '{8'h1B, 8'hDB, 8'hBB, 8'h8B};
    other_ss = '{8'h93, 8'h97, 8'h9F};
    setup_channel(0, 0, 4'b0000, 0, 3, 0.0, 4, 4, 16);
    setup_channel(1, 1, 4'b0000, 0, 5, 0.0, 4, 4, 16);
    setup_channel(2, 0, 4'b0011, 0, 1, 0.0, 4, 8, 59);
    setup_channel(3, 1, 4'b0000, 0, 6, 0.0, 4, 4, 16);
    u_source.start_lane = 2;
    for (int k = 0; k < 4; k++) u_source.start_byte[k] = 20000;
    start_traffic();
    wait_locked(lock_frames, "start");
    snapshot();

    wait_source_sample(u_source.stm_frames[0] + 1);
    base = u_source.stm_frames[0];
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 16; n++) begin
        active[k][n] = u_source.pointer[k][n];
        sent[k][n] = u_source.sent_inc[k][n] + u_source.sent_dec[k][n];
      end
    near = active[0][2] ^ 1;
    if (near >= UNITS) near = active[0][2] ^ 4;
    other_values(active[0][3], 8, fresh);
    for (int n = 1; n <= 3; n++) begin
      other_values(active[1][n], 1, picked);
      target[n] = picked[0];
    end
    // the generated pointer cannot keep up with a received pointer that moves in every frame
    for (int n = 1; n <= 5; n += 4) begin
      u_monitor.disturb(0, n, 0);
      u_monitor.stream_hold[0][n] = 1;
    end
    note($sformatf("pointer cases from source frame %0d", base + 1));

    for (int step = 0; step < POINTER_STEPS; step++) begin
      // channel 0
      if (step <= 8) u_source.request_ndf[0][1] = ndf_value(active[0][1], step);
      if (step == 9) begin
        u_monitor.stream_hold[0][1] = 0;
        u_monitor.disturb(0, 1, 1);
      end
      if (step <= 6) u_source.request_ndf[0][5] = ndf_value(active[0][5], step);
      if (step == 0) u_source.request_word[0][2] = int'(pointer_word(0, near));
      else if (step <= 7) u_source.request_word[0][2] = 'h6BFF;
      if (step <= 7) begin
        u_source.request_word[0][3] = int'(pointer_word(0, fresh[step]));
        u_source.request_word[0][4] = int'({4'b0011, 2'b10, 10'(active[0][4])});
      end
      if (step == 7) begin
        for (int n = 2; n <= 4; n++) u_monitor.expect_recentre_stream(0, n, 1);
        for (int n = 1; n <= 4; n++) ais_seen[n] = u_monitor.ais_domains[0][n];
      end
      if (step == 8) begin
        u_monitor.disturb(0, 4, 1);
        u_source.request_ndf[0][4] = ndf_value(active[0][4], 3);
      end

      // channel 1
      for (int n = 1; n <= 3; n++) begin
        if (step <= 1) u_source.request_word[1][n] = int'(pointer_word(0, target[n]));
        if (step == 2) begin
          u_monitor.disturb(1, n, 0);
          u_source.request_move[1][n] = target[n];
        end
        if (step == 3) u_source.last_adjust[1][n] = -100;
        if (step == n + 2) u_source.request_inc[1][n] = 1;
      end
      if (step <= 8) begin
        word = pointer_word(0, active[1][5]);
        word[11:10] = (step % 3 == 0) ? 2'b00 : (step % 3 == 1) ? 2'b01 : 2'b11;
        u_source.request_word[1][5] = int'(word);
      end

      // channel 2
      if (step <= 9)
        for (int n = 4; n < 16; n += 4) begin
          u_source.request_word[2][n] = int'({wrong_ndf[(step + n / 4) % 4], 8'hFF});
          u_source.request_word[2][n + 1] = int'({other_ss[(step + n / 4) % 3], 8'hFF});
        end

      // channel 3
      if (step == 0) begin
        u_monitor.expect_recentre(3, 1);
        u_source.request_oof[3] = 4;
      end
      // which stale pointer shows depends on where the generator reads its first J1
      if (step == 3 || step == 4)
        for (int n = (step == 3) ? 1 : 7; n <= ((step == 3) ? 6 : 12); n++) begin
          if (n % 2 == 1) u_source.request_inc[3][n] = 1;
          else u_source.request_dec[3][n] = 1;
        end

      wait_source_sample(base + 1 + step);
      check_pointer_step(step);
    end

    // the events of every case
    snapshot();
    expect_count(0, EV_NDF_RX, 14, "received NDF taken in NORM, none in LOP");
    expect_count(0, EV_LOP, 4, "LOP entered");
    for (int k = 0; k < 3; k++) begin
      if (k > 0) expect_count(k, EV_NDF_RX, 0, "received NDF");
      if (k > 0) expect_count(k, EV_LOP, 0, "LOP entered");
      expect_count(k, EV_AIS_RX, 0, "received AU-AIS entered");
      for (int i = 0; i < 32; i++)
        expect_count(k, i, (k == 1 && i >= EV_INC + 1 && i <= EV_INC + 3) ? 1 : 0, "received justifications");
    end
    expect_count(3, EV_OOF, 1, "STM-16 OOF entered");
    expect_count(3, EV_LOF, 0, "STM-16 LOF entered");

    // every case back to a steady pointer, after AU-AIS and a new pointer where LOP was entered
    wait_output_word(3 * ROW_WORDS + 40);
    u_monitor.resync_stream(0, 5);
    wait_locked(5, "after the pointer cases");
    for (int n = 1; n <= 4; n++)
      if (u_monitor.ais_domains[0][n] == ais_seen[n]) fail($sformatf("channel 0 AU-4 %0d sent no AU-AIS in LOP", n));
    expect_clean_alarms("after the pointer cases");

    // At equal rates every fill sample stands within 4 words of 64, so a margin of 59 and a
    // threshold of 8 leave the stores of channel 2 alone.
    for (int g = 0; g < 16; g++)
      if (u_monitor.is_first(2, g) && u_monitor.channel_adjustments(2, g) != 0)
        fail($sformatf("channel 2 AU-4 %0d: %0d generated justifications at equal rates inside a margin of 59", g,
                       u_monitor.channel_adjustments(2, g)));

    // the stimulus went out as meant
    for (int n = 1; n <= 3; n++)
      if (u_source.sent_inc[1][n] - sent[1][n] != 1) fail($sformatf("channel 1 AU-4 %0d: increment not sent", n));
    for (int n = 1; n <= 12; n++)
      if (u_source.sent_inc[3][n] + u_source.sent_dec[3][n] - sent[3][n] != 1)
        fail($sformatf("channel 3 AU-4 %0d: justification not sent", n));
  endtask

  // decrement: ENABLE of channel 0 cleared in the H1 round of a generated decrement, and set
  // again. The system clock runs slow by as much as every client runs fast, so the source keeps
  // its nominal justification while each store fills by about one word a frame. That is more than
  // the one word in four frames that decrements can take, so every AU-4 decrements in every
  // fourth frame once its fill has passed 128 - MARGIN.
  task automatic test_decrement();
    int cfg_ahead;
    int target;
    int waited;
    int last_cut;
    int first_ones;
    string cut_line;
    string ones_line;
    int odu1_start;
    cfg_ahead = 74;
    void'($value$plusargs("cfg_ahead=%d", cfg_ahead));
    sys_ppm = 1300.0;
    setup_channel(0, 0, 4'b0000, 0, 3, 1300.0, 4, 8, 59);
    setup_channel(1, 1, 4'b0000, 0, 5, 1300.0, 4, 8, 59);
    setup_channel(2, 0, 4'b0011, 0, 1, 1300.0, 4, 8, 59);
    setup_channel(3, 1, 4'b0000, 0, 6, 1300.0, 4, 8, 59);
    u_source.start_lane = 2;
    start_traffic();
    wait_locked(lock_frames, "start");
    snapshot();

    // the next decrement of AU-4 0 is due four frames after its last
    waited = 0;
    while (u_monitor.decs[0][0] == 0 && waited < 12 * FRAME_WORDS) begin
      sys_cycles(500);
      waited += 500;
    end
    if (u_monitor.decs[0][0] == 0) begin
      fail("channel 0 AU-4 0 sent no decrement in 12 frames");
      return;
    end
    target = u_monitor.adjust_frames[0][0][$] + 4;
    note($sformatf("channel 0 AU-4 0 decremented in frame %0d", u_monitor.adjust_frames[0][0][$]));

    // a write 74 words ahead of the row covers the monitor's delay of 32 words, the generator's
    // lead of 21 and the way of CFG to the sys side, and reaches the generator in its H1 round
    u_monitor.expect_recentre(0, 1);
    while (u_monitor.frames[0] < target) sys_cycles(100);
    wait_output_word(3 * ROW_WORDS - cfg_ahead);
    reg_write(channel_reg(0, REG_CFG), cfg_word(0, 0, 4'b0000, 0, 4, 8, 59));
    wait_output_word(3 * ROW_WORDS + 100);

    // ENABLE falls for every AU-4 in one cycle, and the generator visits them in turn. Where the
    // later AU-4s already send the row all ones and the earlier ones a whole decrement row, the
    // failure came before the H2 round of every AU-4, and so before any H3 byte was read.
    cut_line = "";
    ones_line = "";
    last_cut = -1;
    first_ones = 16;
    for (int g = 0; g < 16; g++) begin
      if (u_monitor.cut_decrement(0, g, target)) begin
        cut_line = {cut_line, $sformatf(" %0d", g)};
        last_cut = g;
      end
      if (u_monitor.ais_row(0, g, target)) begin
        ones_line = {ones_line, $sformatf(" %0d", g)};
        if (first_ones == 16) first_ones = g;
      end
    end
    note($sformatf("frame %0d of channel 0: decrement rows sent whole before AU-AIS:%s; rows all ones:%s", target,
                   cut_line, ones_line));
    if (last_cut < 0 || first_ones == 16 || last_cut > first_ones)
      fail("the failure did not fall between the H1 and H3 rounds of a decrement row");

    // back in service
    reg_write(channel_reg(0, REG_CFG), cfg_value[0]);
    wait_channel_locked(0, 4, "after ENABLE was set again");
    snapshot();
    expect_count(0, EV_RECENTRE, 16, "recentres after ENABLE was set again");
    expect_count(0, EV_NDF_TX, 16, "generated NDF after ENABLE was set again");
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) expect_count(k, i, 0, "received justifications");
      for (int i = EV_B1; i <= EV_AIS_RX; i++) expect_count(k, i, 0, "received failures");
      if (k > 0) begin
        expect_count(k, EV_RECENTRE, 0, "recentres");
        expect_count(k, EV_NDF_TX, 0, "generated NDF");
      end
    end
    expect_clean_alarms("after ENABLE was set again");

    // Five errored FAS on channel 3, placed so that the first intact FAS after them starts in
    // the third byte of the demapper's word, as in every third ODU1 frame of this run. The ODU1
    // must be in frame at the second intact FAS.
    u_monitor.hold[3] = 1;
    while (u_source.odu1_frames[3] % 3 != 0) @(posedge odu_clk);
    odu1_start = u_source.odu1_frames[3];
    u_source.request_fas_errors[3] = 5;
    while (u_source.odu1_frames[3] < odu1_start + 6) @(posedge odu_clk);
    repeat (300) @(posedge odu_clk);
    expect_reg(channel_reg(3, REG_ALARM), 32'h04, 32'h0C, "ODU1 OOF after five errored FAS");
    while (u_source.odu1_frames[3] < odu1_start + 7) @(posedge odu_clk);
    repeat (1000) @(posedge odu_clk);
    expect_reg(channel_reg(3, REG_ALARM), 32'h00, 32'h04, "ODU1 in frame at the second intact FAS");
  endtask

  // ndf_failure: every AU-4 of every channel, in NORM, receives a pointer with NDF enabled and a
  // new value in eight frames in a row. The first seven are taken and each makes the output send
  // a new pointer with NDF in the next frame; the eighth gives LOP while the pointer taken from
  // the seventh is still to be sent. The output frame is placed so that the failure reaches the
  // generator of channel 0 in the middle of the H1 round of that row, and channels 1, 2 and 3
  // receive their frames 8 and 16 cycles later and 8 cycles earlier. The generator visits the
  // AU-4s of a round one a cycle, so the failure meets each AU-4 at another cycle of its H1
  // round: the earlier AU-4s send the row whole with NDF and then AU-AIS, the later ones send it
  // all ones. Counter 56 must count each pointer with NDF that went out.
  localparam int NDF_FRAMES = 8;
  localparam real NDF_FRAME_LEAD_NS = 42215.0;
  int failure_lag [4] = '{0, 8, 16, -8};

  function automatic bit sent_new_pointer(int k, int n);
    logic [7:0] h1;
    h1 = u_monitor.pointer_bytes[k][n][0];
    if (h1[7:2] != 6'b100110 || int'({h1[1:0], u_monitor.pointer_bytes[k][n][3]}) >= UNITS) return 0;
    if (u_monitor.pointer_bytes[k][n][1] != Y_BYTE || u_monitor.pointer_bytes[k][n][2] != Y_BYTE) return 0;
    if (u_monitor.pointer_bytes[k][n][4] != 8'hFF || u_monitor.pointer_bytes[k][n][5] != 8'hFF) return 0;
    for (int i = 0; i < 3; i++)
      if (u_monitor.h3_bytes[k][n][i] != 8'h00 || u_monitor.offset_zero_bytes[k][n][i] != 8'hFF) return 0;
    return 1;
  endfunction

  function automatic bit sent_ais_row(int k, int n);
    for (int i = 0; i < 6; i++) if (u_monitor.pointer_bytes[k][n][i] != 8'hFF) return 0;
    for (int i = 0; i < 3; i++)
      if (u_monitor.h3_bytes[k][n][i] != 8'hFF || u_monitor.offset_zero_bytes[k][n][i] != 8'hFF) return 0;
    return 1;
  endfunction

  // values below 522 put each J1 in rows 4 to 9 of its frame, well ahead of the next pointer
  // row at the output
  function automatic int run_value(int active, int step);
    return (active + 97 * (step + 1)) % 522;
  endfunction

  task automatic test_ndf_failure();
    int base;
    int active [4][16];
    int rows_before [4][16];
    int rows;
    int last_whole;
    int first_ones;
    bit in_norm;
    logic [31:0] lop;
    logic [31:0] ais;
    string line;
    string whole_line;
    string ones_line;
    frame_lead_ns = NDF_FRAME_LEAD_NS;
    void'($value$plusargs("frame_lead_ns=%f", frame_lead_ns));
    setup_channel(0, 0, 4'b0000, 0, 3, 0.0, 4, 8, 59);
    setup_channel(1, 1, 4'b0000, 0, 5, 0.0, 4, 8, 59);
    setup_channel(2, 0, 4'b0000, 0, 1, 0.0, 4, 8, 59);
    setup_channel(3, 1, 4'b0000, 0, 6, 0.0, 4, 8, 59);

    // every source starts inside its first frame, so that the frame counts of all four agree
    for (int k = 0; k < 4; k++) begin
      u_source.start_byte[k] = 3 * (32 - failure_lag[k]);
      u_monitor.hold[k] = 1;
    end
    u_source.start_lane = 2;

    // AU-AIS and one NDF only before the framers can be in frame, so that each AU-4 goes from
    // LOP to NORM on three equal normal pointers
    fixed_ais = 1;
    start_traffic();
    line = "";
    for (int k = 0; k < 4; k++) line = {line, $sformatf(" %0.1f", (u_source.pattern_time[k] - u_source.pattern_time[0]) / 1ns)};
    note($sformatf("A1/A2 pattern ends against channel 0's, in ns:%s", line));

    // every AU-4 in NORM
    base = u_source.stm_frames[0];
    do begin
      base++;
      wait_source_sample(base);
      in_norm = 1;
      for (int k = 0; k < 4; k++) begin
        reg_read(channel_reg(k, REG_LOP), lop);
        reg_read(channel_reg(k, REG_AIS), ais);
        if (lop[15:0] != 0 || ais[15:0] != 0) in_norm = 0;
      end
    end while (!in_norm && base < 12);
    if (!in_norm) fail($sformatf("not every AU-4 in NORM at source frame %0d", base));
    note($sformatf("every AU-4 in NORM at source frame %0d", base));
    snapshot();
    for (int k = 0; k < 4; k++) for (int n = 0; n < 16; n++) rows_before[k][n] = u_monitor.ndf_rows[k][n];

    // the run of NDF, from the next frame on
    for (int k = 0; k < 4; k++) for (int n = 0; n < 16; n++) active[k][n] = u_source.pointer[k][n];
    for (int step = 0; step < NDF_FRAMES; step++) begin
      if (step > 0) wait_source_sample(base + step);
      for (int k = 0; k < 4; k++) for (int n = 0; n < 16; n++) u_source.request_ndf[k][n] = run_value(active[k][n], step);
    end

    // the output's pointer row after the eighth NDF, a row later, when its events have reached
    // the counters
    while (u_source.stm_frames[0] < base + NDF_FRAMES) @(posedge odu_clk);
    wait_output_word(4 * ROW_WORDS);
    for (int k = 0; k < 4; k++) begin
      whole_line = "";
      ones_line = "";
      last_whole = -1;
      first_ones = 16;
      for (int n = 0; n < 16; n++) begin
        if (sent_new_pointer(k, n)) begin
          whole_line = {whole_line, $sformatf(" %0d", n)};
          last_whole = n;
        end else if (sent_ais_row(k, n)) begin
          ones_line = {ones_line, $sformatf(" %0d", n)};
          if (first_ones == 16) first_ones = n;
        end else begin
          fail($sformatf("channel %0d AU-4 %0d: row %02h %02h %02h %02h %02h %02h H3 %02h %02h %02h offset 0 %02h %02h %02h after LOP",
                         k, n, u_monitor.pointer_bytes[k][n][0], u_monitor.pointer_bytes[k][n][1], u_monitor.pointer_bytes[k][n][2],
                         u_monitor.pointer_bytes[k][n][3], u_monitor.pointer_bytes[k][n][4], u_monitor.pointer_bytes[k][n][5],
                         u_monitor.h3_bytes[k][n][0], u_monitor.h3_bytes[k][n][1], u_monitor.h3_bytes[k][n][2],
                         u_monitor.offset_zero_bytes[k][n][0], u_monitor.offset_zero_bytes[k][n][1], u_monitor.offset_zero_bytes[k][n][2]));
        end
      end
      note($sformatf("channel %0d, frame %0d: new pointers sent whole before AU-AIS:%s; rows all ones:%s", k, u_monitor.frames[k],
                     whole_line, ones_line));
      if (last_whole > first_ones) fail($sformatf("channel %0d: AU-4 %0d sent its new pointer after AU-4 %0d sent all ones", k, last_whole, first_ones));
      if (k == 0 && (last_whole < 0 || first_ones == 16)) fail("the failure did not reach channel 0 inside the H1 round of its new pointers");
    end

    // every pointer with NDF that went out is counted, and the stimulus went in as meant
    snapshot();
    for (int k = 0; k < 4; k++) begin
      rows = 0;
      for (int n = 0; n < 16; n++) rows += u_monitor.ndf_rows[k][n] - rows_before[k][n];
      note($sformatf("channel %0d: %0d pointers with NDF sent between the snapshots", k, rows));
      expect_count(k, EV_NDF_TX, rows, "generated NDF against the pointers with NDF sent");
      expect_count(k, EV_NDF_RX, 16 * (NDF_FRAMES - 1), "received NDF taken in NORM");
      expect_count(k, EV_LOP, 16, "LOP entered on the eighth NDF");
      expect_count(k, EV_OVERFLOW, 0, "event overflow");
      expect_alarms(k, 0, 16'hFFFF, 16'h0000, 16'hFFFF, "after the eighth NDF");
    end
  endtask

  // ndf_restart: a chain of displaced pulses that cut the pointer rows of new pointers with NDF.
  // The first pulse restarts steady traffic, and each later one falls in the frame that the one
  // before started, with the new frame's first A1 in place of output word W, from 4286 to 4345
  // in turn. The H1 bytes leave in words 4320 to 4325 and the H2 bytes in 4336 to 4341, so the
  // rows are cut before H1, between H1 and H2, and after H2. An AU-4 sends its new pointer in
  // that frame when its first J1 after the restart is read before the pointer row, and the
  // source pointers spread the J1s over the frame, so about a quarter of the AU-4s do so at
  // every pulse. Counter 56 must count the pointers with NDF whose H1 and H2 both went out.
  localparam int RESTART_FIRST_WORD = 4286;
  localparam int RESTART_LAST_WORD = 4345;
  localparam int RESTART_START_WORD = 9000;

  // A J1 that the source sends after the pulse is fresh and is read 64 words (1,024 cycles)
  // later, so it is read before the pointer row when sent less than 3,296 cycles after the
  // pulse. The bands leave up to 150 cycles for the latency of the input side.
  localparam int DUE_LEAD_FROM = 200;
  localparam int DUE_LEAD_TO = 3100;
  localparam int LATE_LEAD_FROM = 3350;
  localparam int LATE_LEAD_TO = 12800;

  // cycles from a pulse to the first J1 that the source sends after it
  function automatic int j1_lead(int k, int n, realtime pulse);
    int lead;
    lead = int'((u_source.j1_time[k][n] - pulse) / 1ns / sys_period) % FRAME_WORDS;
    return (lead < 0) ? lead + FRAME_WORDS : lead;
  endfunction

  // 1 when the AU-4 must send its new pointer in the first frame, 0 when it must not, -1 when
  // the lead is too close to call
  function automatic int first_frame_ndf(int lead);
    if (lead >= DUE_LEAD_FROM && lead <= DUE_LEAD_TO) return 1;
    if (lead >= LATE_LEAD_FROM && lead <= LATE_LEAD_TO) return 0;
    return -1;
  endfunction

  task automatic test_ndf_restart();
    int rows_before [4][16];
    int between_before [4][16];
    int whole_before [4][16];
    int restarts;
    int pulses;
    int lead;
    int expected;
    int rows;
    int due;
    int before_h1;
    int between;
    int whole;
    int total_before_h1;
    int total_between;
    int total_whole;
    bit ndf_h1;
    realtime frame_pulse;
    logic [7:0] h1;
    logic [31:0] value;
    setup_channel(0, 0, 4'b0000, 0, 3, 0.0, 4, 8, 59);
    setup_channel(1, 1, 4'b0000, 0, 5, 0.0, 4, 8, 59);
    setup_channel(2, 0, 4'b0000, 0, 1, 0.0, 4, 8, 59);
    setup_channel(3, 1, 4'b0000, 0, 6, 0.0, 4, 8, 59);
    u_source.start_lane = 2;
    start_traffic();
    wait_locked(lock_frames, "start");
    expect_clean_alarms("steady traffic");
    snapshot();
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 16; n++) begin
        rows_before[k][n] = u_monitor.ndf_rows[k][n];
        between_before[k][n] = u_monitor.cut_ndf_h1[k][n];
        whole_before[k][n] = u_monitor.cut_ndf_whole[k][n];
      end

    // first restart, in steady traffic
    restarts = u_monitor.restarts;
    fp_move_cycle = fp_pulse_cycle + FRAME_WORDS + RESTART_START_WORD;
    while (fp_pulse_cycle != fp_move_cycle) @(posedge sys_clk);
    pulses = 1;
    frame_pulse = fp_pulse_time;
    total_before_h1 = 0;
    total_between = 0;
    total_whole = 0;

    // one restart at each W, in the frame that the last one started
    for (int word = RESTART_FIRST_WORD; word <= RESTART_LAST_WORD; word++) begin
      fp_move_cycle = fp_pulse_cycle + word;
      while (fp_pulse_cycle != fp_move_cycle) @(posedge sys_clk);
      pulses++;
      sys_cycles(60);
      if (u_monitor.restarts != restarts + pulses || u_monitor.restart_word != word)
        fail($sformatf("pulse for W = %0d: %0d restarts, the last in place of word %0d", word, u_monitor.restarts - restarts,
                       u_monitor.restart_word));

      // the cut rows against the J1 leads
      due = 0;
      before_h1 = 0;
      between = 0;
      whole = 0;
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 16; n++) begin
          lead = j1_lead(k, n, frame_pulse);
          expected = first_frame_ndf(lead);
          between += u_monitor.cut_ndf_h1[k][n] - between_before[k][n];
          whole += u_monitor.cut_ndf_whole[k][n] - whole_before[k][n];
          between_before[k][n] = u_monitor.cut_ndf_h1[k][n];
          whole_before[k][n] = u_monitor.cut_ndf_whole[k][n];
          if (word > 3 * ROW_WORDS + n / 3) begin
            h1 = u_monitor.pointer_bytes[k][n][0];
            ndf_h1 = h1[7:2] == 6'b100110;
            if (!ndf_h1 && h1 != 8'hFF)
              fail($sformatf("W = %0d: channel %0d AU-4 %0d sent H1 %02h after a restart", word, k, n, h1));
            else if (expected >= 0 && ndf_h1 != (expected == 1))
              fail($sformatf("W = %0d: channel %0d AU-4 %0d sent H1 %02h with its J1 %0d cycles after the pulse", word, k, n,
                             h1, lead));
            if (ndf_h1) due++;
          end else if (expected == 1) begin
            due++;
            before_h1++;
          end
        end
      note($sformatf("W = %0d: %0d rows with NDF due, cut before H1 %0d, between H1 and H2 %0d, after H2 %0d", word, due,
                     before_h1, between, whole));
      if (due == 0) fail($sformatf("W = %0d: the pulse cut no row with NDF due", word));
      total_before_h1 += before_h1;
      total_between += between;
      total_whole += whole;
      frame_pulse = fp_pulse_time;
    end
    note($sformatf("%0d pulses; rows with NDF cut before H1 %0d, between H1 and H2 %0d, after H2 %0d", pulses, total_before_h1,
                   total_between, total_whole));
    if (total_before_h1 == 0 || total_between == 0 || total_whole == 0)
      fail("the pulses did not cut rows with NDF before H1, between H1 and H2, and after H2");

    // back to steady traffic, with a new pointer on every AU-4
    wait_locked(5, "after the last restart");
    snapshot();
    for (int k = 0; k < 4; k++) begin
      rows = 0;
      for (int n = 0; n < 16; n++) rows += u_monitor.ndf_rows[k][n] - rows_before[k][n];
      read_count(k, EV_NDF_TX, value);
      note($sformatf("channel %0d: counter 56 reads %0d for %0d pointers with NDF sent", k, value, rows));
      if (value != 32'(rows)) fail($sformatf("channel %0d: counter 56 is %0d, but %0d pointers with NDF were sent", k, value, rows));
      expect_count(k, EV_RECENTRE, 16 * pulses, "recentres, one on every AU-4 at each restart");
      for (int i = EV_B1; i <= EV_AIS_RX; i++) expect_count(k, i, 0, "received failures");
      expect_count(k, EV_OVERFLOW, 0, "event overflow");
    end
    expect_clean_alarms("after the restarts");
  endtask

  initial begin
    int watchdog_frames;
    if (!$value$plusargs("period_ns=%f", sys_period)) sys_period = 9.645;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("frames=%d", measure_frames));
    void'($value$plusargs("lock_frames=%d", lock_frames));
    void'($value$plusargs("ais_frames=%d", fixed_ais));
    void'($value$plusargs("sys_ppm=%f", sys_ppm));
    void'($value$plusargs("odu2_ppm=%f", odu2_ppm));
    for (int k = 0; k < 4; k++) begin
      client_ppm[k] = 0.0;
      cfg_value[k] = CFG_RESET;
    end
    case (test_name)
      "workload": watchdog_frames = 44;
      "network": watchdog_frames = 36;
      "ndf_restart": watchdog_frames = 40;
      default: watchdog_frames = 30;
    endcase
    void'($value$plusargs("watchdog_frames=%d", watchdog_frames));
    note($sformatf("test %s, sys_clk %0.4f ns", test_name, sys_period));
    fork
      begin
        repeat (watchdog_frames) #125us;
        $display("BENCH FAIL: watchdog after %0d frames in test %s", watchdog_frames, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "network": test_network();
      "alarms": test_alarms();
      "framing": test_framing();
      "alignment": test_alignment();
      "pointers": test_pointers();
      "decrement": test_decrement();
      "ndf_failure": test_ndf_failure();
      "ndf_restart": test_ndf_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    errors += u_monitor.errors + u_ahb.errors;
    if (count_reads > 0) note($sformatf("%0d COUNT reads served after %0d to %0d wait states", count_reads, count_waits_min, count_waits_max));
    note($sformatf("monitor frames %0d %0d %0d %0d, clean %0d %0d %0d %0d, errors %0d", u_monitor.frames[0], u_monitor.frames[1],
                   u_monitor.frames[2], u_monitor.frames[3], u_monitor.clean_frames[0], u_monitor.clean_frames[1],
                   u_monitor.clean_frames[2], u_monitor.clean_frames[3], errors));
    $display("FIGURE cycles %0d", sys_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
