// Capture and least-squares engine

module rls_engine (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         scan_en,

  // Frame and live state
  input  logic [18:0]  pair_count,
  input  logic         frame_start,
  input  logic         live_valid,
  input  logic [5:0]   live_group,
  input  logic [511:0] state_q,
  input  logic         cfg_rls_enable,
  input  logic [2:0]   cfg_lambda_shift,

  // Receive valid in the pin register, and the residual stream
  input  logic         rx_pin_valid,
  input  logic [15:0]  capture_sample0,
  input  logic [15:0]  capture_sample1,
  input  logic         capture_valid,

  // Software writes to notch fields
  input  logic         sw_invalidate,
  input  logic [5:0]   sw_invalidate_group,
  input  logic [1:0]   sw_invalidate_notch,

  // Write-back
  output logic         wb_pending,
  output logic [5:0]   wb_group,
  output logic [1:0]   wb_valid,
  output logic [27:0]  wb_a0,
  output logic [74:0]  wb_r0,
  output logic [27:0]  wb_a1,
  output logic [74:0]  wb_r1,
  input  logic         wb_done,
  output logic         amp_lock,

  // Counters
  input  logic         clear_skipped,
  input  logic         clear_results,
  output logic [15:0]  skipped_count,
  output logic [15:0]  results_applied,
  output logic [15:0]  results_discarded
);

  import manaus_ec_pkg::*;

  localparam int ENGINE_CYCLES = 640;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_CAPTURE,
    BUFFER_READY,
    BUFFER_HELD
  } buffer_state_t;

  typedef enum logic [2:0] {
    NOTCH_PASS_WAIT,
    NOTCH_PASS,
    NOTCH_SOLVE_WAIT,
    NOTCH_SOLVE,
    NOTCH_FINISHED
  } notch_state_t;

  buffer_state_t buffer_state_q [2];
  buffer_state_t buffer_state_next [2];
  logic [1:0]    buffer_free;
  logic [1:0]    buffer_ready;

  // Live notch fields
  logic [1:0]       live_enable;
  logic [1:0][19:0] live_frequency;
  logic [1:0][27:0] live_amplitude;
  logic [1:0][74:0] live_correlation;

  // Capture
  logic        capture_start;
  logic        capture_skip;
  logic        capture_buffer;
  logic        last_started;
  logic        capture_close;
  logic        close_buffer;
  logic [9:0]  close_pairs;
  logic [1:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  // Tags
  logic [5:0]       tag_group_next [2];
  logic [18:0]      tag_first_pair [2];
  logic [9:0]       tag_pairs [2];
  logic [1:0]       tag_valid_next [2];
  logic [1:0]       tag_discarded [2];
  logic [1:0][19:0] tag_frequency [2];
  logic [1:0][27:0] tag_capture_amplitude [2];
  logic [1:0][27:0] tag_amplitude [2];
  logic [1:0][74:0] tag_correlation [2];

  // Job
  logic          job_active_q;
  logic          held_q;
  (* keep *) logic [1:0] held_field_q;
  logic [1:0][74:0] held_correlation;
  (* keep *) logic held_amplitude_q;
  (* keep *) logic held_pass_q;
  (* keep *) logic held_pairs_q;
  (* keep *) logic held_data_q;
  logic          held_next;
  logic          job_active_next;
  logic [5:0]    held_group_q;
  logic [1:0]    held_valid_q;
  logic [1:0]    held_valid_now;
  logic          held_active_q;
  logic          held_hit;
  logic [9:0]    job_count_q;
  logic          pending_time_q;
  notch_state_t  notch_state_q [2];
  logic          all_finished;
  logic          take;
  logic          take_buffer;
  logic          release_now;
  logic [2:0]    job_lambda_q;
  logic          pass_start;
  logic          pass_notch;
  logic          pass_skip;
  logic          solve_start;
  logic          solve_notch;

  // Accumulator and solver
  logic          accumulator_ready;
  logic          accumulator_setup;
  logic          accumulator_done;
  logic          accumulator_done_notch;
  logic          phase_issue;
  logic [1:0]    phase_lane;
  logic [19:0]   phase_frequency;
  logic [19:0]   phase_count;
  logic          phase_valid;
  logic [1:0]    phase_result_lane;
  logic [19:0]   phase_result;
  logic          read_enable;
  logic [7:0]    read_address;
  logic [63:0]   buffer_data [2];
  logic signed [1:0][19:0] cosine_square_sum;
  logic signed [1:0][19:0] cross_sum;
  logic [1:0][10:0]        excess_count;
  logic signed [1:0][34:0] cosine_data_sum;
  logic signed [1:0][34:0] sine_data_sum;
  logic          solver_busy;
  logic          solver_done;
  logic [1:0][74:0] new_correlation;
  logic [1:0][27:0] new_amplitude;

  // Counters
  logic [2:0]    discard_total;
  logic [2:0]    discard_total_q;
  logic [1:0]    applied_total;

  // Split the live notch fields out of the state vector
  assign live_enable = {state_q[ENABLE_BIT1], state_q[ENABLE_BIT0]};
  assign live_frequency[0] = state_q[NOTCH_BASE0+FREQ_OFFSET +: FREQ_BITS];
  assign live_frequency[1] = state_q[NOTCH_BASE1+FREQ_OFFSET +: FREQ_BITS];
  assign live_amplitude[0] = state_q[NOTCH_BASE0+AMP_I_OFFSET +: WB_AMP_BITS];
  assign live_amplitude[1] = state_q[NOTCH_BASE1+AMP_I_OFFSET +: WB_AMP_BITS];
  assign live_correlation[0] = state_q[NOTCH_BASE0+R11_OFFSET +: WB_R_BITS];
  assign live_correlation[1] = state_q[NOTCH_BASE1+R11_OFFSET +: WB_R_BITS];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer_flags
    assign buffer_free[buffer] = buffer_state_q[buffer] == BUFFER_FREE;
    assign buffer_ready[buffer] = buffer_state_q[buffer] == BUFFER_READY;
  end

  rls_capture u_capture (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .rx_pin_valid    (rx_pin_valid),
    .live_valid      (live_valid),
    .rls_enable      (cfg_rls_enable),
    .notch_enable    (live_enable),
    .buffer_free     (buffer_free),
    .capture_sample0 (capture_sample0),
    .capture_sample1 (capture_sample1),
    .capture_valid   (capture_valid),
    .start           (capture_start),
    .skip            (capture_skip),
    .start_buffer    (capture_buffer),
    .last_started    (last_started),
    .amp_lock        (amp_lock),
    .close           (capture_close),
    .close_buffer    (close_buffer),
    .close_pairs     (close_pairs),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // Tags, loaded at the decision with the live notch fields; n0 is the pair count of pair 6, one cycle back
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_tag
    logic other_waiting;
    assign other_waiting = buffer_state_q[buffer] == BUFFER_CAPTURE || buffer_state_q[buffer] == BUFFER_READY;

    rls_tag u_tag (
      .clk               (clk),
      .core_reset        (core_reset),
      .scan_en           (scan_en),
      .load              (capture_start && capture_buffer == 1'(buffer)),
      .live_group        (live_group),
      .load_first_pair   (pair_count - 19'd1),
      .load_enable       (live_enable),
      .load_frequency    (live_frequency),
      .load_amplitude    (live_amplitude),
      .load_correlation  (live_correlation),
      .close             (capture_close && close_buffer == 1'(buffer)),
      .close_pairs       (close_pairs),
      .active            (buffer_state_q[buffer] != BUFFER_FREE),
      .waiting           (other_waiting),
      .invalidate        (sw_invalidate),
      .invalidate_group  (sw_invalidate_group),
      .invalidate_notch  (sw_invalidate_notch),
      .apply             (wb_done),
      .apply_group       (wb_group),
      .apply_notch       (wb_valid),
      .apply_amplitude   (new_amplitude),
      .apply_correlation (new_correlation),
      .group_next        (tag_group_next[buffer]),
      .first_pair        (tag_first_pair[buffer]),
      .pairs             (tag_pairs[buffer]),
      .valid_next        (tag_valid_next[buffer]),
      .discarded         (tag_discarded[buffer]),
      .frequency         (tag_frequency[buffer]),
      .capture_amplitude (tag_capture_amplitude[buffer]),
      .amplitude         (tag_amplitude[buffer]),
      .correlation       (tag_correlation[buffer])
    );
  end

  // Take the oldest available buffer when no result is held; copies of the held buffer share out the load
  // of the tag and read data selects
  assign take = !job_active_q && buffer_ready != 2'b00;
  assign take_buffer = buffer_ready == 2'b11 ? !last_started : buffer_ready[1];

  // Result pending from T + 640; released after the write-back, or at once if no notch result remains
  assign all_finished = notch_state_q[0] == NOTCH_FINISHED && notch_state_q[1] == NOTCH_FINISHED;
  assign wb_pending = job_active_q && pending_time_q && all_finished && held_valid_q != 2'b00;
  assign release_now = job_active_q && (wb_done || (pending_time_q && held_valid_now == 2'b00));

  // Buffer states
  always_comb begin
    buffer_state_next[0] = buffer_state_q[0];
    buffer_state_next[1] = buffer_state_q[1];
    if (capture_start) begin
      buffer_state_next[capture_buffer] = BUFFER_CAPTURE;
    end
    if (capture_close) begin
      buffer_state_next[close_buffer] = BUFFER_READY;
    end
    if (take) begin
      buffer_state_next[take_buffer] = BUFFER_HELD;
    end
    if (release_now) begin
      buffer_state_next[held_q] = BUFFER_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_state_q[0] <= BUFFER_FREE;
      buffer_state_q[1] <= BUFFER_FREE;
    end else begin
      buffer_state_q[0] <= buffer_state_next[0];
      buffer_state_q[1] <= buffer_state_next[1];
    end
  end

  // Hold the tag fields of the held buffer in registers, loaded from their next values, so that the
  // write-back request leaves the engine without the buffer select
  assign held_next = core_reset ? 1'b0 : take ? take_buffer : held_q;
  assign job_active_next = core_reset ? 1'b0 : take ? 1'b1 : release_now ? 1'b0 : job_active_q;

  always_ff @(posedge clk) begin
    held_group_q <= tag_group_next[held_next];
    held_valid_q <= job_active_next ? tag_valid_next[held_next] : 2'b00;
    held_active_q <= !core_reset && buffer_state_next[held_next] != BUFFER_FREE;
  end

  // Flag the pending time as the count steps from 639 to 640; it holds until the next take
  always_ff @(posedge clk) begin
    if (core_reset || take) begin
      pending_time_q <= 1'b0;
    end else if (!release_now && job_count_q == 10'(ENGINE_CYCLES - 1)) begin
      pending_time_q <= 1'b1;
    end
  end

  // Drop the notch results that a software write discards in this cycle
  assign held_hit = sw_invalidate && held_active_q && sw_invalidate_group == held_group_q;
  assign held_valid_now = held_valid_q & ~(sw_invalidate_notch & {2{held_hit}});

  // Passes in notch order, one at a time; a notch without a valid result skips its pass
  assign pass_notch = notch_state_q[0] == NOTCH_PASS_WAIT ? 1'b0 : 1'b1;
  assign pass_skip = job_active_q && notch_state_q[pass_notch] == NOTCH_PASS_WAIT && !held_valid_q[pass_notch];
  assign pass_start = job_active_q && notch_state_q[pass_notch] == NOTCH_PASS_WAIT && held_valid_q[pass_notch]
                    && accumulator_ready && !solver_busy;

  // Solves in notch order; the phase products of a pass and a solve never share the multiplier
  assign solve_notch = notch_state_q[0] == NOTCH_SOLVE_WAIT ? 1'b0 : 1'b1;
  assign solve_start = job_active_q && notch_state_q[solve_notch] == NOTCH_SOLVE_WAIT && !solver_busy
                     && !accumulator_setup && !pass_start && !release_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_active_q <= 1'b0;
      held_q <= 1'b0;
      held_field_q <= '0;
      held_amplitude_q <= 1'b0;
      held_pass_q <= 1'b0;
      held_pairs_q <= 1'b0;
      held_data_q <= 1'b0;
      job_count_q <= '0;
      job_lambda_q <= '0;
      notch_state_q[0] <= NOTCH_FINISHED;
      notch_state_q[1] <= NOTCH_FINISHED;
    end else begin
      if (take) begin
        job_active_q <= 1'b1;
        held_q <= take_buffer;
        held_field_q <= {2{take_buffer}};
        held_amplitude_q <= take_buffer;
        held_pass_q <= take_buffer;
        held_pairs_q <= take_buffer;
        held_data_q <= take_buffer;
        job_count_q <= 10'd1;
        job_lambda_q <= cfg_lambda_shift;
        notch_state_q[0] <= NOTCH_PASS_WAIT;
        notch_state_q[1] <= NOTCH_PASS_WAIT;
      end else if (release_now) begin
        job_active_q <= 1'b0;
        notch_state_q[0] <= NOTCH_FINISHED;
        notch_state_q[1] <= NOTCH_FINISHED;
      end else begin
        if (!pending_time_q) begin
          job_count_q <= job_count_q + 10'd1;
        end
        if (pass_skip) begin
          notch_state_q[pass_notch] <= NOTCH_FINISHED;
        end
        if (pass_start) begin
          notch_state_q[pass_notch] <= NOTCH_PASS;
        end
        if (accumulator_done) begin
          notch_state_q[accumulator_done_notch] <= NOTCH_SOLVE_WAIT;
        end
        if (solve_start) begin
          notch_state_q[solve_notch] <= NOTCH_SOLVE;
        end
        if (solver_done) begin
          for (int notch = 0; notch < 2; notch++) begin
            if (notch_state_q[notch] == NOTCH_SOLVE) begin
              notch_state_q[notch] <= NOTCH_FINISHED;
            end
          end
        end
      end
    end
  end

  rls_accumulator u_accumulator (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .start             (pass_start),
    .start_notch       (pass_notch),
    .start_frequency   (tag_frequency[held_pass_q][pass_notch]),
    .start_first_pair  (tag_first_pair[held_pass_q]),
    .start_pairs       (tag_pairs[held_pass_q]),
    .ready             (accumulator_ready),
    .setup_busy        (accumulator_setup),
    .done              (accumulator_done),
    .done_notch        (accumulator_done_notch),
    .phase_issue       (phase_issue),
    .phase_lane        (phase_lane),
    .phase_frequency   (phase_frequency),
    .phase_count       (phase_count),
    .phase_valid       (phase_valid),
    .phase_result_lane (phase_result_lane),
    .phase_result      (phase_result),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (buffer_data[held_data_q]),
    .cosine_square_sum (cosine_square_sum),
    .cross_sum         (cross_sum),
    .excess_count      (excess_count),
    .cosine_data_sum   (cosine_data_sum),
    .sine_data_sum     (sine_data_sum)
  );

  // Select R of each notch with its own copy of the held buffer
  for (genvar notch = 0; notch < 2; notch++) begin : g_held_correlation
    assign held_correlation[notch] = tag_correlation[held_field_q[notch]][notch];
  end

  rls_solver u_solver (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .start             (solve_start),
    .start_notch       (solve_notch),
    .abort             (release_now),
    .lambda_shift      (job_lambda_q),
    .busy              (solver_busy),
    .done              (solver_done),
    .correlation       (held_correlation),
    .amplitude         (tag_amplitude[held_amplitude_q]),
    .capture_amplitude (tag_capture_amplitude[held_amplitude_q]),
    .pairs             (tag_pairs[held_pairs_q]),
    .cosine_square_sum (cosine_square_sum),
    .cross_sum         (cross_sum),
    .excess_count      (excess_count),
    .cosine_data_sum   (cosine_data_sum),
    .sine_data_sum     (sine_data_sum),
    .phase_issue       (phase_issue),
    .phase_lane        (phase_lane),
    .phase_frequency   (phase_frequency),
    .phase_count       (phase_count),
    .phase_valid       (phase_valid),
    .phase_result_lane (phase_result_lane),
    .phase_result      (phase_result),
    .new_correlation   (new_correlation),
    .new_amplitude     (new_amplitude)
  );

  // Capture buffers: the writer and the engine never use one buffer together
  ram_capture u_buffer0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (write_enable[0] || (read_enable && !held_data_q)),
    .write_enable (write_enable[0]),
    .address      (write_enable[0] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (buffer_data[0])
  );

  ram_capture u_buffer1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (write_enable[1] || (read_enable && held_data_q)),
    .write_enable (write_enable[1]),
    .address      (write_enable[1] ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (buffer_data[1])
  );

  // Write-back fields
  assign wb_group = held_group_q;
  assign wb_valid = held_valid_now;
  assign wb_a0 = new_amplitude[0];
  assign wb_a1 = new_amplitude[1];
  assign wb_r0 = new_correlation[0];
  assign wb_r1 = new_correlation[1];

  // Counters, saturating; a clear wins over a count
  assign discard_total = 3'(tag_discarded[0][0]) + 3'(tag_discarded[0][1]) + 3'(tag_discarded[1][0]) + 3'(tag_discarded[1][1]);
  assign applied_total = wb_done ? 2'(wb_valid[0]) + 2'(wb_valid[1]) : 2'd0;

  always_ff @(posedge clk) begin
    if (core_reset || clear_skipped) begin
      skipped_count <= '0;
    end else if (capture_skip && skipped_count != 16'hFFFF) begin
      skipped_count <= skipped_count + 16'd1;
    end
  end

  // Count discards a cycle late, since the decision comes at the end of a long path from the live state
  always_ff @(posedge clk) begin
    if (core_reset || clear_results) begin
      results_applied <= '0;
      results_discarded <= '0;
      discard_total_q <= '0;
    end else begin
      results_applied <= 17'(results_applied) + 17'(applied_total) > 17'h0FFFF ? 16'hFFFF : results_applied + 16'(applied_total);
      results_discarded <= 17'(results_discarded) + 17'(discard_total_q) > 17'h0FFFF ? 16'hFFFF : results_discarded + 16'(discard_total_q);
      discard_total_q <= discard_total;
    end
  end

  // The capture writes only the buffer that it fills, never the one the engine holds
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      assert (core_reset || !write_enable[buffer] || buffer_state_q[buffer] == BUFFER_CAPTURE);
      assert (core_reset || !write_enable[buffer] || !job_active_q || held_q != 1'(buffer));
    end
    assert (core_reset || !wb_done || wb_pending);
  end

endmodule
