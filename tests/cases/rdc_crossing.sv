module rdc_crossing (
  input  logic first_clk,
  input  logic first_rst_n,
  input  logic second_clk,
  input  logic second_rst_n,
  input  logic test_mode,
  input  logic d,
  output logic unsafe_q,
  output logic safe_q,
  output logic synced_q
);

  logic first_reset_n;
  logic link_reset_n;
  logic link_input_n;
  logic flag;

  assign link_input_n = first_rst_n & second_rst_n;

  dmap_reset_sync u_first_reset (
    .clk       (first_clk),
    .rst_in_n  (first_rst_n),
    .test_mode (test_mode),
    .rst_out_n (first_reset_n)
  );

  dmap_reset_sync u_link_reset (
    .clk       (first_clk),
    .rst_in_n  (link_input_n),
    .test_mode (test_mode),
    .rst_out_n (link_reset_n)
  );

  // cleared by either reset port
  always_ff @(posedge first_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      flag <= 1'b0;
    end else begin
      flag <= d;
    end
  end

  // unsafe: second_rst_n alone clears flag while this flop runs
  always_ff @(posedge first_clk or negedge first_reset_n) begin
    if (!first_reset_n) begin
      unsafe_q <= 1'b0;
    end else begin
      unsafe_q <= flag && d;
    end
  end

  // safe: cleared by the same link reset
  always_ff @(posedge first_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      safe_q <= 1'b0;
    end else begin
      safe_q <= !flag;
    end
  end

  // safe: the first stage of a synchronizer
  dmap_sync_bit u_flag_sync (
    .clk     (second_clk),
    .reset_n (second_rst_n),
    .d       (flag),
    .q       (synced_q)
  );

endmodule
