module rdc_unparsed_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] mode,
  input  logic       d,
  output logic       q
);

  logic reset_n;

  // a reset through a comparison, which the check does not evaluate
  assign reset_n = {1'b0, rst_n} > mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
