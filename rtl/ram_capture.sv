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

  logic chip_enable;
  logic macro_clock;

  // Hold the chip enable low in test mode
  assign chip_enable = enable & ~test_mode;

  // Clock the macro only in the cycles that it is enabled: its view charges the access energy on every clock
  // edge, and the macro does nothing at an edge without its chip enable
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (chip_enable),
    .scan_en (1'b0),
    .gclk    (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
