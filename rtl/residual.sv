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
  logic signed [19:0] sum [2];
  logic [15:0] sum_saturated [2];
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
    assign sum[s] = $signed({{6{sample[s][11]}}, sample[s], 2'b00})
                  - $signed({echo_estimate[s][18], echo_estimate[s]})
                  - $signed({{4{notch0_estimate[s][15]}}, notch0_estimate[s]})
                  - $signed({{4{notch1_estimate[s][15]}}, notch1_estimate[s]});
    assign sum_saturated[s] = (sum[s] > 20'sd32767) ? 16'h7fff
                            : (sum[s] < -20'sd32768) ? 16'h8000
                            : sum[s][15:0];
  end

  // Register the sum at 16 bits, with the signs for the LMS. Saturating the
  // 16-bit value to 14 bits later gives the same residual as the full sum.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      capture[s] <= sum_saturated[s];
      err_sign[s] <= sum[s][19];
      err_nonzero[s] <= sum[s] != 20'sd0;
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
