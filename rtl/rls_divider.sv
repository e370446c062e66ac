// Serial divider, quotient rounded half to even

module rls_divider (
  input  logic                clk,
  input  logic                load,
  input  logic                check,
  input  logic                shift,
  input  logic                round,
  input  logic signed [62:0]  numerator,
  input  logic [48:0]         denominator,
  output logic                negative,
  output logic [15:0]         quotient,
  output logic                round_up
);

  logic [62:0] lower_set;
  logic [62:0] numerator_magnitude;
  logic [48:0] remainder_q;
  logic [15:0] dividend_q;
  logic [14:0] quotient_q;
  logic        overflow_q;
  logic        round_up_q;
  logic [49:0] trial;
  logic [50:0] difference;
  logic        fits;
  logic        tie;

  // Negate by inverting the bits above the lowest set bit; the bits set below each position come from a
  // parallel prefix, since the plain negation was mapped as a ripple
  always_comb begin
    logic [62:0] prefix;
    prefix = {numerator[61:0], 1'b0};
    for (int span = 1; span < 63; span = 2 * span) begin
      prefix = prefix | (prefix << span);
    end
    lower_set = prefix;
  end

  assign numerator_magnitude = numerator ^ (lower_set & {63{numerator[62]}});

  // Shift in the next dividend bit, or a zero to compare twice the final remainder for rounding
  assign trial = {remainder_q, round ? 1'b0 : dividend_q[15]};
  assign difference = {1'b0, trial} - {2'b00, denominator};
  assign fits = !difference[50];
  assign tie = trial == {1'b0, denominator};

  // The first step compares |n| >> 15 with the denominator: a quotient of 2**15 or more is an overflow,
  // otherwise the remainder stays below the denominator through the 15 quotient bits
  always_ff @(posedge clk) begin
    if (load) begin
      negative <= numerator[62];
      remainder_q <= {2'b00, numerator_magnitude[62:16]};
      dividend_q <= numerator_magnitude[15:0];
      quotient_q <= '0;
      overflow_q <= 1'b0;
      round_up_q <= 1'b0;
    end else if (check || shift) begin
      remainder_q <= fits ? difference[48:0] : trial[48:0];
      dividend_q <= {dividend_q[14:0], 1'b0};
      if (check) begin
        overflow_q <= fits;
      end else begin
        quotient_q <= {quotient_q[13:0], fits};
      end
    end else if (round) begin
      round_up_q <= fits && (!tie || quotient_q[0]);
    end
  end

  // The magnitude is quotient + round_up; a quotient of 2**15 or more stands for its clamp to 2**15
  assign quotient = overflow_q ? 16'h8000 : {1'b0, quotient_q};
  assign round_up = round_up_q && !overflow_q;

  // Without overflow the remainder stays below the denominator
  always_ff @(posedge clk) begin
    assert (!shift || overflow_q || !fits || !difference[49]);
  end

endmodule
