module odu2_source
  import dmap_tb_pkg::*;
(
  input  logic        odu_clk,
  output logic [95:0] odu_data,
  output logic        odu_valid,
  output logic        odu_sof,
  output logic [3:0]  odu_sof_lane,
  output int          vc4_frame [64]
);

  // settings, written by the testbench before enable
  bit enable = 0;
  bit stopped = 0;
  real duty = 1.0;
  bit bmp [4];
  int bit_offset [4];
  real client_ratio [4];
  real tributary_ratio [4];
  logic [3:0] concat_4c [4];
  bit concat_16c [4];
  int start_pointer [4][16];
  int start_byte [4];
  int start_ais_frames = 3;
  int start_lane = 0;

  // requests, taken at the next pointer of the channel
  bit request_inc [4][16];
  bit request_dec [4][16];
  int request_ndf [4][16];
  // a payload move without NDF, and H1 H2 sent in place of the AU-4's own, -1 for none
  int request_move [4][16];
  int request_word [4][16];
  int request_ais [4][16];
  int request_lop [4][16];
  bit plain_resume [4][16];
  int request_oof [4];
  logic [7:0] request_b1 [4];
  bit request_jc_error [4];
  int request_fas_errors [4];
  int request_fas_flips [4];
  int request_tsjc_errors [4];
  bit gap_before_njo [4];
  // jc bytes of a bmp client, which the demapper must ignore
  logic [1:0] bmp_jc [4];

  // filler bytes after the last byte of the odu2 frame in progress, ahead of the next FAS
  int request_filler = 0;

  // what was sent
  int sent_inc [4][16];
  int sent_dec [4][16];
  int sent_ndf [4][16];
  int sent_b1_bits [4];
  int sent_jc_errors [4];
  int sent_tsjc_errors [4];
  int sent_fas_flips [4];
  int odu1_frames [4];
  int njo_lanes [4][3];
  int stm_frames [4];
  int pointer_cycle [4];
  realtime pattern_time [4];
  realtime j1_time [4][16];
  int sent_njo_gaps [4];
  int njo_gap_frame [4];
  int cycle = 0;

  // odu2 frame starts sent
  int odu2_frames = 0;
  int frame_lane = 0;
  int filler_starts = 0;
  int shared_starts = 0;
  bit last_shared = 0;

  // stm-16 state
  logic [7:0] scramble [FRAME_BYTES];
  int byte_index [4];
  logic [7:0] parity [4];
  logic [7:0] b1_next [4];
  bit corrupt [4];

  // stream state by channel and first member
  int seq_index [4][16];
  logic [31:0] seq_state [4][16];
  int pointer [4][16];
  int adjust [4][16];
  bit ndf [4][16];
  bit ais [4][16];
  bit invalid [4][16];
  int ais_left [4][16];
  int lop_left [4][16];
  int last_adjust [4][16];
  bit resume_keep [4][16];
  int chosen_word [4][16];

  // client gearbox and odu1
  logic [15:0] gear_bits [4];
  int gear_count [4];
  int odu1_index [4];
  logic [7:0] odu1_mfas [4];
  logic [1:0] odu1_jc [4];
  real odu1_phase [4];
  bit jc_error_frame [4];
  bit fas_error_frame [4];
  bit fas_flip_frame [4];
  int odu1_bytes [4];

  // odu2
  int odu2_index = 0;
  logic [7:0] odu2_mfas = 8'hFF;
  logic [1:0] odu2_jc [4];
  real odu2_phase [4];
  int tsjc_error_row = -1;
  logic [1:0] tsjc_error_bits = 2'b00;
  real gap_phase = 0.0;
  bit started = 0;
  logic [31:0] noise = 32'h1234_5678;
  logic [31:0] filler_state = 32'h2468_ACE1;
  int filler_left = 0;
  bit filler_sent = 0;

  initial begin
    logic [6:0] state;
    logic [14:0] step;
    state = 7'h7F;
    for (int x = 0; x < FRAME_BYTES; x++) begin
      if (x < SOH_BYTES) begin
        scramble[x] = 8'h00;
      end else begin
        step = scrambler_step(state);
        scramble[x] = step[7:0];
        state = step[14:8];
      end
    end
    for (int k = 0; k < 4; k++) begin
      bmp[k] = 0;
      bit_offset[k] = 0;
      client_ratio[k] = 1.0;
      tributary_ratio[k] = 1.0;
      concat_4c[k] = 4'b0000;
      concat_16c[k] = 0;
      start_byte[k] = (9001 * k) % FRAME_BYTES;
      request_oof[k] = 0;
      request_b1[k] = 8'h00;
      request_jc_error[k] = 0;
      request_fas_errors[k] = 0;
      request_fas_flips[k] = 0;
      request_tsjc_errors[k] = 0;
      gap_before_njo[k] = 0;
      bmp_jc[k] = 2'b00;
      sent_njo_gaps[k] = 0;
      njo_gap_frame[k] = -1;
      sent_b1_bits[k] = 0;
      sent_jc_errors[k] = 0;
      sent_tsjc_errors[k] = 0;
      sent_fas_flips[k] = 0;
      odu1_frames[k] = 0;
      odu1_bytes[k] = 0;
      for (int l = 0; l < 3; l++) njo_lanes[k][l] = 0;
      stm_frames[k] = 0;
      pointer_cycle[k] = 0;
      pattern_time[k] = 0;
      byte_index[k] = 0;
      parity[k] = 8'h00;
      b1_next[k] = 8'h00;
      corrupt[k] = 0;
      gear_bits[k] = 16'h0000;
      gear_count[k] = 0;
      odu1_index[k] = 0;
      odu1_mfas[k] = 8'hFF;
      odu1_jc[k] = 2'b00;
      odu1_phase[k] = 0.0;
      jc_error_frame[k] = 0;
      fas_error_frame[k] = 0;
      fas_flip_frame[k] = 0;
      odu2_jc[k] = 2'b00;
      odu2_phase[k] = 0.0;
      for (int n = 0; n < 16; n++) begin
        start_pointer[k][n] = (97 * (16 * k + n) + 13) % UNITS;
        request_inc[k][n] = 0;
        request_dec[k][n] = 0;
        request_ndf[k][n] = -1;
        request_move[k][n] = -1;
        request_word[k][n] = -1;
        chosen_word[k][n] = -1;
        request_ais[k][n] = 0;
        request_lop[k][n] = 0;
        plain_resume[k][n] = 0;
        sent_inc[k][n] = 0;
        sent_dec[k][n] = 0;
        sent_ndf[k][n] = 0;
        seq_index[k][n] = 0;
        seq_state[k][n] = 32'h1;
        pointer[k][n] = 0;
        adjust[k][n] = 0;
        ndf[k][n] = 0;
        ais[k][n] = 1;
        invalid[k][n] = 0;
        ais_left[k][n] = 0;
        lop_left[k][n] = 0;
        last_adjust[k][n] = -100;
        j1_time[k][n] = 0;
        resume_keep[k][n] = 0;
        vc4_frame[16 * k + n] = 0;
      end
    end
    odu_data = '0;
    odu_valid = 0;
    odu_sof = 0;
    odu_sof_lane = '0;
  end

  // payload sequence of one stream
  function automatic logic [7:0] stream_byte(int k, int g);
    int s;
    int length;
    int i;
    logic [7:0] value;
    s = 16 * k + g;
    length = VC4_BYTES * group_size(g, concat_4c[k], concat_16c[k]);
    i = seq_index[k][g];
    if (i == 0) begin
      value = j1_value(s);
      j1_time[k][g] = $realtime;
      seq_state[k][g] = sequence_seed(s, vc4_frame[s]);
    end else if (i <= 4) begin
      value = 8'(vc4_frame[s] >> (8 * (4 - i)));
    end else begin
      seq_state[k][g] = sequence_step(seq_state[k][g]);
      value = seq_state[k][g][31:24];
    end
    i++;
    if (i == length) begin
      i = 0;
      vc4_frame[s]++;
    end
    seq_index[k][g] = i;
    return value;
  endfunction

  // new pointer, with NDF unless told otherwise, and the J1 of a new frame at offset new_pointer
  function automatic void jump(int k, int g, int new_pointer, bit with_ndf = 1);
    int unit;
    unit = 3 * group_size(g, concat_4c[k], concat_16c[k]);
    seq_index[k][g] = ((UNITS - new_pointer) % UNITS) * unit;
    seq_state[k][g] = sequence_seed(16 * k + g, -1);
    vc4_frame[16 * k + g]++;
    pointer[k][g] = new_pointer;
    last_adjust[k][g] = stm_frames[k];
    ndf[k][g] = with_ndf;
    if (with_ndf) sent_ndf[k][g]++;
  endfunction

  function automatic void pointer_decisions(int k);
    int unit;
    int length;
    int frame;
    frame = stm_frames[k];
    pointer_cycle[k] = cycle;
    for (int n = 0; n < 16; n++) begin
      chosen_word[k][n] = request_word[k][n];
      request_word[k][n] = -1;
    end
    for (int g = 0; g < 16; g++) begin
      if (first_member(g, concat_4c[k], concat_16c[k]) == g) begin
        unit = 3 * group_size(g, concat_4c[k], concat_16c[k]);
        length = UNITS * unit;
        adjust[k][g] = 0;
        ndf[k][g] = 0;
        invalid[k][g] = 0;
        if (request_ais[k][g] > 0) begin
          ais_left[k][g] = request_ais[k][g];
          request_ais[k][g] = 0;
        end
        if (ais_left[k][g] > 0) begin
          ais[k][g] = 1;
          ais_left[k][g]--;
        end else if (ais[k][g]) begin
          ais[k][g] = 0;
          jump(k, g, start_pointer[k][g], !plain_resume[k][g]);
        end else if (request_ndf[k][g] >= 0) begin
          jump(k, g, request_ndf[k][g]);
          request_ndf[k][g] = -1;
        end else if (request_move[k][g] >= 0) begin
          jump(k, g, request_move[k][g], 0);
          request_move[k][g] = -1;
        end else begin
          if (seq_index[k][g] % unit != 0) $display("BENCH FAIL: source stream %0d/%0d off unit at pointer", k, g);
          pointer[k][g] = ((length - seq_index[k][g]) / unit) % UNITS;
          if (request_lop[k][g] > 0) begin
            lop_left[k][g] = request_lop[k][g];
            request_lop[k][g] = 0;
          end
          if (lop_left[k][g] > 0) begin
            invalid[k][g] = 1;
            lop_left[k][g]--;
            resume_keep[k][g] = 1;
          end else if (resume_keep[k][g]) begin
            resume_keep[k][g] = 0;
            ndf[k][g] = 1;
            sent_ndf[k][g]++;
          end else if (request_inc[k][g] && frame - last_adjust[k][g] >= 4) begin
            adjust[k][g] = 1;
            request_inc[k][g] = 0;
            last_adjust[k][g] = frame;
            sent_inc[k][g]++;
          end else if (request_dec[k][g] && frame - last_adjust[k][g] >= 4) begin
            adjust[k][g] = 2;
            request_dec[k][g] = 0;
            last_adjust[k][g] = frame;
            sent_dec[k][g]++;
          end
        end
      end
    end
  endfunction

  function automatic logic [15:0] h1_h2(int k, int g);
    logic [15:0] word;
    // NDF 0011 is neither normal nor enabled, so no value can pass as an increment or decrement
    if (invalid[k][g]) return {4'b0011, 2'b10, 10'(800 + stm_frames[k] % 200)};
    word = pointer_word(ndf[k][g], pointer[k][g]);
    if (adjust[k][g] == 1) word[9:0] = word[9:0] ^ I_BITS;
    if (adjust[k][g] == 2) word[9:0] = word[9:0] ^ D_BITS;
    return word;
  endfunction

  function automatic logic [7:0] pointer_byte(int k, int n, int round, int third);
    int g;
    logic [15:0] word;
    g = first_member(n, concat_4c[k], concat_16c[k]);
    if (chosen_word[k][n] >= 0 && third == 0 && round < 2) begin
      word = 16'(chosen_word[k][n]);
      return (round == 0) ? word[15:8] : word[7:0];
    end
    if (ais[k][g]) return 8'hFF;
    word = h1_h2(k, g);
    case (round)
      0: return (third != 0 || n != g) ? Y_BYTE : word[15:8];
      1: return (third != 0 || n != g) ? 8'hFF : word[7:0];
      default: return (adjust[k][g] == 2) ? stream_byte(k, g) : 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] payload_byte(int k, int n, int offset);
    int g;
    g = first_member(n, concat_4c[k], concat_16c[k]);
    if (ais[k][g]) return 8'hFF;
    if (adjust[k][g] == 1 && offset == 0) return 8'h00;
    return stream_byte(k, g);
  endfunction

  function automatic logic [7:0] stm16_byte(int k);
    int x;
    int row;
    int column;
    int round;
    int b;
    logic [7:0] value;
    x = byte_index[k];
    row = x / ROW_BYTES;
    column = x % ROW_BYTES;
    round = column / 48;
    b = column % 48;
    if (x == 0) begin
      stm_frames[k]++;
      b1_next[k] = parity[k] ^ request_b1[k];
      sent_b1_bits[k] += $countones(request_b1[k]);
      request_b1[k] = 8'h00;
      parity[k] = 8'h00;
      corrupt[k] = request_oof[k] > 0;
      if (request_oof[k] > 0) request_oof[k]--;
    end
    if (x == 95) pattern_time[k] = $realtime;
    if (row == 3 && column == 0) pointer_decisions(k);
    if (round < 3) begin
      if (row == 0) begin
        if (column < 96) value = corrupt[k] ? 8'h00 : (column < 48 ? A1 : A2);
        else value = (column == 96) ? 8'h01 : 8'hCC;
      end else if (row == 1 && column == 0) begin
        value = b1_next[k];
      end else if (row == 3) begin
        value = pointer_byte(k, b % 16, round, b / 16);
      end else begin
        value = 8'h00;
      end
    end else begin
      value = payload_byte(k, b % 16, payload_offset(row, round));
    end
    value = value ^ scramble[x];
    parity[k] = parity[k] ^ value;
    byte_index[k] = (x + 1 == FRAME_BYTES) ? 0 : x + 1;
    return value;
  endfunction

  // client bits at the chosen offset, most significant first
  function automatic logic [7:0] client_byte(int k);
    logic [7:0] value;
    if (gear_count[k] < 8) begin
      gear_bits[k] = (gear_bits[k] << 8) | 16'(stm16_byte(k));
      gear_count[k] += 8;
    end
    value = 8'(gear_bits[k] >> (gear_count[k] - 8));
    gear_count[k] -= 8;
    return value;
  endfunction

  function automatic logic [1:0] justify(real phase, real ratio, output real next);
    next = phase + real'(OPU_BYTES) * (ratio - 1.0);
    if (next >= 0.5) begin
      next -= 1.0;
      return 2'b01;
    end
    if (next <= -0.5) begin
      next += 1.0;
      return 2'b11;
    end
    return 2'b00;
  endfunction

  function automatic logic [7:0] odu1_byte(int k);
    int y;
    int row;
    int column;
    logic [7:0] value;
    y = odu1_index[k];
    row = y / ODU_COLUMNS;
    column = y % ODU_COLUMNS + 1;
    if (y == 0) begin
      odu1_frames[k]++;
      odu1_mfas[k]++;
      fas_error_frame[k] = request_fas_errors[k] > 0;
      if (request_fas_errors[k] > 0) request_fas_errors[k]--;
      fas_flip_frame[k] = request_fas_flips[k] > 0;
      if (request_fas_flips[k] > 0) begin
        request_fas_flips[k]--;
        sent_fas_flips[k]++;
      end
      if (bmp[k]) odu1_jc[k] = 2'b00;
      else odu1_jc[k] = justify(odu1_phase[k], client_ratio[k], odu1_phase[k]);
      jc_error_frame[k] = request_jc_error[k];
      if (request_jc_error[k]) sent_jc_errors[k]++;
      request_jc_error[k] = 0;
    end
    if (row == 0 && column <= 6 && fas_error_frame[k]) value = 8'h00;
    else if (row == 0 && column <= 3) value = fas_flip_frame[k] ? A1 ^ 8'h81 : A1;
    else if (row == 0 && column <= 6) value = fas_flip_frame[k] ? A2 ^ 8'h81 : A2;
    else if (row == 0 && column == 7) value = odu1_mfas[k];
    else if (column <= 15) value = 8'h00;
    else if (column == 16) begin
      if (row < 3) begin
        value = {6'b0, bmp[k] ? bmp_jc[k] : odu1_jc[k]};
        if (jc_error_frame[k] && row == 1) value[0] = ~value[0];
      end else if (odu1_jc[k] == 2'b01) begin
        value = client_byte(k);
        njo_lanes[k][odu1_bytes[k] % 3]++;
      end else begin
        value = 8'h00;
      end
    end else if (row == 3 && column == 17) begin
      value = (odu1_jc[k] == 2'b11) ? 8'h00 : client_byte(k);
    end else begin
      value = client_byte(k);
    end
    odu1_index[k] = (y + 1 == ODU_BYTES) ? 0 : y + 1;
    odu1_bytes[k]++;
    return value;
  endfunction

  function automatic logic [7:0] odu2_byte();
    int row;
    int column;
    int slot;
    int owner;
    logic [7:0] value;
    row = odu2_index / ODU_COLUMNS;
    column = odu2_index % ODU_COLUMNS + 1;
    if (odu2_index == 0) begin
      odu2_mfas++;
      owner = int'(odu2_mfas[1:0]);
      odu2_jc[owner] = justify(odu2_phase[owner], tributary_ratio[owner], odu2_phase[owner]);
      // one JC copy in error, only where the majority still gives NJO data
      tsjc_error_row = -1;
      if (odu2_jc[owner] == 2'b01 && request_tsjc_errors[owner] > 0) begin
        tsjc_error_row = sent_tsjc_errors[owner] % 3;
        tsjc_error_bits = (sent_tsjc_errors[owner] % 2 == 0) ? 2'b10 : 2'b01;
        sent_tsjc_errors[owner]++;
        request_tsjc_errors[owner]--;
      end
    end
    owner = int'(odu2_mfas[1:0]);
    if (row == 0 && column <= 3) value = A1;
    else if (row == 0 && column <= 6) value = A2;
    else if (row == 0 && column == 7) value = odu2_mfas;
    else if (column <= 15) value = 8'h00;
    else if (column == 16) begin
      if (row < 3) value = {6'b0, odu2_jc[owner] ^ ((row == tsjc_error_row) ? tsjc_error_bits : 2'b00)};
      else value = (odu2_jc[owner] == 2'b01) ? odu1_byte(owner) : 8'h00;
    end else begin
      slot = (column - 17) % 4;
      if (row == 3 && column - 17 == slot && slot == owner) value = (odu2_jc[owner] == 2'b11) ? 8'h00 : odu1_byte(slot);
      else value = odu1_byte(slot);
    end
    odu2_index = (odu2_index + 1 == ODU_BYTES) ? 0 : odu2_index + 1;
    return value;
  endfunction

  // An idle word goes in front of the word that carries an NJO data byte of the channel, and
  // at the next such frame one word earlier, so that the demapper sees a gap on either side
  // of the word before the NJO.
  function automatic bit njo_gap_due();
    int ahead;
    int first;
    for (int k = 0; k < 4; k++) begin
      ahead = 3 * ODU_COLUMNS + 15 - odu1_index[k];
      first = 3 * (sent_njo_gaps[k] % 2);
      if (gap_before_njo[k] && started && !bmp[k] && odu1_jc[k] == 2'b01 && njo_gap_frame[k] != odu1_frames[k]
          && ahead >= first && ahead < first + 3) begin
        njo_gap_frame[k] = odu1_frames[k];
        sent_njo_gaps[k]++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void release_ais();
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 16; g++)
        if (ais_left[k][g] > 100000) ais_left[k][g] = 0;
  endfunction

  function automatic void start();
    for (int k = 0; k < 4; k++) begin
      byte_index[k] = start_byte[k];
      gear_count[k] = bit_offset[k];
      odu1_index[k] = (4001 * (k + 1)) % ODU_BYTES;
      for (int g = 0; g < 16; g++) begin
        ais_left[k][g] = start_ais_frames;
      end
    end
    // the first frame starts in byte lane start_lane, so later ones keep that lane modulo 4
    odu2_index = (ODU_BYTES - start_lane) % ODU_BYTES;
    started = 1;
  endfunction

  always @(posedge odu_clk) begin
    logic [95:0] word;
    logic sof;
    logic [3:0] lane;
    bit frame_end;
    cycle <= cycle + 1;
    noise = sequence_step(noise);
    if (enable && !started) start();
    if (enable && !stopped) begin
      gap_phase += duty;
    end
    if (enable && !stopped && gap_phase >= 1.0 && !njo_gap_due()) begin
      gap_phase -= 1.0;
      sof = 0;
      lane = 4'd0;
      frame_end = 0;
      for (int l = 0; l < 12; l++) begin
        if (filler_left > 0) begin
          filler_state = sequence_step(filler_state);
          word[95 - 8 * l -: 8] = filler_state[31:24];
          filler_left--;
        end else begin
          if (odu2_index == 0) begin
            sof = 1;
            lane = 4'(l);
            odu2_frames++;
            frame_lane = l;
            last_shared = filler_sent && frame_end;
            if (filler_sent) filler_starts++;
            if (last_shared) shared_starts++;
            filler_sent = 0;
          end
          word[95 - 8 * l -: 8] = odu2_byte();

          // last byte of a frame
          if (odu2_index == 0) begin
            frame_end = 1;
            filler_left = request_filler;
            filler_sent = request_filler > 0;
            request_filler = 0;
          end
        end
      end
      odu_data <= word;
      odu_valid <= 1;
      odu_sof <= sof;
      odu_sof_lane <= lane;
    end else begin
      if (gap_phase > 1.0) gap_phase = 1.0;
      odu_data <= {noise, ~noise, noise ^ 32'hA5A5_5A5A};
      odu_valid <= 0;
      odu_sof <= noise[3];
      odu_sof_lane <= noise[7:4];
    end
  end

endmodule
