// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic q
);

  logic first_stage;

  // Enter reset at once and leave it on the second clock edge that samples reset_n high
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      q <= first_stage;
    end
  end

endmodule
