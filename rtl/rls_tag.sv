// Capture buffer tag

module rls_tag (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // Capture decision
  input  logic               load,
  input  logic [5:0]         live_group,
  input  logic [18:0]        load_first_pair,
  input  logic [1:0]         load_enable,
  input  logic [1:0][19:0]   load_frequency,
  input  logic [1:0][27:0]   load_amplitude,
  input  logic [1:0][74:0]   load_correlation,

  // Capture close
  input  logic               close,
  input  logic [9:0]         close_pairs,

  // Buffer holds a burst (decision to release), and has not been taken by the engine
  input  logic               active,
  input  logic               waiting,

  // Software write to a notch
  input  logic               invalidate,
  input  logic [5:0]         invalidate_group,
  input  logic [1:0]         invalidate_notch,

  // Engine result applied to a group
  input  logic               apply,
  input  logic [5:0]         apply_group,
  input  logic [1:0]         apply_notch,
  input  logic [1:0][27:0]   apply_amplitude,
  input  logic [1:0][74:0]   apply_correlation,

  output logic [5:0]         group_next,
  output logic [18:0]        first_pair,
  output logic [9:0]         pairs,
  output logic [1:0]         valid_next,
  output logic [1:0]         discarded,
  output logic [1:0][19:0]   frequency,
  output logic [1:0][27:0]   capture_amplitude,
  output logic [1:0][27:0]   amplitude,
  output logic [1:0][74:0]   correlation
);

  logic [5:0] group;
  logic [1:0] valid;
  logic [1:0] valid_now;
  logic       load_hit;
  logic       invalidate_hit;
  logic [1:0] cleared;
  logic [1:0] apply_hit;
  logic       decision_clk;
  logic       close_clk;
  logic [1:0] notch_clk;

  // Discard the notch results that a software write touches
  assign load_hit = invalidate && invalidate_group == live_group;
  assign invalidate_hit = invalidate && active && invalidate_group == group;
  assign cleared = valid & invalidate_notch & {2{invalidate_hit}};
  assign valid_now = valid & ~cleared;
  assign discarded = load ? load_enable & invalidate_notch & {2{load_hit}} : cleared;

  always_comb begin
    if (core_reset) begin
      valid_next = '0;
    end else if (load) begin
      valid_next = load_enable & ~(invalidate_notch & {2{load_hit}});
    end else begin
      valid_next = valid_now;
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  // Take a result of the engine for this group that lands after the decision
  assign apply_hit = apply_notch & {2{apply && waiting && apply_group == group}};

  // Clock each field group only in the cycle that loads it
  clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  clock_gate u_close_gate (
    .clk     (clk),
    .enable  (close),
    .scan_en (scan_en),
    .gclk    (close_clk)
  );

  assign group_next = load ? live_group : group;

  always_ff @(posedge decision_clk) begin
    group <= live_group;
    first_pair <= load_first_pair;
    frequency <= load_frequency;
    capture_amplitude <= load_amplitude;
  end

  always_ff @(posedge close_clk) begin
    pairs <= close_pairs;
  end

  // Amplitude and R come from the live state at the decision, or from a later result
  for (genvar notch = 0; notch < 2; notch++) begin : g_notch
    logic [27:0] amplitude_q;
    logic [74:0] correlation_q;

    clock_gate u_notch_gate (
      .clk     (clk),
      .enable  (load || apply_hit[notch]),
      .scan_en (scan_en),
      .gclk    (notch_clk[notch])
    );

    always_ff @(posedge notch_clk[notch]) begin
      amplitude_q <= load ? load_amplitude[notch] : apply_amplitude[notch];
      correlation_q <= load ? load_correlation[notch] : apply_correlation[notch];
    end

    assign amplitude[notch] = amplitude_q;
    assign correlation[notch] = correlation_q;
  end

endmodule
