// Bulk delay of the reference

module delay_line (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic [23:0] ref_data,
  input  logic [6:0]  cfg_delay,
  output logic [23:0] delay_pair
);

  logic [23:0] pin_data;
  logic [6:0]  write_pointer;
  logic [6:0]  read_address;
  logic [7:0]  fill_count;
  logic [63:0] read_data;
  logic [39:0] unused_read_data;
  logic        bypass_select;
  logic [23:0] bypass_data;
  logic        zero_select;

  // Register the reference pins; inputs are ignored in reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_data <= '0;
    end else begin
      pin_data <= ref_data;
    end
  end

  // Advance the write pointer and count cycles since reset up to 128
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      fill_count <= '0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      if (!fill_count[7]) begin
        fill_count <= fill_count + 8'd1;
      end
    end
  end

  // The pair presented in cycle m is written in cycle m+1 at address m+1, so the
  // read in cycle r at address r-D returns pair r-1-D
  assign read_address = write_pointer - cfg_delay;

  // Write every pair, read D pairs back; the read at D = 0 is switched off
  ram_delay u_ram (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (cfg_delay != 7'd0),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    ({40'd0, pin_data})
  );

  assign unused_read_data = read_data[63:24];

  // Take the write data at D = 0 and zeros for pairs from before reset
  always_ff @(posedge clk) begin
    bypass_data <= pin_data;
    bypass_select <= cfg_delay == 7'd0;
    zero_select <= core_reset | (fill_count <= {1'b0, cfg_delay});
  end

  always_ff @(posedge clk) begin
    if (zero_select) begin
      delay_pair <= '0;
    end else if (bypass_select) begin
      delay_pair <= bypass_data;
    end else begin
      delay_pair <= read_data[23:0];
    end
  end

endmodule
