// Manaus-EC APB reset handshake test

module apb_reset_tb;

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
  localparam logic [11:0] ADDR_UNMAPPED = 12'h100;
  localparam logic [11:0] ADDR_MISALIGNED = 12'h011;
  localparam logic [31:0] BLOCK_ID = 32'h4D45_4302;
  localparam logic [31:0] LMS_CTRL_RESET = 32'h0000_0080;

  // rules, as a failure cites them
  localparam string RULE_LONE = "specification, \"Reset and sample counting\": a reset of pclk alone clears the APB unit only, the core keeps its configuration and state";
  localparam string RULE_CORE_RESET = "specification, \"Reset and sample counting\": a reset of clk alone clears every core register";
  localparam string RULE_HANDSHAKE = "specification, \"The handshake and lone resets\": no side sees a false request or acknowledge when the other leaves reset";
  localparam string RULE_QUIET = "interface guide, \"APB transfers\": pready, pslverr and prdata low while presetn is low and for two pclk edges after it is first sampled high";
  localparam string RULE_UNSAMPLED = "interface guide, \"APB transfers\": a presetn pulse that no pclk edge samples leaves no reset behind, the next edge finds the unit as if there had been no pulse";
  localparam string RULE_HELD = "interface guide, \"APB transfers\": a transfer held through the APB reset is served as one whose access phase starts in the first cycle after it";
  localparam string RULE_CUT = "interface guide, \"APB transfers\": the core command of a transfer that presetn cuts off runs once or not at all";
  localparam string RULE_NO_START = "specification, \"The handshake and lone resets\": the APB unit is in reset from the moment presetn falls, and no core access starts at a pclk edge that samples presetn low";
  localparam string RULE_CUT_WAIT = "interface guide, \"APB transfers\": after a lone presetn the next transfer to a core register waits until the command of the transfer that it cut off has executed";
  localparam string RULE_OWN = "specification, \"The handshake and lone resets\": the next core access waits until the cut-off command has been acknowledged, so that every core access completes on its own acknowledge";
  localparam string RULE_WAIT = "interface guide, \"APB transfers\": a core transfer holds pready low until the core has executed its own command";
  localparam string RULE_ANSWER = "interface guide, \"APB transfers\": an APB register completes in its first access cycle, pslverr for an unmapped or misaligned address";
  localparam string RULE_TIMEOUT = "interface guide, \"APB transfers\": a testbench allows a core transfer 40 pclk cycles";
  localparam string RULE_ROW = "interface guide, \"Where requests meet\": a row access starts only when the sequencer is idle";
  localparam string RULE_RESETS = "integration notes, \"Resets\": presetn may be applied alone, in mid-traffic, with no minimum width";
  localparam string RULE_STATUS = "integration notes, \"Resets\": APB_STATUS bit 0 reads 0 once the APB unit sees the core out of reset";
  localparam string RULE_NOTCH = "specification, \"Least-squares engine\": an acquisition writes the group's amplitude";

  // clock placement in ps, with every pclk edge about 10 ps from the nearest clk edge
  localparam real CLK_HALF_PS = 488.28125;
  localparam real CLK_PERIOD_PS = 976.5625;
  localparam longint PCLK_PHASE_PS = 2510;
  localparam longint PCLK_HALF_PS = 5000;
  localparam longint PCLK_PERIOD_PS = 10000;
  localparam longint SAMPLE_LEAD_PS = 2;

  // transfer modes and outcomes
  localparam int HOLD = 0;
  localparam int ABANDON = 1;
  localparam int DONE = 0;
  localparam int CUT = 1;
  localparam int HUNG = 2;
  localparam int CORE_LIMIT = 40;

  // acquisition tone
  localparam int TONE_FREQ = 20'h2A3C5;
  localparam real TONE_LSB = 300.0;

  logic clk;
  logic rst_n;
  logic rx_valid;
  logic [23:0] rx_data;
  logic [23:0] ref_data;
  logic frame_strobe;
  logic [5:0] frame_group;
  logic res_valid;
  logic [27:0] res_data;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // run state
  string case_name = "1a";
  string case_text = "";
  int seed = 1;
  int failures = 0;
  int shown_failures = 10;
  bit trace = 0;
  string first_failure = "";
  int transfers = 0;
  int core_transfers = 0;
  int hung_transfers = 0;
  bit monitor_armed = 0;

  event pclk_sample;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string what, input string rule);
    string line;
    line = $sformatf("%s: %s [%s]", stamp(), what, rule);
    failures++;
    if (failures == 1) first_failure = line;
    if (failures <= shown_failures) $display("apb-reset: case %s, check failed at %s", case_name, line);
    else if (failures == shown_failures + 1) $display("apb-reset: case %s, further failed checks are counted only", case_name);
  endfunction

  // random stream of the bench's own
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // clocks

  function automatic longint clk_edge_ps(input longint index);
    return longint'(real'(index) * CLK_HALF_PS);
  endfunction

  function automatic longint pclk_rise_ps(input longint index);
    return PCLK_PHASE_PS + (index - 1) * PCLK_PERIOD_PS;
  endfunction

  initial begin : core_clock
    longint index;
    clk = 0;
    index = 0;
    forever begin
      #((clk_edge_ps(index + 1) - clk_edge_ps(index)) * 1ps);
      index++;
      clk = !clk;
    end
  end

  initial begin : apb_clock
    pclk = 0;
    #(PCLK_PHASE_PS * 1ps);
    forever begin
      pclk = 1;
      #(PCLK_HALF_PS * 1ps);
      pclk = 0;
      #(PCLK_HALF_PS * 1ps);
    end
  end

  // Sample every output just ahead of each rising pclk edge
  initial begin : apb_sampler
    #((PCLK_PHASE_PS - SAMPLE_LEAD_PS) * 1ps);
    forever begin
      ->pclk_sample;
      #(PCLK_PERIOD_PS * 1ps);
    end
  end

  longint cycle = 0;
  longint pclk_rises = 0;

  always @(posedge clk) cycle++;

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Phase of a pclk edge against the clk rising edges, 0 to 24 in steps of 39.0625 ps. The 25
  // phases come round once every 25 pclk cycles.
  localparam int CLK_PHASES = 25;

  function automatic real clk_offset_ps(input longint at);
    real offset;
    offset = real'(at) - CLK_HALF_PS;
    return offset - CLK_PERIOD_PS * $floor(offset / CLK_PERIOD_PS);
  endfunction

  function automatic int clk_phase(input longint at);
    return int'($floor(clk_offset_ps(at) * CLK_PHASES / CLK_PERIOD_PS)) % CLK_PHASES;
  endfunction

  // Stop at the pclk sample from which a request gets its first access edge at the phase given.
  // A request made at the sample before edge k is set up after that edge and accessed at k + 2.
  task automatic align_first_access(input int phase);
    @(pclk_sample);
    while (clk_phase(pclk_rise_ps(pclk_rises + 3)) != phase) @(pclk_sample);
  endtask

  // Move a reset edge at least 20 ps away from every rising pclk edge, so that the bus sample
  // and the edge see the same presetn
  function automatic longint clear_of_pclk(input longint at);
    longint offset;
    offset = (at - PCLK_PHASE_PS) % PCLK_PERIOD_PS;
    if (offset < 0) offset += PCLK_PERIOD_PS;
    if (offset < 20) return at + 20 - offset;
    if (offset > PCLK_PERIOD_PS - 20) return at + PCLK_PERIOD_PS - offset + 20;
    return at;
  endfunction

  // sample and frame inputs

  real tone_lsb = 0.0;
  int noise_peak = 200;
  bit strobe_wanted = 0;
  int strobe_group = 0;
  longint train_first = -1;
  longint train_last = -1;
  longint last_strobe_ps = -1;

  function automatic int receive_sample(input int s);
    longint k;
    real phase;
    real value;
    k = 2 * cycle + s;
    phase = 6.283185307179586 * real'((longint'(TONE_FREQ) * k) & 64'hFFFFF) / 1048576.0;
    value = tone_lsb * $cos(phase + 0.7) + real'(random_range(-noise_peak, noise_peak));
    if (value > 2047.0) return 2047;
    if (value < -2048.0) return -2048;
    return int'(value);
  endfunction

  always @(negedge clk) begin
    if (train_first >= 0 && cycle >= train_first && cycle <= train_last && (cycle - train_first) % 3 == 0) begin
      frame_strobe = 1;
      frame_group = ((cycle - train_first) / 3) % 2 == 0 ? 6'd1 : 6'd2;
    end else if (strobe_wanted) begin
      frame_strobe = 1;
      frame_group = 6'(strobe_group);
      strobe_wanted = 0;
    end else begin
      frame_strobe = 0;
      frame_group = 6'(next_random());
    end
    ref_data = 24'(next_random());
    rx_valid = 1;
    rx_data = {12'(receive_sample(1)), 12'(receive_sample(0))};
  end

  always @(posedge clk) begin
    if (frame_strobe === 1'b1) last_strobe_ps = now_ps();
  end

  task automatic present_strobe(input int group);
    strobe_group = group;
    strobe_wanted = 1;
    wait (!strobe_wanted);
    @(posedge clk);
  endtask

  // reset pulses, each from a fall time and a width in ps

  longint apb_fall [$];
  longint apb_width [$];
  int apb_pulses = 0;
  longint core_fall [$];
  longint core_width [$];
  int core_pulses = 0;

  initial begin : presetn_driver
    longint fall;
    longint width;
    forever begin
      wait (apb_fall.size() > 0);
      fall = apb_fall.pop_front();
      width = apb_width.pop_front();
      if (fall > now_ps()) #((fall - now_ps()) * 1ps);
      presetn = 0;
      #(width * 1ps);
      presetn = 1;
      apb_pulses++;
    end
  end

  initial begin : rst_n_driver
    longint fall;
    longint width;
    forever begin
      wait (core_fall.size() > 0);
      fall = core_fall.pop_front();
      width = core_width.pop_front();
      if (fall > now_ps()) #((fall - now_ps()) * 1ps);
      rst_n = 0;
      #(width * 1ps);
      rst_n = 1;
      core_pulses++;
    end
  end

  task automatic presetn_pulse(input longint fall, input longint width);
    int target;
    target = apb_pulses + apb_fall.size() + 1;
    apb_fall.push_back(fall);
    apb_width.push_back(width);
    $display("apb-reset: case %s, presetn low from %0.3f ns for %0.3f ns", case_name, real'(fall) / 1000.0,
             real'(width) / 1000.0);
    wait (apb_pulses == target);
  endtask

  task automatic rst_n_pulse(input longint fall, input longint width);
    core_fall.push_back(fall);
    core_width.push_back(width);
    $display("apb-reset: case %s, rst_n low from %0.3f ns for %0.3f ns", case_name, real'(fall) / 1000.0,
             real'(width) / 1000.0);
  endtask

  // APB reset window, from each pclk edge that samples presetn low to the second edge that samples
  // it high. A pulse that no edge samples opens no window.

  bit apb_in_reset = 0;
  int high_edges = 0;
  int low_edges = 0;
  longint low_edge = -1;
  longint release_edge = -1;
  longint last_fall_ps = -1;

  always @(negedge presetn) last_fall_ps = now_ps();

  always @(posedge pclk) begin
    pclk_rises++;
    if (presetn !== 1'b1) begin
      apb_in_reset = 1;
      high_edges = 0;
      low_edges++;
      low_edge = pclk_rises;
      core_transfers = 0;
    end else if (apb_in_reset) begin
      high_edges++;
      if (high_edges == 1) release_edge = pclk_rises;
      if (high_edges >= 2) apb_in_reset = 0;
    end
  end

  function automatic void check_quiet(input string when);
    if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0) begin
      fail($sformatf("pready %b, pslverr %b, prdata %h %s", pready, pslverr, prdata, when), RULE_QUIET);
    end
  endfunction

  always @(pclk_sample) begin
    if (monitor_armed && presetn !== 1'b1) check_quiet($sformatf("before pclk edge %0d, with presetn low", pclk_rises + 1));
    else if (monitor_armed && apb_in_reset) check_quiet($sformatf("before pclk edge %0d, inside the APB reset", pclk_rises + 1));
  end

  // Check again every 50 ps while presetn is low
  always @(negedge presetn) begin
    for (int step = 1; presetn === 1'b0; step++) begin
      #50ps;
      if (presetn !== 1'b0) break;
      if (monitor_armed) check_quiet($sformatf("%0d ps after presetn fell", 50 * step));
    end
  end

  // APB master: one process serves every request

  bit request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_data = 0;
  int request_mode = HOLD;
  int request_limit = CORE_LIMIT;
  int requests_given = 0;
  int requests_done = 0;
  int setups = 0;
  longint setup_edge = 0;
  bit idle_write = 0;
  logic [11:0] idle_address = 0;
  logic [31:0] idle_data = 0;
  logic [31:0] reply_data = 0;
  logic reply_error = 0;
  int reply_outcome = DONE;
  longint reply_edge = 0;
  longint reply_low_edge = -1;

  function automatic bit is_core(input logic [11:0] address);
    return address[1:0] == 2'b00 && address >= ADDR_DELAY && address <= ADDR_SATURATED
           && !(address inside {12'h01C, 12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C});
  endfunction

  task automatic bus_idle();
    psel = 0;
    penable = 0;
    pwrite = idle_write;
    paddr = idle_address;
    pwdata = idle_data;
  endtask

  initial begin : apb_master
    int waits;
    int lows_seen;
    forever begin
      wait (requests_given != requests_done);
      if (presetn !== 1'b1) wait (presetn === 1'b1);
      @(negedge pclk);

      // setup phase
      lows_seen = low_edges;
      psel = 1;
      penable = 0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'd0;
      setup_edge = pclk_rises + 1;
      setups++;
      @(negedge pclk);

      // access phase until pready, a cut or the limit
      penable = 1;
      waits = 0;
      reply_outcome = HUNG;
      forever begin
        @(pclk_sample);
        if (pready === 1'b1) begin
          reply_outcome = DONE;
          reply_data = prdata;
          reply_error = pslverr;
          reply_edge = pclk_rises + 1;
          reply_low_edge = low_edge;
          break;
        end

        // Abandon only after an edge that samples presetn low, because a pulse between edges resets nothing
        if (request_mode == ABANDON && (low_edges != lows_seen || presetn !== 1'b1)) begin
          reply_outcome = CUT;
          break;
        end
        waits++;
        if (waits >= request_limit) break;
      end
      @(negedge pclk);
      bus_idle();
      requests_done++;
    end
  end

  task automatic bus_start(input bit write, input logic [11:0] address, input logic [31:0] data, input int mode,
                           input int limit);
    request_write = write;
    request_address = address;
    request_data = data;
    request_mode = mode;
    request_limit = limit;
    requests_given++;
  endtask

  task automatic bus_finish();
    wait (requests_done == requests_given);
    transfers++;
    if (trace) begin
      $display("trace: %s, %s: %s at pclk edge %0d, pslverr %b, prdata %h", stamp(),
               transfer_text(request_write, request_address, request_data),
               reply_outcome == DONE ? "done" : reply_outcome == CUT ? "abandoned" : "hung", reply_edge, reply_error,
               reply_data);
    end
    if (reply_outcome == DONE && reply_error === 1'b0 && is_core(request_address)) core_transfers++;
    if (reply_outcome == HUNG) hung_transfers++;
  endtask

  task automatic wait_setup(input int seen);
    wait (setups != seen);
  endtask

  function automatic string transfer_text(input bit write, input logic [11:0] address, input logic [31:0] data);
    return write ? $sformatf("write of %h to %h", data, address) : $sformatf("read of %h", address);
  endfunction

  // One transfer held until pready; a missing pready or a pslverr fails the rule given
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int limit,
                            input string rule, output logic [31:0] read_data, output bit ok);
    bus_start(write, address, data, HOLD, limit);
    bus_finish();
    ok = 0;
    read_data = reply_data;
    if (reply_outcome != DONE) begin
      fail($sformatf("%s: no pready within %0d pclk cycles", transfer_text(write, address, data), limit),
           limit == CORE_LIMIT ? RULE_TIMEOUT : rule);
    end else if (reply_error !== 1'b0) begin
      fail($sformatf("%s: pslverr", transfer_text(write, address, data)), rule);
    end else begin
      ok = 1;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input string rule);
    logic [31:0] ignored;
    bit ok;
    reg_access(1, address, data, CORE_LIMIT, rule, ignored, ok);
  endtask

  task automatic reg_read(input logic [11:0] address, input string rule, output logic [31:0] data);
    bit ok;
    reg_access(0, address, 0, CORE_LIMIT, rule, data, ok);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what, input string rule);
    logic [31:0] data;
    bit ok;
    reg_access(0, address, 0, CORE_LIMIT, rule, data, ok);
    if (ok && data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected), rule);
  endtask

  task automatic row_select(input int group, input int word, input string rule);
    reg_write(ADDR_ROW_SEL, {18'd0, 6'(group), 4'd0, 4'(word)}, rule);
  endtask

  // Write each value to DELAY and read it back
  task automatic delay_pairs(input logic [31:0] first, input string rule);
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_DELAY, (first + 32'(19 * i)) & 32'h7F, rule);
      reg_expect(ADDR_DELAY, (first + 32'(19 * i)) & 32'h7F, "DELAY written just before", rule);
    end
  endtask

  function automatic logic [31:0] notch_word(input int group, input int notch, input bit enable, input int freq);
    return {2'd0, 6'(group), 2'd0, 1'(notch), enable, 20'(freq)};
  endfunction

  // power-up

  task automatic power_on();
    logic [31:0] status;
    $assertoff;
    rst_n = 0;
    presetn = 0;
    wait_cycles(8);
    $asserton;
    wait_pclk(20);
    @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    wait_pclk(30);
    monitor_armed = 1;
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(ADDR_APB_STATUS, RULE_STATUS, status);
      if (status[0] === 1'b0) break;
      wait_pclk(4);
    end
    if (status[0] !== 1'b0) fail("APB_STATUS still shows the core in reset after power-up", RULE_STATUS);
    if (reply_edge != setup_edge + 1) begin
      fail($sformatf("APB_STATUS read completed at pclk edge %0d, its first access edge was %0d", reply_edge, setup_edge + 1),
           RULE_ANSWER);
    end
    $display("apb-reset: case %s, both resets released, core running at %s", case_name, stamp());
  endtask

  // Wait for APB_STATUS to show the core running, then allow its accesses again
  task automatic wait_core_running(input string rule);
    logic [31:0] status;
    for (int tries = 0; tries < 30; tries++) begin
      reg_read(ADDR_APB_STATUS, rule, status);
      if (status[0] === 1'b0) return;
      wait_pclk(4);
    end
    fail("APB_STATUS still shows the core in reset 120 pclk cycles after rst_n rose", RULE_STATUS);
  endtask

  // core registers that read back

  localparam int SNAPSHOT = 12;
  localparam logic [11:0] SNAPSHOT_ADDRESS [SNAPSHOT] = '{
    ADDR_DELAY, ADDR_LMS_CTRL, ADDR_RLS_CTRL, ADDR_ROW_SEL, ADDR_ROW_DATA, ADDR_LIVE, ADDR_DROPPED, ADDR_SKIPPED,
    ADDR_RESULTS, ADDR_WRITTEN0, ADDR_WRITTEN1, ADDR_SATURATED};
  localparam int NOTCH_WORDS = 5;

  task automatic take_snapshot(input bit notch_row, input string rule, output logic [31:0] values [SNAPSHOT + NOTCH_WORDS]);
    for (int i = 0; i < SNAPSHOT + NOTCH_WORDS; i++) values[i] = 0;
    for (int i = 0; i < SNAPSHOT; i++) reg_read(SNAPSHOT_ADDRESS[i], rule, values[i]);
    if (notch_row) begin
      for (int w = 0; w < NOTCH_WORDS; w++) begin
        row_select(3, 8 + w, rule);
        reg_read(ADDR_ROW_DATA, rule, values[SNAPSHOT + w]);
      end
    end
  endtask

  function automatic string snapshot_name(input int index);
    if (index >= SNAPSHOT) return $sformatf("ROW_DATA word %0d of group 3", 8 + index - SNAPSHOT);
    case (SNAPSHOT_ADDRESS[index])
      ADDR_DELAY: return "DELAY";
      ADDR_LMS_CTRL: return "LMS_CTRL";
      ADDR_RLS_CTRL: return "RLS_CTRL";
      ADDR_ROW_SEL: return "ROW_SEL";
      ADDR_ROW_DATA: return "ROW_DATA";
      ADDR_LIVE: return "LIVE";
      ADDR_DROPPED: return "DROPPED";
      ADDR_SKIPPED: return "SKIPPED";
      ADDR_RESULTS: return "RESULTS";
      ADDR_WRITTEN0: return "WRITTEN0";
      ADDR_WRITTEN1: return "WRITTEN1";
      default: return "SATURATED";
    endcase
  endfunction

  // Acquire one tone in notch 0 of group 3, then leave group 4 live
  task automatic acquire_tone(output bit acquired);
    logic [31:0] data;
    logic [31:0] word;
    logic [511:0] row;
    int amplitude_i;
    int amplitude_q;
    real magnitude;
    acquired = 0;
    tone_lsb = TONE_LSB;
    noise_peak = 8;
    reg_write(ADDR_RLS_CTRL, 32'h31, RULE_NOTCH);
    reg_write(ADDR_NOTCH_CTRL, notch_word(3, 0, 1, TONE_FREQ), RULE_NOTCH);
    present_strobe(3);
    wait_cycles(700);
    present_strobe(4);
    $display("apb-reset: case %s, 700-cycle frame of group 3 with a %0.0f LSB tone, group 4 live from %s", case_name,
             TONE_LSB, stamp());

    // wait for the result, about 1,200 cycles after the first strobe
    data = 0;
    for (int tries = 0; tries < 30 && data[15:0] == 0; tries++) begin
      wait_pclk(10);
      reg_read(ADDR_RESULTS, RULE_NOTCH, data);
    end
    row = '0;
    for (int w = 8; w < 8 + NOTCH_WORDS; w++) begin
      row_select(3, w, RULE_NOTCH);
      reg_read(ADDR_ROW_DATA, RULE_NOTCH, word);
      row[32 * w +: 32] = word;
    end
    amplitude_i = int'($signed(row[284 +: 14]));
    amplitude_q = int'($signed(row[298 +: 14]));
    magnitude = $sqrt(real'(amplitude_i * amplitude_i + amplitude_q * amplitude_q));
    $display("apb-reset: case %s, RESULTS %h, group 3 notch 0 amplitude (%0d, %0d), magnitude %0.1f against %0.1f",
             case_name, data, amplitude_i, amplitude_q, magnitude, 4.0 * TONE_LSB);
    if (data[15:0] != 16'd1) begin
      fail($sformatf("no acquisition: RESULTS reads %h, expected one result applied", data), RULE_NOTCH);
    end else if (magnitude < 3.6 * TONE_LSB || magnitude > 4.4 * TONE_LSB) begin
      fail($sformatf("acquired amplitude (%0d, %0d) is not near the tone's %0.0f quarter-LSB", amplitude_i, amplitude_q,
                     4.0 * TONE_LSB), RULE_NOTCH);
    end else begin
      acquired = 1;
    end
  endtask

  // case 1, lone presetn pulse with the bus idle on a write

  task automatic case_idle_pulse(input bit odd, input longint width, input logic [11:0] hold_address,
                                 input logic [31:0] hold_data, input bit notch_row);
    logic [31:0] earlier [SNAPSHOT + NOTCH_WORDS];
    logic [31:0] later [SNAPSHOT + NOTCH_WORDS];
    logic [31:0] data;
    bit acquired;

    // configuration away from reset values
    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    reg_write(ADDR_LMS_CTRL, 32'h51, RULE_LONE);
    reg_write(ADDR_RLS_CTRL, 32'h21, RULE_LONE);
    row_select(6, 2, RULE_LONE);
    reg_write(ADDR_ROW_DATA, 32'h1234_5678, RULE_LONE);
    if (notch_row) begin
      acquire_tone(acquired);
      if (!acquired) return;
    end
    take_snapshot(notch_row, RULE_LONE, earlier);

    // last transfer before the pulse, with the parity wanted
    if ((core_transfers + 1) % 2 != (odd ? 1 : 0)) reg_read(ADDR_LIVE, RULE_LONE, data);
    idle_write = 1;
    idle_address = hold_address;
    idle_data = hold_data;
    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    $display("apb-reset: case %s, DELAY written, %0d core transfers since the APB reset, bus idle on a write of %h to %h",
             case_name, core_transfers, hold_data, hold_address);

    // presetn low 5 ns after a rising edge
    wait_pclk(2);
    presetn_pulse(now_ps() + 5000, width);
    wait_pclk(10);

    reg_expect(ADDR_DELAY, 32'h14, "DELAY ten pclk cycles after presetn rose", RULE_LONE);
    take_snapshot(notch_row, RULE_LONE, later);
    for (int i = 0; i < SNAPSHOT + NOTCH_WORDS; i++) begin
      if (later[i] !== earlier[i]) begin
        fail($sformatf("%s reads %h after presetn, %h before it", snapshot_name(i), later[i], earlier[i]), RULE_LONE);
      end
    end
    $display("apb-reset: case %s, %0d core registers compared across the pulse", case_name,
             notch_row ? SNAPSHOT + NOTCH_WORDS : SNAPSHOT);
  endtask

  // case 2, ROW_DATA read behind a strobe train after the pulse

  task automatic case_strobe_train();
    logic [31:0] data;
    logic [31:0] row_value;
    longint free_ps;
    longint done_ps;
    int outcome;
    logic error;

    row_value = 32'hC0FF_EE11;
    row_select(5, 10, RULE_WAIT);
    reg_write(ADDR_ROW_DATA, row_value, RULE_WAIT);
    reg_expect(ADDR_ROW_DATA, row_value, "ROW_DATA word 10 of group 5 before the pulse", RULE_WAIT);
    if ((core_transfers + 1) % 2 != 1) reg_read(ADDR_LIVE, RULE_LONE, data);
    idle_write = 0;
    idle_address = ADDR_LIVE;
    idle_data = 0;
    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    $display("apb-reset: case %s, DELAY written, %0d core transfers since the APB reset, bus idle on a read of LIVE",
             case_name, core_transfers);

    wait_pclk(2);
    presetn_pulse(now_ps() + 5000, 12000);
    wait_pclk(4);

    // strobes every three cycles for 400 cycles, groups 1 and 2 in turn
    train_first = cycle + 2;
    train_last = train_first + 399;
    wait (cycle >= train_first);
    $display("apb-reset: case %s, strobe train from cycle %0d to %0d, ROW_DATA read of group 5 started", case_name,
             train_first, train_last);
    bus_start(0, ADDR_ROW_DATA, 0, HOLD, CORE_LIMIT + 45);
    bus_finish();
    outcome = reply_outcome;
    data = reply_data;
    error = reply_error;
    done_ps = pclk_rise_ps(reply_edge);
    wait (cycle > train_last + 4);

    // The last strobe keeps the sequencer busy for three more cycles
    free_ps = last_strobe_ps + longint'(3.0 * CLK_PERIOD_PS);
    if (outcome != DONE) begin
      fail($sformatf("ROW_DATA read: no pready within %0d pclk cycles", CORE_LIMIT + 45), RULE_TIMEOUT);
    end else begin
      $display("apb-reset: case %s, ROW_DATA read completed at %0.3f ns, the sequencer free from %0.3f ns", case_name,
               real'(done_ps) / 1000.0, real'(free_ps) / 1000.0);
      if (done_ps <= free_ps) begin
        fail($sformatf("ROW_DATA read of group 5 completed at %0.3f ns, while the strobes kept the sequencer busy until %0.3f ns",
                       real'(done_ps) / 1000.0, real'(free_ps) / 1000.0), RULE_ROW);
      end
      if (error !== 1'b0) fail("ROW_DATA read of group 5 ended in pslverr", RULE_WAIT);
      else if (data !== row_value) fail($sformatf("ROW_DATA read of group 5 returned %h, expected %h", data, row_value), RULE_WAIT);
    end
    train_first = -1;
    delay_pairs(32'h11, RULE_HANDSHAKE);
  endtask

  // case 3, presetn pulse that no pclk edge samples in the access phase of a ROW_SEL write, at
  // every phase of the first access edge against clk

  // ROW_SEL write at one phase, with a pulse at the offset or none
  task automatic row_select_at(input int phase, input logic [31:0] selected, input bit odd, input longint offset,
                               output longint latency);
    logic [31:0] data;
    int seen;
    longint q_ps;

    if ((core_transfers + 1) % 2 != (odd ? 1 : 0)) reg_read(ADDR_LIVE, RULE_LONE, data);
    align_first_access(phase);
    seen = setups;
    bus_start(1, ADDR_ROW_SEL, selected, HOLD, CORE_LIMIT);
    wait_setup(seen);
    q_ps = pclk_rise_ps(setup_edge + 1);
    if (offset >= 0) presetn_pulse(q_ps + offset, 2000);
    bus_finish();
    latency = reply_edge - setup_edge - 1;
    if (reply_outcome != DONE) begin
      fail($sformatf("ROW_SEL write hung: no pready within %0d pclk cycles%s, first access edge %0.1f ps after a clk edge",
                     CORE_LIMIT, offset >= 0 ? $sformatf(" of a 2 ns presetn pulse %0d ps after it", offset) : "",
                     clk_offset_ps(q_ps)), offset >= 0 ? RULE_RESETS : RULE_TIMEOUT);
      latency = -1;
    end else if (reply_error !== 1'b0) begin
      fail($sformatf("ROW_SEL write ended in pslverr%s", offset >= 0 ? " after a presetn pulse" : ""),
           offset >= 0 ? RULE_UNSAMPLED : RULE_WAIT);
      latency = -1;
    end
  endtask

  task automatic case_unsampled_pulse(input longint offset, input bit odd);
    logic [31:0] reference;
    logic [31:0] selected;
    longint plain_latency;
    longint pulse_latency;
    int phases;

    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    phases = 0;
    for (int phase = 0; phase < CLK_PHASES && failures == 0; phase++) begin

      // reference write without a pulse
      reference = {18'd0, 6'(phase + 32), 4'd0, 4'(15 - phase % 16)};
      row_select_at(phase, reference, odd, -1, plain_latency);
      if (plain_latency < 0) break;

      // same write with the pulse
      selected = {18'd0, 6'(phase), 4'd0, 4'(phase % 16)};
      row_select_at(phase, selected, odd, offset, pulse_latency);
      if (pulse_latency < 0) break;
      if (trace) begin
        $display("trace: %s, phase %0d, ROW_SEL write completed %0d edges after its first access edge, %0d without the pulse",
                 stamp(), phase, pulse_latency, plain_latency);
      end
      if (pulse_latency != plain_latency) begin
        fail($sformatf("ROW_SEL write completed %0d pclk edges after its first access edge with a 2 ns presetn pulse %0d ps after that edge, %0d edges without the pulse",
                       pulse_latency, offset, plain_latency), RULE_UNSAMPLED);
      end
      reg_expect(ADDR_ROW_SEL, selected, "ROW_SEL after its write completed", RULE_UNSAMPLED);
      phases++;
    end
    $display("apb-reset: case %s, ROW_SEL writes crossed by a pulse at %0d phases of the first access edge against clk, each as fast as without it",
             case_name, phases);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after the pulses", RULE_ANSWER);
    delay_pairs(32'h33, RULE_HANDSHAKE);
  endtask

  // case 4, presetn over five pclk edges while the master holds a transfer

  task automatic case_held_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input bit in_access, input int mode);
    int seen;
    longint first_low;
    longint fall;
    longint rise;
    longint answer_edge;
    logic [31:0] value;
    bit core;

    core = is_core(address);
    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    seen = setups;
    bus_start(write, address, data, mode, CORE_LIMIT + 10);
    wait_setup(seen);

    // fall 2 ns before the setup edge or 3 ns before the first access edge, rise 3 ns after the fifth low edge
    first_low = in_access ? setup_edge + 1 : setup_edge;
    fall = in_access ? pclk_rise_ps(setup_edge + 1) - 3000 : pclk_rise_ps(setup_edge) - 2000;
    rise = pclk_rise_ps(first_low + 4) + 3000;
    presetn_pulse(fall, rise - fall);
    bus_finish();
    answer_edge = release_edge + 2;

    if (mode == ABANDON) begin
      if (reply_outcome == DONE) begin
        fail($sformatf("%s completed at pclk edge %0d although presetn fell in its access phase",
                       transfer_text(write, address, data), reply_edge), RULE_QUIET);
      end
      $display("apb-reset: case %s, %s abandoned, presetn rose before pclk edge %0d", case_name,
               transfer_text(write, address, data), release_edge);
      wait_pclk(4);

      // Accept only the old value, because the write's only access edge samples presetn low
      reg_read(ADDR_DELAY, RULE_CUT, value);
      if (value !== 32'h14) begin
        fail($sformatf("DELAY reads %h after a write of %h over %h whose only access edge sampled presetn low, expected %h",
                       value, data, 32'h14, 32'h14), RULE_NO_START);
      end
    end else if (reply_outcome != DONE) begin
      fail($sformatf("%s held through the APB reset: no pready by pclk edge %0d", transfer_text(write, address, data),
                     reply_edge), RULE_HELD);
    end else begin
      $display("apb-reset: case %s, %s completed at pclk edge %0d, presetn first sampled high at edge %0d", case_name,
               transfer_text(write, address, data), reply_edge, release_edge);
      if (!core && reply_edge != answer_edge) begin
        fail($sformatf("%s held through the APB reset completed at pclk edge %0d, expected edge %0d",
                       transfer_text(write, address, data), reply_edge, answer_edge), RULE_HELD);
      end
      if (core && reply_edge < answer_edge) begin
        fail($sformatf("%s completed at pclk edge %0d, inside the APB reset", transfer_text(write, address, data),
                       reply_edge), RULE_QUIET);
      end
      case (address)
        ADDR_ID: if (reply_error !== 1'b0 || reply_data !== BLOCK_ID)
          fail($sformatf("held ID read gave pslverr %b, prdata %h", reply_error, reply_data), RULE_ANSWER);
        ADDR_APB_STATUS: if (reply_error !== 1'b0 || reply_data !== 32'd0)
          fail($sformatf("held APB_STATUS read gave pslverr %b, prdata %h", reply_error, reply_data), RULE_ANSWER);
        ADDR_UNMAPPED, ADDR_MISALIGNED: if (reply_error !== 1'b1)
          fail($sformatf("held %s gave no pslverr", transfer_text(write, address, data)), RULE_ANSWER);
        default: begin
          if (reply_error !== 1'b0) fail($sformatf("held %s ended in pslverr", transfer_text(write, address, data)), RULE_HELD);
          reg_expect(ADDR_DELAY, data, "DELAY after the held write completed", RULE_HELD);
        end
      endcase
    end
    reg_expect(ADDR_ID, BLOCK_ID, "ID after the APB reset", RULE_ANSWER);
    delay_pairs(32'h47, RULE_HANDSHAKE);
  endtask

  // case 5, rst_n pulse while idle or during a DELAY write

  localparam int CORE_SHORT = 0;
  localparam int CORE_UNSAMPLED = 1;
  localparam int CORE_LONG = 2;

  task automatic case_core_pulse(input int kind, input bit during_access);
    longint rise_ps;
    longint fall;
    longint width;
    logic [31:0] delay;
    logic [31:0] lms;
    int pulses;

    pulses = 0;
    for (int phase = 0; phase < CLK_PHASES && failures == 0; phase++) begin
      reg_write(ADDR_DELAY, 32'h14, RULE_HANDSHAKE);
      reg_write(ADDR_LMS_CTRL, 32'h50, RULE_HANDSHAKE);

      // A pulse that only pclk samples needs a pclk edge in the middle of a clk period.
      align_first_access(phase);
      rise_ps = pclk_rise_ps(pclk_rises + 4);
      if (kind == CORE_SHORT && (clk_offset_ps(rise_ps) < 350.0 || clk_offset_ps(rise_ps) > 626.0)) continue;
      case (kind)
        CORE_SHORT: begin
          fall = rise_ps - 200;
          width = 400;
        end
        CORE_UNSAMPLED: begin
          fall = rise_ps + 3000;
          width = 1500;
        end
        default: begin
          fall = rise_ps + 3000;
          width = 60000;
        end
      endcase

      // a DELAY write whose first access edge comes one pclk edge before the pulse's
      if (during_access) bus_start(1, ADDR_DELAY, 32'h3C, HOLD, CORE_LIMIT);
      rst_n_pulse(fall, width);
      if (during_access) begin
        bus_finish();
        if (reply_outcome != DONE) fail("DELAY write outstanding at the rst_n pulse: no pready within 40 pclk cycles", RULE_HANDSHAKE);
        else $display("apb-reset: case %s, outstanding DELAY write completed at pclk edge %0d, pslverr %b", case_name,
                      reply_edge, reply_error);
      end
      wait (core_pulses > pulses);
      pulses++;
      wait_pclk(10);
      wait_core_running(RULE_STATUS);

      // either the core was reset as a whole or it kept its configuration
      reg_read(ADDR_DELAY, RULE_CORE_RESET, delay);
      reg_read(ADDR_LMS_CTRL, RULE_CORE_RESET, lms);
      $display("apb-reset: case %s, DELAY %h, LMS_CTRL %h after rst_n", case_name, delay, lms);
      if (kind == CORE_LONG) begin
        if (delay !== 32'd0 || lms !== LMS_CTRL_RESET) begin
          fail($sformatf("DELAY %h, LMS_CTRL %h after a %0d ns core reset, expected 0 and %h", delay, lms, width / 1000,
                         LMS_CTRL_RESET), RULE_CORE_RESET);
        end
      end else if (!((delay === 32'd0 && lms === LMS_CTRL_RESET)
                     || ((delay === 32'h14 || (during_access && delay === 32'h3C)) && lms === 32'h50))) begin
        fail($sformatf("DELAY %h, LMS_CTRL %h after a short rst_n pulse: neither the configuration nor a whole core reset",
                       delay, lms), RULE_CORE_RESET);
      end
      reg_write(ADDR_DELAY, 32'(phase + 64), RULE_HANDSHAKE);
      reg_expect(ADDR_DELAY, 32'(phase + 64), "DELAY written just before", RULE_HANDSHAKE);
    end
    $display("apb-reset: case %s, %0d rst_n pulses at different phases against clk", case_name, pulses);
    delay_pairs(32'h2B, RULE_HANDSHAKE);
  endtask

  // case 6, random presetn pulses against random transfers

  localparam int PULSES = 200;
  localparam int ROW_GROUPS = 4;
  localparam int ROW_WORDS = 4;
  localparam int ROW_WORD [ROW_WORDS] = '{0, 3, 9, 15};
  localparam int SLOT_DELAY = 0;
  localparam int SLOT_LMS = 1;
  localparam int SLOT_RLS = 2;
  localparam int SLOT_ROW_SEL = 3;
  localparam int SLOT_ROW = 4;
  localparam int SLOTS = SLOT_ROW + ROW_GROUPS * ROW_WORDS;

  // values each register may hold, two after a cut write
  logic [31:0] allowed [SLOTS][4];
  int allowed_count [SLOTS];
  int cut_transfers = 0;
  int checked_reads = 0;
  int timed_answers = 0;

  function automatic int row_slot(input logic [31:0] selected);
    for (int w = 0; w < ROW_WORDS; w++) begin
      if (int'(selected[3:0]) == ROW_WORD[w] && int'(selected[13:8]) < ROW_GROUPS)
        return SLOT_ROW + int'(selected[13:8]) * ROW_WORDS + w;
    end
    return -1;
  endfunction

  function automatic bit is_allowed(input int slot, input logic [31:0] value);
    for (int i = 0; i < allowed_count[slot]; i++) if (allowed[slot][i] === value) return 1;
    return 0;
  endfunction

  function automatic void allow(input int slot, input logic [31:0] value, input bit only);
    if (only) allowed_count[slot] = 0;
    if (!is_allowed(slot, value) && allowed_count[slot] < 4) begin
      allowed[slot][allowed_count[slot]] = value;
      allowed_count[slot]++;
    end
  endfunction

  function automatic string allowed_text(input int slot);
    string text;
    text = "";
    for (int i = 0; i < allowed_count[slot]; i++) text = {text, i == 0 ? "" : " or ", $sformatf("%h", allowed[slot][i])};
    return text;
  endfunction

  function automatic logic [11:0] slot_address(input int slot);
    case (slot)
      SLOT_DELAY: return ADDR_DELAY;
      SLOT_LMS: return ADDR_LMS_CTRL;
      SLOT_RLS: return ADDR_RLS_CTRL;
      SLOT_ROW_SEL: return ADDR_ROW_SEL;
      default: return ADDR_ROW_DATA;
    endcase
  endfunction

  function automatic logic [31:0] slot_value(input int slot);
    case (slot)
      SLOT_DELAY: return 32'(random_range(0, 127));
      SLOT_LMS: return {24'd0, 4'(random_range(0, 15)), 3'd0, 1'(random_range(0, 1))};
      SLOT_RLS: return {25'd0, 3'(random_range(0, 7)), 3'd0, 1'(random_range(0, 1))};
      SLOT_ROW_SEL: return {18'd0, 6'(random_range(0, ROW_GROUPS - 1)), 4'd0, 4'(ROW_WORD[random_range(0, ROW_WORDS - 1)])};
      default: return next_random();
    endcase
  endfunction

  // The slot that ROW_DATA reaches now, or -1 while ROW_SEL is uncertain
  function automatic int selected_slot();
    if (allowed_count[SLOT_ROW_SEL] != 1) return -1;
    return row_slot(allowed[SLOT_ROW_SEL][0]);
  endfunction

  // A transfer that completes in its first access cycle answers at its first access edge, or at the
  // third edge after the last one that sampled presetn low if that comes later
  function automatic void check_answer_edge(input bit write, input logic [11:0] address, input logic [31:0] data);
    longint expected;
    string rule;
    timed_answers++;
    expected = setup_edge + 1;
    if (reply_low_edge >= 0 && reply_low_edge + 3 > expected) expected = reply_low_edge + 3;
    if (reply_edge == expected) return;
    if (reply_edge < expected) rule = RULE_QUIET;
    else if (expected > setup_edge + 1) rule = RULE_HELD;
    else if (last_fall_ps > pclk_rise_ps(reply_low_edge) && last_fall_ps > pclk_rise_ps(setup_edge - 3)) rule = RULE_UNSAMPLED;
    else rule = RULE_ANSWER;
    fail($sformatf("%s answered at pclk edge %0d, expected edge %0d (setup edge %0d, last edge that sampled presetn low %0d)",
                   transfer_text(write, address, data), reply_edge, expected, setup_edge, reply_low_edge), rule);
  endfunction

  // One transfer of the stream, checked against the slots
  task automatic stress_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int slot);
    bus_start(write, address, data, ABANDON, CORE_LIMIT);
    bus_finish();
    if (reply_outcome == HUNG) begin
      fail($sformatf("%s: no pready within %0d pclk cycles", transfer_text(write, address, data), CORE_LIMIT), RULE_TIMEOUT);
    end
    if (reply_outcome != DONE) begin
      cut_transfers++;
      if (write && slot >= 0) allow(slot, data, 0);
      return;
    end
    if (!is_core(address)) check_answer_edge(write, address, data);
    if (address == ADDR_ID || address == ADDR_APB_STATUS) begin
      if (reply_error !== 1'b0 || (!write && reply_data !== (address == ADDR_ID ? BLOCK_ID : 32'd0))) begin
        fail($sformatf("%s gave pslverr %b, prdata %h", transfer_text(write, address, data), reply_error, reply_data),
             RULE_ANSWER);
      end
      return;
    end
    if (!is_core(address)) begin
      if (reply_error !== 1'b1) fail($sformatf("%s gave no pslverr", transfer_text(write, address, data)), RULE_ANSWER);
      return;
    end
    if (reply_error !== 1'b0) begin
      fail($sformatf("%s ended in pslverr with the core running", transfer_text(write, address, data)), RULE_HANDSHAKE);
      if (write && slot >= 0) allow(slot, data, 0);
      return;
    end
    if (write) begin
      if (slot >= 0) allow(slot, data, 1);
    end else if (slot >= 0) begin
      checked_reads++;
      if (!is_allowed(slot, reply_data)) begin
        fail($sformatf("%s returned %h, expected %s: a command ran without its transfer, or the read took another's acknowledge",
                       transfer_text(write, address, data), reply_data, allowed_text(slot)), RULE_HANDSHAKE);
      end
      allow(slot, reply_data, 1);
    end else if (address inside {ADDR_LIVE, ADDR_DROPPED, ADDR_SKIPPED, ADDR_RESULTS, ADDR_SATURATED}) begin
      checked_reads++;
      if (reply_data !== 32'd0) begin
        fail($sformatf("%s returned %h, expected 0: a command ran without its transfer, or the read took another's acknowledge",
                       transfer_text(write, address, data), reply_data), RULE_HANDSHAKE);
      end
    end
  endtask

  task automatic stress_step();
    int r;
    int slot;
    int uncertain;
    logic [11:0] address;

    // settle any register that a cut write left open, ROW_SEL first
    uncertain = -1;
    for (int s = 0; s < SLOTS; s++) if (allowed_count[s] > 1 && uncertain < 0) uncertain = s;
    if (allowed_count[SLOT_ROW_SEL] > 1) uncertain = SLOT_ROW_SEL;
    if (uncertain >= SLOT_ROW) begin
      if (selected_slot() != uncertain) begin
        stress_transfer(1, ADDR_ROW_SEL, {18'd0, 6'((uncertain - SLOT_ROW) / ROW_WORDS), 4'd0,
                                           4'(ROW_WORD[(uncertain - SLOT_ROW) % ROW_WORDS])}, SLOT_ROW_SEL);
      end else begin
        stress_transfer(0, ADDR_ROW_DATA, 0, uncertain);
      end
      return;
    end
    if (uncertain >= 0) begin
      stress_transfer(0, slot_address(uncertain), 0, uncertain);
      return;
    end

    // otherwise a random transfer
    r = random_range(0, 99);
    if (r < 50) begin
      slot = r < 10 ? SLOT_DELAY : r < 17 ? SLOT_LMS : r < 22 ? SLOT_RLS : r < 30 ? SLOT_ROW_SEL : selected_slot();
      if (slot < 0) slot = SLOT_ROW_SEL;
      if (random_range(0, 1) == 1) stress_transfer(1, slot_address(slot), slot_value(slot), slot);
      else stress_transfer(0, slot_address(slot), 0, slot);
    end else if (r < 62) begin
      case (random_range(0, 4))
        0: address = ADDR_LIVE;
        1: address = ADDR_DROPPED;
        2: address = ADDR_SKIPPED;
        3: address = ADDR_RESULTS;
        default: address = ADDR_SATURATED;
      endcase
      stress_transfer(0, address, 0, -1);
    end else if (r < 85) begin
      stress_transfer(random_range(0, 3) == 0, random_range(0, 1) == 1 ? ADDR_ID : ADDR_APB_STATUS, next_random(), -1);
    end else begin
      case (random_range(0, 3))
        0: address = ADDR_UNMAPPED;
        1: address = 12'h05C;
        2: address = ADDR_MISALIGNED;
        default: address = ADDR_DELAY | 12'h2;
      endcase
      stress_transfer(random_range(0, 1), address, next_random(), -1);
    end
  endtask

  task automatic case_stress();
    longint at;
    longint fall;
    longint rise;
    logic [31:0] value;
    logic [31:0] word;
    int steps;
    int freq;

    // start from known register values
    for (int s = 0; s < SLOTS; s++) allowed_count[s] = 0;
    allow(SLOT_DELAY, 0, 1);
    allow(SLOT_LMS, LMS_CTRL_RESET, 1);
    allow(SLOT_RLS, 32'h30, 1);
    allow(SLOT_ROW_SEL, 0, 1);
    for (int s = SLOT_ROW; s < SLOTS; s++) allow(s, 0, 1);

    // pulses 0.1 to 40 ns wide, 30 to 300 ns apart
    at = now_ps() + 50000;
    for (int i = 0; i < PULSES; i++) begin
      at += longint'(random_range(30000, 300000));
      fall = clear_of_pclk(at);
      rise = clear_of_pclk(fall + longint'(random_range(100, 40000)));
      apb_fall.push_back(fall);
      apb_width.push_back(rise - fall);
      at = rise;
    end
    $display("apb-reset: case %s, seed %0d, %0d presetn pulses until %0.3f ns", case_name, seed, PULSES,
             real'(at) / 1000.0);

    steps = 0;
    while (apb_pulses < PULSES) begin
      if (random_range(0, 2) == 0) wait_pclk(random_range(1, 4));
      stress_step();
      steps++;
      if (steps % 200 == 0) begin
        $display("apb-reset: case %s, %0d transfers, %0d cut, %0d reads checked, %0d presetn pulses done", case_name,
                 steps, cut_transfers, checked_reads, apb_pulses);
      end
    end
    for (int i = 0; i < 8; i++) stress_step();
    wait_pclk(20);
    $display("apb-reset: case %s, %0d transfers, %0d cut by presetn, %0d reads checked, %0d answer edges checked, final check next",
             case_name, steps, cut_transfers, checked_reads, timed_answers);

    // every writable core register, first as the stream left it, then with a new value
    for (int s = 0; s < SLOTS; s++) begin
      if (s >= SLOT_ROW) begin
        reg_write(ADDR_ROW_SEL, {18'd0, 6'((s - SLOT_ROW) / ROW_WORDS), 4'd0, 4'(ROW_WORD[(s - SLOT_ROW) % ROW_WORDS])},
                  RULE_HANDSHAKE);
        allow(SLOT_ROW_SEL, {18'd0, 6'((s - SLOT_ROW) / ROW_WORDS), 4'd0, 4'(ROW_WORD[(s - SLOT_ROW) % ROW_WORDS])}, 1);
      end
      reg_read(slot_address(s), RULE_WAIT, value);
      if (!is_allowed(s, value)) begin
        fail($sformatf("final read of %h returned %h, expected %s", slot_address(s), value, allowed_text(s)), RULE_HANDSHAKE);
      end
      value = slot_value(s);
      reg_write(slot_address(s), value, RULE_HANDSHAKE);
      reg_expect(slot_address(s), value, "final read after a write", RULE_WAIT);
    end

    // NOTCH_CTRL through the row words of notch 1 of group 2
    freq = random_range(1024, 500000);
    reg_write(ADDR_NOTCH_CTRL, notch_word(2, 1, 1, freq), RULE_HANDSHAKE);
    row_select(2, 12, RULE_HANDSHAKE);
    reg_read(ADDR_ROW_DATA, RULE_WAIT, word);
    if (word[22:3] !== 20'(freq) || word[31:23] !== 9'd0) begin
      fail($sformatf("ROW_DATA word 12 of group 2 reads %h after a NOTCH_CTRL write of frequency %h", word, 20'(freq)),
           RULE_WAIT);
    end
    row_select(2, 15, RULE_HANDSHAKE);
    reg_read(ADDR_ROW_DATA, RULE_WAIT, word);
    if (word[31] !== 1'b1) fail($sformatf("ROW_DATA word 15 of group 2 reads %h, notch 1 not enabled", word), RULE_WAIT);

    // counters clear on a write
    for (int i = 0; i < SNAPSHOT; i++) begin
      if (SNAPSHOT_ADDRESS[i] inside {ADDR_DROPPED, ADDR_SKIPPED, ADDR_RESULTS, ADDR_SATURATED}) begin
        reg_write(SNAPSHOT_ADDRESS[i], next_random(), RULE_HANDSHAKE);
        reg_expect(SNAPSHOT_ADDRESS[i], 0, "counter after its clear", RULE_WAIT);
      end
    end
    reg_expect(ADDR_ID, BLOCK_ID, "final ID read", RULE_ANSWER);
    if (hung_transfers != 0) fail($sformatf("%0d transfers hung", hung_transfers), RULE_TIMEOUT);
  endtask

  // case 7, presetn pulse that only the setup edge of a held transfer samples, at every phase of the
  // edge that serves the transfer against clk

  // Stop at the pclk sample from which a request's setup edge is followed three edges later by an edge
  // at the phase given
  task automatic align_after_setup(input int phase);
    @(pclk_sample);
    while (clk_phase(pclk_rise_ps(pclk_rises + 5)) != phase) @(pclk_sample);
  endtask

  task automatic case_setup_pulse(input bit write, input logic [11:0] address, input logic [31:0] data);
    int seen;
    int lows;
    longint answer_edge;
    longint plain_latency;
    longint latency;
    logic [31:0] value;
    bit core;
    int phases;

    core = is_core(address);
    reg_write(ADDR_DELAY, 32'h14, RULE_LONE);
    phases = 0;
    for (int phase = 0; phase < CLK_PHASES && failures == 0; phase++) begin
      value = write ? (data + 32'(phase)) & 32'h7F : data;

      // reference core write without a pulse, first access edge at this phase
      plain_latency = 0;
      if (core) begin
        align_first_access(phase);
        bus_start(1, address, 32'(phase + 32), HOLD, CORE_LIMIT);
        bus_finish();
        if (reply_outcome != DONE || reply_error !== 1'b0) begin
          fail($sformatf("%s without a pulse: %s", transfer_text(1, address, 32'(phase + 32)),
                         reply_outcome != DONE ? $sformatf("no pready within %0d pclk cycles", CORE_LIMIT) : "pslverr"),
               RULE_WAIT);
          break;
        end
        plain_latency = reply_edge - setup_edge - 1;
      end

      // presetn low from 2 ns before the setup edge to 3 ns after it
      align_after_setup(phase);
      seen = setups;
      lows = low_edges;
      bus_start(write, address, value, HOLD, CORE_LIMIT + 10);
      wait_setup(seen);
      presetn_pulse(pclk_rise_ps(setup_edge) - 2000, 5000);
      bus_finish();
      answer_edge = setup_edge + 3;
      if (low_edges != lows + 1 || low_edge != setup_edge) begin
        fail($sformatf("presetn pulse sampled by %0d pclk edges up to edge %0d, the case needs the setup edge %0d alone",
                       low_edges - lows, low_edge, setup_edge), RULE_QUIET);
        break;
      end

      // answer edge
      if (reply_outcome != DONE) begin
        fail($sformatf("%s held through the APB reset: no pready within %0d pclk cycles", transfer_text(write, address, value),
                       CORE_LIMIT + 10), RULE_HELD);
        break;
      end
      $display("apb-reset: case %s, phase %0d, %s set up at pclk edge %0d, answered at edge %0d, pslverr %b, prdata %h",
               case_name, phase, transfer_text(write, address, value), setup_edge, reply_edge, reply_error, reply_data);
      latency = reply_edge - answer_edge;
      if (latency < 0) begin
        fail($sformatf("%s answered at pclk edge %0d, inside the APB reset that its setup edge %0d opened",
                       transfer_text(write, address, value), reply_edge, setup_edge), RULE_QUIET);
      end else if (!core && latency != 0) begin
        fail($sformatf("%s answered at pclk edge %0d, expected edge %0d, the third after its setup edge %0d sampled presetn low",
                       transfer_text(write, address, value), reply_edge, answer_edge, setup_edge), RULE_HELD);
      end else if (core && latency != plain_latency) begin
        fail($sformatf("%s completed %0d pclk edges after edge %0d, the first after the APB reset, and a write without a pulse completes %0d edges after its first access edge at the same phase",
                       transfer_text(write, address, value), latency, answer_edge, plain_latency), RULE_HELD);
      end

      // answer
      case (address)
        ADDR_ID: if (reply_error !== 1'b0 || reply_data !== BLOCK_ID)
          fail($sformatf("held ID read gave pslverr %b, prdata %h", reply_error, reply_data), RULE_ANSWER);
        ADDR_APB_STATUS: if (reply_error !== 1'b0 || reply_data !== 32'd0)
          fail($sformatf("held APB_STATUS read gave pslverr %b, prdata %h", reply_error, reply_data), RULE_ANSWER);
        ADDR_UNMAPPED, ADDR_MISALIGNED: if (reply_error !== 1'b1 || reply_data !== 32'd0)
          fail($sformatf("held %s gave pslverr %b, prdata %h", transfer_text(write, address, value), reply_error, reply_data),
               RULE_ANSWER);
        default: begin
          if (reply_error !== 1'b0) fail($sformatf("held %s ended in pslverr", transfer_text(write, address, value)), RULE_HELD);
          reg_expect(ADDR_DELAY, value, "DELAY after the held write completed", RULE_HELD);
        end
      endcase
      phases++;
    end
    $display("apb-reset: case %s, %s held through a pulse at its setup edge at %0d phases against clk", case_name,
             transfer_text(write, address, data), phases);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after the pulses", RULE_ANSWER);
    delay_pairs(32'h59, RULE_HANDSHAKE);
  endtask

  // case 8, presetn pulse that no pclk edge samples but that resets the master in the access phase
  // of a waiting core transfer, at every phase of its first access edge against clk

  localparam int FOLLOWS = 2;
  localparam longint DROP_OFFSET [4] = '{100, 1600, 4000, 7000};

  // Trains of 32 strobes, an even count, so that each ends with group 2 live and the reference read and
  // the dropped one meet the same sequencer.
  localparam int DROP_TRAIN = 96;

  // The dropped transfer and the two that the master starts right after the pulse
  longint dropped_access = 0;
  longint dropped_edge = -1;
  logic [31:0] dropped_data = 0;
  bit follow_write [FOLLOWS];
  logic [11:0] follow_address [FOLLOWS];
  logic [31:0] follow_data [FOLLOWS];
  longint follow_access [FOLLOWS];
  longint follow_edge [FOLLOWS];
  logic [31:0] follow_read [FOLLOWS];
  logic follow_error [FOLLOWS];

  // pclk edges from the first access edge of a core register transfer to its pready, by phase of that edge
  localparam int LATENCY_KINDS = 4;
  int latency [LATENCY_KINDS][CLK_PHASES];
  bit latency_known [LATENCY_KINDS];

  function automatic int latency_kind(input bit write, input logic [11:0] address);
    return (address == ADDR_ROW_SEL ? 2 : 0) + (write ? 1 : 0);
  endfunction

  task automatic drive_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
  endtask

  // Run one transfer from a setup driven now, so that the next pclk edge samples it
  task automatic drive_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output longint access_edge, output longint done_edge, output logic [31:0] read_data,
                                output logic error);
    drive_setup(write, address, data);
    access_edge = pclk_rises + 2;
    done_edge = -1;
    read_data = 0;
    error = 0;
    @(negedge pclk);
    penable = 1;
    for (int waits = 0; waits < CORE_LIMIT && done_edge < 0; waits++) begin
      @(pclk_sample);
      if (pready === 1'b1) begin
        done_edge = pclk_rises + 1;
        read_data = prdata;
        error = pslverr;
      end
    end
    @(negedge pclk);
    bus_idle();
    transfers++;
    if (trace) begin
      $display("trace: %s, %s: first access edge %0d, %s, pslverr %b, prdata %h", stamp(),
               transfer_text(write, address, data), access_edge,
               done_edge < 0 ? "hung" : $sformatf("done at pclk edge %0d", done_edge), error, read_data);
    end
  endtask

  // Start a core transfer at the next falling pclk edge and hold it, or drop it with a master reset in a
  // pulse offset ps after access edge dropped_access + held, then run the follow transfers at once
  task automatic drop_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int held,
                               input longint offset, input bit pulse);
    logic error;
    int lows;
    longint fall;

    @(negedge pclk);
    if (!pulse) begin
      drive_transfer(write, address, data, dropped_access, dropped_edge, dropped_data, error);
      if (error !== 1'b0) fail($sformatf("%s without a pulse ended in pslverr", transfer_text(write, address, data)), RULE_WAIT);
      return;
    end
    drive_setup(write, address, data);
    dropped_access = pclk_rises + 2;
    dropped_edge = -1;
    @(negedge pclk);
    penable = 1;

    // hold it until the access edge before the pulse
    do begin
      @(pclk_sample);
      if (pready === 1'b1) begin
        fail($sformatf("%s completed at pclk edge %0d, before the pulse that was to drop it", transfer_text(write, address, data),
                       pclk_rises + 1), RULE_WAIT);
        return;
      end
    end while (pclk_rises + 1 < dropped_access + held);

    // The master is reset with the unit, so the bus drops the transfer as presetn falls.
    lows = low_edges;
    fall = clear_of_pclk(pclk_rise_ps(dropped_access + held) + offset);
    apb_fall.push_back(fall);
    apb_width.push_back(2000);
    wait (presetn === 1'b0);
    bus_idle();
    wait (presetn === 1'b1);
    if (low_edges != lows) begin
      fail($sformatf("presetn pulse from %0.3f ns sampled by a pclk edge, the case needs a pulse that no edge samples",
                     real'(fall) / 1000.0), RULE_UNSAMPLED);
      return;
    end

    // next setup on the falling edge, or at once if presetn rose after it
    if (now_ps() < pclk_rise_ps(dropped_access + held) + PCLK_HALF_PS) @(negedge pclk);
    for (int i = 0; i < FOLLOWS; i++) follow_edge[i] = -1;
    for (int i = 0; i < FOLLOWS; i++) begin
      drive_transfer(follow_write[i], follow_address[i], follow_data[i], follow_access[i], follow_edge[i], follow_read[i],
                     follow_error[i]);
      if (follow_edge[i] < 0) break;
    end
  endtask

  // Fill the latency table for one kind of core transfer
  task automatic measure_latency(input bit write, input logic [11:0] address);
    int kind;
    int lowest;
    int highest;
    kind = latency_kind(write, address);
    if (latency_known[kind]) return;
    for (int phase = 0; phase < CLK_PHASES; phase++) begin
      align_first_access(phase);
      drop_transfer(write, address, write ? 32'(phase + 16) : 32'd0, 0, 0, 0);
      if (dropped_edge < 0) begin
        fail($sformatf("%s without a pulse: no pready within %0d pclk cycles", transfer_text(write, address, 0), CORE_LIMIT),
             RULE_TIMEOUT);
        return;
      end
      latency[kind][phase] = int'(dropped_edge - dropped_access);
    end
    latency_known[kind] = 1;
    lowest = latency[kind][0];
    highest = latency[kind][0];
    for (int phase = 1; phase < CLK_PHASES; phase++) begin
      if (latency[kind][phase] < lowest) lowest = latency[kind][phase];
      if (latency[kind][phase] > highest) highest = latency[kind][phase];
    end
    $display("apb-reset: case %s, %s of %h without a pulse completes %0d to %0d pclk edges after its first access edge over %0d phases",
             case_name, write ? "write" : "read", address, lowest, highest, CLK_PHASES);
  endtask

  // Edge at which follow transfer index must complete, if the dropped command is acknowledged to the unit at
  // pclk edge clear, or never given if clear is negative
  function automatic longint follow_expected(input int index, input longint clear);
    longint start;
    bit first_core;
    if (!is_core(follow_address[index])) return follow_access[index];
    first_core = 1;
    for (int i = 0; i < index; i++) if (is_core(follow_address[i])) first_core = 0;
    start = follow_access[index];
    if (first_core && clear > start) start = clear;
    return start + latency[latency_kind(follow_write[index], follow_address[index])][clk_phase(pclk_rise_ps(start))];
  endfunction

  task automatic case_dropped(input bit cut_write, input logic [11:0] cut_address, input bit first_write,
                              input logic [11:0] first_address, input bit second_write, input logic [11:0] second_address);
    logic [31:0] row_value;
    logic [31:0] old_select;
    logic [31:0] old_delay;
    logic [31:0] cut_data;
    logic [31:0] model_delay;
    logic [31:0] model_select;
    logic [31:0] expected;
    longint cut_latency;
    longint clear;
    longint offset;
    longint on_run;
    longint on_skip;
    int ran;
    int held;
    bit busy;
    bit settled;
    bit first_core;
    string outcome;
    string late;
    string wanted;
    bit hung;
    int phases;

    busy = cut_address == ADDR_ROW_DATA;
    held = busy ? 3 : 0;
    follow_write[0] = first_write;
    follow_address[0] = first_address;
    follow_write[1] = second_write;
    follow_address[1] = second_address;

    // reference latencies of the register transfers
    if (!busy) measure_latency(cut_write, cut_address);
    for (int i = 0; i < FOLLOWS; i++) if (is_core(follow_address[i])) measure_latency(follow_write[i], follow_address[i]);
    if (failures != 0) return;

    // row word behind the strobe train, and one train to settle the live group
    row_value = 32'hC0FF_EE11;
    if (busy) begin
      row_select(5, 10, RULE_WAIT);
      reg_write(ADDR_ROW_DATA, row_value, RULE_WAIT);
      train_first = cycle + 2;
      train_last = train_first + DROP_TRAIN - 1;
      wait (cycle > train_last + 4);
    end

    phases = 0;
    for (int phase = 0; phase < CLK_PHASES && failures == 0; phase++) begin
      offset = DROP_OFFSET[phase % 4];
      old_select = busy ? {18'd0, 6'd5, 4'd0, 4'd10} : {18'd0, 6'(phase + 32), 4'd0, 4'(15 - phase % 16)};
      old_delay = 32'h20 + 32'(phase);
      cut_data = cut_address == ADDR_ROW_SEL ? {18'd0, 6'(phase), 4'd0, 4'(phase % 16)}
               : cut_address == ADDR_DELAY ? 32'h40 + 32'(phase) : 32'd0;
      for (int i = 0; i < FOLLOWS; i++) follow_data[i] = follow_write[i] ? 32'h60 + 32'(phase) : 32'd0;

      // known values before the drop
      if (!busy) reg_write(ADDR_ROW_SEL, old_select, RULE_WAIT);
      reg_write(ADDR_DELAY, old_delay, RULE_WAIT);

      // reference ROW_DATA read behind the same train, without a pulse
      if (busy) begin
        align_first_access(phase);
        train_first = cycle + 2;
        train_last = train_first + DROP_TRAIN - 1;
        drop_transfer(0, ADDR_ROW_DATA, 0, held, 0, 0);
        wait (cycle > train_last + 4);
        if (dropped_edge < 0) begin
          fail($sformatf("ROW_DATA read behind the strobes without a pulse: no pready within %0d pclk cycles", CORE_LIMIT),
               RULE_TIMEOUT);
          break;
        end
        if (dropped_data !== row_value) begin
          fail($sformatf("ROW_DATA read behind the strobes without a pulse returned %h, expected %h", dropped_data, row_value),
               RULE_WAIT);
        end
        if (pclk_rise_ps(dropped_edge) <= last_strobe_ps) begin
          fail($sformatf("ROW_DATA read completed at pclk edge %0d while the strobes kept the sequencer busy", dropped_edge),
               RULE_ROW);
        end
        cut_latency = dropped_edge - dropped_access;
      end else begin
        cut_latency = latency[latency_kind(cut_write, cut_address)][phase];
      end

      // dropped transfer and the master's next two
      align_first_access(phase);
      if (busy) begin
        train_first = cycle + 2;
        train_last = train_first + DROP_TRAIN - 1;
      end
      drop_transfer(cut_write, cut_address, cut_data, held, offset, 1);
      if (busy) wait (cycle > train_last + 4);
      train_first = -1;
      if (failures != 0) break;
      // A follow transfer that completes at its first access edge puts the next one's two edges later.
      clear = dropped_access + cut_latency - 1;
      if (busy && clear <= dropped_access + held + (is_core(follow_address[0]) ? 2 : 4)) begin
        fail($sformatf("ROW_DATA read behind the strobes completes %0d edges after its first access edge, too soon for the transfers after the pulse to wait for it",
                       cut_latency), RULE_ROW);
        break;
      end

      // data, with the dropped write taken as run when its register shows the new value
      hung = 0;
      ran = -1;
      settled = 0;
      model_delay = old_delay;
      model_select = old_select;
      for (int i = 0; i < FOLLOWS; i++) begin
        if (follow_edge[i] < 0) begin
          hung = 1;
          fail($sformatf("%s after the dropped %s: no pready within %0d pclk cycles",
                         transfer_text(follow_write[i], follow_address[i], follow_data[i]),
                         transfer_text(cut_write, cut_address, cut_data), CORE_LIMIT), RULE_TIMEOUT);
          break;
        end
        if (follow_error[i] !== 1'b0) begin
          fail($sformatf("%s after the dropped %s ended in pslverr", transfer_text(follow_write[i], follow_address[i], follow_data[i]),
                         transfer_text(cut_write, cut_address, cut_data)), is_core(follow_address[i]) ? RULE_OWN : RULE_ANSWER);
          continue;
        end
        if (follow_write[i]) begin
          if (follow_address[i] == ADDR_DELAY) model_delay = follow_data[i];
          if (follow_address[i] == cut_address) settled = 1;
          continue;
        end
        case (follow_address[i])
          ADDR_ID: expected = BLOCK_ID;
          ADDR_APB_STATUS: expected = 32'd0;
          ADDR_DELAY: expected = model_delay;
          default: expected = model_select;
        endcase
        if (follow_address[i] == cut_address && !settled && cut_write) begin
          if (ran < 0 && follow_read[i] === cut_data) ran = 1;
          else if (ran < 0 && follow_read[i] === expected) ran = 0;
          if (ran == 1) expected = cut_data;
        end
        if (follow_read[i] !== expected) begin
          late = follow_address[i] == cut_address && ran == 0 && follow_read[i] === cut_data ? ", the dropped write ran after an earlier read" : "";
          fail($sformatf("%s after the dropped %s returned %h, expected %h%s", transfer_text(0, follow_address[i], 0),
                         transfer_text(cut_write, cut_address, cut_data), follow_read[i], expected, late),
               !is_core(follow_address[i]) ? RULE_ANSWER : follow_address[i] == cut_address ? RULE_CUT : RULE_OWN);
        end
      end

      // completion edges, with the dropped command run or never given
      first_core = 1;
      for (int i = 0; i < FOLLOWS && !hung; i++) begin
        on_run = follow_expected(i, clear);
        on_skip = follow_expected(i, -1);
        if (!is_core(follow_address[i])) begin
          if (follow_edge[i] != on_run) begin
            fail($sformatf("%s after the dropped %s completed at pclk edge %0d, its first access edge is %0d",
                           transfer_text(0, follow_address[i], 0), transfer_text(cut_write, cut_address, cut_data),
                           follow_edge[i], on_run), RULE_ANSWER);
          end
          continue;
        end
        if (first_core && ran != 0 && follow_edge[i] <= clear + 1 && (ran == 1 || follow_edge[i] != on_skip)) begin
          fail($sformatf("%s after the dropped %s completed at pclk edge %0d, no later than edge %0d, at which the dropped command's acknowledge completes a held transfer",
                         transfer_text(follow_write[i], follow_address[i], follow_data[i]),
                         transfer_text(cut_write, cut_address, cut_data), follow_edge[i], clear + 1), RULE_CUT_WAIT);
        end else if ((ran == 1 && follow_edge[i] != on_run) || (ran == 0 && follow_edge[i] != on_skip)
                     || (ran < 0 && follow_edge[i] != on_run && follow_edge[i] != on_skip)) begin
          if (ran == 1) wanted = $sformatf("edge %0d", on_run);
          else if (ran == 0) wanted = $sformatf("edge %0d", on_skip);
          else wanted = $sformatf("edge %0d, or %0d if the dropped command never ran", on_run, on_skip);
          fail($sformatf("%s after the dropped %s completed at pclk edge %0d, expected %s",
                         transfer_text(follow_write[i], follow_address[i], follow_data[i]),
                         transfer_text(cut_write, cut_address, cut_data), follow_edge[i], wanted), RULE_OWN);
        end
        first_core = 0;
      end
      outcome = ran == 1 ? "ran" : ran == 0 ? "did not run" : "may have run";
      $display("apb-reset: case %s, phase %0d, %s dropped %0d ps after access edge %0d, next two answered at edges %0d and %0d, dropped command %s, its acknowledge seen at edge %0d",
               case_name, phase, transfer_text(cut_write, cut_address, cut_data), offset, dropped_access + held,
               follow_edge[0], follow_edge[1], outcome, clear);
      phases++;
    end
    $display("apb-reset: case %s, %s dropped by a master reset at %0d phases against clk", case_name,
             transfer_text(cut_write, cut_address, 0), phases);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after the pulses", RULE_ANSWER);
    delay_pairs(32'h6D, RULE_HANDSHAKE);
  endtask

  // run one case

  task automatic describe(input string text);
    case_text = text;
    $display("apb-reset: case %s, %s", case_name, text);
  endtask

  initial begin : watchdog
    #(300us);
    fail("the case did not finish within 300 us", RULE_TIMEOUT);
    $display("APB_RESET FAIL case %s: %s; %0d checks failed, first at %s", case_name, case_text, failures, first_failure);
    $fatal(1, "apb-reset watchdog");
  end

  localparam int KIND_IDLE = 0;
  localparam int KIND_TRAIN = 1;
  localparam int KIND_UNSAMPLED = 2;
  localparam int KIND_HELD = 3;
  localparam int KIND_CORE = 4;
  localparam int KIND_STRESS = 5;
  localparam int KIND_SETUP = 6;
  localparam int KIND_DROPPED = 7;

  initial begin : run
    int kind;
    bit odd;
    bit write;
    bit flag;
    longint width;
    logic [11:0] address;
    logic [31:0] data;
    int mode;
    int core_kind;
    bit first_write;
    logic [11:0] first_address;
    logic [11:0] second_address;
    kind = KIND_STRESS;
    odd = 0;
    write = 0;
    flag = 0;
    width = 0;
    address = 0;
    data = 0;
    mode = HOLD;
    core_kind = 0;
    first_write = 0;
    first_address = 0;
    second_address = 0;
    rst_n = 0;
    presetn = 0;
    rx_valid = 0;
    rx_data = 0;
    ref_data = 0;
    frame_strobe = 0;
    frame_group = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    bus_idle();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", shown_failures));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;

    // case parameters, then one call of the case's task
    case (case_name)
      "1a": begin
        describe("presetn over one pclk edge after an odd count of core transfers, bus idle on a DELAY write");
        kind = KIND_IDLE;
        odd = 1;
        width = 12000;
        address = ADDR_DELAY;
        data = 32'h5A;
        flag = 0;
      end
      "1b": begin
        describe("presetn over two pclk edges after an odd count, bus idle on a DELAY write");
        kind = KIND_IDLE;
        odd = 1;
        width = 22000;
        address = ADDR_DELAY;
        data = 32'h5A;
        flag = 0;
      end
      "1c": begin
        describe("presetn over one pclk edge after an even count, bus idle on a DELAY write");
        kind = KIND_IDLE;
        odd = 0;
        width = 12000;
        address = ADDR_DELAY;
        data = 32'h5A;
        flag = 0;
      end
      "1d": begin
        describe("presetn over one pclk edge after an odd count, bus idle on a write to the unmapped 0x05C");
        kind = KIND_IDLE;
        odd = 1;
        width = 12000;
        address = 12'h05C;
        data = 32'h5A;
        flag = 0;
      end
      "1e": begin
        describe("presetn over one pclk edge after an odd count, bus idle on an LMS_CTRL write");
        kind = KIND_IDLE;
        odd = 1;
        width = 12000;
        address = ADDR_LMS_CTRL;
        data = 32'h5A;
        flag = 0;
      end
      "1f": begin
        describe("presetn over one pclk edge after an odd count and an acquisition, bus idle on the NOTCH_CTRL write of group 3");
        kind = KIND_IDLE;
        odd = 1;
        width = 12000;
        address = ADDR_NOTCH_CTRL;
        data = notch_word(3, 0, 1, TONE_FREQ);
        flag = 1;
      end
      "2": begin
        describe("presetn over one pclk edge, bus idle on a LIVE read, then a ROW_DATA read of group 5 behind a strobe train");
        kind = KIND_TRAIN;
      end
      "3a": begin
        describe("2 ns presetn pulse 0.1 ns after the first access edge of a ROW_SEL write, an odd core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 100;
        odd = 1;
      end
      "3d": begin
        describe("2 ns presetn pulse 0.1 ns after the first access edge of a ROW_SEL write, an even core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 100;
        odd = 0;
      end
      "3b": begin
        describe("2 ns presetn pulse 1 ns after the first access edge of a ROW_SEL write, an odd core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 1000;
        odd = 1;
      end
      "3e": begin
        describe("2 ns presetn pulse 1 ns after the first access edge of a ROW_SEL write, an even core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 1000;
        odd = 0;
      end
      "3c": begin
        describe("2 ns presetn pulse 2 ns after the first access edge of a ROW_SEL write, an odd core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 2000;
        odd = 1;
      end
      "3f": begin
        describe("2 ns presetn pulse 2 ns after the first access edge of a ROW_SEL write, an even core transfer, at each phase against clk");
        kind = KIND_UNSAMPLED;
        width = 2000;
        odd = 0;
      end
      "4a": begin
        describe("ID read held, presetn over five edges from its setup phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_ID;
        data = 0;
        flag = 0;
        mode = HOLD;
      end
      "4b": begin
        describe("ID read held, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_ID;
        data = 0;
        flag = 1;
        mode = HOLD;
      end
      "4c": begin
        describe("APB_STATUS read held, presetn over five edges from its setup phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_APB_STATUS;
        data = 0;
        flag = 0;
        mode = HOLD;
      end
      "4d": begin
        describe("APB_STATUS read held, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_APB_STATUS;
        data = 0;
        flag = 1;
        mode = HOLD;
      end
      "4e": begin
        describe("read of the unmapped 0x100 held, presetn over five edges from its setup phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_UNMAPPED;
        data = 0;
        flag = 0;
        mode = HOLD;
      end
      "4f": begin
        describe("read of the unmapped 0x100 held, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_UNMAPPED;
        data = 0;
        flag = 1;
        mode = HOLD;
      end
      "4g": begin
        describe("read of the misaligned 0x011 held, presetn over five edges from its setup phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_MISALIGNED;
        data = 0;
        flag = 0;
        mode = HOLD;
      end
      "4h": begin
        describe("read of the misaligned 0x011 held, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 0;
        address = ADDR_MISALIGNED;
        data = 0;
        flag = 1;
        mode = HOLD;
      end
      "4i": begin
        describe("DELAY write held, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 1;
        address = ADDR_DELAY;
        data = 32'h6B;
        flag = 1;
        mode = HOLD;
      end
      "4j": begin
        describe("DELAY write abandoned, presetn over five edges from its access phase");
        kind = KIND_HELD;
        write = 1;
        address = ADDR_DELAY;
        data = 32'h6B;
        flag = 1;
        mode = ABANDON;
      end
      "5a": begin
        describe("400 ps rst_n pulse that a pclk edge samples and no clk edge does, bus idle, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_SHORT;
        flag = 0;
      end
      "5b": begin
        describe("1.5 ns rst_n pulse that clk samples and no pclk edge does, bus idle, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_UNSAMPLED;
        flag = 0;
      end
      "5c": begin
        describe("60 ns rst_n pulse, bus idle, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_LONG;
        flag = 0;
      end
      "5d": begin
        describe("400 ps rst_n pulse that a pclk edge samples and no clk edge does, during a DELAY write, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_SHORT;
        flag = 1;
      end
      "5e": begin
        describe("1.5 ns rst_n pulse that clk samples and no pclk edge does, during a DELAY write, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_UNSAMPLED;
        flag = 1;
      end
      "5f": begin
        describe("60 ns rst_n pulse during a DELAY write, at each phase against clk");
        kind = KIND_CORE;
        core_kind = CORE_LONG;
        flag = 1;
      end
      "6": begin
        describe("200 random presetn pulses of 0.1 to 40 ns against random transfers, then every writable core register");
        kind = KIND_STRESS;
      end
      "7a": begin
        describe("ID read held, presetn over its setup edge alone, at each phase against clk");
        kind = KIND_SETUP;
        write = 0;
        address = ADDR_ID;
        data = 0;
      end
      "7b": begin
        describe("APB_STATUS read held, presetn over its setup edge alone, at each phase against clk");
        kind = KIND_SETUP;
        write = 0;
        address = ADDR_APB_STATUS;
        data = 0;
      end
      "7c": begin
        describe("read of the unmapped 0x100 held, presetn over its setup edge alone, at each phase against clk");
        kind = KIND_SETUP;
        write = 0;
        address = ADDR_UNMAPPED;
        data = 0;
      end
      "7d": begin
        describe("read of the misaligned 0x011 held, presetn over its setup edge alone, at each phase against clk");
        kind = KIND_SETUP;
        write = 0;
        address = ADDR_MISALIGNED;
        data = 0;
      end
      "7e": begin
        describe("DELAY write held, presetn over its setup edge alone, at each phase against clk");
        kind = KIND_SETUP;
        write = 1;
        address = ADDR_DELAY;
        data = 32'h60;
      end
      "8a": begin
        describe("ROW_SEL write dropped by a master reset in a pulse that no edge samples, then reads of ID and ROW_SEL, at each phase against clk");
        kind = KIND_DROPPED;
        write = 1;
        address = ADDR_ROW_SEL;
        first_write = 0;
        first_address = ADDR_ID;
        second_address = ADDR_ROW_SEL;
      end
      "8b": begin
        describe("ROW_SEL write dropped by a master reset in a pulse that no edge samples, then reads of APB_STATUS and ROW_SEL, at each phase against clk");
        kind = KIND_DROPPED;
        write = 1;
        address = ADDR_ROW_SEL;
        first_write = 0;
        first_address = ADDR_APB_STATUS;
        second_address = ADDR_ROW_SEL;
      end
      "8c": begin
        describe("ROW_SEL write dropped by a master reset in a pulse that no edge samples, then reads of DELAY and ROW_SEL, at each phase against clk");
        kind = KIND_DROPPED;
        write = 1;
        address = ADDR_ROW_SEL;
        first_write = 0;
        first_address = ADDR_DELAY;
        second_address = ADDR_ROW_SEL;
      end
      "8d": begin
        describe("DELAY write dropped by a master reset in a pulse that no edge samples, then two DELAY reads, at each phase against clk");
        kind = KIND_DROPPED;
        write = 1;
        address = ADDR_DELAY;
        first_write = 0;
        first_address = ADDR_DELAY;
        second_address = ADDR_DELAY;
      end
      "8e": begin
        describe("DELAY write dropped by a master reset in a pulse that no edge samples, then a DELAY write and read, at each phase against clk");
        kind = KIND_DROPPED;
        write = 1;
        address = ADDR_DELAY;
        first_write = 1;
        first_address = ADDR_DELAY;
        second_address = ADDR_DELAY;
      end
      "8f": begin
        describe("ROW_DATA read behind a strobe train dropped by a master reset in a pulse that no edge samples, then reads of DELAY and ROW_SEL, at each phase against clk");
        kind = KIND_DROPPED;
        write = 0;
        address = ADDR_ROW_DATA;
        first_write = 0;
        first_address = ADDR_DELAY;
        second_address = ADDR_ROW_SEL;
      end
      "8g": begin
        describe("ROW_DATA read behind a strobe train dropped by a master reset in a pulse that no edge samples, then reads of ID and DELAY, at each phase against clk");
        kind = KIND_DROPPED;
        write = 0;
        address = ADDR_ROW_DATA;
        first_write = 0;
        first_address = ADDR_ID;
        second_address = ADDR_DELAY;
      end
      default: begin
        $display("APB_RESET FAIL case %s: no such case", case_name);
        $fatal(1, "apb-reset: unknown case");
      end
    endcase
    power_on();
    case (kind)
      KIND_IDLE: case_idle_pulse(odd, width, address, data, flag);
      KIND_TRAIN: case_strobe_train();
      KIND_UNSAMPLED: case_unsampled_pulse(width, odd);
      KIND_HELD: case_held_transfer(write, address, data, flag, mode);
      KIND_CORE: case_core_pulse(core_kind, flag);
      KIND_SETUP: case_setup_pulse(write, address, data);
      KIND_DROPPED: case_dropped(write, address, first_write, first_address, 0, second_address);
      default: case_stress();
    endcase

    if (failures == 0) begin
      $display("APB_RESET PASS case %s: %s; %0d transfers", case_name, case_text, transfers);
      $finish;
    end else begin
      $display("APB_RESET FAIL case %s: %s; %0d checks failed, first at %s", case_name, case_text, failures, first_failure);
      $fatal(1, "apb-reset: case failed");
    end
  end

endmodule
