// Echo FIR with sign-error LMS

module echo_canceller #(
  parameter int TAPS_PER_PHASE = manaus_ec_pkg::TAPS_PER_PHASE_DEFAULT
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [23:0]  delay_pair,
  input  logic [1:0]   err_sign,
  input  logic [1:0]   err_nonzero,
  input  logic         err_valid,
  input  logic         cfg_lms_enable,
  input  logic [3:0]   cfg_mu_shift_next,
  input  logic         live_valid,
  input  logic         lms_filled,
  input  logic [3:0]   freeze,
  input  logic [3:0]   load_enable,
  input  logic [511:0] load_data,
  input  logic [511:0] state_write_mask,
  input  logic [511:0] state_write_data,
  output logic [263:0] state_taps,
  output logic [18:0]  echo_estimate0,
  output logic [18:0]  echo_estimate1
);

  localparam int TAPS = 2 * TAPS_PER_PHASE;
  localparam int TAP_BITS = 22 * TAPS;
  localparam int REPLICAS = 4;

  // delay_pair leads its receive pair by four cycles, so the multipliers find pair c
  // at chain entry 2 in cycle c-2, and the LMS step finds it at entry 10 in cycle c+6
  localparam int FIR_OFFSET = 2;
  localparam int LMS_OFFSET = 10;
  localparam int CHAIN = LMS_OFFSET + TAPS_PER_PHASE + 1;

  // Spread the taps evenly over the freeze and load replicas
  function automatic logic [TAP_BITS-1:0] replica_bits(int replica);
    logic [TAP_BITS-1:0] bits;
    bits = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (j * REPLICAS / TAPS == replica) begin
        bits[22 * j +: 22] = '1;
      end
    end
    return bits;
  endfunction

  logic [24*CHAIN-1:24] reference;
  logic [TAP_BITS-1:0] accumulator;
  logic [18:0] estimate [2];
  logic [511:0] unused_load_data;
  logic [511:0] unused_write_mask;
  logic [511:0] unused_write_data;
  logic [11:0]  unused_oldest_sample;

  logic [1:0]  sign_stage;
  logic [1:0]  nonzero_stage;
  logic        valid_stage;
  logic        valid_update;
  logic [14*TAPS-1:0] delta_value;
  logic [14*TAPS-1:0] delta;
  logic [REPLICAS-1:0] update;
  logic [REPLICAS-1:0] group_write;
  logic [REPLICAS-1:0] group_enable;
  logic [REPLICAS-1:0] group_clock;

  assign unused_load_data = load_data;
  assign unused_write_mask = state_write_mask;
  assign unused_write_data = state_write_data;

  // Shift the delayed reference along the taps
  always_ff @(posedge clk) begin
    reference <= {reference[24*CHAIN-25:24], delay_pair};
  end

  assign unused_oldest_sample = reference[24 * (CHAIN - 1) +: 12];

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [15*TAPS-1:0] scaled;
    logic [TAPS-1:0]    round_up;
    logic [17:0] group_sum_value [2];
    logic [17:0] group_sum [2];
    logic [18:0] total;
    logic [18:0] repeated;
    logic [18:0] estimate_value;

    // Multiply every tap with its sample of the pair
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam int POSITION = s - j + TAPS;
      localparam int INDEX = FIR_OFFSET + TAPS_PER_PHASE - POSITION / 2;
      localparam int PHASE = POSITION % 2;

      multiplier_12x14 u_multiplier (
        .clk         (clk),
        .coefficient (accumulator[22 * j + 8 +: 14]),
        .sample      (reference[24 * INDEX + 12 * PHASE +: 12]),
        .scaled      (scaled[15 * j +: 15]),
        .round_up    (round_up[j])
      );
    end

    // Add the rounded products in two halves, then the halves
    for (genvar half = 0; half < 2; half++) begin : g_half
      always_comb begin
        group_sum_value[half] = '0;
        for (int k = half * TAPS_PER_PHASE; k < (half + 1) * TAPS_PER_PHASE; k++) begin
          group_sum_value[half] = group_sum_value[half]
                                + 18'($signed(scaled[15 * k +: 15]))
                                + {17'd0, round_up[k]};
        end
      end

      always_ff @(posedge clk) begin
        group_sum[half] <= group_sum_value[half];
      end
    end

    always_ff @(posedge clk) begin
      total <= 19'($signed(group_sum[0])) + 19'($signed(group_sum[1]));
    end

    // Repeat the estimate towards the residual unit
    always_ff @(posedge clk) begin
      repeated <= total;
      estimate_value <= repeated;
    end

    assign estimate[s] = estimate_value;
  end

  assign echo_estimate0 = estimate[0];
  assign echo_estimate1 = estimate[1];

  // Register the error signs where they arrive
  always_ff @(posedge clk) begin
    sign_stage <= err_sign;
    nonzero_stage <= err_nonzero;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_stage <= 1'b0;
      valid_update <= 1'b0;
    end else begin
      valid_stage <= err_valid;
      valid_update <= valid_stage;
    end
  end

  // Form sgn(sum0)*u[2c-j] + sgn(sum1)*u[2c+1-j]
  for (genvar j = 0; j < TAPS; j++) begin : g_delta
    logic [25:0] term;

    for (genvar s = 0; s < 2; s++) begin : g_term
      localparam int POSITION = s - j + TAPS;
      localparam int INDEX = LMS_OFFSET + TAPS_PER_PHASE - POSITION / 2;
      localparam int PHASE = POSITION % 2;

      logic [12:0] sample;

      assign sample = 13'($signed(reference[24 * INDEX + 12 * PHASE +: 12]));
      assign term[13 * s +: 13] = !nonzero_stage[s] ? 13'd0
                                : sign_stage[s] ? -sample
                                : sample;
    end

    assign delta_value[14 * j +: 14] = 14'($signed(term[12:0])) + 14'($signed(term[25:13]));
  end

  always_ff @(posedge clk) begin
    delta <= delta_value;
  end

  // Qualify the update per freeze replica
  for (genvar replica = 0; replica < REPLICAS; replica++) begin : g_replica
    localparam logic [TAP_BITS-1:0] BITS = replica_bits(replica);

    assign group_write[replica] = |(state_write_mask[TAP_BITS-1:0] & BITS);
    assign update[replica] = valid_update & cfg_lms_enable & live_valid & lms_filled & ~freeze[replica];
    assign group_enable[replica] = core_reset | load_enable[replica] | update[replica] | group_write[replica];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable[replica]),
      .scan_en (scan_en),
      .gclk    (group_clock[replica])
    );
  end

  // Update each accumulator, a load and then a write taking precedence over the step
  for (genvar j = 0; j < TAPS; j++) begin : g_accumulator
    localparam int REPLICA = j * REPLICAS / TAPS;

    logic [21:0] value;
    logic [13:0] step;
    logic        negative;
    logic [7:0]  lower_sum;
    logic [7:0]  middle_plain;
    logic [7:0]  middle_carry;
    logic [14:0] low_sum;
    logic [7:0]  high;
    logic [7:0]  high_carry;
    logic [7:0]  high_plain;
    logic        overflow_carry;
    logic        overflow_plain;
    logic [21:0] saturated;
    logic [21:0] mask;
    logic [21:0] kept;
    logic [21:0] take_step;

    // Decode each tap's own copy of the step size from its next value, so that an LMS_CTRL write changes
    // the step on the same edge as the register
    (* keep *) logic [15:0] step_select;

    always_ff @(posedge clk) begin
      step_select <= 16'd1 << cfg_mu_shift_next;
    end

    always_comb begin
      step = '0;
      for (int shift = 0; shift < 16; shift++) begin
        if (step_select[shift]) begin
          step = step | 14'($signed(delta[14 * j +: 14]) >>> shift);
        end
      end
    end

    assign negative = delta[14 * j + 13];

    // Add the step to the low half only, its middle seven bits for either carry
    assign lower_sum = {1'b0, value[6:0]} + {1'b0, step[6:0]};
    assign middle_plain = {1'b0, value[13:7]} + {1'b0, step[13:7]};
    assign middle_carry = {1'b0, value[13:7]} + {1'b0, step[13:7]} + 8'd1;
    assign low_sum = {lower_sum[7] ? middle_carry : middle_plain, lower_sum[6:0]};

    // Prepare both upper halves and their overflow from the tap and the step sign
    assign high = value[21:14];
    assign high_carry = high + {7'd0, ~negative};
    assign high_plain = high - {7'd0, negative};
    assign overflow_carry = ~negative & (high == 8'h7f);
    assign overflow_plain = negative & (high == 8'h80);

    // Pick the upper half and the saturation by the low carry
    assign saturated = low_sum[14] ? (overflow_carry ? 22'h1fffff : {high_carry, low_sum[13:0]})
                     : overflow_plain ? 22'h200000
                     : {high_plain, low_sum[13:0]};

    // Merge reset, load and write first so that the step enters at the last mux level
    assign mask = state_write_mask[22 * j +: 22];
    assign kept = core_reset ? 22'd0
                : load_enable[REPLICA] ? load_data[22 * j +: 22]
                : (mask & state_write_data[22 * j +: 22]) | (~mask & value);
    assign take_step = {22{update[REPLICA] & ~load_enable[REPLICA] & ~core_reset}} & ~mask;

    always_ff @(posedge group_clock[REPLICA]) begin
      value <= (take_step & saturated) | (~take_step & kept);
    end

    assign accumulator[22 * j +: 22] = value;
  end

  assign state_taps[TAP_BITS-1:0] = accumulator;

  if (TAP_BITS < 264) begin : g_absent
    assign state_taps[263:TAP_BITS] = '0;
  end

endmodule
