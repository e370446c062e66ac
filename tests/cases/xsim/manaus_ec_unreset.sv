// Top with an unreset residual valid

module manaus_ec (
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [23:0] ref_data,
  input  logic        frame_strobe,
  input  logic [5:0]  frame_group,
  input  logic        clk,
  input  logic        rst_n,
  output logic        res_valid,
  output logic [27:0] res_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [27:0] residual_q;
  logic        ready_q;

  // The valid register toggles with rx_valid and has no reset, so it stays unknown
  always_ff @(posedge clk) begin
    res_valid <= res_valid ^ rx_valid;
    residual_q <= {rx_data[13:0] ^ ref_data[13:0], rx_data[23:12] ^ ref_data[23:12], 2'b00};
  end
  assign res_data = residual_q;

  // Answer every APB transfer in its first access cycle with the identity
  always_ff @(posedge pclk) begin
    ready_q <= presetn && psel && !penable;
  end
  assign pready = ready_q;
  assign pslverr = 1'b0;
  assign prdata = ready_q ? 32'h4D45_4301 : 32'd0;
  assign scan_out = 8'd0;

endmodule
