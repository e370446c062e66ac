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

  typedef struct packed {
    logic [5:0] operand_a;
    logic [9:0] operand_b;
    logic       negate;
    logic       shift;
    base_t      base;
  } operand_select_t;

  typedef struct packed {
    logic [3:0] first;
    logic       issue;
    target_t    target;
    logic       divide_load;
    logic       divide_check;
    logic       divide_shift;
    logic       divide_round;
    logic       low_part;
    logic       high_part;
  } step_control_t;

  logic [5:0]  step_q;
  operand_select_t operand_select_q;
  step_control_t   control_q;
  logic [5:0]  burst_select_q;
  logic        notch_q;
  (* keep *) logic [2:0] notch_field_q;
  (* keep *) logic notch_amplitude_q;
  (* keep *) logic notch_sum_q;
  (* keep *) logic notch_data_q;
  logic [2:0]  base_select;
  logic [2:0]  base_select_q;
  logic signed [34:0] cosine_base;
  logic signed [34:0] sine_base;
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
  logic signed [2:0][24:0] decayed;
  logic signed [24:0] burst_source;
  logic signed [19:0] burst_term;
  logic signed [24:0] burst_added;
  logic signed [24:0] r11_new;
  logic signed [24:0] r12_new;
  logic signed [24:0] r22_new;
  logic [19:0] rb22_scaled;
  logic [19:0] rb22_negated;
  logic [19:0] rb22_count;
  logic [19:0] rb22_sum;
  logic [18:0] rb22_carry;
  logic [19:0] rb22_start;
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
  target_t     stage2_target_q;
  logic [1:0]  stage2_lane_q;
  logic signed [63:0] accumulator_q;
  logic signed [63:0] accumulator_base;
  logic signed [63:0] accumulator_next;

  // Divider
  logic        divide_negative;
  logic [15:0] divide_quotient;
  logic        divide_round_up;
  logic        det_positive_q;
  logic signed [13:0] amplitude_part;
  logic signed [17:0] amplitude_sum;
  logic               amplitude_in_range;
  logic signed [13:0] amplitude_new;

  // R - (R >>> L) keeps the sign and does not grow
  function automatic logic signed [24:0] forget(logic signed [24:0] r, logic [2:0] shift);
    return r - (r >>> shift);
  endfunction

  // sat_25(R + Rb): the 26-bit sum overflows when its top two bits differ
  function automatic logic signed [24:0] add_burst(logic signed [24:0] r, logic signed [19:0] rb);
    logic signed [25:0] sum;
    sum = 26'(r) + 26'(rb);
    if (sum[25] != sum[24]) begin
      return {sum[25], {24{!sum[25]}}};
    end
    return sum[24:0];
  endfunction

  // A + B + carry in, as one adder: the appended low bits produce the carry
  function automatic logic [63:0] add_carry_64(logic [63:0] a, logic [63:0] b, logic carry);
    return 64'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  function automatic logic [17:0] add_carry_18(logic [17:0] a, logic [17:0] b, logic carry);
    return 18'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  // Split a multiplicand into 19 unsigned low bits and the signed rest
  function automatic logic signed [19:0] low_part(logic [18:0] value);
    return signed'({1'b0, value});
  endfunction

  // Operand selects of a step, in the order rb11, rb12, rb22, R11', R12', R22' for A and
  // delta_i, delta_q, then low and high parts of R22', R12', v1, v2 for B
  function automatic operand_select_t decode_operands(logic [5:0] step);
    operand_select_t select;
    select = '0;
    select.base = BASE_ACCUMULATOR;
    case (step)
      6'd1: begin
        select.operand_a[0] = 1'b1;
        select.operand_b[0] = 1'b1;
        select.negate = 1'b1;
        select.base = BASE_CROSS1;
      end
      6'd2: begin
        select.operand_a[1] = 1'b1;
        select.operand_b[1] = 1'b1;
        select.negate = 1'b1;
      end
      6'd3: begin
        select.operand_a[1] = 1'b1;
        select.operand_b[0] = 1'b1;
        select.negate = 1'b1;
        select.base = BASE_CROSS2;
      end
      6'd4: begin
        select.operand_a[2] = 1'b1;
        select.operand_b[1] = 1'b1;
        select.negate = 1'b1;
      end
      6'd5: begin
        select.operand_a[3] = 1'b1;
        select.operand_b[2] = 1'b1;
        select.base = BASE_ZERO;
      end
      6'd6: begin
        select.operand_a[3] = 1'b1;
        select.operand_b[3] = 1'b1;
        select.shift = 1'b1;
      end
      6'd7: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[4] = 1'b1;
        select.negate = 1'b1;
      end
      6'd8: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[5] = 1'b1;
        select.negate = 1'b1;
        select.shift = 1'b1;
      end
      6'd9: begin
        select.operand_a[5] = 1'b1;
        select.operand_b[6] = 1'b1;
        select.base = BASE_ZERO;
      end
      6'd10: begin
        select.operand_a[5] = 1'b1;
        select.operand_b[7] = 1'b1;
        select.shift = 1'b1;
      end
      6'd11: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[8] = 1'b1;
        select.negate = 1'b1;
      end
      6'd12: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[9] = 1'b1;
        select.negate = 1'b1;
        select.shift = 1'b1;
      end
      6'd13: begin
        select.operand_a[3] = 1'b1;
        select.operand_b[8] = 1'b1;
        select.base = BASE_ZERO;
      end
      6'd14: begin
        select.operand_a[3] = 1'b1;
        select.operand_b[9] = 1'b1;
        select.shift = 1'b1;
      end
      6'd15: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[6] = 1'b1;
        select.negate = 1'b1;
      end
      6'd16: begin
        select.operand_a[4] = 1'b1;
        select.operand_b[7] = 1'b1;
        select.negate = 1'b1;
        select.shift = 1'b1;
      end
      default: ;
    endcase
    return select;
  endfunction

  // Controls of a step while the solve runs
  function automatic step_control_t decode_control(logic [5:0] step);
    step_control_t control;
    control = '0;
    control.target = TARGET_NONE;
    if (step <= 6'd3) begin
      control.first = 4'b0001 << step[1:0];
    end
    control.issue = step >= 6'd1 && step <= 6'd16;
    case (step)
      6'd2: control.target = TARGET_V1;
      6'd4: control.target = TARGET_V2;
      6'd8: control.target = TARGET_DET;
      6'd12, 6'd16: control.target = TARGET_NUMERATOR;
      default: ;
    endcase
    control.divide_load = step == 6'd16 || step == 6'd34;
    control.divide_check = step == 6'd17 || step == 6'd35;
    control.divide_shift = (step >= 6'd18 && step <= 6'd32) || (step >= 6'd36 && step <= 6'd50);
    control.divide_round = step == 6'd33 || step == 6'd51;
    control.low_part = step == 6'd34;
    control.high_part = step == 6'(LAST_STEP);
    return control;
  endfunction

  // Step through the solve of one notch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      step_q <= '0;
      done <= 1'b0;
    end else begin
      done <= control_q.high_part && !abort;
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        step_q <= '0;
      end else if (busy) begin
        step_q <= step_q + 6'd1;
        if (control_q.high_part) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Decode each step a cycle ahead. The operand selects follow step_q even when idle, as the operand
  // registers load whenever the gated clock runs; the controls hold only while busy.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_select_q <= decode_operands(6'd0);
      control_q <= '0;
    end else begin
      if (abort) begin
        control_q <= '0;
      end else if (start) begin
        operand_select_q <= decode_operands(6'd0);
        control_q <= decode_control(6'd0);
      end else if (busy) begin
        operand_select_q <= decode_operands(step_q + 6'd1);
        control_q <= decode_control(step_q + 6'd1);
      end else begin
        control_q <= '0;
      end
    end
  end

  // Select the burst entry and notch of steps 1 to 3
  always_ff @(posedge clk) begin
    if (core_reset || abort || start || !busy) begin
      burst_select_q <= '0;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        burst_select_q[2*entry] <= step_q == 6'(entry) && !notch_q;
        burst_select_q[2*entry+1] <= step_q == 6'(entry) && notch_q;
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
      notch_field_q <= {3{start_notch}};
      notch_amplitude_q <= start_notch;
      notch_sum_q <= start_notch;
      notch_data_q <= start_notch;
      lambda_q <= lambda_shift;
    end
  end

  // Select the notch; copies of the select share out its load
  for (genvar entry = 0; entry < 3; entry++) begin : g_old_entry
    assign old_correlation[25*entry +: 25] = notch_field_q[entry] ? correlation[1][25*entry +: 25]
                                                                  : correlation[0][25*entry +: 25];
  end

  assign old_amplitude = amplitude[notch_amplitude_q];
  assign old_capture_amplitude = capture_amplitude[notch_amplitude_q];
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
    .enable  (control_q.first[0] || control_q.first[1]),
    .scan_en (scan_en),
    .gclk    (trace_clk)
  );

  // Add 512*M, -2*M and the count in carry-save form; the +1 of the negation sits in the free carry bit
  assign rb22_scaled = 20'({pairs, 9'd0});
  assign rb22_negated = ~20'({pairs, 1'b0});
  assign rb22_count = 20'(excess_count[notch_sum_q]);
  assign rb22_sum = rb22_scaled ^ rb22_negated ^ rb22_count;
  assign rb22_carry = (rb22_scaled[18:0] & rb22_negated[18:0]) | (rb22_scaled[18:0] & rb22_count[18:0])
                    | (rb22_negated[18:0] & rb22_count[18:0]);
  assign rb22_start = rb22_sum + {rb22_carry, 1'b1};

  always_ff @(posedge trace_clk) begin
    if (control_q.first[0]) begin
      rb22_q <= rb22_start;
    end else begin
      rb22_q <= rb22_q - rb11;
    end
  end

  clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (control_q.first[0]),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_i_q <= 15'(signed'(old_amplitude[13:0])) - 15'(signed'(old_capture_amplitude[13:0]));
    delta_q_q <= 15'(signed'(old_amplitude[27:14])) - 15'(signed'(old_capture_amplitude[27:14]));
  end

  // Steps 0 to 3: R' = sat_25(R - (R >>> L) + Rb), one entry per step through each half
  always_comb begin
    burst_source = '0;
    for (int entry = 0; entry < 3; entry++) begin
      burst_source = burst_source | ({25{burst_select_q[2*entry]}} & entry_result[0][entry])
                   | ({25{burst_select_q[2*entry+1]}} & entry_result[1][entry]);
    end
    burst_term = ({20{burst_select_q[0] || burst_select_q[1]}} & rb11)
               | ({20{burst_select_q[2] || burst_select_q[3]}} & rb12)
               | ({20{burst_select_q[4] || burst_select_q[5]}} & rb22_q);
  end

  // Decay each entry on its own, which saves the entry select ahead of the shift and subtract
  for (genvar entry = 0; entry < 3; entry++) begin : g_decay
    assign decayed[entry] = forget(signed'(old_correlation[25*entry +: 25]), lambda_q);
  end
  assign burst_added = add_burst(burst_source, burst_term);

  for (genvar notch = 0; notch < 2; notch++) begin : g_correlation
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic               entry_clk;
      logic signed [24:0] entry_q;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (notch_q == 1'(notch) && (control_q.first[entry] || control_q.first[entry+1])),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= control_q.first[entry] ? decayed[entry] : burst_added;
      end

      assign entry_result[notch][entry] = entry_q;
    end
  end

  // Steps 1 to 16: select the operands of v1, v2, det and both numerators; each product starts a step later
  always_comb begin
    issue = control_q.issue;
    operand_a = ({25{operand_select_q.operand_a[0]}} & 25'(rb11))
              | ({25{operand_select_q.operand_a[1]}} & 25'(rb12))
              | ({25{operand_select_q.operand_a[2]}} & 25'(rb22_q))
              | ({25{operand_select_q.operand_a[3]}} & r11_new)
              | ({25{operand_select_q.operand_a[4]}} & r12_new)
              | ({25{operand_select_q.operand_a[5]}} & r22_new);
    operand_b = ({20{operand_select_q.operand_b[0]}} & 20'(delta_i_q))
              | ({20{operand_select_q.operand_b[1]}} & 20'(delta_q_q))
              | ({20{operand_select_q.operand_b[2]}} & low_part(r22_new[18:0]))
              | ({20{operand_select_q.operand_b[3]}} & 20'(signed'(r22_new[24:19])))
              | ({20{operand_select_q.operand_b[4]}} & low_part(r12_new[18:0]))
              | ({20{operand_select_q.operand_b[5]}} & 20'(signed'(r12_new[24:19])))
              | ({20{operand_select_q.operand_b[6]}} & low_part(v1_q[18:0]))
              | ({20{operand_select_q.operand_b[7]}} & 20'(signed'(v1_q[36:19])))
              | ({20{operand_select_q.operand_b[8]}} & low_part(v2_q[18:0]))
              | ({20{operand_select_q.operand_b[9]}} & 20'(signed'(v2_q[36:19])));
    issue_negate = operand_select_q.negate;
    issue_shift = operand_select_q.shift;
    issue_base = operand_select_q.base;
    issue_target = control_q.target;
    issue_lane = '0;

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
    base_select_q <= base_select;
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

  // Decode the start value of stage 3 a stage ahead: accumulator, Rb cross 1, Rb cross 2, or zero
  always_comb begin
    base_select = '0;
    case (stage1_base_q)
      BASE_ZERO: ;
      BASE_CROSS1: base_select[1] = 1'b1;
      BASE_CROSS2: base_select[2] = 1'b1;
      default: base_select[0] = 1'b1;
    endcase
  end

  // Stage 3: add the product to the accumulator or a start value, with the +1 of a subtraction as carry in
  assign cosine_base = notch_data_q ? cosine_data_sum[1] : cosine_data_sum[0];
  assign sine_base = notch_data_q ? sine_data_sum[1] : sine_data_sum[0];
  assign accumulator_base = ({64{base_select_q[0]}} & accumulator_q)
                          | ({64{base_select_q[1]}} & 64'(cosine_base))
                          | ({64{base_select_q[2]}} & 64'(sine_base));
  assign accumulator_next = signed'(add_carry_64(accumulator_base, product_q, stage2_negate_q));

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
  rls_divider u_divider (
    .clk         (gated_clk),
    .load        (control_q.divide_load),
    .check       (control_q.divide_check),
    .shift       (control_q.divide_shift),
    .round       (control_q.divide_round),
    .numerator   (numerator_q),
    .denominator (det_q[48:0]),
    .negative    (divide_negative),
    .quotient    (divide_quotient),
    .round_up    (divide_round_up)
  );

  // Apply the rounded quotient to the amplitude: a + q + up, or a + ~q + !up for a negative quotient
  assign amplitude_part = control_q.low_part ? signed'(old_amplitude[13:0]) : signed'(old_amplitude[27:14]);
  assign amplitude_sum = signed'(add_carry_18(18'(amplitude_part), {2'b00, divide_quotient} ^ {18{divide_negative}},
                                              divide_negative ^ divide_round_up));
  assign amplitude_in_range = amplitude_sum[17:13] == 5'h00 || amplitude_sum[17:13] == 5'h1F;

  // Keep the amplitude when det <= 0
  always_ff @(posedge gated_clk) begin
    if (control_q.divide_load) begin
      det_positive_q <= !det_q[49] && det_q != '0;
    end
  end

  always_comb begin
    if (!det_positive_q) begin
      amplitude_new = amplitude_part;
    end else if (amplitude_in_range) begin
      amplitude_new = 14'(amplitude_sum);
    end else begin
      amplitude_new = amplitude_sum[17] ? 14'h2000 : 14'h1FFF;
    end
  end

  for (genvar notch = 0; notch < 2; notch++) begin : g_amplitude
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic               part_clk;
      logic signed [13:0] part_q;

      clock_gate u_part_gate (
        .clk     (clk),
        .enable  (notch_q == 1'(notch) && (part == 0 ? control_q.low_part : control_q.high_part)),
        .scan_en (scan_en),
        .gclk    (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part_q <= amplitude_new;
      end
    end

    // Icarus Verilog takes no genvar select of a packed array here, so the two parts are joined by name
    assign amplitude_result[notch] = {g_part[1].part_q, g_part[0].part_q};
  end

  // The multiplier takes one issue per cycle
  always_ff @(posedge clk) begin
    assert (!(phase_issue && control_q.issue));
  end

endmodule
