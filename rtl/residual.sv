// Residual subtraction and output

module residual (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [18:0] echo_estimate0,
  input  logic [18:0] echo_estimate1,
  input  logic [15:0] notch0_estimate0,
  input  logic [15:0] notch0_estimate1,
  input  logic [15:0] notch1_estimate0,
  input  logic [15:0] notch1_estimate1,
  output logic        res_valid,
  output logic [27:0] res_data,
  output logic [1:0]  err_sign,
  output logic [1:0]  err_nonzero,
  output logic        err_valid,
  output logic [15:0] capture_sample0,
  output logic [15:0] capture_sample1,
  output logic        capture_valid,
  input  logic        clear_saturated,
  output logic [15:0] saturated_count
);

  localparam int REPEATERS = 3;

  logic        pin_valid;
  logic [23:0] pin_data;
  logic        repeat_valid [REPEATERS];
  logic [23:0] repeat_data [REPEATERS];
  logic [11:0] sample [2];
  logic [18:0] echo_estimate [2];
  logic [15:0] notch0_estimate [2];
  logic [15:0] notch1_estimate [2];
  logic [19:0] row_sample [2];
  logic [19:0] row_echo [2];
  logic [19:0] row_notch0 [2];
  logic [19:0] row_notch1 [2];
  logic [19:0] first_sum [2];
  logic [19:0] first_carry [2];
  logic [19:0] sum_row [2];
  logic [19:0] carry_row [2];
  logic [7:0]  low [2];
  logic [7:0]  middle [2][2];
  logic [5:0]  high [2][2];
  logic [6:0]  middle_selected [2];
  logic        high_carry [2];
  logic [5:0]  high_selected [2];
  logic        overflow [2][2];
  logic        overflow_selected [2];
  logic [15:0] sum_saturated [2];
  logic        sum_negative [2];
  logic        sum_zero [2];
  logic [15:0] capture [2];
  logic [13:0] residual_saturated [2];
  logic        stage_valid;
  logic [27:0] stage_data;
  logic [1:0]  clip_flag;
  logic [16:0] saturated_sum;

  // Register the receive pins; inputs are ignored in reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= rx_valid;
      pin_data <= rx_data;
    end
  end

  // Carry the pair across the block
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int stage = 0; stage < REPEATERS; stage++) begin
        repeat_valid[stage] <= 1'b0;
      end
    end else begin
      repeat_valid[0] <= pin_valid;
      for (int stage = 1; stage < REPEATERS; stage++) begin
        repeat_valid[stage] <= repeat_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    repeat_data[0] <= pin_data;
    for (int stage = 1; stage < REPEATERS; stage++) begin
      repeat_data[stage] <= repeat_data[stage - 1];
    end
  end

  // Subtract the estimates in quarter-LSB units
  assign sample[0] = repeat_data[REPEATERS - 1][11:0];
  assign sample[1] = repeat_data[REPEATERS - 1][23:12];
  assign echo_estimate[0] = echo_estimate0;
  assign echo_estimate[1] = echo_estimate1;
  assign notch0_estimate[0] = notch0_estimate0;
  assign notch0_estimate[1] = notch0_estimate1;
  assign notch1_estimate[0] = notch1_estimate0;
  assign notch1_estimate[1] = notch1_estimate1;

  for (genvar s = 0; s < 2; s++) begin : g_sum
    // Negate each estimate as its complement. The three +1 fill the two zero bits of the sample.
    assign row_sample[s] = {{6{sample[s][11]}}, sample[s], 2'b11};
    assign row_echo[s] = ~{echo_estimate[s][18], echo_estimate[s]};
    assign row_notch0[s] = ~{{4{notch0_estimate[s][15]}}, notch0_estimate[s]};
    assign row_notch1[s] = ~{{4{notch1_estimate[s][15]}}, notch1_estimate[s]};

    // Compress the four rows to two. The sample comes from the repeaters across the block,
    // so it enters at the second level.
    assign first_sum[s] = row_echo[s] ^ row_notch0[s] ^ row_notch1[s];
    assign first_carry[s] = {(row_echo[s][18:0] & row_notch0[s][18:0])
                           | (row_echo[s][18:0] & row_notch1[s][18:0])
                           | (row_notch0[s][18:0] & row_notch1[s][18:0]), 1'b0};
    assign sum_row[s] = first_sum[s] ^ first_carry[s] ^ row_sample[s];
    assign carry_row[s] = {(first_sum[s][18:0] & first_carry[s][18:0])
                         | (first_sum[s][18:0] & row_sample[s][18:0])
                         | (first_carry[s][18:0] & row_sample[s][18:0]), 1'b0};

    // Add in three blocks, the upper two for either carry into them
    assign low[s] = {1'b0, sum_row[s][6:0]} + {1'b0, carry_row[s][6:0]};

    for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_select
      assign middle[s][carry_in] = {1'b0, sum_row[s][13:7]} + {1'b0, carry_row[s][13:7]} + 8'(carry_in);
      assign high[s][carry_in] = sum_row[s][19:14] + carry_row[s][19:14] + 6'(carry_in);
      assign overflow[s][carry_in] = (high[s][carry_in][5:1] != 5'b00000) && (high[s][carry_in][5:1] != 5'b11111);
    end

    assign middle_selected[s] = low[s][7] ? middle[s][1][6:0] : middle[s][0][6:0];
    assign high_carry[s] = low[s][7] ? middle[s][1][7] : middle[s][0][7];
    assign high_selected[s] = high_carry[s] ? high[s][1] : high[s][0];
    assign overflow_selected[s] = high_carry[s] ? overflow[s][1] : overflow[s][0];

    // Saturate to 16 bits
    assign sum_negative[s] = high_selected[s][5];
    assign sum_saturated[s] = overflow_selected[s] ? {sum_negative[s], {15{~sum_negative[s]}}}
                            : {high_selected[s][1:0], middle_selected[s], low[s][6:0]};

    // Test the sum for zero without carrying, since a + b is 0 exactly when a ^ b equals (a | b) << 1
    assign sum_zero[s] = (sum_row[s] ^ carry_row[s]) == {sum_row[s][18:0] | carry_row[s][18:0], 1'b0};
  end

  // Register the sum at 16 bits, with the signs for the LMS. Saturating the
  // 16-bit value to 14 bits later gives the same residual as the full sum.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      capture[s] <= sum_saturated[s];
      err_sign[s] <= sum_negative[s];
      err_nonzero[s] <= !sum_zero[s];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      capture_valid <= repeat_valid[REPEATERS - 1];
      err_valid <= repeat_valid[REPEATERS - 1];
    end
  end

  assign capture_sample0 = capture[0];
  assign capture_sample1 = capture[1];

  // Saturate to 14 bits and zero an invalid pair
  for (genvar s = 0; s < 2; s++) begin : g_saturate
    assign residual_saturated[s] = ($signed(capture[s]) > 16'sd8191) ? 14'h1fff
                                 : ($signed(capture[s]) < -16'sd8192) ? 14'h2000
                                 : capture[s][13:0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
    end else begin
      stage_valid <= capture_valid;
      stage_data <= capture_valid ? {residual_saturated[1], residual_saturated[0]} : 28'd0;
    end
  end

  // Flag each valid sample whose 16-bit capture lies outside the 14-bit range, beside the output stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clip_flag <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        clip_flag[s] <= capture_valid && capture[s][15:13] != {3{capture[s][13]}};
      end
    end
  end

  // Count the flagged samples one stage later, holding at 0xFFFF; a clear wins over that cycle's flags
  assign saturated_sum = {1'b0, saturated_count} + 17'(clip_flag[0]) + 17'(clip_flag[1]);

  always_ff @(posedge clk) begin
    if (core_reset || clear_saturated) begin
      saturated_count <= '0;
    end else begin
      saturated_count <= saturated_sum[16] ? 16'hffff : saturated_sum[15:0];
    end
  end

  // Drive the residual pins from registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= stage_valid;
      res_data <= stage_data;
    end
  end

endmodule
