module xc_monitor
  import dmap_tb_pkg::*;
(
  input logic        sys_clk,
  input logic        sys_rst_n,
  input logic        xc_fp,
  input logic [95:0] xc_data,
  input logic        xc_j0,
  input logic [11:0] xc_j1,
  input int          source_frame [64]
);

  // the pattern A1 x16, A2 x16, J0 ends 32 words after the first A1 word
  localparam int DELAY = 32;
  localparam int DEPTH = 33;

  localparam int START = 0;
  localparam int LOCKED = 1;
  localparam int ALIGN = 2;
  localparam int EXPECT_AIS = 3;
  localparam int WAIT_NDF = 4;
  localparam int DISTURBED = 5;

  localparam int D_NONE = 0;
  localparam int D_AIS = 1;
  localparam int D_NORM = 2;
  localparam int D_INC = 3;
  localparam int D_DEC = 4;
  localparam int D_NDF = 5;
  localparam int D_BAD = 6;

  // settings, written by the testbench
  logic [3:0] concat_4c [4];
  bit concat_16c [4];
  bit allow_realign [4];
  bit hold [4];
  bit stream_hold [4][16];
  int max_lag = 1;
  int print_limit = 40;

  // results
  int errors = 0;
  int cycle = 0;
  int frames [4];
  int clean_frames [4];
  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;
  int restarts = 0;
  int window_left = 0;
  int window_frames = 0;
  int window_cycles = 0;
  int window_clean [4];
  bit window_done = 0;
  int ais_onset [4];

  // pointer rows with NDF enabled sent by each first member, followed or not
  int ndf_rows [4][16];

  // rows that a restart cut: NDF H1 sent without its H2, and NDF H1 and H2 both sent
  int cut_ndf_h1 [4][16];
  int cut_ndf_whole [4][16];
  int restart_word = -1;

  // first AU-AIS of each stream after expect_recentre: word, frame and the kind of the row before it
  int onset_word [4][16];
  int onset_frame [4][16];
  int onset_kind [4][16];

  // per stream, by channel and first member
  int state [4][16];
  int kind [4][16];
  int pointer [4][16];
  bit pointer_known [4][16];
  int seq_index [4][16];
  int seq_frame [4][16];
  logic [31:0] seq_state [4][16];
  int last_frame_number [4][16];
  int align_stage [4][16];
  logic [31:0] align_frame [4][16];
  int last_adjust [4][16];
  int ais_domains [4][16];
  int ndf_domains [4][16];
  int realigns [4][16];
  int incs [4][16];
  int decs [4][16];
  bit need_realign [4][16];
  bit need_ais [4][16];
  bit saw_ais [4][16];
  int adjust_frames [4][16][$];

  // pointer bytes of the frame, by AU-4
  logic [7:0] pointer_bytes [4][16][6];
  logic [7:0] h3_bytes [4][16][3];
  logic [7:0] offset_zero_bytes [4][16][3];
  logic [7:0] last_h1 [4][16];
  logic [7:0] last_h2 [4][16];

  // frame search and position
  logic [95:0] ring_data [DEPTH];
  logic [11:0] ring_j1 [DEPTH];
  logic ring_j0 [DEPTH];
  logic ring_fp [DEPTH];
  logic ring_reset [DEPTH];
  realtime ring_time [DEPTH];
  realtime word_time = 0;
  int a1_run [4];
  int a2_run [4];
  int a1_before [4];
  bit synced [4];
  int position [4];
  bit dirty [4];
  int last_pulse = -1000;
  bit pulse_pending = 0;
  bit was_reset = 0;
  int printed = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      ring_data[i] = '0;
      ring_j1[i] = '0;
      ring_j0[i] = 0;
      ring_fp[i] = 0;
      ring_reset[i] = 1;
      ring_time[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      concat_4c[k] = 4'b0000;
      concat_16c[k] = 0;
      allow_realign[k] = 0;
      hold[k] = 0;
      frames[k] = 0;
      clean_frames[k] = 0;
      window_clean[k] = 0;
      a1_run[k] = 0;
      a2_run[k] = 0;
      a1_before[k] = 0;
      synced[k] = 0;
      position[k] = 0;
      dirty[k] = 1;
      ais_onset[k] = -1;
      for (int n = 0; n < 16; n++) begin
        stream_hold[k][n] = 0;
        onset_word[k][n] = -1;
        onset_frame[k][n] = -1;
        onset_kind[k][n] = D_NONE;
        last_h1[k][n] = 8'h00;
        last_h2[k][n] = 8'h00;
        ndf_rows[k][n] = 0;
        cut_ndf_h1[k][n] = 0;
        cut_ndf_whole[k][n] = 0;
        for (int i = 0; i < 6; i++) pointer_bytes[k][n][i] = 8'h00;
        for (int i = 0; i < 3; i++) begin
          h3_bytes[k][n][i] = 8'h00;
          offset_zero_bytes[k][n][i] = 8'h00;
        end
      end
      reset_streams(k, START);
    end
  end

  function automatic void fail(string message);
    errors++;
    if (printed < print_limit) $display("BENCH FAIL: %0.1f ns: %s", word_time / 1ns, message);
    if (printed == print_limit) $display("BENCH FAIL: further monitor messages suppressed");
    printed++;
  endfunction

  function automatic void reset_streams(int k, int new_state);
    for (int g = 0; g < 16; g++) begin
      state[k][g] = new_state;
      kind[k][g] = D_NONE;
      pointer[k][g] = 0;
      pointer_known[k][g] = 0;
      seq_index[k][g] = 0;
      seq_frame[k][g] = 0;
      seq_state[k][g] = 32'h1;
      last_frame_number[k][g] = -1;
      align_stage[k][g] = 0;
      align_frame[k][g] = '0;
      last_adjust[k][g] = -100;
      ais_domains[k][g] = 0;
      ndf_domains[k][g] = 0;
      realigns[k][g] = 0;
      incs[k][g] = 0;
      decs[k][g] = 0;
      need_realign[k][g] = 0;
      need_ais[k][g] = 0;
      saw_ais[k][g] = 0;
      adjust_frames[k][g].delete();
    end
  endfunction

  // testbench controls
  function automatic void reconfigure(int k, logic [3:0] new_4c, bit new_16c);
    concat_4c[k] = new_4c;
    concat_16c[k] = new_16c;
    for (int g = 0; g < 16; g++) begin
      state[k][g] = DISTURBED;
      pointer_known[k][g] = 0;
      need_realign[k][g] = 1;
      need_ais[k][g] = 0;
      saw_ais[k][g] = 0;
    end
  endfunction

  function automatic void expect_recentre_stream(int k, int g, bit require_ais);
    if (state[k][g] == LOCKED) state[k][g] = EXPECT_AIS;
    need_realign[k][g] = 1;
    need_ais[k][g] = require_ais;
    saw_ais[k][g] = state[k][g] == WAIT_NDF || state[k][g] == ALIGN;
  endfunction

  function automatic void expect_recentre(int k, bit require_ais);
    ais_onset[k] = -1;
    for (int g = 0; g < 16; g++) expect_recentre_stream(k, g, require_ais);
  endfunction

  // word of the output frame where a stream that was expected to send AU-AIS first sent all ones
  function automatic void note_onset(int k, int g, int word);
    if (state[k][g] != EXPECT_AIS) return;
    if (ais_onset[k] < 0) ais_onset[k] = word;
    onset_word[k][g] = word;
    onset_frame[k][g] = frames[k];
    onset_kind[k][g] = kind[k][g];
  endfunction

  // a whole decrement row with AU-AIS from the first payload round after its H3
  function automatic bit cut_decrement(int k, int g, int frame);
    return onset_frame[k][g] == frame && onset_kind[k][g] == D_DEC
           && onset_word[k][g] >= 3 * ROW_WORDS + 48 && onset_word[k][g] < 3 * ROW_WORDS + 64;
  endfunction

  function automatic bit ais_row(int k, int g, int frame);
    return onset_frame[k][g] == frame && onset_kind[k][g] == D_AIS && onset_word[k][g] == 3 * ROW_WORDS;
  endfunction

  function automatic void disturb(int k, int g, bit require_ais);
    state[k][g] = DISTURBED;
    need_realign[k][g] = 1;
    need_ais[k][g] = require_ais;
    saw_ais[k][g] = 0;
  endfunction

  // follow a channel again from the pointers that it sends now; call between H2 and the
  // first payload round of row 4, so that every J1 is still to come
  function automatic void resync(int k);
    hold[k] = 0;
    for (int g = 0; g < 16; g++) if (is_first(k, g)) resync_stream(k, g);
  endfunction

  function automatic void resync_stream(int k, int g);
    int value;
    stream_hold[k][g] = 0;
    value = int'({last_h1[k][g][1:0], last_h2[k][g]});
    if (last_h1[k][g][7:2] != 6'b011010 || value >= UNITS) begin
      fail($sformatf("channel %0d AU-4 %0d: H1 %02h H2 %02h is no pointer to follow", k, g, last_h1[k][g], last_h2[k][g]));
      return;
    end
    state[k][g] = ALIGN;
    align_stage[k][g] = 0;
    kind[k][g] = D_NORM;
    pointer[k][g] = value;
    pointer_known[k][g] = 1;
    need_realign[k][g] = 0;
    last_frame_number[k][g] = -1;
  endfunction

  function automatic bit is_first(int k, int g);
    return first_member(g, concat_4c[k], concat_16c[k]) == g;
  endfunction

  function automatic bit channel_locked(int k);
    if (!synced[k]) return 0;
    for (int g = 0; g < 16; g++) begin
      if (is_first(k, g) && (state[k][g] != LOCKED || need_realign[k][g])) return 0;
    end
    return 1;
  endfunction

  function automatic bit all_locked();
    for (int k = 0; k < 4; k++) begin
      if (!channel_locked(k)) return 0;
    end
    return 1;
  endfunction

  function automatic int channel_adjustments(int k, int g);
    return incs[k][g] + decs[k][g];
  endfunction

  function automatic void start_window(int count);
    window_left = count;
    window_frames = 0;
    window_cycles = 0;
    window_done = 0;
    for (int k = 0; k < 4; k++) window_clean[k] = 0;
  endfunction

  // payload sequence
  function automatic logic [7:0] expected_byte(int k, int g);
    int s;
    int i;
    s = 16 * k + g;
    i = seq_index[k][g];
    if (i == 0) begin
      seq_state[k][g] = sequence_seed(s, seq_frame[k][g]);
      return j1_value(s);
    end
    if (i <= 4) return 8'(seq_frame[k][g] >> (8 * (4 - i)));
    seq_state[k][g] = sequence_step(seq_state[k][g]);
    return seq_state[k][g][31:24];
  endfunction

  function automatic void advance(int k, int g);
    int length;
    length = VC4_BYTES * group_size(g, concat_4c[k], concat_16c[k]);
    seq_index[k][g]++;
    if (seq_index[k][g] == length) begin
      seq_index[k][g] = 0;
      seq_frame[k][g]++;
    end
  endfunction

  function automatic void ff_byte(int k, int g, logic [7:0] value, logic j1, string where);
    if (state[k][g] == DISTURBED || state[k][g] == START) return;
    if (value != 8'hFF || j1) fail($sformatf("channel %0d AU-4 %0d: %s %02h j1 %0d during AU-AIS", k, g, where, value, j1));
  endfunction

  function automatic void stream_byte(int k, int g, int offset, bit unit_start, logic [7:0] value, logic j1);
    logic [7:0] expected;
    bit expected_j1;
    int s;
    int lag;
    s = 16 * k + g;
    case (state[k][g])
      LOCKED, EXPECT_AIS: begin
        expected_j1 = seq_index[k][g] == 0;
        expected = expected_byte(k, g);
        if (value != expected || j1 != expected_j1) begin
          dirty[k] = 1;
          if (value == 8'hFF && value != expected && (state[k][g] == EXPECT_AIS || allow_realign[k] || need_realign[k][g])) begin
            note_onset(k, g, position[k]);
            state[k][g] = WAIT_NDF;
            saw_ais[k][g] = 1;
          end else begin
            fail($sformatf("channel %0d AU-4 %0d offset %0d: payload %02h j1 %0d, expected %02h j1 %0d (frame %0d byte %0d)",
                           k, g, offset, value, j1, expected, expected_j1, seq_frame[k][g], seq_index[k][g]));
          end
        end
        advance(k, g);
      end
      ALIGN: begin
        dirty[k] = 1;
        if (align_stage[k][g] == 0) begin
          if (unit_start && offset == pointer[k][g] && value == 8'hFF && !j1 && (allow_realign[k] || need_realign[k][g])) begin
            state[k][g] = WAIT_NDF;
            saw_ais[k][g] = 1;
          end else if (unit_start && offset == pointer[k][g]) begin
            if (value != j1_value(s) || !j1) fail($sformatf("channel %0d AU-4 %0d: J1 %02h flag %0d at new pointer %0d, expected %02h flag 1",
                                                            k, g, value, j1, offset, j1_value(s)));
            align_stage[k][g] = 1;
            align_frame[k][g] = '0;
          end else if (j1) begin
            fail($sformatf("channel %0d AU-4 %0d: J1 flag at offset %0d before the new pointer %0d", k, g, offset, pointer[k][g]));
          end
        end else begin
          if (j1) fail($sformatf("channel %0d AU-4 %0d: J1 flag inside the frame number", k, g));
          align_frame[k][g] = {align_frame[k][g][23:0], value};
          align_stage[k][g]++;
          if (align_stage[k][g] == 5) begin
            lag = source_frame[s] - int'(align_frame[k][g]);
            if (lag < 0 || lag > max_lag) fail($sformatf("channel %0d AU-4 %0d: realigned on payload frame %0d while the source sends %0d",
                                                       k, g, align_frame[k][g], source_frame[s]));
            if (last_frame_number[k][g] >= 0 && int'(align_frame[k][g]) <= last_frame_number[k][g])
              fail($sformatf("channel %0d AU-4 %0d: payload frame %0d repeats after %0d", k, g, align_frame[k][g], last_frame_number[k][g]));
            seq_frame[k][g] = int'(align_frame[k][g]);
            seq_index[k][g] = 5;
            seq_state[k][g] = sequence_seed(s, seq_frame[k][g]);
            state[k][g] = LOCKED;
            realigns[k][g]++;
            if (need_realign[k][g] && need_ais[k][g] && !saw_ais[k][g])
              fail($sformatf("channel %0d AU-4 %0d: new pointer with NDF without AU-AIS before it", k, g));
            need_realign[k][g] = 0;
          end
        end
      end
      WAIT_NDF: begin
        dirty[k] = 1;
        ff_byte(k, g, value, j1, "payload");
      end
      default: begin
        dirty[k] = 1;
      end
    endcase
  endfunction

  function automatic void evaluate_pointers(int k);
    int size;
    int unit;
    int length;
    int expected;
    int value;
    bit ais;
    bit bad_bytes;
    int new_kind;
    logic [7:0] h1;
    logic [7:0] h2;
    for (int n = 0; n < 16; n++) begin
      last_h1[k][n] = pointer_bytes[k][n][0];
      last_h2[k][n] = pointer_bytes[k][n][3];
    end
    for (int g = 0; g < 16; g++) begin
      if (!is_first(k, g)) continue;
      size = group_size(g, concat_4c[k], concat_16c[k]);
      unit = 3 * size;
      length = UNITS * unit;
      h1 = pointer_bytes[k][g][0];
      h2 = pointer_bytes[k][g][3];
      ais = h1 == 8'hFF && h2 == 8'hFF;
      bad_bytes = 0;
      for (int n = 0; n < 16; n++) begin
        if (first_member(n, concat_4c[k], concat_16c[k]) != g) continue;
        if (ais) begin
          for (int i = 0; i < 6; i++) if (pointer_bytes[k][n][i] != 8'hFF) bad_bytes = 1;
        end else begin
          if (pointer_bytes[k][n][1] != Y_BYTE || pointer_bytes[k][n][2] != Y_BYTE) bad_bytes = 1;
          if (pointer_bytes[k][n][4] != 8'hFF || pointer_bytes[k][n][5] != 8'hFF) bad_bytes = 1;
          if (n != g && (pointer_bytes[k][n][0] != Y_BYTE || pointer_bytes[k][n][3] != 8'hFF)) bad_bytes = 1;
        end
      end
      value = int'({h1[1:0], h2});
      if (ais) new_kind = D_AIS;
      else if (h1[3:2] != 2'b10) new_kind = D_BAD;
      else if (h1[7:4] == 4'b1001) new_kind = (value < UNITS) ? D_NDF : D_BAD;
      else if (h1[7:4] != 4'b0110 || !pointer_known[k][g]) new_kind = D_BAD;
      else if (value == pointer[k][g]) new_kind = D_NORM;
      else if ((value ^ pointer[k][g]) == int'(I_BITS)) new_kind = D_INC;
      else if ((value ^ pointer[k][g]) == int'(D_BITS)) new_kind = D_DEC;
      else new_kind = D_BAD;
      if (new_kind == D_NDF) ndf_rows[k][g]++;
      if (bad_bytes && state[k][g] != DISTURBED && state[k][g] != START)
        fail($sformatf("channel %0d AU-4 %0d: pointer bytes of the group wrong (H1 %02h H2 %02h)", k, g, h1, h2));
      // with a new pointer of 782 the frame number of a single AU-4 runs into the next frame
      if (state[k][g] == ALIGN && align_stage[k][g] > 0) begin
        if (new_kind != D_NORM && new_kind != D_INC && new_kind != D_DEC)
          fail($sformatf("channel %0d AU-4 %0d: pointer H1 %02h H2 %02h right after NDF %0d", k, g, h1, h2, pointer[k][g]));
        if (new_kind == D_INC || new_kind == D_DEC) begin
          fail($sformatf("channel %0d AU-4 %0d: justification in the frame after a new pointer", k, g));
          last_adjust[k][g] = frames[k];
          adjust_frames[k][g].push_back(frames[k]);
          if (new_kind == D_INC) incs[k][g]++;
          else decs[k][g]++;
          pointer[k][g] = (pointer[k][g] + ((new_kind == D_INC) ? 1 : UNITS - 1)) % UNITS;
        end
        kind[k][g] = new_kind;
        continue;
      end
      if (state[k][g] == ALIGN) begin
        fail($sformatf("channel %0d AU-4 %0d: no J1 at the new pointer %0d", k, g, pointer[k][g]));
        state[k][g] = DISTURBED;
      end
      kind[k][g] = new_kind;
      if (hold[k] || stream_hold[k][g]) begin
        state[k][g] = DISTURBED;
        if (new_kind == D_NDF) begin
          pointer[k][g] = value;
          pointer_known[k][g] = 1;
        end
      end else if (new_kind == D_AIS) begin
        note_onset(k, g, 3 * ROW_WORDS);
        ais_domains[k][g]++;
        saw_ais[k][g] = 1;
        if (state[k][g] == LOCKED && !allow_realign[k] && !need_realign[k][g])
          fail($sformatf("channel %0d AU-4 %0d: AU-AIS in steady traffic", k, g));
        state[k][g] = WAIT_NDF;
      end else if (new_kind == D_NDF) begin
        ndf_domains[k][g]++;
        if (state[k][g] == LOCKED && !allow_realign[k] && !need_realign[k][g])
          fail($sformatf("channel %0d AU-4 %0d: new pointer %0d with NDF in steady traffic", k, g, value));
        if (state[k][g] == START && !saw_ais[k][g])
          fail($sformatf("channel %0d AU-4 %0d: first pointer %0d has NDF but no AU-AIS was seen", k, g, value));
        if (realigns[k][g] > 0) last_frame_number[k][g] = seq_frame[k][g];
        state[k][g] = ALIGN;
        align_stage[k][g] = 0;
        last_adjust[k][g] = frames[k];
        pointer[k][g] = value;
        pointer_known[k][g] = 1;
      end else begin
        case (state[k][g])
          LOCKED, EXPECT_AIS: begin
            if (new_kind == D_BAD) begin
              fail($sformatf("channel %0d AU-4 %0d: pointer H1 %02h H2 %02h is not the last value %0d or its increment or decrement",
                             k, g, h1, h2, pointer[k][g]));
            end else begin
              expected = (seq_index[k][g] % unit == 0) ? ((length - seq_index[k][g]) / unit) % UNITS : -1;
              if (expected != pointer[k][g])
                fail($sformatf("channel %0d AU-4 %0d: pointer %0d but the J1 is due at offset %0d", k, g, pointer[k][g], expected));
              if (new_kind == D_INC || new_kind == D_DEC) begin
                if (frames[k] - last_adjust[k][g] < 4)
                  fail($sformatf("channel %0d AU-4 %0d: justification %0d frames after the last pointer change", k, g, frames[k] - last_adjust[k][g]));
                last_adjust[k][g] = frames[k];
                adjust_frames[k][g].push_back(frames[k]);
                if (new_kind == D_INC) begin
                  incs[k][g]++;
                  pointer[k][g] = (pointer[k][g] + 1) % UNITS;
                end else begin
                  decs[k][g]++;
                  pointer[k][g] = (pointer[k][g] + UNITS - 1) % UNITS;
                end
              end
            end
          end
          WAIT_NDF: begin
            fail($sformatf("channel %0d AU-4 %0d: pointer H1 %02h H2 %02h after AU-AIS without NDF", k, g, h1, h2));
          end
          START: begin
            fail($sformatf("channel %0d AU-4 %0d: first pointer H1 %02h H2 %02h is neither AU-AIS nor NDF", k, g, h1, h2));
            state[k][g] = DISTURBED;
          end
          default: begin
            if (new_kind != D_BAD) begin
              pointer[k][g] = value;
              pointer_known[k][g] = 1;
            end
          end
        endcase
      end
    end
  endfunction

  // Every pointer row goes out whole, either as a pointer (H1 with SS 10, Y, Y, H2, 1*, 1*) or
  // all ones up to the H3 bytes. H2 and H3 all ones behind a pointer H1 means that AU-AIS began
  // inside the row, unless the followed pointer really ends in FF.
  function automatic void check_row(int k);
    logic [7:0] h1;
    logic [7:0] h2;
    bit h3_ones;
    bit all_ones;
    bit whole;
    bit followed;
    for (int n = 0; n < 16; n++) begin
      h1 = pointer_bytes[k][n][0];
      h2 = pointer_bytes[k][n][3];
      h3_ones = h3_bytes[k][n][0] == 8'hFF && h3_bytes[k][n][1] == 8'hFF && h3_bytes[k][n][2] == 8'hFF;
      all_ones = h3_ones;
      for (int i = 0; i < 6; i++) if (pointer_bytes[k][n][i] != 8'hFF) all_ones = 0;
      whole = h1[3:2] == 2'b10 && pointer_bytes[k][n][1] == Y_BYTE && pointer_bytes[k][n][2] == Y_BYTE
              && pointer_bytes[k][n][4] == 8'hFF && pointer_bytes[k][n][5] == 8'hFF;
      followed = is_first(k, n) && (state[k][n] == LOCKED || state[k][n] == EXPECT_AIS)
                 && (kind[k][n] == D_NORM || kind[k][n] == D_INC || kind[k][n] == D_DEC);
      if (whole && h1 != Y_BYTE && h2 == 8'hFF && h3_ones && !followed) whole = 0;
      if (!all_ones && !whole)
        fail($sformatf("channel %0d AU-4 %0d: pointer row %02h %02h %02h %02h %02h %02h H3 %02h %02h %02h is neither a whole pointer nor all ones",
                       k, n, h1, pointer_bytes[k][n][1], pointer_bytes[k][n][2], h2, pointer_bytes[k][n][4], pointer_bytes[k][n][5],
                       h3_bytes[k][n][0], h3_bytes[k][n][1], h3_bytes[k][n][2]));
      if (is_first(k, n) && h3_ones && !all_ones) note_onset(k, n, 3 * ROW_WORDS + ((h2 == 8'hFF) ? 16 : 32));
    end
  endfunction

  function automatic void soh_byte(int k, int row, int column, logic [7:0] value, logic j1);
    logic [7:0] expected;
    if (row == 0) begin
      if (column < 48) expected = A1;
      else if (column < 96) expected = A2;
      else if (column == 96) expected = 8'h01;
      else expected = 8'h00;
    end else begin
      expected = 8'h00;
    end
    if (value != expected || j1) begin
      dirty[k] = 1;
      fail($sformatf("channel %0d row %0d byte %0d: overhead %02h j1 %0d, expected %02h", k, row + 1, column, value, j1, expected));
    end
  endfunction

  function automatic void process_byte(int k, int row, int round, int b, logic [7:0] value, logic j1);
    int n;
    int g;
    int third;
    int offset;
    n = b % 16;
    third = b / 16;
    g = first_member(n, concat_4c[k], concat_16c[k]);
    if (round < 3 && row != 3) begin
      soh_byte(k, row, 48 * round + b, value, j1);
    end else if (row == 3 && round < 2) begin
      pointer_bytes[k][n][3 * round + third] = value;
      if (j1) fail($sformatf("channel %0d AU-4 %0d: J1 flag on a pointer byte", k, n));
    end else if (row == 3 && round == 2) begin
      h3_bytes[k][n][third] = value;
      case (kind[k][g])
        D_AIS: ff_byte(k, g, value, j1, "H3");
        D_DEC: stream_byte(k, g, -1, n == g && third == 0, value, j1);
        default: if (j1) fail($sformatf("channel %0d AU-4 %0d: J1 flag on H3 without a decrement", k, n));
      endcase
    end else begin
      offset = payload_offset(row, round);
      if (offset == 0) offset_zero_bytes[k][n][third] = value;
      if (kind[k][g] == D_AIS) begin
        ff_byte(k, g, value, j1, "payload");
        dirty[k] = 1;
      end else if (kind[k][g] == D_INC && offset == 0) begin
        if ((state[k][g] == LOCKED || state[k][g] == EXPECT_AIS) && (value != 8'h00 || j1))
          fail($sformatf("channel %0d AU-4 %0d: stuff byte %02h j1 %0d after an increment", k, n, value, j1));
      end else begin
        stream_byte(k, g, offset, n == g && third == 0, value, j1);
      end
    end
  endfunction

  // A restart in place of word W ends the row there. A pointer counts once its H2 byte has
  // left, so rows that went past their H2 but not past evaluate_pointers are counted here.
  function automatic void cut_row(int k, int word);
    int h1_word;
    logic [7:0] h1;
    for (int g = 0; g < 16; g++) begin
      if (!is_first(k, g)) continue;
      h1_word = 3 * ROW_WORDS + g / 3;
      if (word <= h1_word || word > 3 * ROW_WORDS + 31) continue;
      h1 = pointer_bytes[k][g][0];
      if (h1[7:2] != 6'b100110) continue;
      if (word <= h1_word + 16) begin
        cut_ndf_h1[k][g]++;
      end else if (int'({h1[1:0], pointer_bytes[k][g][3]}) < UNITS) begin
        cut_ndf_whole[k][g]++;
        ndf_rows[k][g]++;
      end
    end
  endfunction

  function automatic void frame_end(int k);
    if (!dirty[k]) clean_frames[k]++;
    if (window_left > 0 && window_frames > 0 && !dirty[k]) window_clean[k]++;
    dirty[k] = 0;
  endfunction

  function automatic void restart_all();
    restarts++;
    for (int k = 0; k < 4; k++) begin
      dirty[k] = 1;
      if (hold[k]) continue;
      for (int g = 0; g < 16; g++) begin
        if (state[k][g] != START) state[k][g] = WAIT_NDF;
        need_realign[k][g] = 1;
        need_ais[k][g] = 1;
        saw_ais[k][g] = 1;
      end
    end
  endfunction

  function automatic logic [23:0] channel_word(logic [95:0] data, int k);
    return {data[95 - 8 * k -: 8], data[63 - 8 * k -: 8], data[31 - 8 * k -: 8]};
  endfunction

  function automatic logic [2:0] channel_j1(logic [11:0] j1, int k);
    return {j1[11 - k], j1[7 - k], j1[3 - k]};
  endfunction

  function automatic bit search(int k, logic [23:0] word);
    bit found;
    found = 0;
    if (word == {A1, A1, A1}) begin
      a1_run[k]++;
      a2_run[k] = 0;
    end else if (word == {A2, A2, A2}) begin
      if (a2_run[k] == 0) a1_before[k] = a1_run[k];
      a2_run[k]++;
      a1_run[k] = 0;
    end else begin
      found = word == 24'h010000 && a2_run[k] == 16 && a1_before[k] >= 16;
      a1_run[k] = 0;
      a2_run[k] = 0;
    end
    return found;
  endfunction

  // outputs are taken at the falling edge, away from the edge that changes them
  always @(negedge sys_clk) begin
    int slot;
    int delayed;
    int at;
    bit found [4];
    bit restart;
    logic [23:0] word;
    logic [2:0] flags;
    int row;
    int round;
    int first;
    cycle++;
    slot = cycle % DEPTH;
    ring_data[slot] = xc_data;
    ring_j1[slot] = xc_j1;
    ring_j0[slot] = xc_j0;
    ring_fp[slot] = xc_fp;
    ring_reset[slot] = !sys_rst_n;
    ring_time[slot] = $realtime;
    for (int k = 0; k < 4; k++) found[k] = search(k, channel_word(xc_data, k)) && sys_rst_n;
    delayed = (cycle - DELAY) % DEPTH;
    at = cycle - DELAY;
    word_time = ring_time[delayed];

    if (cycle > DELAY && ring_reset[delayed]) begin
      if (was_reset && (ring_data[delayed] != '0 || ring_j1[delayed] != '0 || ring_j0[delayed]))
        fail("outputs not 0 during sys_rst_n");
      if (!was_reset) begin
        for (int k = 0; k < 4; k++) begin
          synced[k] = 0;
          dirty[k] = 1;
          if (hold[k]) continue;
          for (int g = 0; g < 16; g++) begin
            if (state[k][g] != START) state[k][g] = WAIT_NDF;
            need_realign[k][g] = 1;
            need_ais[k][g] = 1;
            saw_ais[k][g] = 1;
          end
        end
      end
      was_reset = 1;
      pulse_pending = 0;
    end else if (cycle > DELAY) begin
      was_reset = 0;
      if (ring_fp[delayed]) begin
        if (pulse_pending) fail("xc_fp pulse before the last one took effect");
        last_pulse = at;
        pulse_pending = synced[0];
      end
      restart = 0;
      for (int k = 0; k < 4; k++) begin
        if (found[k]) begin
          if (synced[k] && position[k] != 0) begin
            restart = 1;
            cut_row(k, position[k]);
            restart_word = position[k];
            if (at - last_pulse > 12) fail($sformatf("channel %0d: frame restarted at word %0d without xc_fp", k, position[k]));
          end
          position[k] = 0;
          if (!synced[k]) dirty[k] = 1;
          synced[k] = 1;
          frames[k]++;
        end else if (synced[k] && position[k] == 0) begin
          fail($sformatf("channel %0d: no A1/A2/J0 at the frame start", k));
          synced[k] = 0;
        end
      end
      if (found[0]) begin
        if (at - last_pulse <= 10) begin
          if (at - last_pulse < latency_min) latency_min = at - last_pulse;
          if (at - last_pulse > latency_max) latency_max = at - last_pulse;
          latency_count++;
        end
        pulse_pending = 0;
      end
      if (pulse_pending && at - last_pulse > 7) begin
        fail("no frame start within 7 cycles of xc_fp");
        pulse_pending = 0;
      end
      if (restart) restart_all();
      for (int k = 1; k < 4; k++) begin
        if (synced[k] != synced[0] || (synced[k] && position[k] != position[0]))
          fail($sformatf("channel %0d frame timing differs from channel 0", k));
      end
      if (synced[0] && ring_j0[delayed] != (position[0] == 32)) fail($sformatf("xc_j0 %0d at word %0d", ring_j0[delayed], position[0]));
      if (found[0] && window_left > 0) begin
        window_frames++;
        if (window_frames > 1) window_left--;
        if (window_left == 0) window_done = 1;
      end
      if (window_left > 0 && window_frames > 0) window_cycles++;
      for (int k = 0; k < 4; k++) begin
        if (!synced[k]) continue;
        word = channel_word(ring_data[delayed], k);
        flags = channel_j1(ring_j1[delayed], k);
        row = position[k] / ROW_WORDS;
        round = (position[k] % ROW_WORDS) / 16;
        first = 3 * (position[k] % 16);
        for (int i = 0; i < 3; i++) process_byte(k, row, round, first + i, word[23 - 8 * i -: 8], flags[2 - i]);
        if (position[k] == 3 * ROW_WORDS + 31) evaluate_pointers(k);
        if (position[k] == 3 * ROW_WORDS + 47) check_row(k);
        if (position[k] == FRAME_WORDS - 1) begin
          frame_end(k);
          position[k] = 0;
        end else begin
          position[k]++;
        end
      end
    end
  end

endmodule
