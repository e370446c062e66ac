// Four-state reset and output check
`timescale 1ns/1ps

module xsim_tb;

  localparam int CYCLES = 400;
  // Release 2.0's ID (release 1.2's function) unless the run names another (+id=4D454301 for release 1.1)
  logic [31:0] ID_VALUE = 32'h4D45_4302;
  initial void'($value$plusargs("id=%h", ID_VALUE));

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rx_valid = 1'b0;
  logic [23:0] rx_data = '0;
  logic [23:0] ref_data = '0;
  logic        frame_strobe = 1'b0;
  logic [5:0]  frame_group = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire         res_valid;
  wire  [27:0] res_data;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [7:0]  scan_out;

  bit          checking = 1'b0;
  bit          core_checking = 1'b0;
  bit          apb_checking = 1'b0;
  int          failures = 0;
  int          residuals = 0;
  int          cycle = 0;

  manaus_ec dut (
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .ref_data     (ref_data),
    .frame_strobe (frame_strobe),
    .frame_group  (frame_group),
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Run clk at 976 ps, its period to the picosecond, and pclk at 10 ns
  always #0.488 clk = ~clk;
  always #5 pclk = ~pclk;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $display("xsim: FAIL at %0t ps: %s", $realtime, message);
    end
  endtask

  // Check the core outputs before every rising clk edge
  always @(negedge clk) begin
    if (core_checking) begin
      if ($isunknown(res_valid)) report("res_valid unknown");
      if ($isunknown(scan_out)) report($sformatf("scan_out %b", scan_out));
      if (res_valid === 1'b1) begin
        residuals++;
        if ($isunknown(res_data)) report($sformatf("res_data %h with res_valid", res_data));
      end
    end
  end

  // Check the APB outputs before every rising pclk edge
  always @(negedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(pready)) report("pready unknown");
      if ($isunknown(pslverr)) report("pslverr unknown");
      if (pready === 1'b1 && $isunknown(prdata)) report($sformatf("prdata %h with pready", prdata));
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 40);
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) report($sformatf("APB read of 0x%03h had no pready in 40 pclk cycles", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Stream receive and reference pairs on every clk edge after reset
  always @(posedge clk) begin
    if (checking) begin
      cycle <= cycle + 1;
      rx_valid <= 1'b1;
      rx_data <= {12'($urandom), 12'($urandom)};
      ref_data <= {12'($urandom), 12'($urandom)};
      frame_strobe <= cycle == 100;
      frame_group <= cycle == 100 ? 6'd5 : 6'd0;
    end
  end

  initial begin
    logic [31:0] data;
    logic        error;

    // Assert both resets, then release them
    $display("xsim: resets asserted");
    repeat (4) @(posedge pclk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    core_checking = 1'b1;
    $display("xsim: rst_n released, checks start at %0t ps", $realtime);
    @(posedge pclk);
    presetn <= 1'b1;
    @(negedge pclk);
    apb_checking = 1'b1;
    $display("xsim: presetn released at %0t ps", $realtime);
    repeat (3) @(posedge pclk);
    @(negedge clk);
    checking = 1'b1;

    // Read the identity once the core runs, then a core register after the strobe
    apb_read(12'h000, data, error);
    $display("xsim: APB read ID = 0x%08h, pslverr %b", data, error);
    if (data !== ID_VALUE || error !== 1'b0) report($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
    wait (cycle > 120);
    $display("xsim: frame strobe for group 5 presented in cycle 100");
    apb_read(12'h040, data, error);
    $display("xsim: APB read LIVE = 0x%08h, pslverr %b", data, error);
    if ($isunknown(data) || $isunknown(error)) report($sformatf("LIVE read 0x%08h, pslverr %b", data, error));

    wait (cycle >= CYCLES);
    @(negedge clk);
    checking = 1'b0;
    core_checking = 1'b0;
    apb_checking = 1'b0;
    $display("xsim: %0d clk cycles after reset, %0d residuals", cycle, residuals);
    if (residuals == 0) report("no residual came out");
    if (failures == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("XSIM FAIL: watchdog");
    $finish;
  end

endmodule
