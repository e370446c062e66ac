// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT_CYCLES, CHAIN_LENGTHS (16 bits a chain, chain 0 lowest) and CHAIN_INVERTS
  `include "scan_chains.vh"

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [7:0] done;
  int         failures = 0;

  manaus_ec dut (
    .rx_valid     (1'b0),
    .rx_data      (24'd0),
    .ref_data     (24'd0),
    .frame_strobe (1'b0),
    .frame_group  (6'd0),
    .clk          (clk),
    .rst_n        (1'b1),
    .res_valid    (),
    .res_data     (),
    .pclk         (pclk),
    .presetn      (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'd0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both shift clocks at 10 ns, pclk a quarter period behind clk
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Drive each chain on its own clock's falling edge and check its output there
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTHS[16*chain +: 16];
    localparam bit INVERT = CHAIN_INVERTS[chain];

    wire         shift_clock = chain == 7 ? pclk : clk;
    logic        applied [0:SHIFT_CYCLES-1];
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    logic        shift_in = 1'b0;
    logic        expected;
    logic        finished = 1'b0;
    int          cycle = 0;
    int          compared = 0;
    int          mismatches = 0;
    int          unknown = 0;

    assign scan_in[chain] = shift_in;
    assign done[chain] = finished;

    always @(negedge shift_clock) begin
      if (cycle < SHIFT_CYCLES) begin
        if (cycle >= LENGTH) begin
          expected = applied[cycle - LENGTH] ^ INVERT;
          compared++;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknown++;
            end else begin
              mismatches++;
            end
            if (mismatches + unknown <= 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        applied[cycle] = lfsr[0];
        shift_in = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        cycle++;
      end else if (!finished) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
                 chain, LENGTH, compared, mismatches, unknown);
        if (compared == 0 || mismatches + unknown != 0) begin
          failures++;
        end
        finished = 1'b1;
      end
    end
  end

  // Report progress
  always @(posedge clk) begin
    if (g_chain[0].cycle % 200 == 0 && g_chain[0].cycle > 0) begin
      $display("chains: cycle %0d of %0d", g_chain[0].cycle, SHIFT_CYCLES);
      $fflush;
    end
  end

  // Wait for every chain, with a watchdog
  initial begin
    fork
      wait (&done);
      #((SHIFT_CYCLES + 20) * 10);
    join_any
    if (!(&done)) begin
      $display("SCAN SHIFT FAIL: watchdog, chains done %b", done);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
