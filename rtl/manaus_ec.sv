// Manaus-EC top level
module manaus_ec #(
  parameter int TAPS_PER_PHASE = manaus_ec_pkg::TAPS_PER_PHASE_DEFAULT
) (
  // Receive, reference and frame
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [23:0] ref_data,
  input  logic        frame_strobe,
  input  logic [5:0]  frame_group,

  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Residual
  output logic        res_valid,
  output logic [27:0] res_data,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan insertion connects scan_in after synthesis, so it has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import manaus_ec_pkg::*;

  logic                       core_running;
  logic                       core_reset;
  logic                       apb_running;
  logic                       apb_reset;

  logic [PAIR_COUNT_BITS-1:0] pair_count;
  logic                       lms_filled;
  logic                       frame_start;
  logic                       live_valid;
  logic [GROUP_BITS-1:0]      live_group;
  logic [3:0]                 freeze;
  logic [7:0]                 load_enable;
  logic [ROW_BITS-1:0]        load_data;
  logic [ROW_BITS-1:0]        state_write_mask;
  logic [ROW_BITS-1:0]        state_write_data;
  logic [ROW_BITS-1:0]        state_q;
  logic [TAP_FIELD_BITS-1:0]  state_taps;
  logic [NOTCH_FIELD_BITS:0]  notch0_state;
  logic [NOTCH_FIELD_BITS:0]  notch1_state;

  logic [6:0]                 cfg_delay;
  logic                       cfg_lms_enable;
  logic [3:0]                 cfg_mu_shift_next;
  logic                       cfg_rls_enable;
  logic [2:0]                 cfg_lambda_shift;

  logic [15:0]                dropped_count;
  logic [15:0]                skipped_count;
  logic [15:0]                results_applied;
  logic [15:0]                results_discarded;
  logic [GROUPS-1:0]          written_flags;
  logic                       clear_dropped;
  logic                       clear_saturated;
  logic [15:0]                saturated_count;
  logic                       clear_skipped;
  logic                       clear_results;

  logic                       sw_valid;
  logic                       sw_write;
  logic                       sw_notch_ctrl;
  logic [GROUP_BITS-1:0]      sw_group;
  logic [3:0]                 sw_word;
  logic [31:0]                sw_wdata;
  logic                       sw_done;
  logic [31:0]                sw_rdata;
  logic                       sw_invalidate;
  logic [GROUP_BITS-1:0]      sw_invalidate_group;
  logic [1:0]                 sw_invalidate_notch;

  logic                       wb_pending;
  logic [GROUP_BITS-1:0]      wb_group;
  logic [1:0]                 wb_valid;
  logic [WB_AMP_BITS-1:0]     wb_a0;
  logic [WB_R_BITS-1:0]       wb_r0;
  logic [WB_AMP_BITS-1:0]     wb_a1;
  logic [WB_R_BITS-1:0]       wb_r1;
  logic                       amp_lock;
  logic                       wb_done;

  logic [23:0]                delay_pair;
  logic [18:0]                echo_estimate0;
  logic [18:0]                echo_estimate1;
  logic [15:0]                notch0_estimate0;
  logic [15:0]                notch0_estimate1;
  logic [15:0]                notch1_estimate0;
  logic [15:0]                notch1_estimate1;
  logic [1:0]                 err_sign;
  logic [1:0]                 err_nonzero;
  logic                       err_valid;
  logic [15:0]                capture_sample0;
  logic [15:0]                capture_sample1;
  logic                       capture_valid;
  logic                       rx_pin_valid;

  // Synchronize the resets
  synchronizer u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_running)
  );

  reset_synchronizer u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .q       (apb_running)
  );

  assign core_reset = ~core_running;
  assign apb_reset = ~apb_running;

  // Assemble the live state in the row layout
  assign state_q[TAP_FIELD_BITS-1:0] = state_taps;
  assign state_q[NOTCH_BASE0 +: NOTCH_FIELD_BITS] = notch0_state[NOTCH_FIELD_BITS-1:0];
  assign state_q[NOTCH_BASE1 +: NOTCH_FIELD_BITS] = notch1_state[NOTCH_FIELD_BITS-1:0];
  assign state_q[ENABLE_BIT0] = notch0_state[NOTCH_FIELD_BITS];
  assign state_q[ENABLE_BIT1] = notch1_state[NOTCH_FIELD_BITS];

  apb_regs u_apb (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .presetn           (presetn),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .core_reset        (core_reset),
    .rst_n             (rst_n),
    .cfg_delay         (cfg_delay),
    .cfg_lms_enable    (cfg_lms_enable),
    .cfg_mu_shift_next (cfg_mu_shift_next),
    .cfg_rls_enable    (cfg_rls_enable),
    .cfg_lambda_shift  (cfg_lambda_shift),
    .live_valid        (live_valid),
    .live_group        (live_group),
    .dropped_count     (dropped_count),
    .skipped_count     (skipped_count),
    .results_applied   (results_applied),
    .results_discarded (results_discarded),
    .written_flags     (written_flags),
    .saturated_count   (saturated_count),
    .clear_dropped     (clear_dropped),
    .clear_skipped     (clear_skipped),
    .clear_results     (clear_results),
    .clear_saturated   (clear_saturated),
    .sw_valid          (sw_valid),
    .sw_write          (sw_write),
    .sw_notch_ctrl     (sw_notch_ctrl),
    .sw_group          (sw_group),
    .sw_word           (sw_word),
    .sw_wdata          (sw_wdata),
    .sw_done           (sw_done),
    .sw_rdata          (sw_rdata)
  );

  context_store #(
    .TAPS_PER_PHASE (TAPS_PER_PHASE)
  ) u_context (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .frame_strobe        (frame_strobe),
    .frame_group         (frame_group),
    .pair_count          (pair_count),
    .lms_filled          (lms_filled),
    .frame_start         (frame_start),
    .live_valid          (live_valid),
    .live_group          (live_group),
    .freeze              (freeze),
    .load_enable         (load_enable),
    .state_q             (state_q),
    .load_data           (load_data),
    .state_write_mask    (state_write_mask),
    .state_write_data    (state_write_data),
    .sw_valid            (sw_valid),
    .sw_write            (sw_write),
    .sw_notch_ctrl       (sw_notch_ctrl),
    .sw_group            (sw_group),
    .sw_word             (sw_word),
    .sw_wdata            (sw_wdata),
    .sw_done             (sw_done),
    .sw_rdata            (sw_rdata),
    .sw_invalidate       (sw_invalidate),
    .sw_invalidate_group (sw_invalidate_group),
    .sw_invalidate_notch (sw_invalidate_notch),
    .wb_pending          (wb_pending),
    .wb_group            (wb_group),
    .wb_valid            (wb_valid),
    .wb_a0               (wb_a0),
    .wb_r0               (wb_r0),
    .wb_a1               (wb_a1),
    .wb_r1               (wb_r1),
    .amp_lock            (amp_lock),
    .wb_done             (wb_done),
    .clear_dropped       (clear_dropped),
    .dropped_count       (dropped_count),
    .written_flags       (written_flags)
  );

  delay_line u_delay (
    .clk        (clk),
    .core_reset (core_reset),
    .test_mode  (test_mode),
    .ref_data   (ref_data),
    .cfg_delay  (cfg_delay),
    .delay_pair (delay_pair)
  );

  echo_canceller #(
    .TAPS_PER_PHASE (TAPS_PER_PHASE)
  ) u_echo (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .delay_pair       (delay_pair),
    .err_sign         (err_sign),
    .err_nonzero      (err_nonzero),
    .err_valid        (err_valid),
    .cfg_lms_enable   (cfg_lms_enable),
    .cfg_mu_shift_next (cfg_mu_shift_next),
    .live_valid       (live_valid),
    .lms_filled       (lms_filled),
    .freeze           (freeze),
    .load_enable      (load_enable[3:0]),
    .load_data        (load_data),
    .state_write_mask (state_write_mask),
    .state_write_data (state_write_data),
    .state_taps       (state_taps),
    .echo_estimate0   (echo_estimate0),
    .echo_estimate1   (echo_estimate1)
  );

  notch #(
    .NOTCH (0)
  ) u_notch0 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .pair_count       (pair_count),
    .load_enable      (load_enable[5:4]),
    .load_data        (load_data),
    .state_write_mask (state_write_mask),
    .state_write_data (state_write_data),
    .notch_state      (notch0_state),
    .estimate0        (notch0_estimate0),
    .estimate1        (notch0_estimate1)
  );

  notch #(
    .NOTCH (1)
  ) u_notch1 (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .pair_count       (pair_count),
    .load_enable      (load_enable[7:6]),
    .load_data        (load_data),
    .state_write_mask (state_write_mask),
    .state_write_data (state_write_data),
    .notch_state      (notch1_state),
    .estimate0        (notch1_estimate0),
    .estimate1        (notch1_estimate1)
  );

  residual u_residual (
    .clk              (clk),
    .core_reset       (core_reset),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .echo_estimate0   (echo_estimate0),
    .echo_estimate1   (echo_estimate1),
    .notch0_estimate0 (notch0_estimate0),
    .notch0_estimate1 (notch0_estimate1),
    .notch1_estimate0 (notch1_estimate0),
    .notch1_estimate1 (notch1_estimate1),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .err_sign         (err_sign),
    .err_nonzero      (err_nonzero),
    .err_valid        (err_valid),
    .capture_sample0  (capture_sample0),
    .capture_sample1  (capture_sample1),
    .capture_valid    (capture_valid),
    .clear_saturated  (clear_saturated),
    .saturated_count  (saturated_count)
  );

  // Copy the receive valid pin register for the capture decision
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_pin_valid <= 1'b0;
    end else begin
      rx_pin_valid <= rx_valid;
    end
  end

  rls_engine u_rls (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .pair_count          (pair_count),
    .frame_start         (frame_start),
    .live_valid          (live_valid),
    .live_group          (live_group),
    .state_q             (state_q),
    .rx_pin_valid        (rx_pin_valid),
    .capture_sample0     (capture_sample0),
    .capture_sample1     (capture_sample1),
    .capture_valid       (capture_valid),
    .cfg_rls_enable      (cfg_rls_enable),
    .cfg_lambda_shift    (cfg_lambda_shift),
    .sw_invalidate       (sw_invalidate),
    .sw_invalidate_group (sw_invalidate_group),
    .sw_invalidate_notch (sw_invalidate_notch),
    .wb_pending          (wb_pending),
    .wb_group            (wb_group),
    .wb_valid            (wb_valid),
    .wb_a0               (wb_a0),
    .wb_r0               (wb_r0),
    .wb_a1               (wb_a1),
    .wb_r1               (wb_r1),
    .amp_lock            (amp_lock),
    .wb_done             (wb_done),
    .clear_skipped       (clear_skipped),
    .skipped_count       (skipped_count),
    .clear_results       (clear_results),
    .results_applied     (results_applied),
    .results_discarded   (results_discarded)
  );

  // Hold the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
