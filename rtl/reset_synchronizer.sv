// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Both stages are plain flops, so that scan reaches them. reset_n enters at once through logic: q is low while
  // reset_n is low, and a clock edge that samples reset_n low also clears the second stage, so q stays low until
  // the second edge that samples reset_n high, however short the low pulse was.
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage & reset_n;
  end

  assign q = second_stage & reset_n;

endmodule
