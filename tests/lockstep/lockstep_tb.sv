// Manaus-EC lockstep test

module lockstep_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_APB_STATUS = 12'h004;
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

  localparam int REGISTERS = 15;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    ADDR_ID, ADDR_APB_STATUS, ADDR_DELAY, ADDR_LMS_CTRL, ADDR_RLS_CTRL, ADDR_NOTCH_CTRL, ADDR_ROW_SEL, ADDR_ROW_DATA,
    ADDR_LIVE, ADDR_DROPPED, ADDR_SKIPPED, ADDR_RESULTS, ADDR_WRITTEN0, ADDR_WRITTEN1, ADDR_SATURATED};

  function automatic string register_name(input int index);
    case (index)
      0: return "ID";
      1: return "APB_STATUS";
      2: return "DELAY";
      3: return "LMS_CTRL";
      4: return "RLS_CTRL";
      5: return "NOTCH_CTRL";
      6: return "ROW_SEL";
      7: return "ROW_DATA";
      8: return "LIVE";
      9: return "DROPPED";
      10: return "SKIPPED";
      11: return "RESULTS";
      12: return "WRITTEN0";
      13: return "WRITTEN1";
      default: return "SATURATED";
    endcase
  endfunction

  // Registers whose writes change the core; each must be written near a switch
  localparam int CORE_WRITES = 10;
  localparam int CORE_WRITE_INDEX [CORE_WRITES] = '{2, 3, 4, 5, 6, 7, 9, 10, 11, 14};

  // clock placement, in ps
  localparam longint PCLK_HALF_PS = 5000;
  localparam longint EDGE_GUARD_PS = 5;
  localparam longint SAMPLE_LEAD_PS = 2;
  localparam real CLK_HALF_PS = 488.28125;

  // arrival within this many cycles of an accepted strobe counts as near it
  localparam int NEAR_SWITCH = 6;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // sample and frame ports
  logic rx_valid;
  logic [23:0] rx_data;
  logic [23:0] ref_data;
  logic frame_strobe;
  logic [5:0] frame_group;
  logic res_valid;
  logic [27:0] res_data;

  // APB
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // scan
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // model outputs
  logic exp_res_valid;
  logic [27:0] exp_res_data;
  logic [31:0] resp_rdata;
  logic resp_slverr;
  logic [31:0] resp_count;
  logic strobe_accepted;
  logic live_valid_view;
  logic [5:0] live_group_view;
  logic [15:0] skipped_view;
  logic [31:0] captures_view;
  logic [31:0] writebacks_view;

  manaus_ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .ref_data(ref_data),
    .frame_strobe(frame_strobe),
    .frame_group(frame_group),
    .res_valid(res_valid),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  manaus_ec_model model (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .ref_data(ref_data),
    .frame_strobe(frame_strobe),
    .frame_group(frame_group),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .ideal_switch(1'b0),
    .exp_res_valid(exp_res_valid),
    .exp_res_data(exp_res_data),
    .resp_valid(),
    .resp_rdata(resp_rdata),
    .resp_slverr(resp_slverr),
    .resp_count(resp_count),
    .frame_pair_index(),
    .strobe_accepted(strobe_accepted),
    .core_in_reset(),
    .live_valid_view(live_valid_view),
    .live_group_view(live_group_view),
    .dropped_view(),
    .skipped_view(skipped_view),
    .applied_view(),
    .discarded_view(),
    .written_view(),
    .captures_view(captures_view),
    .writebacks_view(writebacks_view)
  );

  // run settings
  int seed = 1;
  longint run_cycles = 100000;
  longint cycle = 0;
  bit armed = 0;
  bit finished = 0;
  bit traffic_on = 0;
  bit trace = 0;

  event clk_sample;
  event pclk_sample;

  // random streams, one per clock domain

  int unsigned traffic_state;
  int unsigned bus_state;

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Assign the state here, not through an inout argument: Verilator 5.046 loses a generator
  // state that is only reached through one.
  function automatic int unsigned traffic_random();
    traffic_state = xorshift(traffic_state);
    return traffic_state;
  endfunction

  function automatic int unsigned bus_random();
    bus_state = xorshift(bus_state);
    return bus_state;
  endfunction

  function automatic int traffic_range(input int low, input int high);
    return low + int'(traffic_random() % (high - low + 1));
  endfunction

  function automatic int bus_range(input int low, input int high);
    return low + int'(bus_random() % (high - low + 1));
  endfunction

  function automatic bit traffic_chance(input int percent);
    return int'(traffic_random() % 100) < percent;
  endfunction

  function automatic bit bus_chance(input int percent);
    return int'(bus_random() % 100) < percent;
  endfunction

  // clocks

  longint pclk_phase_ps = 2510;
  longint pclk_edges = 0;

  function automatic longint clk_edge_ps(input longint index);
    return longint'(index * CLK_HALF_PS);
  endfunction

  function automatic bit near_clk_edge(input longint at);
    longint near;
    near = longint'($floor(at / CLK_HALF_PS));
    for (longint i = near - 1; i <= near + 2; i++) begin
      if (at > clk_edge_ps(i) - EDGE_GUARD_PS && at < clk_edge_ps(i) + EDGE_GUARD_PS) return 1;
    end
    return 0;
  endfunction

  // Move every pclk edge off the clk edges, so that no instant has both clocks edging
  function automatic longint pclk_edge_ps(input longint index);
    longint at;
    at = pclk_phase_ps + (index - 1) * PCLK_HALF_PS;
    while (near_clk_edge(at)) at += EDGE_GUARD_PS;
    return at;
  endfunction

  // Fire a sample event just ahead of each rising edge, with every signal settled
  initial begin : clock_generator
    longint clk_count;
    longint now_ps;
    longint next_clk;
    longint next_pclk;
    longint next_edge;
    bit on_clk;
    clk = 0;
    pclk = 0;
    clk_count = 0;
    now_ps = 0;
    forever begin
      next_clk = clk_edge_ps(clk_count + 1);
      next_pclk = pclk_edge_ps(pclk_edges + 1);
      on_clk = next_clk < next_pclk;
      next_edge = on_clk ? next_clk : next_pclk;
      if (on_clk ? !clk : !pclk) begin
        #((next_edge - SAMPLE_LEAD_PS - now_ps) * 1ps);
        now_ps = next_edge - SAMPLE_LEAD_PS;
        if (on_clk) ->clk_sample;
        else ->pclk_sample;
      end
      #((next_edge - now_ps) * 1ps);
      now_ps = next_edge;
      if (on_clk) begin
        clk = !clk;
        clk_count++;
      end else begin
        pclk = !pclk;
        pclk_edges++;
      end
    end
  end

  always @(posedge clk) cycle++;

  // Cycle in which a command arrives, for an access phase first sampled at q_ps. The third clk
  // rising edge after q_ps ends it.
  function automatic longint arrival_cycle(input longint q_ps);
    longint index;
    index = longint'($floor(q_ps / CLK_HALF_PS)) - 2;
    while (clk_edge_ps(index) <= q_ps || index % 2 == 0) index++;
    return (index + 3) / 2;
  endfunction

  // traffic

  int pool [6];
  real echo_gain [64][6];
  int tone_freq [64][2];
  real tone_amp [64][2];
  real tone_phase [64][2];
  int ref_history [1024];

  int air_group = 0;
  int delay_belief = 0;
  longint next_strobe_cycle = 64'd1 << 40;
  int gap_left = 0;
  bit frame_alternate = 0;
  int frame_kind = 0;
  int ref_scale = 2048;
  int noise_peak = 2;
  int impulse_percent = 0;

  // placed by aimed transfers: a strobe dropped right after the next one, and a one-pair gap
  int drop_after = 0;
  longint gap_at = -1;
  longint clip_from = -1;
  longint clip_to = -1;

  // a train of strobes three cycles apart, each accepted, which keeps the sequencer busy
  longint train_first = -1;
  longint train_last = -1;

  // core reset plan
  longint core_reset_at = -1;
  int core_reset_cycles = 0;
  longint core_quiet_from = -1;
  longint core_quiet_to = -1;

  // groups of one run
  task automatic make_groups();
    real total;
    for (int i = 0; i < 6; i++) pool[i] = traffic_range(0, 63);
    for (int g = 0; g < 64; g++) begin
      total = 0.0;
      for (int j = 0; j < 6; j++) begin
        echo_gain[g][j] = real'(traffic_range(-1000, 1000)) / 1000.0;
        if (j == g % 6) echo_gain[g][j] *= 4.0;
        total += echo_gain[g][j] < 0.0 ? -echo_gain[g][j] : echo_gain[g][j];
      end
      for (int j = 0; j < 6; j++) echo_gain[g][j] *= real'(traffic_range(10, 80)) / 100.0 / (total + 0.001);
      for (int notch = 0; notch < 2; notch++) begin
        tone_freq[g][notch] = traffic_range(16384, 507904) | (notch << 4) | 1;
        tone_amp[g][notch] = traffic_chance(80) ? real'(traffic_range(20, 400)) : 0.0;
        tone_phase[g][notch] = real'(traffic_range(0, 6283)) / 1000.0;
      end
    end
  endtask

  function automatic int pick_group();
    int r;
    r = traffic_range(0, 99);
    if (r < 10) return air_group;
    if (r < 85) return pool[traffic_range(0, 5)];
    return traffic_range(0, 63);
  endfunction

  // Frame lengths, from a full burst's and longer down to inside the sequencer's busy time
  function automatic int frame_length();
    int r;
    r = traffic_range(0, 99);
    if (r < 45) return traffic_range(700, 900);
    if (r < 62) return traffic_range(518, 699);
    if (r < 78) return traffic_range(100, 517);
    if (r < 88) return traffic_range(7, 99);
    if (r < 94) return traffic_range(3, 6);
    return traffic_range(1, 2);
  endfunction

  function automatic int clip12(input int value);
    return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  endfunction

  function automatic int receive_sample(input int s);
    longint k;
    real sum;
    real phase;
    k = 2 * cycle + s;
    case (frame_kind)
      1: return (traffic_random() & 1) != 0 ? 2047 : -2048;
      2: return int'(traffic_random() & 12'hFFF) - 2048;
      default: ;
    endcase
    sum = 0.0;
    for (int j = 0; j < 6; j++) begin
      sum += echo_gain[air_group][j] * real'(ref_history[int'((k - 2 * (7 + delay_belief) - j) & 1023)]);
    end
    for (int notch = 0; notch < 2; notch++) begin
      if (tone_amp[air_group][notch] != 0.0) begin
        phase = 6.283185307179586 * real'((longint'(tone_freq[air_group][notch]) * k) & 64'hFFFFF) / 1048576.0;
        sum += tone_amp[air_group][notch] * $cos(phase + tone_phase[air_group][notch]);
      end
    end
    sum += real'(traffic_range(-noise_peak, noise_peak));
    if ((impulse_percent > 0 && traffic_chance(impulse_percent)) || (cycle >= clip_from && cycle <= clip_to)) begin
      return (traffic_random() & 1) != 0 ? 2047 : -2048;
    end
    return clip12(int'(sum));
  endfunction

  function automatic void start_frame();
    int r;
    r = traffic_range(0, 99);
    frame_kind = r < 4 ? 1 : r < 8 ? 2 : 0;
    frame_alternate = traffic_chance(4);
    impulse_percent = r < 60 ? 0 : r < 85 ? 1 : 10;
    ref_scale = traffic_chance(20) ? 256 : 2048;
  endfunction

  // Drive every input for the cycle that starts now
  function automatic void drive_inputs();
    int refs [2];
    int samples [2];
    bit valid;

    if (core_reset_at >= 0 && cycle == core_reset_at) begin
      rst_n = 0;
      core_quiet_from = cycle;
      row_word = 0;
      row_group = 0;
    end
    if (core_reset_at >= 0 && cycle == core_reset_at + core_reset_cycles) begin
      rst_n = 1;
      core_quiet_to = cycle + 4;
      delay_belief = 0;
    end

    if (traffic_on && cycle >= train_first && cycle <= train_last && (cycle - train_first) % 3 == 0) begin
      frame_strobe = 1;
      frame_group = 6'(air_group);
      if (cycle == train_last) next_strobe_cycle = cycle + frame_length();
    end else if (traffic_on && cycle >= next_strobe_cycle && !(cycle >= train_first && cycle <= train_last)) begin
      frame_strobe = 1;
      frame_group = 6'(pick_group());
      air_group = int'(frame_group);
      next_strobe_cycle = cycle + (drop_after > 0 ? drop_after : frame_length());
      drop_after = 0;
      start_frame();
    end else begin
      frame_strobe = 0;
      frame_group = 6'(traffic_random());
    end

    for (int s = 0; s < 2; s++) begin
      refs[s] = ref_scale == 2048 ? int'(traffic_random() & 12'hFFF) - 2048 : traffic_range(-ref_scale, ref_scale - 1);
      ref_history[int'((2 * cycle + s) & 1023)] = refs[s];
    end
    ref_data = {12'(refs[1]), 12'(refs[0])};

    if (gap_left == 0 && traffic_chance(1) && traffic_chance(30)) gap_left = traffic_range(1, 12);
    valid = traffic_on && gap_left == 0 && !(frame_alternate && cycle[0]) && cycle != gap_at;
    if (gap_left > 0) gap_left--;
    for (int s = 0; s < 2; s++) samples[s] = receive_sample(s);
    rx_valid = valid;
    rx_data = valid ? {12'(samples[1]), 12'(samples[0])} : 24'(traffic_random());
  endfunction

  always @(negedge clk) begin
    if (!finished) drive_inputs();
  end

  // APB outcomes of both sides
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    longint edge_seen;
  } outcome_t;

  // Each outcome carries the index of the rising pclk edge that ends it.

  outcome_t dut_outcomes [$];
  outcome_t model_outcomes [$];
  logic [31:0] model_count_seen = 0;
  int transfers_done = 0;
  int outcomes_compared = 0;
  int presetn_high_edges = 0;

  // pclk cycles from the model's answer to the design's completion, reported only
  int completion_lag [4] = '{0, 0, 0, 0};

  // comparison of the residual and scan ports, every clk cycle

  longint compared_cycles = 0;
  longint compared_valid = 0;
  longint accepted_strobes [$];
  int dropped_strobes = 0;
  int checks_failed = 0;

  // outcome log for the failure report
  string recent [$];

  function automatic string residual_text(input logic valid, input logic [27:0] data);
    return $sformatf("valid %b data %h (%0d, %0d)", valid, data, $signed(data[13:0]), $signed(data[27:14]));
  endfunction

  function automatic void note(input string line);
    recent.push_back(line);
    if (recent.size() > 12) void'(recent.pop_front());
  endfunction

  function automatic void fail_run(input string port, input string seen, input string expected);
    if (finished) return;
    finished = 1;
    $display("MISMATCH cycle %0d port %s: DUT %s, model %s", cycle, port, seen, expected);
    $display("recent events, newest last:");
    foreach (recent[i]) $display("  %s", recent[i]);
    $display("LOCKSTEP FAIL seed %0d: first mismatch at cycle %0d on %s, DUT %s, model %s", seed, cycle, port, seen,
             expected);
    $fatal(1, "lockstep mismatch");
  endfunction

  // coverage from the model's own state
  bit last_lms_enable = 0;
  int last_mu_shift = 8;
  longint mu_changes_adapting = 0;
  logic [15:0] last_skipped = 0;
  int skips = 0;
  int last_config [5] = '{0, 0, 8, 0, 3};
  longint arrival_agreed = 0;
  longint arrival_missed = 0;

  // the transfer on the bus and its predicted arrival
  logic [11:0] bus_address = 0;
  bit bus_write = 0;
  longint bus_arrival = -1;

  function automatic void check_config_arrival();
    int config_now [5];
    bit changed;
    config_now = '{model.delay_reg, int'(model.lms_enable), model.mu_shift, int'(model.rls_enable), model.lambda_shift};
    changed = 0;
    for (int i = 0; i < 5; i++) begin
      if (config_now[i] != last_config[i]) changed = 1;
      last_config[i] = config_now[i];
    end
    if (!changed || (core_quiet_from >= 0 && cycle >= core_quiet_from && (core_quiet_to < 0 || cycle <= core_quiet_to)))
      return;
    if (bus_write && bus_address inside {ADDR_DELAY, ADDR_LMS_CTRL, ADDR_RLS_CTRL} && bus_arrival == cycle - 1) begin
      arrival_agreed++;
    end else begin
      arrival_missed++;
      $display("bench: configuration changed at the end of cycle %0d, the bench predicted %h to arrive in %0d",
               cycle - 1, bus_address, bus_arrival);
    end
  endfunction

  always @(clk_sample) begin
    if (armed && !finished) begin
      compared_cycles++;
      if (res_valid === 1'b1) compared_valid++;
      if (res_valid !== exp_res_valid) fail_run("res_valid", $sformatf("%b", res_valid), $sformatf("%b", exp_res_valid));
      if (res_data !== exp_res_data) fail_run("res_data", residual_text(res_valid, res_data),
                                              residual_text(exp_res_valid, exp_res_data));
      if (scan_out !== 8'h00) fail_run("scan_out", $sformatf("%h", scan_out), "00 (no chains in the RTL)");
    end
    if (frame_strobe === 1'b1 && strobe_accepted !== 1'b1 && traffic_on && rst_n === 1'b1
        && !(core_quiet_from >= 0 && cycle >= core_quiet_from && (core_quiet_to < 0 || cycle <= core_quiet_to))) begin
      dropped_strobes++;
    end
    if (strobe_accepted === 1'b1) begin
      accepted_strobes.push_back(cycle);
      note($sformatf("cycle %0d: strobe to group %0d accepted", cycle, frame_group));
    end
    if (traffic_on && skipped_view > last_skipped) skips += int'(skipped_view - last_skipped);
    last_skipped = skipped_view;
    if (model.mu_shift != last_mu_shift && model.lms_enable && last_lms_enable && live_valid_view) mu_changes_adapting++;
    last_mu_shift = model.mu_shift;
    last_lms_enable = model.lms_enable;
    check_config_arrival();
    sample_model_answer();
    compare_outcomes();
    if (armed && cycle % 50000 == 0) begin
      $display("lockstep: cycle %0d, %0d residual cycles compared, %0d APB transfers, %0d strobes accepted", cycle,
               compared_cycles, transfers_done, accepted_strobes.size());
    end
  end

  // APB outcomes, compared in order

  function automatic void sample_model_answer();
    if (resp_count !== model_count_seen) begin
      if (resp_count - model_count_seen != 1) fail_run("model answer count", $sformatf("%0d", resp_count),
                                                       $sformatf("%0d plus one", model_count_seen));
      model_outcomes.push_back('{write: 1'b0, address: 12'd0, data: resp_rdata, error: resp_slverr,
                                 edge_seen: pclk_edges % 2 == 1 ? pclk_edges : pclk_edges - 1});
      model_count_seen = resp_count;
      if (trace) $display("trace: cycle %0d, pclk edge %0d, model answer %0d: pslverr %b data %h", cycle, pclk_edges,
                          resp_count, resp_slverr, resp_rdata);
    end
  endfunction

  function automatic void compare_outcomes();
    outcome_t seen;
    outcome_t expected;
    while (dut_outcomes.size() > 0 && model_outcomes.size() > 0) begin
      seen = dut_outcomes.pop_front();
      expected = model_outcomes.pop_front();
      outcomes_compared++;
      if (seen.edge_seen - expected.edge_seen >= 0 && seen.edge_seen - expected.edge_seen < 8) begin
        completion_lag[int'(seen.edge_seen - expected.edge_seen) / 2]++;
      end
      if (seen.error !== expected.error) begin
        fail_run($sformatf("pslverr (%s of %h)", seen.write ? "write" : "read", seen.address),
                 $sformatf("%b", seen.error), $sformatf("%b", expected.error));
      end else if (!seen.write && !seen.error && seen.data !== expected.data) begin
        fail_run($sformatf("prdata (read of %h)", seen.address), $sformatf("%h", seen.data),
                 $sformatf("%h", expected.data));
      end
    end
  endfunction

  // Per pclk cycle: outcomes, the interface's port rules, and the time each side waits for the other
  always @(pclk_sample) begin
    if (!finished) begin
      sample_model_answer();
      if (traffic_on && psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
        dut_outcomes.push_back('{write: pwrite, address: paddr, data: prdata, error: pslverr, edge_seen: pclk_edges + 1});
        if (trace) $display("trace: cycle %0d, pclk edge %0d, DUT completes %s of %h: pslverr %b data %h", cycle,
                            pclk_edges, pwrite ? "write" : "read", paddr, pslverr, prdata);
      end
      if (armed && prdata !== 32'd0 && !(psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && pready === 1'b1
                                         && pslverr === 1'b0)) begin
        fail_run("prdata", $sformatf("%h outside a read that completes", prdata), "00000000");
      end
      if (armed && presetn_high_edges < 2 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)) begin
        fail_run("pready/pslverr/prdata in the APB reset", $sformatf("%b/%b/%h", pready, pslverr, prdata), "0/0/00000000");
      end
      if (armed && scan_out !== 8'h00) fail_run("scan_out", $sformatf("%h", scan_out), "00 (no chains in the RTL)");
      if (dut_outcomes.size() > 0 && pclk_edges - dut_outcomes[0].edge_seen > 8) begin
        fail_run("model answer", "a completed transfer", "no answer within 4 pclk cycles");
      end
      if (model_outcomes.size() > 0 && pclk_edges - model_outcomes[0].edge_seen > 80) begin
        fail_run("pready", "no completion within 40 pclk cycles", "an answer");
      end
      compare_outcomes();
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) presetn_high_edges = 0;
    else if (presetn_high_edges < 100) presetn_high_edges++;
  end

  // APB traffic

  int writes_of [REGISTERS];
  int reads_of [REGISTERS];
  // Flat queues: Verilator 5.046 keeps only the last element of a queue inside an unpacked array
  // when a task pushes to it.
  longint write_arrival [$];
  int write_register [$];
  int unmapped_transfers = 0;
  int core_errors = 0;
  int presetn_cuts = 0;
  longint presetn_cut_at = -1;
  int targeted = 0;
  int aimed_takes = 0;
  int aimed_results = 0;
  int row_word = 0;
  int row_group = 0;
  int live_notch_words = 0;

  function automatic int register_index(input logic [11:0] address);
    for (int i = 0; i < REGISTERS; i++) if (REGISTER_ADDRESS[i] == address) return i;
    return -1;
  endfunction

  function automatic int pick_pool_group();
    int r;
    r = bus_range(0, 99);
    if (r < 30) return air_group;
    if (r < 85) return pool[bus_range(0, 5)];
    return bus_range(0, 63);
  endfunction

  function automatic logic [31:0] noise_bits(input logic [31:0] used);
    return bus_chance(25) ? (bus_random() & ~used) : 32'd0;
  endfunction

  function automatic logic [31:0] lms_value();
    int mu;
    mu = bus_chance(70) ? bus_range(1, 10) : bus_range(0, 15);
    return {24'd0, 4'(mu), 3'd0, 1'(bus_chance(80))} | noise_bits(32'h0000_00F1);
  endfunction

  function automatic logic [31:0] notch_value(input int group);
    int notch;
    int freq;
    notch = bus_range(0, 1);
    freq = bus_chance(60) ? tone_freq[group][notch] : int'(bus_random() & 20'hFFFFF);
    return {2'd0, 6'(group), 2'd0, 1'(notch), 1'(bus_chance(75)), 20'(freq)} | noise_bits(32'h3F3F_FFFF);
  endfunction

  // ROW_DATA data: random, or a small signed value in each half
  function automatic logic [31:0] row_value();
    logic [31:0] value;
    value = bus_random();
    if (bus_chance(50)) value = {{8{value[31]}}, value[23:16], {8{value[15]}}, value[7:0]};
    return value;
  endfunction

  // Choose one transfer
  task automatic choose_transfer(output bit write, output logic [11:0] address, output logic [31:0] data);
    int r;
    r = bus_range(0, 99);
    write = 1;
    data = bus_random();
    if (r < 16) begin
      address = ADDR_LMS_CTRL;
      data = lms_value();
    end else if (r < 22) begin
      address = ADDR_DELAY;
      data = (bus_chance(20) ? (bus_chance(50) ? 32'd0 : 32'd127) : 32'(bus_range(0, 127))) | noise_bits(32'h7F);
    end else if (r < 30) begin
      address = ADDR_RLS_CTRL;
      data = {25'd0, 3'(bus_range(0, 7)), 3'd0, 1'(bus_chance(75))} | noise_bits(32'h71);
    end else if (r < 40) begin
      address = ADDR_NOTCH_CTRL;
      data = notch_value(pick_pool_group());
    end else if (r < 47) begin
      address = ADDR_ROW_SEL;
      data = {18'd0, 6'(pick_pool_group()), 4'd0, 4'(bus_range(0, 15))} | noise_bits(32'h3F0F);
    end else if (r < 54) begin
      address = ADDR_ROW_DATA;
      data = row_value();
    end else if (r < 66) begin
      case (bus_range(0, 3))
        0: address = ADDR_DROPPED;
        1: address = ADDR_SKIPPED;
        2: address = ADDR_RESULTS;
        default: address = ADDR_SATURATED;
      endcase
    end else if (r < 69) begin
      case (bus_range(0, 4))
        0: address = ADDR_ID;
        1: address = ADDR_APB_STATUS;
        2: address = ADDR_LIVE;
        3: address = ADDR_WRITTEN0;
        default: address = ADDR_WRITTEN1;
      endcase
    end else if (r < 72) begin
      write = bus_chance(50);
      address = bus_chance(50) ? 12'(bus_range(23, 1023) * 4) : REGISTER_ADDRESS[bus_range(0, REGISTERS - 1)] | 12'(bus_range(1, 3));
      if (register_index(address) >= 0) address = 12'h05C;
    end else begin
      write = 0;
      address = REGISTER_ADDRESS[bus_range(0, REGISTERS - 1)];
      if (bus_chance(20)) address = ADDR_ROW_DATA;
    end
  endtask

  // A read or clear of a register that changes in single cycles, for an aimed transfer
  function automatic void status_transfer(output bit write, output logic [11:0] address, output logic [31:0] data);
    case (bus_range(0, 6))
      0: address = ADDR_LIVE;
      1: address = ADDR_WRITTEN0;
      2: address = ADDR_WRITTEN1;
      3: address = ADDR_DROPPED;
      4: address = ADDR_SKIPPED;
      5: address = ADDR_RESULTS;
      default: address = ADDR_SATURATED;
    endcase
    write = address inside {ADDR_DROPPED, ADDR_SKIPPED, ADDR_RESULTS, ADDR_SATURATED} && bus_chance(50);
    data = bus_random();
  endfunction

  // Pull presetn low while a transfer waits, hold it four pclk periods, then let the bus settle
  task automatic presetn_pulse();
    note($sformatf("cycle %0d: presetn low, the transfer to %h is cut", cycle, bus_address));
    presetn = 0;
    apb_idle();
    presetn_cuts++;
    repeat (4) @(negedge pclk);
    presetn = 1;
    repeat (6) @(negedge pclk);
    dut_outcomes.delete();
    model_outcomes.delete();
    model_count_seen = resp_count;
    presetn_cut_at = -1;
  endtask

  task automatic apb_idle();
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'(bus_random());
    pwdata = bus_random();
  endtask

  // aim kinds
  localparam int AIM_NONE = 0;
  localparam int AIM_STROBE = 1;
  localparam int AIM_TAKE = 2;
  localparam int AIM_RESULT = 3;

  // Offsets of an arrival from the strobe where the spec's switch timing changes: the sequencer
  // busy from s+1 to s+3, the load in s+3, the group live from s+4, the capture decision in s+7.
  localparam int CRITICAL_OFFSETS = 7;
  localparam int CRITICAL_OFFSET [CRITICAL_OFFSETS] = '{-1, 0, 1, 2, 3, 4, 6};

  // the model's codes of a free buffer and of one that a capture fills
  localparam int BUFFER_FREE = 0;
  localparam int BUFFER_CAPTURE = 1;

  // A capture is open and the engine is free.
  function automatic bit engine_waits();
    bit capturing;
    capturing = 0;
    for (int b = 0; b < 2; b++) if (model.burst[b].state == BUFFER_CAPTURE) capturing = 1;
    return capturing && model.engine_buffer < 0;
  endfunction

  // The engine holds a result that is pending at P = T + 640 (model.burst[].pending).
  function automatic longint result_pending();
    if (model.engine_buffer < 0) return -1;
    return model.burst[model.engine_buffer].pending;
  endfunction

  function automatic int result_group();
    return model.engine_buffer < 0 ? 0 : model.burst[model.engine_buffer].group;
  endfunction

  // The capture decision in s+7 reads RLS_CTRL.enable and the notch enables, and counts SKIPPED.
  function automatic bit decision_sensitive();
    return (bus_write && bus_address inside {ADDR_RLS_CTRL, ADDR_NOTCH_CTRL}) || bus_address == ADDR_SKIPPED;
  endfunction

  // Place strobes around a command's arrival, or close the open capture with one invalid pair so
  // that the engine takes its buffer beside the arrival (Z = gap + 7).
  function automatic void aim_at(input longint arrival, input int kind);
    longint strobe_at;
    longint gap;
    longint pending;
    longint first;
    if (kind == AIM_RESULT) begin
      // Hold the write-back off with strobes until W = last strobe + 4 lies beside the arrival.
      pending = result_pending();
      train_last = arrival + bus_range(-1, 1) - 4;
      first = train_last;
      while (first > pending - 1) first -= 3;
      if (pending >= 0 && first > cycle + 1 && first >= pending - 3) begin
        train_first = first;
        aimed_results++;
      end else begin
        train_last = -1;
      end
      return;
    end
    if (kind == AIM_TAKE) begin
      gap = arrival - 6 + bus_range(-1, 1);
      if (gap > cycle + 1 && engine_waits()) begin
        gap_at = gap;
        aimed_takes++;
      end
      return;
    end
    drop_after = bus_chance(25) ? bus_range(1, 2) : 0;
    if (bus_address == ADDR_DROPPED && bus_chance(60)) begin
      // DROPPED counts in the cycle after a dropped strobe
      drop_after = bus_range(1, 2);
      strobe_at = arrival - drop_after - bus_range(0, 2);
    end else if (bus_address inside {ADDR_LIVE, ADDR_WRITTEN0, ADDR_WRITTEN1} && bus_chance(60)) begin
      strobe_at = arrival - bus_range(3, 5);
    end else if (decision_sensitive() && bus_chance(70)) begin
      // a write lands in the decision cycle s+7, and a read sees a count of s+6 only then
      strobe_at = arrival - (bus_write ? 6 : 8) + (bus_chance(30) ? bus_range(-1, 1) : 0);
    end else if (bus_chance(50)) begin
      strobe_at = arrival - CRITICAL_OFFSET[bus_range(0, CRITICAL_OFFSETS - 1)];
    end else begin
      strobe_at = arrival - bus_range(-NEAR_SWITCH, NEAR_SWITCH + 2);
    end
    if (bus_address == ADDR_SATURATED) begin
      // clip in every cycle that the count or its clear can meet
      clip_from = arrival - 12;
      clip_to = arrival + 2;
    end
    if (strobe_at > cycle + 1) begin
      next_strobe_cycle = strobe_at;
      targeted++;
    end else begin
      drop_after = 0;
    end
  endfunction

  // One transfer, from the setup phase at a falling pclk edge to the falling edge after its end
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int aim);
    int waits;
    int index;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : bus_random();
    bus_write = write;
    bus_address = address;
    bus_arrival = arrival_cycle(pclk_edge_ps(pclk_edges + 3));
    if (aim != AIM_NONE) aim_at(bus_arrival, aim);
    index = register_index(address);
    if (index >= 0) begin
      if (write) begin
        writes_of[index]++;
        write_arrival.push_back(bus_arrival);
        write_register.push_back(index);
      end else begin
        reads_of[index]++;
      end
    end else begin
      unmapped_transfers++;
    end
    if (write && address == ADDR_ROW_DATA && row_word >= 8 && live_valid_view && row_group == int'(live_group_view))
      live_notch_words++;
    note($sformatf("cycle %0d: %s %h%s, arrival predicted in %0d", cycle, write ? "write" : "read", address,
                   write ? $sformatf(" data %h", data) : "", bus_arrival));
    @(negedge pclk);
    penable = 1;
    waits = 0;
    forever begin
      @(pclk_sample);
      if (pready === 1'b1) break;
      if (presetn_cut_at >= 0 && cycle >= presetn_cut_at) begin
        @(negedge pclk);
        presetn_pulse();
        return;
      end
      waits++;
      if (waits >= 40) fail_run("pready", $sformatf("low for 40 pclk cycles, %s of %h", write ? "write" : "read", address),
                                "a completion");
    end
    if (pslverr === 1'b1 && index >= 0 && address != ADDR_ID && address != ADDR_APB_STATUS) core_errors++;
    if (write && address == ADDR_ROW_SEL && pslverr === 1'b0) begin
      row_word = int'(data[3:0]);
      row_group = int'(data[13:8]);
    end
    transfers_done++;
    @(negedge pclk);
    apb_idle();
  endtask

  // Opening configuration: adapt at once and give the pool groups their tones
  task automatic opening_writes();
    apb_transfer(1, ADDR_DELAY, 32'(bus_range(0, 40)), AIM_NONE);
    apb_transfer(1, ADDR_LMS_CTRL, 32'h21, AIM_NONE);
    apb_transfer(1, ADDR_RLS_CTRL, 32'h31, AIM_NONE);
    for (int i = 0; i < 6; i++) begin
      for (int notch = 0; notch < 2; notch++) begin
        apb_transfer(1, ADDR_NOTCH_CTRL, {2'd0, 6'(pool[i]), 2'd0, 1'(notch), 1'b1, 20'(tone_freq[pool[i]][notch])}, AIM_NONE);
      end
    end
  endtask

  initial begin : apb_master
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int aim;
    longint pending;
    // Start once the APB unit is out of its reset: a transfer whose access phase starts inside it
    // is never answered by the model, and the design may take it once the reset ends.
    wait (traffic_on);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    opening_writes();

    while (cycle < run_cycles) begin
      // idle time: none, a few cycles, or long
      case (bus_range(0, 9))
        0, 1, 2, 3, 4: ;
        5, 6, 7, 8: repeat (bus_range(1, 3)) @(negedge pclk);
        default: repeat (bus_range(4, 20)) @(negedge pclk);
      endcase
      choose_transfer(write, address, data);

      // aim a part of the transfers, some with a transfer of their own
      aim = AIM_NONE;
      if (bus_chance(35)) begin
        pending = result_pending();
        if (engine_waits() && bus_chance(40)) aim = AIM_TAKE;
        else if (pending - cycle > 24 && pending - cycle < 700 && bus_chance(40)) aim = AIM_RESULT;
        else if (next_strobe_cycle - cycle < 400) aim = AIM_STROBE;
        if (aim != AIM_NONE && bus_chance(30)) status_transfer(write, address, data);
        if (aim == AIM_STROBE && model.burst[0].state != BUFFER_FREE && model.burst[1].state != BUFFER_FREE
            && bus_chance(50)) begin
          write = bus_chance(50);
          address = ADDR_SKIPPED;
        end
        if (aim == AIM_RESULT && bus_chance(30)) begin
          write = 1;
          address = ADDR_NOTCH_CTRL;
          data = notch_value(result_group());
        end
        if (aim == AIM_STROBE && !model.written[live_group_view] && live_valid_view && bus_chance(50)) begin
          write = 0;
          address = live_group_view < 32 ? ADDR_WRITTEN0 : ADDR_WRITTEN1;
        end
        if (aim == AIM_STROBE && write && address == ADDR_RLS_CTRL && bus_chance(70)) data[0] = !model.rls_enable;
        if (aim == AIM_TAKE && bus_chance(50)) begin
          write = 1;
          address = ADDR_RLS_CTRL;
          data = {25'd0, 3'(bus_range(0, 7)), 3'd0, 1'(bus_chance(75))};
        end
      end

      // wait for the strobe or the pending result to come near
      if (aim == AIM_STROBE) begin
        while (next_strobe_cycle - cycle > 24 && cycle < run_cycles) @(negedge pclk);
      end
      if (aim == AIM_RESULT) begin
        while (arrival_cycle(pclk_edge_ps(pclk_edges + 3)) < pending + 2 && cycle < run_cycles) @(negedge pclk);
      end
      if (write && address == ADDR_DELAY) delay_belief = int'(data[6:0]);
      apb_transfer(write, address, data, aim);
    end
    repeat (12) @(negedge pclk);
    finish_run();
  end

  // power-up, then traffic

  initial begin
    rst_n = 0;
    presetn = 0;
    rx_valid = 0;
    rx_data = 0;
    ref_data = 0;
    frame_strobe = 0;
    frame_group = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    for (int i = 0; i < 1024; i++) ref_history[i] = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    trace = $test$plusargs("trace");
    traffic_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    bus_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (traffic_state == 0) traffic_state = 1;
    if (bus_state == 0) bus_state = 1;
    pclk_phase_ps = 1000 + longint'(bus_random() % 9000);
    make_groups();

    // one core reset and one APB reset somewhere in the middle
    core_reset_at = run_cycles / 4 + longint'(traffic_random() % (run_cycles / 2 + 1));
    core_reset_cycles = traffic_range(40, 90);
    presetn_cut_at = run_cycles / 4 + longint'(bus_random() % (run_cycles / 2 + 1));

    $display("lockstep: seed %0d, %0d cycles, pclk phase %0d ps, groups %0d %0d %0d %0d %0d %0d", seed, run_cycles,
             pclk_phase_ps, pool[0], pool[1], pool[2], pool[3], pool[4], pool[5]);
    $display("lockstep: core reset in cycles %0d to %0d, APB reset from cycle %0d", core_reset_at,
             core_reset_at + core_reset_cycles - 1, presetn_cut_at);

    // Hold the design's assertions off until the core reset has acted: with random power-up
    // state they see unreset flops before the synchronized reset arrives.
    $assertoff;

    // both resets for 40 cycles, the outputs compared from cycle 8
    repeat (8) @(negedge clk);
    armed = 1;
    $asserton;
    repeat (32) @(negedge clk);
    rst_n = 1;
    presetn = 1;
    traffic_on = 1;
    next_strobe_cycle = cycle + 200;
  end

  // Near-switch writes: a write whose arrival lies within NEAR_SWITCH cycles of an accepted strobe
  function automatic int near_switch_writes(input int index);
    int count;
    int s;
    count = 0;
    s = 0;
    for (int i = 0; i < write_arrival.size(); i++) begin
      while (s + 1 < accepted_strobes.size() && accepted_strobes[s + 1] <= write_arrival[i]) s++;
      if (write_register[i] != index) continue;
      for (int k = s; k <= s + 1 && k < accepted_strobes.size(); k++) begin
        if (write_arrival[i] - accepted_strobes[k] <= NEAR_SWITCH && accepted_strobes[k] - write_arrival[i] <= NEAR_SWITCH) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  function automatic void coverage_fail(input string what);
    checks_failed++;
    $display("ERROR coverage: %s", what);
  endfunction

  task automatic finish_run();
    string near_line;
    int near;
    if (finished) return;
    if (dut_outcomes.size() > 0 || model_outcomes.size() > 0) begin
      fail_run("APB outcomes at the end", $sformatf("%0d completions", dut_outcomes.size()),
               $sformatf("%0d answers", model_outcomes.size()));
    end
    finished = 1;

    $display("lockstep: %0d strobes accepted, %0d dropped, %0d captures, %0d skipped, %0d results written, %0d step size changes while adapting",
             accepted_strobes.size(), dropped_strobes, captures_view, skips, writebacks_view, mu_changes_adapting);
    $display("lockstep: %0d transfers (%0d to unmapped or misaligned addresses, %0d core accesses ended in pslverr), %0d aimed at a strobe, %0d at the engine's take, %0d at a write-back, %0d cut by presetn",
             transfers_done, unmapped_transfers, core_errors, targeted, aimed_takes, aimed_results, presetn_cuts);
    $display("lockstep: %0d ROW_DATA writes to a notch word of the live group", live_notch_words);
    $display("lockstep: the design completed at the model's answer %0d times, and 1, 2 and 3 pclk cycles after it %0d, %0d and %0d times",
             completion_lag[0], completion_lag[1], completion_lag[2], completion_lag[3]);
    $display("lockstep: configuration writes landed where predicted %0d times, elsewhere %0d times", arrival_agreed,
             arrival_missed);
    near_line = "";
    for (int i = 0; i < REGISTERS; i++) begin
      near = near_switch_writes(i);
      near_line = {near_line, $sformatf(" %s %0d/%0d/%0d", register_name(i), writes_of[i], near, reads_of[i])};
    end
    $display("lockstep: writes/near a switch/reads:%s", near_line);

    // what every run must have exercised
    for (int i = 0; i < REGISTERS; i++) begin
      if (writes_of[i] == 0) coverage_fail($sformatf("%s never written", register_name(i)));
      if (reads_of[i] == 0) coverage_fail($sformatf("%s never read", register_name(i)));
    end
    foreach (CORE_WRITE_INDEX[i]) begin
      if (near_switch_writes(CORE_WRITE_INDEX[i]) == 0) begin
        coverage_fail($sformatf("%s never written within %0d cycles of a switch", register_name(CORE_WRITE_INDEX[i]),
                                NEAR_SWITCH));
      end
    end
    if (accepted_strobes.size() < 50) coverage_fail("fewer than 50 strobes accepted");
    if (dropped_strobes == 0) coverage_fail("no strobe dropped");
    if (captures_view == 0) coverage_fail("no capture started");
    if (skips == 0) coverage_fail("no capture skipped");
    if (writebacks_view == 0) coverage_fail("no notch result written");
    if (live_notch_words == 0) coverage_fail("no ROW_DATA write to a notch word of the live group");
    if (mu_changes_adapting == 0) coverage_fail("the step size never changed while the taps adapt");
    if (arrival_missed != 0) coverage_fail("the bench mispredicted where a command arrives");
    if (presetn_cuts == 0) coverage_fail("the APB reset never cut a transfer");
    if (compared_valid == 0) coverage_fail("no valid residual compared");

    if (checks_failed == 0) begin
      $display("LOCKSTEP PASS seed %0d: %0d cycles, res_valid, res_data and scan_out equal to the model in every clk cycle (%0d compared, %0d valid); prdata and pslverr equal in order for %0d transfers, pready within 40 pclk, model answers within 4 pclk of it",
               seed, cycle, compared_cycles, compared_valid, outcomes_compared);
      $finish;
    end else begin
      $display("LOCKSTEP FAIL seed %0d: %0d coverage checks failed, no mismatch", seed, checks_failed);
      $fatal(1, "lockstep coverage");
    end
  endtask

endmodule
