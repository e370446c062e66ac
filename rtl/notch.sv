// Ingress notch: NCO and re-modulator

module notch #(
  parameter int NOTCH = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [18:0]  pair_count,
  input  logic [1:0]   load_enable,
  input  logic [511:0] load_data,
  input  logic [511:0] state_write_mask,
  input  logic [511:0] state_write_data,
  output logic [123:0] notch_state,
  output logic [15:0]  estimate0,
  output logic [15:0]  estimate1
);

  import manaus_ec_pkg::*;

  localparam int BASE = (NOTCH == 0) ? NOTCH_BASE0 : NOTCH_BASE1;
  localparam int ENABLE_BIT = (NOTCH == 0) ? ENABLE_BIT0 : ENABLE_BIT1;
  localparam int TONE_BITS = R11_OFFSET + 1;
  localparam int CORRELATION_BITS = NOTCH_FIELD_BITS - R11_OFFSET;

  logic [NOTCH_FIELD_BITS:0] state_load;
  logic [NOTCH_FIELD_BITS:0] state_mask;
  logic [NOTCH_FIELD_BITS:0] state_data;
  logic [511:0] unused_load_data;
  logic [511:0] unused_write_mask;
  logic [511:0] unused_write_data;

  logic [TONE_BITS-1:0]        tone_load;
  logic [TONE_BITS-1:0]        tone_mask;
  logic [TONE_BITS-1:0]        tone_data;
  logic [TONE_BITS-1:0]        tone_state;
  logic [TONE_BITS-1:0]        tone_kept;
  logic [TONE_BITS-1:0]        tone_write;
  logic [CORRELATION_BITS-1:0] correlation_load;
  logic [CORRELATION_BITS-1:0] correlation_mask;
  logic [CORRELATION_BITS-1:0] correlation_data;
  logic [CORRELATION_BITS-1:0] correlation_state;
  logic [CORRELATION_BITS-1:0] correlation_kept;
  logic [CORRELATION_BITS-1:0] correlation_write;
  logic [1:0]  group_enable;
  logic [1:0]  group_clock;

  logic [19:0] frequency;
  logic [13:0] amplitude_i;
  logic [13:0] amplitude_q;
  logic        enabled;

  (* keep *) logic [18:0] count_ahead;
  logic [18:0][18:0] product_rows;
  logic [18:0] product_sum_value;
  logic [18:0] product_carry_value;
  logic [18:0] product_sum;
  logic [18:0] product_carry;
  logic [19:0] frequency_delayed;
  logic [19:0] phase [2];
  logic [9:0]  table_index [2];
  logic [11:0] sine_value [2];
  logic [11:0] cosine_value [2];
  logic [11:0] sine [2];
  logic [11:0] cosine [2];
  logic [13:0] gated_i;
  logic [13:0] gated_q;
  logic [14:0] scaled_i [2];
  logic [14:0] scaled_q [2];
  logic        round_i [2];
  logic        round_q [2];
  logic [15:0] estimate [2];

  // Pick this notch's fields and enable out of the row layout
  assign state_load = {load_data[ENABLE_BIT], load_data[BASE +: NOTCH_FIELD_BITS]};
  assign state_mask = {state_write_mask[ENABLE_BIT], state_write_mask[BASE +: NOTCH_FIELD_BITS]};
  assign state_data = {state_write_data[ENABLE_BIT], state_write_data[BASE +: NOTCH_FIELD_BITS]};
  assign unused_load_data = load_data;
  assign unused_write_mask = state_write_mask;
  assign unused_write_data = state_write_data;

  // Split the state into f, en and amplitude, and the R entries
  assign tone_load = {state_load[NOTCH_FIELD_BITS], state_load[R11_OFFSET-1:0]};
  assign tone_mask = {state_mask[NOTCH_FIELD_BITS], state_mask[R11_OFFSET-1:0]};
  assign tone_data = {state_data[NOTCH_FIELD_BITS], state_data[R11_OFFSET-1:0]};
  assign correlation_load = state_load[NOTCH_FIELD_BITS-1:R11_OFFSET];
  assign correlation_mask = state_mask[NOTCH_FIELD_BITS-1:R11_OFFSET];
  assign correlation_data = state_data[NOTCH_FIELD_BITS-1:R11_OFFSET];

  // Clock each group only when it is reset, loaded or written
  assign group_enable[0] = core_reset | load_enable[0] | (|tone_mask);
  assign group_enable[1] = core_reset | load_enable[1] | (|correlation_mask);

  for (genvar group = 0; group < 2; group++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable[group]),
      .scan_en (scan_en),
      .gclk    (group_clock[group])
    );
  end

  // Load, then software or write-back writes, then hold
  // The write mask enters at the last mux level because it arrives late from the context store.
  assign tone_kept = core_reset ? '0
                   : load_enable[0] ? tone_load
                   : tone_state;
  assign tone_write = tone_mask & {TONE_BITS{~load_enable[0] & ~core_reset}};

  always_ff @(posedge group_clock[0]) begin
    tone_state <= (tone_write & tone_data) | (~tone_write & tone_kept);
  end

  assign correlation_kept = core_reset ? '0
                          : load_enable[1] ? correlation_load
                          : correlation_state;
  assign correlation_write = correlation_mask & {CORRELATION_BITS{~load_enable[1] & ~core_reset}};

  always_ff @(posedge group_clock[1]) begin
    correlation_state <= (correlation_write & correlation_data) | (~correlation_write & correlation_kept);
  end

  assign notch_state = {tone_state[TONE_BITS-1], correlation_state, tone_state[TONE_BITS-2:0]};
  assign frequency = tone_state[FREQ_OFFSET +: FREQ_BITS];
  assign amplitude_i = tone_state[AMP_I_OFFSET +: AMP_BITS];
  assign amplitude_q = tone_state[AMP_Q_OFFSET +: AMP_BITS];
  assign enabled = tone_state[TONE_BITS-1];

  // Count the pair whose phase the product starts on, two cycles ahead
  always_ff @(posedge clk) begin
    count_ahead <= pair_count + 19'd3;
  end

  // Phase product f * n mod 2**19, one row per count bit
  for (genvar row = 0; row < 19; row++) begin : g_product_row
    assign product_rows[row] = count_ahead[row] ? frequency[18:0] << row : 19'd0;
  end

  carry_save_tree #(
    .ROWS  (19),
    .WIDTH (19)
  ) u_product (
    .rows  (product_rows),
    .sum   (product_sum_value),
    .carry (product_carry_value)
  );

  // Register the product in carry-save form and leave the carry propagation to the phase adders
  always_ff @(posedge clk) begin
    product_sum <= product_sum_value;
    product_carry <= product_carry_value;
    frequency_delayed <= frequency;
  end

  // Add half a table step so that the index below is the rounded phase
  assign phase[0] = {product_sum, 1'b0} + {product_carry, 1'b0} + 20'd512;
  assign phase[1] = {product_sum, 1'b0} + {product_carry, 1'b0} + frequency_delayed + 20'd512;

  always_ff @(posedge clk) begin
    table_index[0] <= phase[0][19:10];
    table_index[1] <= phase[1][19:10];
  end

  // Look up sine and cosine of both samples
  for (genvar s = 0; s < 2; s++) begin : g_table
    sine_cosine u_sine_cosine (
      .phase  (table_index[s]),
      .sine   (sine_value[s]),
      .cosine (cosine_value[s])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      sine[s] <= sine_value[s];
      cosine[s] <= cosine_value[s];
    end
  end

  // Re-modulate with the amplitude, zero while the notch is off
  assign gated_i = enabled ? amplitude_i : 14'd0;
  assign gated_q = enabled ? amplitude_q : 14'd0;

  for (genvar s = 0; s < 2; s++) begin : g_remodulate
    multiplier_12x14 u_multiplier_i (
      .clk         (clk),
      .coefficient (gated_i),
      .sample      (cosine[s]),
      .scaled      (scaled_i[s]),
      .round_up    (round_i[s])
    );

    multiplier_12x14 u_multiplier_q (
      .clk         (clk),
      .coefficient (gated_q),
      .sample      (sine[s]),
      .scaled      (scaled_q[s]),
      .round_up    (round_q[s])
    );

    always_ff @(posedge clk) begin
      estimate[s] <= 16'($signed(scaled_i[s])) + 16'($signed(scaled_q[s])) + {15'd0, round_i[s]} + {15'd0, round_q[s]};
    end
  end

  assign estimate0 = estimate[0];
  assign estimate1 = estimate[1];

endmodule
