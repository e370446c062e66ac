// Rounded four-lane product sum

module rls_product_sum (
  input  logic               clk,
  input  logic [3:0][10:0]   magnitude,
  input  logic [3:0]         negative,
  input  logic [3:0][15:0]   sample,
  input  logic               resolve_valid,
  output logic signed [25:0] total
);

  localparam int LANES = 4;
  localparam int DIGITS = 6;
  localparam int WIDTH = 29;
  localparam int ROWS = LANES * (DIGITS + 1);

  // Each Booth row keeps its sign as an inverted bit; this constant takes back the 2**16 that it adds
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-LANES * 29'h0555_0000);

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;
  logic signed [6:0]          lane_adjust [LANES];
  logic signed [6:0]          adjust;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;
  logic signed [6:0]          adjust_q;
  logic [WIDTH-1:0]           correction;
  logic [WIDTH-1:0]           partial_sum;
  logic [WIDTH-2:0]           partial_carry;
  logic [WIDTH-1:0]           rounded;

  // Form Booth rows of each lane, with the product sign folded into the digit signs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [12:0]      bits;
      logic [15:0]      lane_sample;
      logic [WIDTH-1:0] negate_row;
      logic [3:0]       low_rows [2];
      logic [3:0]       low;
      logic             round_up;
      bits = {1'b0, magnitude[lane], 1'b0};
      lane_sample = sample[lane];
      negate_row = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [2:0]       window;
        logic             digit_negative;
        logic [16:0]      multiple;
        logic [16:0]      value;
        logic [WIDTH-1:0] row;
        window = bits[2*digit +: 3];
        digit_negative = window[2] ^ negative[lane];
        case (window)
          3'b001, 3'b010, 3'b101, 3'b110: multiple = {lane_sample[15], lane_sample};
          3'b011, 3'b100: multiple = {lane_sample, 1'b0};
          default: multiple = '0;
        endcase
        value = multiple ^ {17{digit_negative}};
        row = WIDTH'({~value[16], value[15:0]}) << (2 * digit);
        rows[lane*(DIGITS+1)+digit] = row;
        negate_row[2*digit] = digit_negative;
        if (digit < 2) begin
          low_rows[digit] = row[3:0];
        end
      end
      rows[lane*(DIGITS+1)+DIGITS] = negate_row;

      // Round the lane product half to even: add 8*round_up minus its low three bits
      low = low_rows[0] + low_rows[1] + negate_row[3:0];
      round_up = low[2] & (low[1] | low[0] | low[3]);
      lane_adjust[lane] = {3'b000, round_up, 3'b000} - {4'b0000, low[2:0]};
    end
  end

  assign adjust = lane_adjust[0] + lane_adjust[1] + lane_adjust[2] + lane_adjust[3];

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
    adjust_q <= adjust;
  end

  // Resolve the sum; it is a multiple of eight by construction. The sign correction has no bits below 16,
  // so the adjustment and the correction merge into one operand, which a row of full adders takes in
  // ahead of the one carry chain.
  assign correction = {adjust_q[6] ? SIGN_CORRECTION[WIDTH-1:16] - 13'd1 : SIGN_CORRECTION[WIDTH-1:16], 16'(adjust_q)};
  assign partial_sum = sum_q ^ carry_q ^ correction;
  assign partial_carry = (sum_q[WIDTH-2:0] & carry_q[WIDTH-2:0]) | (sum_q[WIDTH-2:0] & correction[WIDTH-2:0])
                       | (carry_q[WIDTH-2:0] & correction[WIDTH-2:0]);
  assign rounded = partial_sum + {partial_carry, 1'b0};

  always_ff @(posedge clk) begin
    total <= signed'(rounded[WIDTH-1:3]);
    assert (!resolve_valid || rounded[2:0] == 3'b000);
  end

endmodule
