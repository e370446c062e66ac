// Sine and cosine from the quarter-wave table

module sine_cosine (
  input  logic [9:0]         phase,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  import sine_table_pkg::quarter_sine;

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [10:0] rising_table [0:255];
  logic [10:0] falling_table [0:255];
  logic [10:0] rising;
  logic [10:0] falling;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  assign quadrant = phase[9:8];
  assign index = phase[7:0];

  // Look up Q[i] and Q[256-i]; the second table is indexed by 255-i
  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign rising_table[entry] = quarter_sine(entry);
    assign falling_table[entry] = quarter_sine(entry + 1);
  end

  assign rising = rising_table[index];
  assign falling = falling_table[~index];

  // Fold the quadrant into magnitude and sign
  assign sine_magnitude = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;
  assign sine = quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

endmodule
