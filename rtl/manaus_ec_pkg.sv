// Manaus-EC shared constants

/* verilator lint_off UNUSEDPARAM */  // units read only the constants that they need, so unused ones are expected here
package manaus_ec_pkg;

  localparam int TAPS_PER_PHASE_DEFAULT = 3;

  // Context row
  localparam int ROW_BITS = 512;
  localparam int HALF_ROW_BITS = 256;
  localparam int ROW_WORDS = 16;
  localparam int GROUPS = 64;
  localparam int GROUP_BITS = 6;

  // Tap accumulators
  localparam int TAP_BITS = 22;
  localparam int TAP_GUARD_BITS = 8;
  localparam int MAX_TAPS = 12;
  localparam int TAP_FIELD_BITS = TAP_BITS * MAX_TAPS;

  // Notch fields, as offsets from the notch base
  localparam int NOTCH_BASE0 = 264;
  localparam int NOTCH_BASE1 = 387;
  localparam int NOTCH_FIELD_BITS = 123;
  localparam int FREQ_OFFSET = 0;
  localparam int FREQ_BITS = 20;
  localparam int AMP_I_OFFSET = 20;
  localparam int AMP_Q_OFFSET = 34;
  localparam int AMP_BITS = 14;
  localparam int R11_OFFSET = 48;
  localparam int R12_OFFSET = 73;
  localparam int R22_OFFSET = 98;
  localparam int R_BITS = 25;
  localparam int ENABLE_BIT0 = 510;
  localparam int ENABLE_BIT1 = 511;

  // Write-back fields, amplitude pair then R entries
  localparam int WB_AMP_BITS = 2 * AMP_BITS;
  localparam int WB_R_BITS = 3 * R_BITS;

  // Sample counting
  localparam int PAIR_COUNT_BITS = 19;

  // Core register numbers carried by the APB command
  localparam logic [3:0] REG_DELAY = 4'd0;
  localparam logic [3:0] REG_LMS_CTRL = 4'd1;
  localparam logic [3:0] REG_RLS_CTRL = 4'd2;
  localparam logic [3:0] REG_NOTCH_CTRL = 4'd3;
  localparam logic [3:0] REG_ROW_SEL = 4'd4;
  localparam logic [3:0] REG_ROW_DATA = 4'd5;
  localparam logic [3:0] REG_LIVE = 4'd6;
  localparam logic [3:0] REG_DROPPED = 4'd7;
  localparam logic [3:0] REG_SKIPPED = 4'd8;
  localparam logic [3:0] REG_RESULTS = 4'd9;
  localparam logic [3:0] REG_WRITTEN0 = 4'd10;
  localparam logic [3:0] REG_WRITTEN1 = 4'd11;
  localparam logic [3:0] REG_SATURATED = 4'd12;

  localparam logic [31:0] BLOCK_ID = 32'h4D45_4302;

endpackage
/* verilator lint_on UNUSEDPARAM */
