module rdc_unknown_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic reset_n;
  logic held;

  // a reset from a flop that no reset clears
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held <= 1'b0;
    end else begin
      held <= d;
    end
  end

  assign q = held;

endmodule
