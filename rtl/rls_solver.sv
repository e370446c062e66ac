// Least-squares solve and shared multiplier

module rls_solver (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  // Solve request for one notch
  input  logic                     start,
  input  logic                     start_notch,
  input  logic                     abort,
  input  logic [2:0]               lambda_shift,
  output logic                     busy,
  output logic                     done,

  // Group state taken for the burst, per notch
  input  logic [1:0][74:0]         correlation,
  input  logic [1:0][27:0]         amplitude,
  input  logic [1:0][27:0]         capture_amplitude,
  input  logic [9:0]               pairs,

  // Burst sums, per notch
  input  logic signed [1:0][19:0]  cosine_square_sum,
  input  logic signed [1:0][19:0]  cross_sum,
  input  logic [1:0][10:0]         excess_count,
  input  logic signed [1:0][34:0]  cosine_data_sum,
  input  logic signed [1:0][34:0]  sine_data_sum,

  // Phase products for the accumulator
  input  logic                     phase_issue,
  input  logic [1:0]               phase_lane,
  input  logic [19:0]              phase_frequency,
  input  logic [19:0]              phase_count,
  output logic                     phase_valid,
  output logic [1:0]               phase_result_lane,
  output logic [19:0]              phase_result,

  // New field values, {R22, R12, R11} and {aQ, aI}
  output logic [1:0][74:0]         new_correlation,
  output logic [1:0][27:0]         new_amplitude
);

  localparam int PRODUCT_BITS = 45;
  localparam int DIGITS = 10;
  localparam int ROWS = DIGITS + 2;
  localparam int LAST_STEP = 52;

  // Each Booth row keeps its sign as an inverted bit; this constant takes back the 2**25 that it adds
  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = -PRODUCT_BITS'(44'hAAA_AA00_0000);

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_V1,
    TARGET_V2,
    TARGET_DET,
    TARGET_NUMERATOR,
    TARGET_PHASE
  } target_t;

  typedef enum logic [1:0] {
    BASE_ACCUMULATOR,
    BASE_ZERO,
    BASE_CROSS1,
    BASE_CROSS2
  } base_t;

  logic [5:0]  step_q;
  logic        notch_q;
  (* keep *) logic notch_field_q;
  (* keep *) logic notch_sum_q;
  logic [2:0]  lambda_q;
  logic        gate_enable;
  logic        gated_clk;

  // Operands of the solve
  logic [74:0] old_correlation;
  logic [27:0] old_amplitude;
  logic [27:0] old_capture_amplitude;
  logic signed [19:0] rb11;
  logic signed [19:0] rb12;
  logic signed [19:0] rb22_q;
  logic signed [14:0] delta_i_q;
  logic signed [14:0] delta_q_q;
  logic signed [1:0][2:0][24:0] entry_result;
  logic [2:0][24:0]             notch_entries;
  logic signed [1:0][1:0][13:0] amplitude_result;
  logic        delta_clk;
  logic        trace_clk;
  logic signed [24:0] decay_source;
  logic signed [24:0] decayed;
  logic signed [24:0] burst_source;
  logic signed [19:0] burst_term;
  logic signed [24:0] burst_added;
  logic signed [24:0] r11_new;
  logic signed [24:0] r12_new;
  logic signed [24:0] r22_new;
  logic signed [36:0] v1_q;
  logic signed [36:0] v2_q;
  logic signed [49:0] det_q;
  logic signed [62:0] numerator_q;

  // Multiplier pipeline
  logic        issue;
  logic signed [24:0] operand_a;
  logic signed [19:0] operand_b;
  logic        issue_negate;
  logic        issue_shift;
  base_t       issue_base;
  target_t     issue_target;
  logic [1:0]  issue_lane;
  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic [PRODUCT_BITS-1:0] tree_sum;
  logic [PRODUCT_BITS-1:0] tree_carry;
  logic        operand_valid_q;
  logic signed [24:0] operand_a_q;
  logic signed [19:0] operand_b_q;
  logic        operand_negate_q;
  logic        operand_shift_q;
  base_t       operand_base_q;
  target_t     operand_target_q;
  logic [1:0]  operand_lane_q;
  logic        stage1_valid_q;
  logic        stage2_valid_q;
  logic [PRODUCT_BITS-1:0] sum_q;
  logic [PRODUCT_BITS-1:0] carry_q;
  logic [63:0] product_q;
  logic [63:0] product_addend;
  logic        stage1_negate_q;
  logic        stage1_shift_q;
  base_t       stage1_base_q;
  target_t     stage1_target_q;
  logic [1:0]  stage1_lane_q;
  logic        stage2_negate_q;
  base_t       stage2_base_q;
  target_t     stage2_target_q;
  logic [1:0]  stage2_lane_q;
  logic signed [63:0] accumulator_q;
  logic signed [63:0] accumulator_base;
  logic signed [63:0] accumulator_next;

  // Divider
  logic        divide_load;
  logic        divide_check;
  logic        divide_shift;
  logic        divide_round;
  logic        divide_finish;
  logic        divide_negative;
  logic [15:0] divide_quotient;
  logic        divide_round_up;
  logic        det_positive_q;
  logic signed [13:0] amplitude_part;
  logic signed [17:0] amplitude_sum;
  logic signed [13:0] amplitude_new;

  function automatic logic signed [24:0] saturate_25(logic signed [26:0] value);
    if (value > 27'sd16777215) begin
      return 25'sd16777215;
    end else if (value < -27'sd16777216) begin
      return -25'sd16777216;
    end
    return 25'(value);
  endfunction

  // R - (R >>> L) keeps the sign and does not grow
  function automatic logic signed [24:0] forget(logic signed [24:0] r, logic [2:0] shift);
    return r - (r >>> shift);
  endfunction

  function automatic logic signed [24:0] add_burst(logic signed [24:0] r, logic signed [19:0] rb);
    return saturate_25(27'(r) + 27'(rb));
  endfunction

  // Split a multiplicand into 19 unsigned low bits and the signed rest
  function automatic logic signed [19:0] low_part(logic [18:0] value);
    return signed'({1'b0, value});
  endfunction

  // Step through the solve of one notch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      step_q <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && !abort && step_q == 6'(LAST_STEP);
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        step_q <= '0;
      end else if (busy) begin
        step_q <= step_q + 6'd1;
        if (step_q == 6'(LAST_STEP)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Clock the solve registers only while a solve or phase product is in flight
  assign gate_enable = start || busy || phase_issue || operand_valid_q || stage1_valid_q || stage2_valid_q;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      notch_q <= start_notch;
      notch_field_q <= start_notch;
      notch_sum_q <= start_notch;
      lambda_q <= lambda_shift;
    end
  end

  // Select the notch; copies of the select share out its load
  assign old_correlation = correlation[notch_field_q];
  assign old_amplitude = amplitude[notch_field_q];
  assign old_capture_amplitude = capture_amplitude[notch_field_q];
  assign rb11 = cosine_square_sum[notch_sum_q];
  assign rb12 = cross_sum[notch_sum_q];
  assign notch_entries = notch_q ? entry_result[1] : entry_result[0];
  assign r11_new = signed'(notch_entries[0]);
  assign r12_new = signed'(notch_entries[1]);
  assign r22_new = signed'(notch_entries[2]);

  for (genvar notch = 0; notch < 2; notch++) begin : g_result
    assign new_correlation[notch] = entry_result[notch];
    assign new_amplitude[notch] = amplitude_result[notch];
  end

  // Steps 0 and 1: Rb22 = 255*M + (count of 256 sums) - Rb11, and the amplitude deltas
  clock_gate u_trace_gate (
    .clk     (clk),
    .enable  (busy && (step_q == 6'd0 || step_q == 6'd1)),
    .scan_en (scan_en),
    .gclk    (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (step_q == 6'd0) begin
      rb22_q <= 20'({pairs, 9'd0}) - 20'({pairs, 1'b0}) + 20'(excess_count[notch_sum_q]);
    end else begin
      rb22_q <= rb22_q - rb11;
    end
  end

  clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (busy && step_q == 6'd0),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_i_q <= 15'(signed'(old_amplitude[13:0])) - 15'(signed'(old_capture_amplitude[13:0]));
    delta_q_q <= 15'(signed'(old_amplitude[27:14])) - 15'(signed'(old_capture_amplitude[27:14]));
  end

  // Steps 0 to 3: R' = sat_25(R - (R >>> L) + Rb), one entry per step through each half
  always_comb begin
    case (step_q[1:0])
      2'd0: decay_source = signed'(old_correlation[24:0]);
      2'd1: decay_source = signed'(old_correlation[49:25]);
      default: decay_source = signed'(old_correlation[74:50]);
    endcase
    case (step_q[1:0])
      2'd1: begin
        burst_source = r11_new;
        burst_term = rb11;
      end
      2'd2: begin
        burst_source = r12_new;
        burst_term = rb12;
      end
      default: begin
        burst_source = r22_new;
        burst_term = rb22_q;
      end
    endcase
  end

  assign decayed = forget(decay_source, lambda_q);
  assign burst_added = add_burst(burst_source, burst_term);

  for (genvar notch = 0; notch < 2; notch++) begin : g_correlation
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic               entry_clk;
      logic signed [24:0] entry_q;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (busy && notch_q == 1'(notch) && (step_q == 6'(entry) || step_q == 6'(entry + 1))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= step_q == 6'(entry) ? decayed : burst_added;
      end

      assign entry_result[notch][entry] = entry_q;
    end
  end

  // Steps 1 to 16: select the operands of v1, v2, det and both numerators; each product starts a step later
  always_comb begin
    issue = busy && step_q >= 6'd1 && step_q <= 6'd16;
    operand_a = '0;
    operand_b = '0;
    issue_negate = 1'b0;
    issue_shift = 1'b0;
    issue_base = BASE_ACCUMULATOR;
    issue_target = TARGET_NONE;
    issue_lane = '0;
    case (step_q)
      6'd1: begin
        operand_a = 25'(rb11);
        operand_b = 20'(delta_i_q);
        issue_negate = 1'b1;
        issue_base = BASE_CROSS1;
      end
      6'd2: begin
        operand_a = 25'(rb12);
        operand_b = 20'(delta_q_q);
        issue_negate = 1'b1;
        issue_target = TARGET_V1;
      end
      6'd3: begin
        operand_a = 25'(rb12);
        operand_b = 20'(delta_i_q);
        issue_negate = 1'b1;
        issue_base = BASE_CROSS2;
      end
      6'd4: begin
        operand_a = 25'(rb22_q);
        operand_b = 20'(delta_q_q);
        issue_negate = 1'b1;
        issue_target = TARGET_V2;
      end
      6'd5: begin
        operand_a = r11_new;
        operand_b = low_part(r22_new[18:0]);
        issue_base = BASE_ZERO;
      end
      6'd6: begin
        operand_a = r11_new;
        operand_b = 20'(signed'(r22_new[24:19]));
        issue_shift = 1'b1;
      end
      6'd7: begin
        operand_a = r12_new;
        operand_b = low_part(r12_new[18:0]);
        issue_negate = 1'b1;
      end
      6'd8: begin
        operand_a = r12_new;
        operand_b = 20'(signed'(r12_new[24:19]));
        issue_negate = 1'b1;
        issue_shift = 1'b1;
        issue_target = TARGET_DET;
      end
      6'd9: begin
        operand_a = r22_new;
        operand_b = low_part(v1_q[18:0]);
        issue_base = BASE_ZERO;
      end
      6'd10: begin
        operand_a = r22_new;
        operand_b = 20'(signed'(v1_q[36:19]));
        issue_shift = 1'b1;
      end
      6'd11: begin
        operand_a = r12_new;
        operand_b = low_part(v2_q[18:0]);
        issue_negate = 1'b1;
      end
      6'd12: begin
        operand_a = r12_new;
        operand_b = 20'(signed'(v2_q[36:19]));
        issue_negate = 1'b1;
        issue_shift = 1'b1;
        issue_target = TARGET_NUMERATOR;
      end
      6'd13: begin
        operand_a = r11_new;
        operand_b = low_part(v2_q[18:0]);
        issue_base = BASE_ZERO;
      end
      6'd14: begin
        operand_a = r11_new;
        operand_b = 20'(signed'(v2_q[36:19]));
        issue_shift = 1'b1;
      end
      6'd15: begin
        operand_a = r12_new;
        operand_b = low_part(v1_q[18:0]);
        issue_negate = 1'b1;
      end
      6'd16: begin
        operand_a = r12_new;
        operand_b = 20'(signed'(v1_q[36:19]));
        issue_negate = 1'b1;
        issue_shift = 1'b1;
        issue_target = TARGET_NUMERATOR;
      end
      default: ;
    endcase

    // Phase products of the accumulator take the multiplier outside a solve
    if (phase_issue) begin
      issue = 1'b1;
      operand_a = 25'({5'd0, phase_frequency});
      operand_b = signed'(phase_count);
      issue_negate = 1'b0;
      issue_shift = 1'b0;
      issue_base = BASE_ZERO;
      issue_target = TARGET_PHASE;
      issue_lane = phase_lane;
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    operand_negate_q <= issue_negate;
    operand_shift_q <= issue_shift;
    operand_base_q <= issue_base;
    operand_target_q <= target_t'(issue ? issue_target : TARGET_NONE);
    operand_lane_q <= issue_lane;
  end

  // Form Booth rows of A by the digits of B
  always_comb begin
    logic [20:0]        bits;
    logic [PRODUCT_BITS-1:0] negate_row;
    bits = {operand_b_q, 1'b0};
    negate_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]  window;
      logic [25:0] multiple;
      logic [25:0] value;
      window = bits[2*digit +: 3];
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {operand_a_q[24], operand_a_q};
        3'b011, 3'b100: multiple = {operand_a_q, 1'b0};
        default: multiple = '0;
      endcase
      value = multiple ^ {26{window[2]}};
      rows[digit] = PRODUCT_BITS'({~value[25], value[24:0]}) << (2 * digit);
      negate_row[2*digit] = window[2];
    end
    rows[DIGITS] = negate_row;
    rows[DIGITS+1] = SIGN_CORRECTION;
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Pipeline flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= operand_valid_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Stage 1: carry-save product; stage 2: resolved product
  always_ff @(posedge gated_clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
    stage1_negate_q <= operand_negate_q;
    stage1_shift_q <= operand_shift_q;
    stage1_base_q <= operand_base_q;
    stage1_target_q <= target_t'(operand_valid_q ? operand_target_q : TARGET_NONE);
    stage1_lane_q <= operand_lane_q;
    product_q <= product_addend;
    stage2_negate_q <= stage1_negate_q;
    stage2_base_q <= stage1_base_q;
    stage2_target_q <= target_t'(stage1_valid_q ? stage1_target_q : TARGET_NONE);
    stage2_lane_q <= stage1_lane_q;
  end

  // Stage 2: resolve the product, shift it by 0 or 19 and invert it for a subtraction
  always_comb begin
    logic [PRODUCT_BITS-1:0] product;
    logic [63:0]             extended;
    product = sum_q + carry_q;
    extended = 64'(signed'(product));
    if (stage1_shift_q) begin
      extended = extended << 19;
    end
    product_addend = extended ^ {64{stage1_negate_q}};
  end

  // Stage 3: add the product to the accumulator or a start value
  always_comb begin
    case (stage2_base_q)
      BASE_ZERO: accumulator_base = '0;
      BASE_CROSS1: accumulator_base = 64'(signed'(cosine_data_sum[notch_sum_q]));
      BASE_CROSS2: accumulator_base = 64'(signed'(sine_data_sum[notch_sum_q]));
      default: accumulator_base = accumulator_q;
    endcase
    accumulator_next = accumulator_base + signed'(product_q) + 64'(stage2_negate_q);
  end

  always_ff @(posedge gated_clk) begin
    accumulator_q <= accumulator_next;
  end

  // Take v1, v2, det and the numerators from the last product of each sum
  for (genvar target = 0; target < 4; target++) begin : g_target
    localparam target_t TARGET = target == 0 ? TARGET_V1 : target == 1 ? TARGET_V2 : target == 2 ? TARGET_DET : TARGET_NUMERATOR;
    logic target_clk;

    clock_gate u_target_gate (
      .clk     (clk),
      .enable  (stage2_valid_q && stage2_target_q == TARGET),
      .scan_en (scan_en),
      .gclk    (target_clk)
    );

    if (target == 0) begin : g_v1
      always_ff @(posedge target_clk) begin
        v1_q <= 37'(accumulator_next);
      end
    end else if (target == 1) begin : g_v2
      always_ff @(posedge target_clk) begin
        v2_q <= 37'(accumulator_next);
      end
    end else if (target == 2) begin : g_det
      always_ff @(posedge target_clk) begin
        det_q <= 50'(accumulator_next);
      end
    end else begin : g_numerator
      always_ff @(posedge target_clk) begin
        numerator_q <= 63'(accumulator_next);
      end
    end
  end

  assign phase_valid = stage2_valid_q && stage2_target_q == TARGET_PHASE;
  assign phase_result_lane = stage2_lane_q;
  assign phase_result = product_q[19:0];

  // Steps 16 to 52: divide the in-phase numerator, then the quadrature one
  always_comb begin
    divide_load = busy && (step_q == 6'd16 || step_q == 6'd34);
    divide_check = busy && (step_q == 6'd17 || step_q == 6'd35);
    divide_shift = busy && ((step_q >= 6'd18 && step_q <= 6'd32) || (step_q >= 6'd36 && step_q <= 6'd50));
    divide_round = busy && (step_q == 6'd33 || step_q == 6'd51);
    divide_finish = busy && (step_q == 6'd34 || step_q == 6'd52);
  end

  rls_divider u_divider (
    .clk         (gated_clk),
    .load        (divide_load),
    .check       (divide_check),
    .shift       (divide_shift),
    .round       (divide_round),
    .numerator   (numerator_q),
    .denominator (det_q[48:0]),
    .negative    (divide_negative),
    .quotient    (divide_quotient),
    .round_up    (divide_round_up)
  );

  // Apply the rounded quotient to the amplitude: a + q + up, or a + ~q + !up for a negative quotient
  assign amplitude_part = step_q == 6'd34 ? signed'(old_amplitude[13:0]) : signed'(old_amplitude[27:14]);
  assign amplitude_sum = 18'(amplitude_part) + 18'({2'b00, divide_quotient} ^ {18{divide_negative}})
                       + 18'(divide_negative ^ divide_round_up);

  // Keep the amplitude when det <= 0
  always_ff @(posedge gated_clk) begin
    if (divide_load) begin
      det_positive_q <= !det_q[49] && det_q != '0;
    end
  end

  always_comb begin
    if (!det_positive_q) begin
      amplitude_new = amplitude_part;
    end else if (amplitude_sum > 18'sd8191) begin
      amplitude_new = 14'h1FFF;
    end else if (amplitude_sum < -18'sd8192) begin
      amplitude_new = 14'h2000;
    end else begin
      amplitude_new = 14'(amplitude_sum);
    end
  end

  for (genvar notch = 0; notch < 2; notch++) begin : g_amplitude
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam logic [5:0] STEP = part == 0 ? 6'd34 : 6'd52;

      logic               part_clk;
      logic signed [13:0] part_q;

      clock_gate u_part_gate (
        .clk     (clk),
        .enable  (divide_finish && notch_q == 1'(notch) && step_q == STEP),
        .scan_en (scan_en),
        .gclk    (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part_q <= amplitude_new;
      end

      assign amplitude_result[notch][part] = part_q;
    end
  end

  // The multiplier takes one issue per cycle
  always_ff @(posedge clk) begin
    assert (!(phase_issue && busy && step_q >= 6'd1 && step_q <= 6'd16));
  end

endmodule
