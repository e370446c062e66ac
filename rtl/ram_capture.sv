// Capture buffer RAM wrapper

module ram_capture (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold the chip enable low in test mode
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
