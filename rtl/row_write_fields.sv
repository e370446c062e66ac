// Field mask and data for a state write
module row_write_fields
  import manaus_ec_pkg::*;
(
  input  logic [ROW_WORDS-1:0]   word_enable,
  input  logic [31:0]            word_data,
  input  logic [1:0]             notch_clear,
  input  logic [1:0]             result_enable,
  input  logic [WB_AMP_BITS-1:0] result_amp0,
  input  logic [WB_R_BITS-1:0]   result_r0,
  input  logic [WB_AMP_BITS-1:0] result_amp1,
  input  logic [WB_R_BITS-1:0]   result_r1,

  output logic [ROW_BITS-1:0]    mask,
  output logic [ROW_BITS-1:0]    data
);

  localparam int RESULT_BITS = WB_AMP_BITS + WB_R_BITS;

  logic [RESULT_BITS-1:0] results [2];

  assign results[0] = {result_r0, result_amp0};
  assign results[1] = {result_r1, result_amp1};

  // Build each bit from the fields that can cover it
  for (genvar bit_index = 0; bit_index < ROW_BITS; bit_index++) begin : g_bit
    localparam int NOTCH = bit_index >= NOTCH_BASE1 && bit_index != ENABLE_BIT0 ? 1 : 0;
    localparam int BASE = NOTCH == 1 ? NOTCH_BASE1 : NOTCH_BASE0;
    localparam int OFFSET = bit_index - BASE;
    localparam bit IN_NOTCH = bit_index >= NOTCH_BASE0;
    localparam bit IN_RESULT = IN_NOTCH && OFFSET >= AMP_I_OFFSET && OFFSET < NOTCH_FIELD_BITS;
    localparam bit IN_FREQ = IN_NOTCH && OFFSET < FREQ_BITS;
    localparam bit IS_ENABLE = bit_index == ENABLE_BIT0 || bit_index == ENABLE_BIT1;

    logic software_mask;
    logic software_data;

    if (!IN_NOTCH) begin : g_tap
      assign software_mask = word_enable[bit_index / 32];
      assign software_data = word_data[bit_index % 32];
    end else begin : g_notch
      assign software_mask = word_enable[bit_index / 32] | notch_clear[NOTCH];
      if (IS_ENABLE) begin : g_enable
        assign software_data = notch_clear[NOTCH] ? word_data[FREQ_BITS] : word_data[bit_index % 32];
      end else if (IN_FREQ) begin : g_freq
        assign software_data = notch_clear[NOTCH] ? word_data[OFFSET] : word_data[bit_index % 32];
      end else begin : g_cleared
        assign software_data = ~notch_clear[NOTCH] & word_data[bit_index % 32];
      end
    end

    // Let software win on the fields it writes
    if (IN_RESULT) begin : g_result
      assign mask[bit_index] = software_mask | result_enable[NOTCH];
      assign data[bit_index] = software_mask ? software_data : results[NOTCH][OFFSET - AMP_I_OFFSET];
    end else begin : g_software
      assign mask[bit_index] = software_mask;
      assign data[bit_index] = software_data;
    end
  end

endmodule
