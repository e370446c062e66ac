// Two-stage rounding multiplier, 14-bit by 12-bit

module multiplier_12x14 (
  input  logic               clk,
  input  logic signed [13:0] coefficient,
  input  logic signed [11:0] sample,
  output logic signed [14:0] scaled,
  output logic               round_up
);

  localparam int DIGITS = 6;
  localparam int WIDTH = 26;
  localparam int SHIFT = 11;
  localparam int SPLIT = 10;

  logic [12:0]             booth_bits;
  logic [WIDTH-1:0]        rows [DIGITS];
  logic [DIGITS-1:0]       negatives;
  logic [2*WIDTH-1:0]      first_low;
  logic [2*WIDTH-1:0]      first_high;
  logic [2*WIDTH-1:0]      second;
  logic [2*WIDTH-1:0]      third;
  logic [SPLIT-1:0]        low_sum;
  logic [SPLIT-1:0]        low_carry_row;
  logic [SPLIT:0]          low;
  logic [WIDTH-1:SPLIT]    upper_sum;
  logic [WIDTH-1:SPLIT]    upper_carry;
  logic [WIDTH-1:SPLIT]    upper_increment;
  logic [WIDTH-2:SPLIT]    upper_majority;
  logic                    low_nonzero;
  logic                    sticky;
  logic [WIDTH-1:SPLIT]    sum;
  logic [WIDTH-1:SPLIT]    carry;
  logic [WIDTH-1:SPLIT]    high;

  // Add three rows into a sum row and a carry row
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-2:0] majority;
    majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Recode the sample into radix-4 Booth digits
  assign booth_bits = {sample, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       bits;
    logic             single;
    logic             double;
    logic             negative;
    logic [14:0]      magnitude;
    logic [WIDTH-1:0] row;

    assign bits = booth_bits[2 * digit +: 3];
    assign single = bits[1] ^ bits[0];
    assign double = (bits == 3'b011) | (bits == 3'b100);
    assign negative = bits[2] & ~(bits[1] & bits[0]);
    assign magnitude = single ? {coefficient[13], coefficient}
                     : double ? {coefficient, 1'b0}
                     : 15'd0;

    // Invert a negative row. Its +1 goes into the free bit of the next row, and that of the
    // last row into the upper bits after the compression.
    assign row = {{11{magnitude[14] ^ negative}}, magnitude ^ {15{negative}}};
    assign negatives[digit] = negative;

    if (digit == 0) begin : g_first
      assign rows[digit] = row;
    end else begin : g_next
      assign rows[digit] = (row << (2 * digit)) | (WIDTH'(negatives[digit - 1]) << (2 * digit - 2));
    end
  end

  // Compress the six rows to two
  assign first_low = compress(rows[0], rows[1], rows[2]);
  assign first_high = compress(rows[3], rows[4], rows[5]);
  assign second = compress(first_low[WIDTH-1:0], first_low[2*WIDTH-1:WIDTH], first_high[WIDTH-1:0]);
  assign third = compress(second[WIDTH-1:0], second[2*WIDTH-1:WIDTH], first_high[2*WIDTH-1:WIDTH]);

  // Resolve the carry out of the bits below the rounding bit ahead of the register, so
  // that only the upper 16 bits carry after it
  assign low_sum = third[SPLIT-1:0];
  assign low_carry_row = third[WIDTH+SPLIT-1:WIDTH];
  assign low = {1'b0, low_sum} + {1'b0, low_carry_row};

  // Test the low bits for zero without carrying, since a + b is 0 exactly when a ^ b equals (a | b) << 1
  assign low_nonzero = (low_sum ^ low_carry_row) != {low_sum[SPLIT-2:0] | low_carry_row[SPLIT-2:0], 1'b0};

  // Add the +1 of the last row to the upper bits, which frees the lowest bit of their carry row for the low carry
  assign upper_sum = third[WIDTH-1:SPLIT];
  assign upper_carry = third[2*WIDTH-1:WIDTH+SPLIT];
  assign upper_increment = (WIDTH-SPLIT)'(negatives[DIGITS-1]);
  assign upper_majority = (upper_sum[WIDTH-2:SPLIT] & upper_carry[WIDTH-2:SPLIT])
                        | (upper_sum[WIDTH-2:SPLIT] & upper_increment[WIDTH-2:SPLIT])
                        | (upper_carry[WIDTH-2:SPLIT] & upper_increment[WIDTH-2:SPLIT]);

  always_ff @(posedge clk) begin
    sum <= upper_sum ^ upper_carry ^ upper_increment;
    carry <= {upper_majority, low[SPLIT]};
    sticky <= low_nonzero;
  end

  // Keep product >>> 11 and the increment that rounds it half to even
  assign high = sum + carry;

  always_ff @(posedge clk) begin
    scaled <= high[WIDTH-1:SHIFT];
    round_up <= high[SHIFT-1] & (high[SHIFT] | sticky);
  end

endmodule
