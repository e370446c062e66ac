// Sine and cosine from the quarter-wave table

module sine_cosine (
  input  logic [9:0]         phase,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  import sine_table_pkg::quarter_sine;

  // Count the zeros below the lowest set bit, 11 for zero
  function automatic logic [3:0] trailing_zeros(input logic [10:0] value);
    logic [3:0] count;
    count = 4'd11;
    for (int position = 10; position >= 0; position--) begin
      if (value[position]) begin
        count = 4'(position);
      end
    end
    return count;
  endfunction

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [10:0] rising_table [0:255];
  logic [10:0] falling_table [0:255];
  logic [3:0]  rising_zeros_table [0:255];
  logic [3:0]  falling_zeros_table [0:255];
  logic [10:0] rising;
  logic [10:0] falling;
  logic [3:0]  rising_zeros;
  logic [3:0]  falling_zeros;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic [3:0]  sine_zeros;
  logic [3:0]  cosine_zeros;
  logic        sine_negative;
  logic        cosine_negative;
  logic [11:0] sine_flip;
  logic [11:0] cosine_flip;

  assign quadrant = phase[9:8];
  assign index = phase[7:0];

  // Look up Q[i] and Q[256-i], the second table indexed by 255-i, each with its trailing zeros
  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign rising_table[entry] = quarter_sine(entry);
    assign falling_table[entry] = quarter_sine(entry + 1);
    assign rising_zeros_table[entry] = trailing_zeros(quarter_sine(entry));
    assign falling_zeros_table[entry] = trailing_zeros(quarter_sine(entry + 1));
  end

  assign rising = rising_table[index];
  assign falling = falling_table[~index];
  assign rising_zeros = rising_zeros_table[index];
  assign falling_zeros = falling_zeros_table[~index];

  // Fold the quadrant into magnitude and sign
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine_zeros = quadrant[0] ? falling_zeros : rising_zeros;
  assign cosine_zeros = quadrant[0] ? rising_zeros : falling_zeros;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // Negate as -x = x ^ m, where bit k of m is set when x has a one below bit k. The
  // trailing zeros come from the table, so that no carry chain follows the lookup.
  assign sine_flip[0] = 1'b0;
  assign cosine_flip[0] = 1'b0;

  for (genvar position = 1; position < 12; position++) begin : g_flip
    assign sine_flip[position] = sine_negative && sine_zeros < 4'(position);
    assign cosine_flip[position] = cosine_negative && cosine_zeros < 4'(position);
  end

  assign sine = {1'b0, sine_magnitude} ^ sine_flip;
  assign cosine = {1'b0, cosine_magnitude} ^ cosine_flip;

endmodule
