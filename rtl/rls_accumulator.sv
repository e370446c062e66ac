// Least-squares correlation accumulator

module rls_accumulator (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Pass request
  input  logic                      start,
  input  logic                      start_notch,
  input  logic [19:0]               start_frequency,
  input  logic [18:0]               start_first_pair,
  input  logic [9:0]                start_pairs,
  output logic                      ready,
  output logic                      setup_busy,
  output logic                      done,
  output logic                      done_notch,

  // Phase products through the solver multiplier
  output logic                      phase_issue,
  output logic [1:0]                phase_lane,
  output logic [19:0]               phase_frequency,
  output logic [19:0]               phase_count,
  input  logic                      phase_valid,
  input  logic [1:0]                phase_result_lane,
  input  logic [19:0]               phase_result,

  // Capture buffer read
  output logic                      read_enable,
  output logic [7:0]                read_address,
  input  logic [63:0]               read_data,

  // Sums of both notches
  output logic signed [1:0][19:0]   cosine_square_sum,
  output logic signed [1:0][19:0]   cross_sum,
  output logic [1:0][10:0]          excess_count,
  output logic signed [1:0][34:0]   cosine_data_sum,
  output logic signed [1:0][34:0]   sine_data_sum
);

  import sine_table_pkg::quarter_sine;

  localparam int LANES = 4;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WAIT_PHASE,
    READ
  } pass_state_t;

  pass_state_t pass_state_q;
  logic [2:0]  issue_count_q;
  logic [7:0]  last_word_q;
  logic        odd_pairs_q;
  logic        pass_notch_q;
  logic        accumulate_notch_q;
  logic        first_read;
  logic        stage1_valid_q;
  logic        stage1_upper_q;
  logic        stage1_last_q;
  logic        stage2_valid_q;
  logic        stage2_last_q;
  logic        stage3_valid_q;
  logic        stage3_last_q;
  logic        stage4_valid_q;
  logic        stage4_last_q;
  logic        stage_clk;
  logic        setup_clk;

  logic [19:0] frequency_q;
  logic [18:0] first_pair_q;
  logic [18:0] next_pair_q;
  logic [19:0] phase_q [LANES];
  logic [19:0] phase_step;

  logic [10:0] rising_table [0:255];
  logic [10:0] falling_table [0:255];
  logic [8:0]  square_table [0:256];
  logic [7:0]  cross_table [0:255];
  logic        excess_table [0:255];
  logic [255:0] table_sum_valid;

  logic [10:0] cosine_magnitude_q [LANES];
  logic [10:0] sine_magnitude_q [LANES];
  logic [LANES-1:0] cosine_negative_q;
  logic [LANES-1:0] sine_negative_q;
  logic [8:0]  square_q [LANES];
  logic [7:0]  cross_q [LANES];
  logic [LANES-1:0] cross_negative_q;
  logic [LANES-1:0] excess_q;
  logic [63:0] data_q;

  logic [10:0] square_lanes;
  logic signed [10:0] cross_lanes;
  logic [2:0]  excess_lanes;
  logic [10:0] square_lanes_q;
  logic signed [10:0] cross_lanes_q;
  logic [2:0]  excess_lanes_q;
  logic signed [25:0] cosine_data_lanes;
  logic signed [25:0] sine_data_lanes;
  logic [3:0][10:0] cosine_magnitudes;
  logic [3:0][10:0] sine_magnitudes;
  logic [3:0][15:0] samples;

  // Round a square or product of table entries by 2**14, half to even
  function automatic int round_table(int value);
    int quotient;
    int remainder;
    quotient = value >>> 14;
    remainder = value - (quotient <<< 14);
    if (remainder > 8192 || (remainder == 8192 && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic int square_entry(logic [8:0] index);
    return round_table(int'(quarter_sine(index)) * int'(quarter_sine(index)));
  endfunction

  // Derive the tables from the quarter wave: Q[i], Q[256-i] (indexed by 255-i), rnd(Q[j]**2, 14)
  // and rnd(Q[i]*Q[256-i], 14)
  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign rising_table[entry] = quarter_sine(entry);
    assign falling_table[entry] = quarter_sine(entry + 1);
    assign cross_table[entry] = 8'(round_table(int'(quarter_sine(entry)) * int'(quarter_sine(256 - entry))));
  end

  // rnd(C*C, 14) + rnd(S*S, 14) is 255 or 256 at every phase, so Rb22 follows from Rb11 and a count of
  // the phases that give 256; the check below holds the table to that
  for (genvar entry = 0; entry < 256; entry++) begin : g_excess
    localparam int SUM = square_entry(9'(entry)) + square_entry(9'(256 - entry));
    assign excess_table[entry] = SUM == 256;
    assign table_sum_valid[entry] = SUM == 255 || SUM == 256;
  end

  for (genvar entry = 0; entry <= 256; entry++) begin : g_square
    assign square_table[entry] = 9'(square_entry(9'(entry)));
  end

  // Pass sequence: load the setup, issue four phase products, then read the words
  assign first_read = pass_state_q == WAIT_PHASE && phase_valid && phase_result_lane == 2'd3;
  assign ready = pass_state_q == IDLE;
  assign setup_busy = pass_state_q == SETUP || pass_state_q == WAIT_PHASE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_state_q <= IDLE;
      issue_count_q <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      case (pass_state_q)
        IDLE: begin
          if (start) begin
            pass_state_q <= SETUP;
            issue_count_q <= '0;
          end
        end
        SETUP: begin
          issue_count_q <= issue_count_q + 3'd1;
          if (issue_count_q == 3'd3) begin
            pass_state_q <= WAIT_PHASE;
          end
        end
        WAIT_PHASE: begin
          if (first_read) begin
            pass_state_q <= READ;
            read_enable <= 1'b1;
            read_address <= '0;
          end
        end
        READ: begin
          read_address <= read_address + 8'd1;
          if (read_address == last_word_q) begin
            pass_state_q <= IDLE;
            read_enable <= 1'b0;
          end
        end
        default: pass_state_q <= IDLE;
      endcase
    end
  end

  assign phase_issue = pass_state_q == SETUP;
  assign phase_lane = issue_count_q[1:0];
  assign phase_frequency = frequency_q;
  assign phase_count = {issue_count_q[1] ? next_pair_q : first_pair_q, issue_count_q[0]};
  assign phase_step = {frequency_q[17:0], 2'b00};

  // Stage flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage1_upper_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage3_last_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      stage4_last_q <= 1'b0;
      done <= 1'b0;
    end else begin
      stage1_valid_q <= read_enable;
      stage1_upper_q <= read_enable && !(odd_pairs_q && read_address == last_word_q);
      stage1_last_q <= read_enable && read_address == last_word_q;
      stage2_valid_q <= stage1_valid_q;
      stage2_last_q <= stage1_last_q;
      stage3_valid_q <= stage2_valid_q;
      stage3_last_q <= stage2_last_q;
      stage4_valid_q <= stage3_valid_q;
      stage4_last_q <= stage3_last_q;
      done <= stage4_last_q;
    end
  end

  assign done_notch = accumulate_notch_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accumulate_notch_q <= 1'b0;
    end else if (first_read) begin
      accumulate_notch_q <= pass_notch_q;
    end
  end

  // Take the pass setup
  clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    pass_notch_q <= start_notch;
    frequency_q <= start_frequency;
    first_pair_q <= start_first_pair;
    next_pair_q <= start_first_pair + 19'd1;
    last_word_q <= 8'((start_pairs - 10'd1) >> 1);
    odd_pairs_q <= start_pairs[0];
  end

  // Load the lane phases f*(2*n0 + lane) + 512, then step them by 4f per word; the half step makes the
  // top ten bits the phase rounded to the table
  for (genvar lane = 0; lane < LANES; lane++) begin : g_phase
    logic        phase_load;
    logic        phase_clk;
    logic [19:0] lane_phase_q;

    assign phase_load = phase_valid && phase_result_lane == 2'(lane);

    clock_gate u_phase_gate (
      .clk     (clk),
      .enable  (phase_load || stage1_valid_q),
      .scan_en (scan_en),
      .gclk    (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      lane_phase_q <= phase_load ? phase_result + 20'd512 : lane_phase_q + phase_step;
    end

    assign phase_q[lane] = lane_phase_q;
  end

  // Clock the lane stages only while words are in flight
  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage1_valid_q || stage2_valid_q || stage3_valid_q),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // Stage 1: look up the magnitudes, signs and Rb terms of each lane
  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0]  index;
      logic [1:0]  quadrant;
      logic [7:0]  position;
      logic [10:0] rising;
      logic [10:0] falling;
      logic [8:0]  square_index;
      logic        lane_valid;
      index = phase_q[lane][19:10];
      quadrant = index[9:8];
      position = index[7:0];
      rising = rising_table[position];
      falling = falling_table[~position];
      square_index = quadrant[0] ? {1'b0, position} : 9'd256 - {1'b0, position};
      lane_valid = lane < 2 || stage1_upper_q;
      cosine_magnitude_q[lane] <= quadrant[0] ? rising : falling;
      sine_magnitude_q[lane] <= quadrant[0] ? falling : rising;
      cosine_negative_q[lane] <= quadrant[1] ^ quadrant[0];
      sine_negative_q[lane] <= quadrant[1];
      square_q[lane] <= lane_valid ? square_table[square_index] : 9'd0;
      cross_q[lane] <= lane_valid ? cross_table[position] : 8'd0;
      cross_negative_q[lane] <= quadrant[0];
      excess_q[lane] <= lane_valid && excess_table[position];
    end
    data_q <= {stage1_upper_q ? read_data[63:32] : 32'd0, read_data[31:0]};
  end

  always_ff @(posedge clk) begin
    assert (table_sum_valid == '1);
  end

  // Stage 2: Rb lane sums; the sample products go through the product sums. A negative cross term is
  // added inverted plus one, so the four lanes form one sum rather than a chain of adds and subtracts.
  always_comb begin
    square_lanes = '0;
    cross_lanes = '0;
    excess_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      square_lanes = square_lanes + 11'(square_q[lane]);
      cross_lanes = cross_lanes + (11'(cross_q[lane]) ^ {11{cross_negative_q[lane]}}) + 11'(cross_negative_q[lane]);
      excess_lanes = excess_lanes + 3'(excess_q[lane]);
    end
  end

  always_ff @(posedge stage_clk) begin
    square_lanes_q <= square_lanes;
    cross_lanes_q <= cross_lanes;
    excess_lanes_q <= excess_lanes;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cosine_magnitudes[lane] = cosine_magnitude_q[lane];
      sine_magnitudes[lane] = sine_magnitude_q[lane];
      samples[lane] = data_q[16*lane +: 16];
    end
  end

  rls_product_sum u_cosine_product (
    .clk           (stage_clk),
    .magnitude     (cosine_magnitudes),
    .negative      (cosine_negative_q),
    .sample        (samples),
    .resolve_valid (stage3_valid_q),
    .total         (cosine_data_lanes)
  );

  rls_product_sum u_sine_product (
    .clk           (stage_clk),
    .magnitude     (sine_magnitudes),
    .negative      (sine_negative_q),
    .sample        (samples),
    .resolve_valid (stage3_valid_q),
    .total         (sine_data_lanes)
  );

  // Accumulate into the set of the pass: clear at the first read, Rb terms in stage 3, data products in stage 4.
  // Each notch has its own adders, since only the notch of the pass is clocked.
  for (genvar notch = 0; notch < 2; notch++) begin : g_sums
    logic clear;
    logic term_clk;
    logic data_clk;
    logic signed [19:0] square_sum_q;
    logic signed [19:0] cross_term_q;
    logic [10:0] excess_sum_q;
    logic signed [34:0] cosine_data_q;
    logic signed [34:0] sine_data_q;

    assign clear = first_read && pass_notch_q == 1'(notch);

    clock_gate u_term_gate (
      .clk     (clk),
      .enable  (clear || (stage3_valid_q && accumulate_notch_q == 1'(notch))),
      .scan_en (scan_en),
      .gclk    (term_clk)
    );

    clock_gate u_data_gate (
      .clk     (clk),
      .enable  (clear || (stage4_valid_q && accumulate_notch_q == 1'(notch))),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge term_clk) begin
      square_sum_q <= clear ? '0 : square_sum_q + 20'(square_lanes_q);
      cross_term_q <= clear ? '0 : cross_term_q + 20'(cross_lanes_q);
      excess_sum_q <= clear ? '0 : excess_sum_q + 11'(excess_lanes_q);
    end

    always_ff @(posedge data_clk) begin
      cosine_data_q <= clear ? '0 : cosine_data_q + 35'(cosine_data_lanes);
      sine_data_q <= clear ? '0 : sine_data_q + 35'(sine_data_lanes);
    end

    assign cosine_square_sum[notch] = square_sum_q;
    assign cross_sum[notch] = cross_term_q;
    assign excess_count[notch] = excess_sum_q;
    assign cosine_data_sum[notch] = cosine_data_q;
    assign sine_data_sum[notch] = sine_data_q;
  end

endmodule
