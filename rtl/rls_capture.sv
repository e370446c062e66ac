// Capture decision and writer

module rls_capture (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Frame and receive timing
  input  logic        frame_start,
  input  logic        rx_pin_valid,
  input  logic        live_valid,
  input  logic        rls_enable,
  input  logic [1:0]  notch_enable,
  input  logic [1:0]  buffer_free,

  // Residual stream
  input  logic [15:0] capture_sample0,
  input  logic [15:0] capture_sample1,
  input  logic        capture_valid,

  // Decision
  output logic        start,
  output logic        skip,
  output logic        start_buffer,
  output logic        last_started,
  output logic        amp_lock,

  // Closed capture, available from the next cycle
  output logic        close,
  output logic        close_buffer,
  output logic [9:0]  close_pairs,

  // Buffer writes
  output logic [1:0]  write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  localparam int BUFFER_PAIRS = 512;
  localparam int WRITE_DELAY = 4;

  logic [6:1]  frame_start_q;
  logic        decision;
  logic        pin_captured;
  logic        open_q;
  logic [9:0]  pin_count_q;
  logic        capture_buffer_q;
  logic [WRITE_DELAY:1] captured_q;
  logic        write_now;
  logic        write_now_q;
  logic        close_now;
  logic [9:0]  write_count_q;
  logic [31:0] hold_q;
  logic        gate_enable;
  logic        gated_clk;

  // Frame starts of the last six cycles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_start_q <= '0;
    end else begin
      frame_start_q <= {frame_start_q[5:1], frame_start};
    end
  end

  // Decide in s+7: the frame of s had no strobe accepted in s+3 to s+6, and pair 6 is in the pin register
  assign decision = frame_start_q[6] && !frame_start_q[3] && !frame_start_q[2] && !frame_start_q[1] && !frame_start
                  && live_valid && rls_enable && (notch_enable != 2'b00) && rx_pin_valid;
  assign start = decision && buffer_free != 2'b00;
  assign skip = decision && buffer_free == 2'b00;

  // Prefer the buffer after the one last started
  assign start_buffer = buffer_free[!last_started] ? !last_started : last_started;

  // Follow the capture on the pin register: pair t-1 is captured if pair t-2 was, and it is valid,
  // belongs to the frame and fits the buffer
  assign pin_captured = start || (open_q && rx_pin_valid && !frame_start && pin_count_q != 10'(BUFFER_PAIRS));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_q <= 1'b0;
      pin_count_q <= '0;
      last_started <= 1'b1;
      capture_buffer_q <= 1'b0;
    end else begin
      open_q <= pin_captured;
      if (start) begin
        pin_count_q <= 10'd1;
        last_started <= start_buffer;
        capture_buffer_q <= start_buffer;
      end else if (pin_captured) begin
        pin_count_q <= pin_count_q + 10'd1;
      end
    end
  end

  // Hold the live amplitude in s+1 to s+3, s+6, and while the pair in the pin register is captured
  assign amp_lock = frame_start || frame_start_q[1] || frame_start_q[2] || frame_start_q[5] || pin_captured;

  // Delay the capture flag to the residual stream, four cycles behind the pin register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      captured_q <= '0;
    end else begin
      captured_q <= {captured_q[WRITE_DELAY-1:1], pin_captured};
    end
  end

  assign write_now = captured_q[WRITE_DELAY];

  // The capture closes in the first cycle without a pair after one with a pair; the buffer is available
  // two cycles later, eight after the last pair was presented
  assign close_now = write_now_q && !write_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_now_q <= 1'b0;
      close <= 1'b0;
      write_enable <= '0;
      write_count_q <= '0;
    end else begin
      write_now_q <= write_now;
      close <= close_now;
      write_enable <= '0;
      if (write_now) begin
        write_count_q <= write_count_q + 10'd1;
        if (write_count_q[0]) begin
          write_enable[capture_buffer_q] <= 1'b1;
        end
      end else if (close_now) begin
        write_count_q <= '0;
        if (write_count_q[0]) begin
          write_enable[capture_buffer_q] <= 1'b1;
        end
      end
    end
  end

  // Clock the pair and word registers only while pairs arrive or the capture closes
  assign gate_enable = write_now || close_now;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Hold the even pair; write the word with the odd pair, or alone when the capture closes
  always_ff @(posedge gated_clk) begin
    write_address <= write_count_q[8:1];
    if (write_now) begin
      if (!write_count_q[0]) begin
        hold_q <= {capture_sample1, capture_sample0};
      end
      write_data <= {capture_sample1, capture_sample0, hold_q};
    end else begin
      write_data <= {32'd0, hold_q};
      close_buffer <= capture_buffer_q;
      close_pairs <= write_count_q;
    end
  end

  // Pairs that reach the writer were valid in the pin register
  always_ff @(posedge clk) begin
    assert (!write_now || capture_valid);
  end

endmodule
