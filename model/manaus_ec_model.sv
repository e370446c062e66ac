// Manaus-EC reference model

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module manaus_ec_model
  import sine_table_pkg::*;
#(
  parameter int TAPS_PER_PHASE = manaus_ec_pkg::TAPS_PER_PHASE_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [23:0] ref_data,
  input  logic        frame_strobe,
  input  logic [5:0]  frame_group,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        ideal_switch,

  output logic        exp_res_valid,
  output logic [27:0] exp_res_data,

  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_slverr,
  output logic [31:0] resp_count,

  output logic [31:0] frame_pair_index,
  output logic        strobe_accepted,

  output logic        core_in_reset,
  output logic        live_valid_view,
  output logic [5:0]  live_group_view,
  output logic [15:0] dropped_view,
  output logic [15:0] skipped_view,
  output logic [15:0] applied_view,
  output logic [15:0] discarded_view,
  output logic [63:0] written_view,
  output logic [31:0] captures_view,
  output logic [31:0] writebacks_view
);

  localparam int TAPS = 2 * TAPS_PER_PHASE;
  localparam int MAX_TAPS = 12;
  localparam longint PAIR_MASK = 64'h7FFFF;
  localparam longint PHASE_MASK = 64'hFFFFF;
  localparam int BUFFER_PAIRS = 512;
  localparam int ENGINE_CYCLES = 640;
  localparam int LMS_FILL_PAIRS = 160;
  localparam int STROBE_SLOTS = 8;
  localparam int NO_BUFFER = -1;
  localparam longint NEVER = -64'sd1000000;

  localparam int NOTCH_BASE0 = 264;
  localparam int NOTCH_BASE1 = 387;
  localparam int NOTCH_FIELD_BITS = 123;
  localparam int ENABLE_BIT0 = 510;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DELAY = 12'h010;
  localparam logic [11:0] ADDR_LMS_CTRL = 12'h014;
  localparam logic [11:0] ADDR_RLS_CTRL = 12'h018;
  localparam logic [11:0] ADDR_NOTCH_CTRL = 12'h020;
  localparam logic [11:0] ADDR_ROW_SEL = 12'h030;
  localparam logic [11:0] ADDR_ROW_DATA = 12'h034;
  localparam logic [11:0] ADDR_LIVE = 12'h040;
  localparam logic [11:0] ADDR_DROPPED = 12'h044;
  localparam logic [11:0] ADDR_SKIPPED = 12'h048;
  localparam logic [11:0] ADDR_RESULTS = 12'h04C;
  localparam logic [11:0] ADDR_WRITTEN0 = 12'h050;
  localparam logic [11:0] ADDR_WRITTEN1 = 12'h054;
  localparam logic [11:0] ADDR_SATURATED = 12'h058;
  localparam logic [31:0] BLOCK_ID = 32'h4D45_4302;

  localparam int BUFFER_FREE = 0;
  localparam int BUFFER_CAPTURE = 1;
  localparam int BUFFER_CLOSED = 2;
  localparam int BUFFER_ENGINE = 3;

  // State vector and its per-cycle view
  typedef struct {
    int acc [MAX_TAPS];
    int freq [2];
    bit enable [2];
    int amp_i [2];
    int amp_q [2];
    int r11 [2];
    int r12 [2];
    int r22 [2];
  } state_t;

  typedef struct {
    int coef [MAX_TAPS];
    int freq [2];
    bit enable [2];
    int amp_i [2];
    int amp_q [2];
  } view_t;

  // Capture buffer with its tag and engine timing
  typedef struct {
    int state;
    int group;
    longint frame;
    longint decision;
    longint first_pair;
    int pairs;
    longint last_pair;
    longint available;
    longint taken;
    longint pending;
    longint n0;
    bit valid [2];
    int freq [2];
    int amp_i [2];
    int amp_q [2];
    int lambda;
    longint order;
  } burst_t;

  // Arithmetic helpers
  function automatic longint rnd(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Quotient rounded to nearest, ties to even; the denominator is positive.
  function automatic longint divide_round(longint numerator, longint denominator);
    longint quotient;
    longint remainder;
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    if (remainder < 0) begin
      quotient = quotient - 1;
      remainder = remainder + denominator;
    end
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int extend(bit [31:0] raw, int width);
    int shifted;
    shifted = int'(raw << (32 - width));
    return shifted >>> (32 - width);
  endfunction

  function automatic int notch_base(int notch);
    return (notch != 0) ? NOTCH_BASE1 : NOTCH_BASE0;
  endfunction

  // Sine and cosine tables
  int sine_table [1024];
  int cosine_table [1024];

  initial begin
    for (int m = 0; m < 1024; m++) begin
      int quadrant;
      int index;
      int value;
      quadrant = m >> 8;
      index = m & 255;
      case (quadrant)
        0: value = int'(QUARTER_SINE[index]);
        1: value = int'(QUARTER_SINE[256 - index]);
        2: value = -int'(QUARTER_SINE[index]);
        default: value = -int'(QUARTER_SINE[256 - index]);
      endcase
      sine_table[m] = value;
    end
    for (int m = 0; m < 1024; m++)
      cosine_table[m] = sine_table[(m + 256) % 1024];
  end

  // Row masks
  bit [511:0] notch_bits [2];
  bit [511:0] present_bits;

  initial begin
    for (int k = 0; k < 2; k++) begin
      notch_bits[k] = '0;
      for (int i = 0; i < NOTCH_FIELD_BITS; i++)
        notch_bits[k][notch_base(k) + i] = 1'b1;
      notch_bits[k][ENABLE_BIT0 + k] = 1'b1;
    end
    present_bits = '1;
    for (int i = 22 * TAPS; i < 22 * MAX_TAPS; i++)
      present_bits[i] = 1'b0;
  end

  // Row packing
  function automatic bit [511:0] pack_state(state_t state);
    bit [511:0] row;
    int base;
    row = '0;
    for (int j = 0; j < TAPS; j++)
      row[22 * j +: 22] = state.acc[j][21:0];
    for (int k = 0; k < 2; k++) begin
      base = notch_base(k);
      row[base +: 20] = state.freq[k][19:0];
      row[base + 20 +: 14] = state.amp_i[k][13:0];
      row[base + 34 +: 14] = state.amp_q[k][13:0];
      row[base + 48 +: 25] = state.r11[k][24:0];
      row[base + 73 +: 25] = state.r12[k][24:0];
      row[base + 98 +: 25] = state.r22[k][24:0];
      row[ENABLE_BIT0 + k] = state.enable[k];
    end
    return row;
  endfunction

  function automatic state_t unpack_state(bit [511:0] row);
    state_t state;
    int base;
    for (int j = 0; j < MAX_TAPS; j++)
      state.acc[j] = (j < TAPS) ? extend(32'(row[22 * j +: 22]), 22) : 0;
    for (int k = 0; k < 2; k++) begin
      base = notch_base(k);
      state.freq[k] = int'(row[base +: 20]);
      state.amp_i[k] = extend(32'(row[base + 20 +: 14]), 14);
      state.amp_q[k] = extend(32'(row[base + 34 +: 14]), 14);
      state.r11[k] = extend(32'(row[base + 48 +: 25]), 25);
      state.r12[k] = extend(32'(row[base + 73 +: 25]), 25);
      state.r22[k] = extend(32'(row[base + 98 +: 25]), 25);
      state.enable[k] = row[ENABLE_BIT0 + k];
    end
    return state;
  endfunction

  function automatic view_t view_of(state_t state);
    view_t view;
    for (int j = 0; j < MAX_TAPS; j++)
      view.coef[j] = state.acc[j] >>> 8;
    for (int k = 0; k < 2; k++) begin
      view.freq[k] = state.freq[k];
      view.enable[k] = state.enable[k];
      view.amp_i[k] = state.amp_i[k];
      view.amp_q[k] = state.amp_q[k];
    end
    return view;
  endfunction

  // Synchronizers and handshake, written with nonblocking assignments
  // because they cross between the two clock processes.
  logic rst_meta;
  logic rst_sync;
  logic init_meta;
  logic init_sync;
  logic request_meta;
  logic request_sync;
  logic acknowledge_toggle;
  logic command_error;
  logic [31:0] command_rdata;

  logic preset_meta_apb;
  logic preset_sync_apb;
  logic core_meta_apb;
  logic core_sync_apb;
  logic ack_meta;
  logic ack_sync;
  logic apb_init;
  logic request_toggle;
  logic command_write;
  logic [11:0] command_address;
  logic [31:0] command_wdata;

  // Values seen by the combinational frame outputs
  longint cycle;
  logic strobe_pin;
  logic [5:0] group_pin;
  longint view_last_strobe;
  bit view_have_strobe;

  // Core state, updated with blocking assignments inside the clk process
  longint first_core_cycle;
  int delay_reg;
  bit lms_enable;
  int mu_shift;
  bit rls_enable;
  int lambda_shift;
  int select_word;
  int select_group;

  state_t live;
  bit live_valid;
  int live_group;
  bit [511:0] rows [64];
  bit [63:0] written;

  view_t held [16];
  int delay_held [16];
  int rx_sample [16][2];
  bit rx_ok [16];
  int ref_sample [256][2];
  int delayed [16][2];
  int pair_sum [16][2];

  longint strobe_cycle [STROBE_SLOTS];
  int strobe_group [STROBE_SLOTS];
  bit strobe_switch [STROBE_SLOTS];
  int strobe_total;

  bit stage5_valid;
  bit [27:0] stage5_data;
  bit stage6_valid;
  bit [27:0] stage6_data;
  int stage5_clips;
  int stage6_clips;

  burst_t burst [2];
  int samples [2][1024];
  int capture_buffer;
  int engine_buffer;
  int last_started_buffer;
  longint burst_order;
  longint capture_frame;
  bit capture_closed;
  longint capture_end;

  bit row_write_pending;
  int row_write_group;
  bit [511:0] row_write_data;

  int dropped;
  int skipped;
  int applied;
  int discarded;
  int captures;
  int writebacks;
  int saturated;

  // APB-side state, pclk process only
  bit waiting;
  bit answered;
  bit answered_error;
  logic [31:0] answered_data;
  int responses;

  // Power-up values, ahead of the first reset
  initial begin
    rst_meta = 1'b0;
    rst_sync = 1'b0;
    init_meta = 1'b0;
    init_sync = 1'b0;
    request_meta = 1'b0;
    request_sync = 1'b0;
    acknowledge_toggle = 1'b0;
    command_error = 1'b0;
    command_rdata = '0;
    preset_meta_apb = 1'b0;
    preset_sync_apb = 1'b0;
    core_meta_apb = 1'b0;
    core_sync_apb = 1'b0;
    ack_meta = 1'b0;
    ack_sync = 1'b0;
    apb_init = 1'b0;
    request_toggle = 1'b0;
    command_write = 1'b0;
    command_address = '0;
    command_wdata = '0;
    cycle = 0;
    strobe_pin = 1'b0;
    group_pin = '0;
    view_last_strobe = NEVER;
    view_have_strobe = 1'b0;
    first_core_cycle = 0;
    delay_reg = 0;
    lms_enable = 1'b0;
    mu_shift = 8;
    rls_enable = 1'b0;
    lambda_shift = 3;
    select_word = 0;
    select_group = 0;
    live_valid = 1'b0;
    live_group = 0;
    written = '0;
    strobe_total = 0;
    stage5_valid = 1'b0;
    stage5_data = '0;
    stage6_valid = 1'b0;
    stage6_data = '0;
    stage5_clips = 0;
    stage6_clips = 0;
    capture_buffer = NO_BUFFER;
    engine_buffer = NO_BUFFER;
    last_started_buffer = 1;
    burst_order = 0;
    capture_frame = NEVER;
    capture_closed = 1'b0;
    capture_end = 0;
    row_write_pending = 1'b0;
    row_write_group = 0;
    row_write_data = '0;
    dropped = 0;
    skipped = 0;
    applied = 0;
    discarded = 0;
    captures = 0;
    writebacks = 0;
    saturated = 0;
    waiting = 1'b0;
    answered = 1'b0;
    answered_error = 1'b0;
    answered_data = '0;
    responses = 0;
  end

  // Accepted strobes, newest first
  function automatic bit have_strobe(int age);
    return strobe_total > age;
  endfunction

  function automatic int strobe_slot(int age);
    return (strobe_total - 1 - age) & (STROBE_SLOTS - 1);
  endfunction

  function automatic bit sequencer_busy(longint t);
    for (int age = 0; age < 2; age++)
      if (have_strobe(age) && t - strobe_cycle[strobe_slot(age)] >= 1 && t - strobe_cycle[strobe_slot(age)] <= 3)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit freeze_at(longint t);
    for (int age = 0; age < 5; age++)
      if (have_strobe(age) && t - strobe_cycle[strobe_slot(age)] >= 3 && t - strobe_cycle[strobe_slot(age)] <= 12)
        return 1'b1;
    return 1'b0;
  endfunction

  // Returns the strobe cycle of the frame that holds pair c, or NEVER.
  function automatic longint frame_of(longint c);
    for (int age = 0; age < STROBE_SLOTS; age++)
      if (have_strobe(age) && strobe_cycle[strobe_slot(age)] <= c)
        return strobe_cycle[strobe_slot(age)];
    return NEVER;
  endfunction

  // Residual sum of pair c from the given state views
  function automatic void form_sum(longint c, int tap_slot, int amp_slot, output int sum0, output int sum1);
    longint count;
    int sums [2];
    count = (c - first_core_cycle) & PAIR_MASK;
    for (int s = 0; s < 2; s++) begin
      longint echo;
      longint ingress;
      longint k;
      echo = 0;
      ingress = 0;
      k = 2 * c + longint'(s);
      for (int j = 0; j < TAPS; j++) begin
        longint index;
        index = k - longint'(j);
        echo += rnd(longint'(held[tap_slot].coef[j]) * delayed[int'((index >>> 1) & 15)][int'(index & 1)], 11);
      end
      for (int n = 0; n < 2; n++) begin
        if (held[amp_slot].enable[n]) begin
          longint phase;
          int m;
          phase = (longint'(held[tap_slot].freq[n]) * (2 * count + longint'(s))) & PHASE_MASK;
          m = int'(((phase + 512) >> 10) & 1023);
          ingress += rnd(longint'(held[amp_slot].amp_i[n]) * cosine_table[m], 11)
                   + rnd(longint'(held[amp_slot].amp_q[n]) * sine_table[m], 11);
        end
      end
      sums[s] = 4 * rx_sample[int'(c & 15)][s] - int'(echo) - int'(ingress);
    end
    sum0 = sums[0];
    sum1 = sums[1];
  endfunction

  // Least-squares result of one notch applied to a group's state
  function automatic state_t apply_result(state_t state, int b, int notch, int lambda);
    longint rb11;
    longint rb12;
    longint rb22;
    longint cross1;
    longint cross2;
    longint r11;
    longint r12;
    longint r22;
    longint delta_i;
    longint delta_q;
    longint v1;
    longint v2;
    longint det;
    rb11 = 0;
    rb12 = 0;
    rb22 = 0;
    cross1 = 0;
    cross2 = 0;
    for (longint i = 0; i < 2 * longint'(burst[b].pairs); i++) begin
      longint count;
      longint phase;
      longint c;
      longint s;
      longint y;
      int m;
      count = (burst[b].n0 + (i >> 1)) & PAIR_MASK;
      phase = (longint'(burst[b].freq[notch]) * (2 * count + (i & 1))) & PHASE_MASK;
      m = int'(((phase + 512) >> 10) & 1023);
      c = longint'(cosine_table[m]);
      s = longint'(sine_table[m]);
      y = longint'(samples[b][int'(i)]);
      rb11 += rnd(c * c, 14);
      rb12 += rnd(c * s, 14);
      rb22 += rnd(s * s, 14);
      cross1 += rnd(c * y, 3);
      cross2 += rnd(s * y, 3);
    end

    r11 = saturate(longint'(state.r11[notch]) - (longint'(state.r11[notch]) >>> lambda) + rb11, 25);
    r12 = saturate(longint'(state.r12[notch]) - (longint'(state.r12[notch]) >>> lambda) + rb12, 25);
    r22 = saturate(longint'(state.r22[notch]) - (longint'(state.r22[notch]) >>> lambda) + rb22, 25);

    delta_i = longint'(state.amp_i[notch]) - longint'(burst[b].amp_i[notch]);
    delta_q = longint'(state.amp_q[notch]) - longint'(burst[b].amp_q[notch]);
    v1 = cross1 - (rb11 * delta_i + rb12 * delta_q);
    v2 = cross2 - (rb12 * delta_i + rb22 * delta_q);
    det = r11 * r22 - r12 * r12;

    state.r11[notch] = int'(r11);
    state.r12[notch] = int'(r12);
    state.r22[notch] = int'(r22);
    if (det > 0) begin
      state.amp_i[notch] = int'(saturate(longint'(state.amp_i[notch]) + divide_round(r22 * v1 - r12 * v2, det), 14));
      state.amp_q[notch] = int'(saturate(longint'(state.amp_q[notch]) + divide_round(r11 * v2 - r12 * v1, det), 14));
    end
    return state;
  endfunction

  // Amplitude of the live group may change at the end of cycle t
  function automatic bit amplitude_free(longint t);
    longint distance;
    if (!have_strobe(0))
      return 1'b0;
    distance = t - strobe_cycle[strobe_slot(0)];
    if (distance == 4 || distance == 5)
      return 1'b1;
    if (distance < 7)
      return 1'b0;
    if (capture_frame != strobe_cycle[strobe_slot(0)])
      return 1'b1;
    return capture_closed && t >= capture_end + 2;
  endfunction

  function automatic state_t zero_state();
    state_t state;
    for (int j = 0; j < MAX_TAPS; j++)
      state.acc[j] = 0;
    for (int k = 0; k < 2; k++) begin
      state.freq[k] = 0;
      state.enable[k] = 1'b0;
      state.amp_i[k] = 0;
      state.amp_q[k] = 0;
      state.r11[k] = 0;
      state.r12[k] = 0;
      state.r22[k] = 0;
    end
    return state;
  endfunction

  function automatic int count_up(int value, int increment);
    return (value + increment > 65535) ? 65535 : value + increment;
  endfunction

  initial begin
    live = zero_state();
    for (int g = 0; g < 64; g++)
      rows[g] = '0;
    for (int b = 0; b < 2; b++)
      burst[b].state = BUFFER_FREE;
  end

  // Core reset: every core register to its reset value
  // Acknowledge a request without running it, with an error
  task automatic absorb_command();
    if (request_sync != acknowledge_toggle)
      command_error <= 1'b1;
    acknowledge_toggle <= request_sync;
  endtask

  task automatic reset_core(longint t);
    view_t empty;
    empty = view_of(zero_state());
    first_core_cycle = t + 1;
    delay_reg = 0;
    lms_enable = 1'b0;
    mu_shift = 8;
    rls_enable = 1'b0;
    lambda_shift = 3;
    select_word = 0;
    select_group = 0;
    live = zero_state();
    live_valid = 1'b0;
    live_group = 0;
    written = '0;
    for (int i = 0; i < 16; i++) begin
      held[i] = empty;
      delay_held[i] = 0;
      rx_ok[i] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        rx_sample[i][s] = 0;
        delayed[i][s] = 0;
        pair_sum[i][s] = 0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      ref_sample[i][0] = 0;
      ref_sample[i][1] = 0;
    end
    strobe_total = 0;
    stage5_valid = 1'b0;
    stage5_data = '0;
    stage6_valid = 1'b0;
    stage6_data = '0;
    stage5_clips = 0;
    stage6_clips = 0;
    for (int b = 0; b < 2; b++)
      burst[b].state = BUFFER_FREE;
    capture_buffer = NO_BUFFER;
    engine_buffer = NO_BUFFER;
    last_started_buffer = 1;
    capture_frame = NEVER;
    capture_closed = 1'b0;
    row_write_pending = 1'b0;
    dropped = 0;
    skipped = 0;
    applied = 0;
    discarded = 0;
    saturated = 0;
    absorb_command();
    exp_res_valid <= 1'b0;
    exp_res_data <= '0;
    strobe_pin <= 1'b0;
    group_pin <= '0;
  endtask

  // One core cycle t, evaluated at the edge that ends it
  task automatic run_core(longint t);
    int slot;
    longint source;
    bit accepted_now;
    bit dropped_now;
    bit switch_now;
    int switch_group;
    longint pair;
    int sums [2];
    int out_sums [2];
    bit lms_now;
    int new_acc [MAX_TAPS];
    bit skipped_now;
    bit writeback_live;
    bit writeback_rmw;
    bit command_here;
    bit command_done;
    logic [31:0] rdata;
    bit software_live;
    bit [511:0] software_mask;
    bit [511:0] software_data;
    bit row_write_start;
    int row_start_group;
    bit [511:0] row_start_data;
    int applied_now;
    int discarded_now;
    state_t writeback_state;
    bit config_write;
    bit clear_dropped;
    bit clear_skipped;
    bit clear_results;
    bit clear_saturated;
    int saturated_now;
    state_t next;

    slot = int'(t & 15);
    accepted_now = 1'b0;
    dropped_now = 1'b0;
    switch_now = 1'b0;
    switch_group = 0;
    skipped_now = 1'b0;
    writeback_live = 1'b0;
    writeback_rmw = 1'b0;
    command_done = 1'b0;
    rdata = '0;
    software_live = 1'b0;
    software_mask = '0;
    software_data = '0;
    row_write_start = 1'b0;
    row_start_group = 0;
    row_start_data = '0;
    applied_now = 0;
    discarded_now = 0;
    writeback_state = live;
    config_write = 1'b0;
    clear_dropped = 1'b0;
    clear_skipped = 1'b0;
    clear_results = 1'b0;
    clear_saturated = 1'b0;

    // Record the state held in t and accept the input pairs
    held[slot] = view_of(live);
    delay_held[slot] = delay_reg;
    rx_sample[slot][0] = extend(32'(rx_data[11:0]), 12);
    rx_sample[slot][1] = extend(32'(rx_data[23:12]), 12);
    rx_ok[slot] = rx_valid;
    ref_sample[int'(t & 255)][0] = extend(32'(ref_data[11:0]), 12);
    ref_sample[int'(t & 255)][1] = extend(32'(ref_data[23:12]), 12);

    // Read the bulk delay for receive pair t
    source = t - 7 - longint'(delay_held[int'((t - 6) & 15)]);
    delayed[slot][0] = ref_sample[int'(source & 255)][0];
    delayed[slot][1] = ref_sample[int'(source & 255)][1];

    // Sequencer sees the strobe presented in t-1
    if (strobe_pin) begin
      if (have_strobe(0) && (t - 1 - strobe_cycle[strobe_slot(0)] == 1 || t - 1 - strobe_cycle[strobe_slot(0)] == 2)) begin
        dropped_now = 1'b1;
      end else begin
        strobe_cycle[strobe_total & (STROBE_SLOTS - 1)] = t - 1;
        strobe_group[strobe_total & (STROBE_SLOTS - 1)] = int'(group_pin);
        strobe_switch[strobe_total & (STROBE_SLOTS - 1)] = !(live_valid && live_group == int'(group_pin));
        strobe_total++;
        accepted_now = 1'b1;
      end
    end

    // Load and save in s+3
    for (int age = 0; age < 3; age++)
      if (have_strobe(age) && strobe_cycle[strobe_slot(age)] == t - 3 && strobe_switch[strobe_slot(age)]) begin
        switch_now = 1'b1;
        switch_group = strobe_group[strobe_slot(age)];
      end

    // Subtract pair t-4
    pair = t - 4;
    form_sum(pair, int'((t - 6) & 15), int'((t - 3) & 15), sums[0], sums[1]);
    pair_sum[int'(pair & 15)][0] = sums[0];
    pair_sum[int'(pair & 15)][1] = sums[1];
    out_sums = sums;
    if (ideal_switch) begin
      longint frame;
      frame = frame_of(pair);
      if (frame != NEVER && pair - frame <= 5)
        form_sum(pair, int'((frame + 4) & 15), int'((frame + 4) & 15), out_sums[0], out_sums[1]);
    end

    // Residual pipeline, c+5 and c+6 to the pins in c+7. A pair's clip flags
    // are held beside stage 6 and counted at the end of c+6, as it leaves.
    exp_res_valid <= stage6_valid;
    exp_res_data <= stage6_data;
    saturated_now = stage6_clips;
    stage6_valid = stage5_valid;
    stage6_data = stage5_data;
    stage6_clips = stage5_clips;
    stage5_valid = rx_ok[int'(pair & 15)];
    stage5_clips = 0;
    if (stage5_valid) begin
      stage5_data = {14'(saturate(longint'(out_sums[1]), 14)), 14'(saturate(longint'(out_sums[0]), 14))};
      for (int s = 0; s < 2; s++)
        if (out_sums[s] > 8191 || out_sums[s] < -8192)
          stage5_clips++;
    end else begin
      stage5_data = '0;
    end

    // Record pair t-4 into its capture buffer
    for (int b = 0; b < 2; b++)
      if ((burst[b].state == BUFFER_CAPTURE || burst[b].state == BUFFER_CLOSED)
          && pair >= burst[b].first_pair && pair < burst[b].first_pair + longint'(burst[b].pairs)) begin
        samples[b][int'(2 * (pair - burst[b].first_pair))] = int'(saturate(longint'(sums[0]), 16));
        samples[b][int'(2 * (pair - burst[b].first_pair)) + 1] = int'(saturate(longint'(sums[1]), 16));
      end

    // LMS update from pair t-7
    begin
      longint update_pair;
      int update_slot;
      update_pair = t - 7;
      update_slot = int'(update_pair & 15);
      lms_now = rx_ok[update_slot] && lms_enable && live_valid
                && update_pair - first_core_cycle >= longint'(LMS_FILL_PAIRS) && !freeze_at(t);
      for (int j = 0; j < MAX_TAPS; j++)
        new_acc[j] = live.acc[j];
      if (lms_now) begin
        int sign0;
        int sign1;
        sign0 = sign_of(pair_sum[update_slot][0]);
        sign1 = sign_of(pair_sum[update_slot][1]);
        for (int j = 0; j < TAPS; j++) begin
          longint index0;
          longint index1;
          int delta;
          index0 = 2 * update_pair - longint'(j);
          index1 = 2 * update_pair + 1 - longint'(j);
          delta = sign0 * delayed[int'((index0 >>> 1) & 15)][int'(index0 & 1)]
                + sign1 * delayed[int'((index1 >>> 1) & 15)][int'(index1 & 1)];
          new_acc[j] = int'(saturate(longint'(live.acc[j]) + (longint'(delta) >>> mu_shift), 22));
        end
      end
    end

    // Capture decision in s+7
    if (have_strobe(0) && strobe_cycle[strobe_slot(0)] == t - 7) begin
      if (rls_enable && (live.enable[0] || live.enable[1]) && rx_ok[int'((t - 1) & 15)]) begin
        int chosen;
        chosen = NO_BUFFER;
        for (int i = 0; i < 2; i++) begin
          int b;
          b = (last_started_buffer + 1 + i) & 1;
          if (chosen == NO_BUFFER && burst[b].state == BUFFER_FREE)
            chosen = b;
        end
        if (chosen == NO_BUFFER) begin
          skipped_now = 1'b1;
        end else begin
          burst[chosen].state = BUFFER_CAPTURE;
          burst[chosen].group = live_group;
          burst[chosen].frame = t - 7;
          burst[chosen].decision = t;
          burst[chosen].first_pair = t - 1;
          burst[chosen].pairs = 0;
          burst[chosen].n0 = (t - 1 - first_core_cycle) & PAIR_MASK;
          for (int k = 0; k < 2; k++) begin
            burst[chosen].valid[k] = live.enable[k];
            burst[chosen].freq[k] = live.freq[k];
            burst[chosen].amp_i[k] = live.amp_i[k];
            burst[chosen].amp_q[k] = live.amp_q[k];
          end
          burst[chosen].order = burst_order++;
          last_started_buffer = chosen;
          capture_buffer = chosen;
          capture_frame = t - 7;
          capture_closed = 1'b0;
          captures++;
        end
      end
    end

    // Count pair t-1 into the open capture, or close it
    if (capture_buffer != NO_BUFFER) begin
      burst_t open;
      open = burst[capture_buffer];
      if (accepted_now || !rx_ok[int'((t - 1) & 15)]) begin
        open.last_pair = t - 2;
        open.state = BUFFER_CLOSED;
      end else begin
        open.pairs++;
        if (open.pairs == BUFFER_PAIRS) begin
          open.last_pair = t - 1;
          open.state = BUFFER_CLOSED;
        end
      end
      if (open.state == BUFFER_CLOSED) begin
        open.available = open.last_pair + 8;
        capture_closed = 1'b1;
        capture_end = open.last_pair;
      end
      burst[capture_buffer] = open;
      if (open.state == BUFFER_CLOSED)
        capture_buffer = NO_BUFFER;
    end

    // Engine takes the oldest available buffer
    if (engine_buffer == NO_BUFFER) begin
      for (int b = 0; b < 2; b++)
        if (burst[b].state == BUFFER_CLOSED && burst[b].available <= t
            && (engine_buffer == NO_BUFFER || burst[b].order < burst[engine_buffer].order))
          engine_buffer = b;
      if (engine_buffer != NO_BUFFER) begin
        burst[engine_buffer].state = BUFFER_ENGINE;
        burst[engine_buffer].taken = t;
        burst[engine_buffer].lambda = lambda_shift;
        burst[engine_buffer].pending = t + longint'(ENGINE_CYCLES);
      end
    end

    // Write-back cycle
    if (engine_buffer != NO_BUFFER && t >= burst[engine_buffer].pending
        && (burst[engine_buffer].valid[0] || burst[engine_buffer].valid[1])) begin
      if (live_valid && live_group == burst[engine_buffer].group) begin
        if (!sequencer_busy(t) && amplitude_free(t))
          writeback_live = 1'b1;
      end else if (!sequencer_busy(t) && !row_write_pending) begin
        writeback_rmw = 1'b1;
      end
    end

    // APB command in the core
    if (init_sync)
      absorb_command();
    command_here = !init_sync && (request_sync != acknowledge_toggle);
    if (command_here) begin
      if (command_address == ADDR_ROW_DATA || (command_address == ADDR_NOTCH_CTRL && command_write)) begin
        int group;
        bit group_live;
        group = (command_address == ADDR_NOTCH_CTRL) ? int'(command_wdata[29:24]) : select_group;
        group_live = live_valid && live_group == group;
        if (!sequencer_busy(t) && (group_live || (!row_write_pending && !writeback_rmw))) begin
          bit [511:0] current;
          bit touched [2];
          command_done = 1'b1;
          current = group_live ? pack_state(live) : (written[group] ? rows[group] : '0);
          if (!command_write) begin
            rdata = current[32 * select_word +: 32];
          end else begin
            bit [511:0] mask;
            bit [511:0] data;
            if (command_address == ADDR_NOTCH_CTRL) begin
              int notch;
              notch = int'(command_wdata[21]);
              mask = notch_bits[notch];
              data = '0;
              data[notch_base(notch) +: 20] = command_wdata[19:0];
              data[ENABLE_BIT0 + notch] = command_wdata[20];
            end else begin
              mask = {480'b0, 32'hFFFF_FFFF} << (32 * select_word);
              data = {480'b0, command_wdata} << (32 * select_word);
            end
            mask = mask & present_bits;
            for (int k = 0; k < 2; k++)
              touched[k] = (mask & notch_bits[k]) != '0;
            if (group_live) begin
              software_live = 1'b1;
              software_mask = mask;
              software_data = data & mask;
            end else begin
              row_write_start = 1'b1;
              row_start_group = group;
              row_start_data = (current & ~mask) | (data & mask);
            end

            // Discard the results in flight for the notches written
            for (int b = 0; b < 2; b++)
              if (burst[b].state != BUFFER_FREE && burst[b].group == group)
                for (int k = 0; k < 2; k++)
                  if (touched[k] && burst[b].valid[k]) begin
                    burst[b].valid[k] = 1'b0;
                    discarded_now++;
                  end
          end
        end
      end else begin
        command_done = 1'b1;
        config_write = command_write;
        case (command_address)
          ADDR_DELAY: rdata = 32'(delay_reg);
          ADDR_LMS_CTRL: rdata = 32'((mu_shift << 4) | int'(lms_enable));
          ADDR_RLS_CTRL: rdata = 32'((lambda_shift << 4) | int'(rls_enable));
          ADDR_ROW_SEL: rdata = 32'((select_group << 8) | select_word);
          ADDR_LIVE: rdata = 32'((int'(live_valid) << 8) | live_group);
          ADDR_DROPPED: rdata = 32'(dropped);
          ADDR_SKIPPED: rdata = 32'(skipped);
          ADDR_RESULTS: rdata = 32'((discarded << 16) | applied);
          ADDR_WRITTEN0: rdata = written[31:0];
          ADDR_WRITTEN1: rdata = written[63:32];
          ADDR_SATURATED: rdata = 32'(saturated);
          default: rdata = '0;
        endcase
        if (command_write) begin
          clear_dropped = command_address == ADDR_DROPPED;
          clear_skipped = command_address == ADDR_SKIPPED;
          clear_results = command_address == ADDR_RESULTS;
          clear_saturated = command_address == ADDR_SATURATED;
        end
      end
      if (command_done) begin
        acknowledge_toggle <= request_sync;
        command_error <= 1'b0;
        command_rdata <= command_write ? '0 : rdata;
      end
    end

    // Apply or drop the engine result
    if (writeback_live || writeback_rmw) begin
      int b;
      b = engine_buffer;
      if (burst[b].valid[0] || burst[b].valid[1]) begin
        writeback_state = writeback_live ? live
                        : (written[burst[b].group] ? unpack_state(rows[burst[b].group]) : zero_state());
        for (int k = 0; k < 2; k++)
          if (burst[b].valid[k]) begin
            writeback_state = apply_result(writeback_state, b, k, burst[b].lambda);
            applied_now++;
          end
        if (writeback_rmw) begin
          row_write_start = 1'b1;
          row_start_group = burst[b].group;
          row_start_data = pack_state(writeback_state);
        end
        writebacks++;
      end else begin
        writeback_live = 1'b0;
      end
      burst[b].state = BUFFER_FREE;
      engine_buffer = NO_BUFFER;
    end else if (engine_buffer != NO_BUFFER && t >= burst[engine_buffer].pending
                 && !burst[engine_buffer].valid[0] && !burst[engine_buffer].valid[1]) begin
      burst[engine_buffer].state = BUFFER_FREE;
      engine_buffer = NO_BUFFER;
    end

    // Live state at the end of t
    next = live;
    for (int j = 0; j < MAX_TAPS; j++)
      next.acc[j] = new_acc[j];
    if (writeback_live)
      for (int k = 0; k < 2; k++) begin
        next.amp_i[k] = writeback_state.amp_i[k];
        next.amp_q[k] = writeback_state.amp_q[k];
        next.r11[k] = writeback_state.r11[k];
        next.r12[k] = writeback_state.r12[k];
        next.r22[k] = writeback_state.r22[k];
      end
    if (software_live)
      next = unpack_state((pack_state(next) & ~software_mask) | software_data);
    if (switch_now) begin
      if (live_valid) begin
        rows[live_group] = pack_state(live);
        written[live_group] = 1'b1;
      end
      next = written[switch_group] ? unpack_state(rows[switch_group]) : zero_state();
      live_group = switch_group;
      live_valid = 1'b1;
    end
    live = next;

    // Row writes of read-modify-writes
    if (row_write_pending) begin
      rows[row_write_group] = row_write_data & present_bits;
      written[row_write_group] = 1'b1;
    end
    row_write_pending = row_write_start;
    row_write_group = row_start_group;
    row_write_data = row_start_data;

    // Counters and configuration
    dropped = clear_dropped ? 0 : count_up(dropped, int'(dropped_now));
    skipped = clear_skipped ? 0 : count_up(skipped, int'(skipped_now));
    applied = clear_results ? 0 : count_up(applied, applied_now);
    discarded = clear_results ? 0 : count_up(discarded, discarded_now);
    saturated = clear_saturated ? 0 : count_up(saturated, saturated_now);
    if (config_write)
      case (command_address)
        ADDR_DELAY: delay_reg = int'(command_wdata[6:0]);
        ADDR_LMS_CTRL: begin
          lms_enable = command_wdata[0];
          mu_shift = int'(command_wdata[7:4]);
        end
        ADDR_RLS_CTRL: begin
          rls_enable = command_wdata[0];
          lambda_shift = int'(command_wdata[6:4]);
        end
        ADDR_ROW_SEL: begin
          select_word = int'(command_wdata[3:0]);
          select_group = int'(command_wdata[13:8]);
        end
        default: ;
      endcase

    // Pin registers for the next cycle
    strobe_pin <= frame_strobe;
    group_pin <= frame_group;
  endtask

  // Core clock
  always @(posedge clk) begin
    rst_meta <= rst_n;
    rst_sync <= rst_meta;
    init_meta <= apb_init;
    init_sync <= init_meta;
    request_meta <= request_toggle;
    request_sync <= request_meta;

    if (!rst_sync)
      reset_core(cycle);
    else
      run_core(cycle);

    cycle <= cycle + 1;
    view_have_strobe <= have_strobe(0);
    view_last_strobe <= have_strobe(0) ? strobe_cycle[strobe_slot(0)] : NEVER;
    core_in_reset <= !rst_meta;
    live_valid_view <= live_valid;
    live_group_view <= 6'(live_group);
    dropped_view <= 16'(dropped);
    skipped_view <= 16'(skipped);
    applied_view <= 16'(applied);
    discarded_view <= 16'(discarded);
    written_view <= written;
    captures_view <= 32'(captures);
    writebacks_view <= 32'(writebacks);
  end

  // Frame position of the pair presented in this cycle
  always_comb begin
    bit pin_accepted;
    bit now_accepted;
    longint distance;
    pin_accepted = strobe_pin && rst_sync
                   && !(view_have_strobe && (cycle - view_last_strobe == 2 || cycle - view_last_strobe == 3));
    now_accepted = frame_strobe && rst_sync && rst_meta && !pin_accepted
                   && !(view_have_strobe && cycle - view_last_strobe == 2);
    distance = cycle - view_last_strobe;
    strobe_accepted = now_accepted;
    if (!rst_sync)
      frame_pair_index = '1;
    else if (now_accepted)
      frame_pair_index = 32'd0;
    else if (pin_accepted)
      frame_pair_index = 32'd1;
    else if (view_have_strobe)
      frame_pair_index = (distance >= 64'hFFFF_FFFE) ? 32'hFFFF_FFFE : 32'(distance);
    else
      frame_pair_index = '1;
  end

  // APB unit
  task automatic respond(bit error, logic [31:0] data);
    resp_valid <= 1'b1;
    resp_slverr <= error;
    resp_rdata <= error ? '0 : data;
    responses++;
    resp_count <= 32'(responses);
  endtask

  initial begin
    resp_valid = 1'b0;
    resp_rdata = '0;
    resp_slverr = 1'b0;
    resp_count = '0;
    exp_res_valid = 1'b0;
    exp_res_data = '0;
    core_in_reset = 1'b1;
  end

  always @(posedge pclk) begin
    bit access;
    bit apb_reset;
    bit core_reset_seen;
    bit outstanding;
    bit idle;
    bit core_access;
    bit aligned;
    bit core_hit;
    bit local_hit;
    preset_meta_apb <= presetn === 1'b1;
    preset_sync_apb <= presetn === 1'b1 && preset_meta_apb;
    core_meta_apb <= rst_n;
    core_sync_apb <= core_meta_apb;
    ack_meta <= acknowledge_toggle;
    ack_sync <= ack_meta;
    access = psel && penable;
    // The APB unit is in reset at any edge that samples presetn low, and for two edges after it is first sampled high
    apb_reset = !preset_sync_apb || presetn !== 1'b1;
    core_reset_seen = !core_sync_apb;
    outstanding = request_toggle != ack_sync;
    idle = !waiting && !answered;
    resp_valid <= 1'b0;

    // Clear the request toggle only in a reset of both sides, a cycle after telling the core
    apb_init <= apb_reset && core_reset_seen;
    if (apb_reset && core_reset_seen && apb_init)
      request_toggle <= 1'b0;

    // Decode the address
    aligned = paddr[1:0] == 2'b00;
    local_hit = paddr == ADDR_ID || paddr == ADDR_STATUS;
    case (paddr)
      ADDR_DELAY, ADDR_LMS_CTRL, ADDR_RLS_CTRL, ADDR_NOTCH_CTRL, ADDR_ROW_SEL, ADDR_ROW_DATA,
      ADDR_LIVE, ADDR_DROPPED, ADDR_SKIPPED, ADDR_RESULTS, ADDR_WRITTEN0, ADDR_WRITTEN1,
      ADDR_SATURATED: core_hit = 1'b1;
      default: core_hit = 1'b0;
    endcase
    core_access = aligned && core_hit && !core_reset_seen;

    if (apb_reset) begin
      waiting = 1'b0;
      answered = 1'b0;
    end else begin
      // Answer a finished core access while the bus still holds it
      if (answered && access && presetn === 1'b1)
        respond(answered_error, answered_data);
      answered = 1'b0;

      // End the core access in progress; a transfer that the master dropped ends it without an answer, and a core
      // reset seen wins over its acknowledge
      if (waiting && !access) begin
        waiting = 1'b0;
      end else if (waiting && core_reset_seen) begin
        waiting = 1'b0;
        answered = 1'b1;
        answered_error = 1'b1;
        answered_data = '0;
      end else if (waiting && !outstanding) begin
        waiting = 1'b0;
        answered = 1'b1;
        answered_error = command_error;
        answered_data = command_write ? '0 : command_rdata;
      end

      // Serve a transfer in its access phase; a transfer held through the reset counts from the cycle after it
      if (access && idle && !core_access && presetn === 1'b1) begin
        if (!aligned || !(local_hit || core_hit) || core_hit)
          respond(1'b1, '0);
        else if (paddr == ADDR_ID)
          respond(1'b0, pwrite ? '0 : BLOCK_ID);
        else
          respond(1'b0, pwrite ? '0 : {31'b0, core_reset_seen});
      end

      // Hand a core access over, unless the command of a cut transfer is still outstanding
      if (access && idle && core_access && !outstanding && !apb_init) begin
        request_toggle <= !request_toggle;
        command_write <= pwrite;
        command_address <= paddr;
        command_wdata <= pwdata;
        waiting = 1'b1;
      end
    end
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
