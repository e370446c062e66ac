// APB registers and command handshake
module apb_regs
  import manaus_ec_pkg::*;
(
  // APB side
  input  logic                  pclk,
  input  logic                  apb_reset,
  input  logic                  presetn,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // Core side
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  rst_n,

  output logic [6:0]            cfg_delay,
  output logic                  cfg_lms_enable,
  output logic [3:0]            cfg_mu_shift_next,
  output logic                  cfg_rls_enable,
  output logic [2:0]            cfg_lambda_shift,

  input  logic                  live_valid,
  input  logic [GROUP_BITS-1:0] live_group,
  input  logic [15:0]           dropped_count,
  input  logic [15:0]           skipped_count,
  input  logic [15:0]           results_applied,
  input  logic [15:0]           results_discarded,
  input  logic [GROUPS-1:0]     written_flags,
  input  logic [15:0]           saturated_count,
  output logic                  clear_dropped,
  output logic                  clear_skipped,
  output logic                  clear_results,
  output logic                  clear_saturated,

  output logic                  sw_valid,
  output logic                  sw_write,
  output logic                  sw_notch_ctrl,
  output logic [GROUP_BITS-1:0] sw_group,
  output logic [3:0]            sw_word,
  output logic [31:0]           sw_wdata,
  input  logic                  sw_done,
  input  logic [31:0]           sw_rdata
);

  // Flags held above the register code
  localparam int NOT_NOTCH_BIT = 4;
  localparam int STATE_BIT = 5;

  // APB side

  logic        core_reset_seen;
  logic        core_running;
  logic        ack_seen;

  logic        access;
  logic        idle;
  logic        aligned;
  logic        local_hit;
  logic        core_hit;
  logic [3:0]  decoded_register;
  logic [5:0]  decoded_command;
  logic [31:0] local_data;
  logic        core_start;
  logic        immediate;
  logic        immediate_error;
  logic        read_ok;

  logic        core_access;
  logic        outstanding;
  logic        joint_reset;

  logic        apb_wait;
  logic        apb_init;
  logic        apb_done;
  logic        apb_error;
  logic        apb_request;
  logic [31:0] apb_read_data;
  logic [5:0]  apb_register;
  logic        apb_write;
  logic [31:0] apb_write_data;

  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_ack;

  synchronizer u_core_reset_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_running)
  );

  synchronizer u_ack_sync (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  assign core_reset_seen = ~core_running;

  // Decode the address
  always_comb begin
    local_hit = 1'b0;
    core_hit = 1'b1;
    decoded_register = REG_DELAY;
    local_data = '0;
    case (paddr[11:2])
      10'h000: begin
        local_hit = 1'b1;
        core_hit = 1'b0;
        local_data = BLOCK_ID;
      end
      10'h001: begin
        local_hit = 1'b1;
        core_hit = 1'b0;
        local_data = {31'd0, core_reset_seen};
      end
      10'h004: decoded_register = REG_DELAY;
      10'h005: decoded_register = REG_LMS_CTRL;
      10'h006: decoded_register = REG_RLS_CTRL;
      10'h008: decoded_register = REG_NOTCH_CTRL;
      10'h00C: decoded_register = REG_ROW_SEL;
      10'h00D: decoded_register = REG_ROW_DATA;
      10'h010: decoded_register = REG_LIVE;
      10'h011: decoded_register = REG_DROPPED;
      10'h012: decoded_register = REG_SKIPPED;
      10'h013: decoded_register = REG_RESULTS;
      10'h014: decoded_register = REG_WRITTEN0;
      10'h015: decoded_register = REG_WRITTEN1;
      10'h016: decoded_register = REG_SATURATED;
      default: core_hit = 1'b0;
    endcase
  end

  // Decode the state command and NOTCH_CTRL here, so the core takes them as flops
  // The NOTCH_CTRL flag is held inverted, which keeps its core flop from taking the name of the sw_notch_ctrl
  // port in the flat netlist, so the flags stay in the crossing list of the held command.
  assign decoded_command[STATE_BIT] = decoded_register == REG_ROW_DATA || (decoded_register == REG_NOTCH_CTRL && pwrite);
  assign decoded_command[NOT_NOTCH_BIT] = decoded_register != REG_NOTCH_CTRL;
  assign decoded_command[3:0] = decoded_register;

  assign aligned = paddr[1:0] == 2'b00;
  assign access = psel & penable;
  assign idle = ~apb_wait & ~apb_done;

  // Complete local, failed and reset-time accesses at once
  // A core access waits while the command of a transfer that the APB reset cut off is still outstanding, so
  // that every core access completes on its own acknowledge.
  assign core_access = aligned & core_hit & ~core_reset_seen;
  assign outstanding = apb_request != ack_seen;
  assign core_start = access & idle & core_access & ~outstanding & ~apb_init;
  assign immediate = access & idle & ~core_access;
  assign immediate_error = ~aligned | ~(local_hit | core_hit) | (core_hit & core_reset_seen);

  // Answer only a transfer still in its access phase, and nothing while presetn is low
  assign pready = presetn & ~apb_reset & access & (immediate | apb_done);
  assign pslverr = pready & (apb_done ? apb_error : immediate_error);
  assign read_ok = pready & ~pslverr & ~pwrite;
  assign prdata = ~read_ok ? '0 : apb_done ? apb_read_data : local_data;

  // Hand a core access over by toggling the request
  // A lone reset of either side leaves the toggle alone, so that neither side sees a false request or
  // acknowledge. It is cleared only while both sides are in reset, one cycle after apb_init has told the core
  // side to absorb any change of it.
  assign joint_reset = apb_reset & core_reset_seen;

  always_ff @(posedge pclk) begin
    apb_init <= joint_reset;
    if (joint_reset && apb_init) begin
      apb_request <= 1'b0;
    end else if (core_start && !apb_reset) begin
      apb_request <= ~apb_request;
    end
  end

  // Wait for the acknowledge of the access in progress
  // The wait ends with its transfer: an access phase that ends without pready (a master reset drops it, also in a
  // presetn pulse that no pclk edge samples) ends the wait without an answer, so the next transfer completes at
  // once or on its own command. The request stays outstanding, so the next core access waits for the dropped
  // command's acknowledge before it hands its own command over.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_wait <= 1'b0;
      apb_done <= 1'b0;
      apb_error <= 1'b0;
    end else begin
      apb_done <= 1'b0;
      if (core_start) begin
        apb_wait <= 1'b1;
      end
      if (apb_wait && !access) begin
        apb_wait <= 1'b0;
      end else if (apb_wait && core_reset_seen) begin
        apb_wait <= 1'b0;
        apb_done <= 1'b1;
        apb_error <= 1'b1;
      end else if (apb_wait && !outstanding) begin
        apb_wait <= 1'b0;
        apb_done <= 1'b1;
        apb_error <= core_error;
      end
    end
  end

  // Take the core read data once the acknowledge is seen
  always_ff @(posedge pclk) begin
    if (apb_wait && !outstanding) begin
      apb_read_data <= core_read_data;
    end
  end

  // Hold the command while an access is outstanding
  always_ff @(posedge pclk) begin
    if (!outstanding) begin
      apb_register <= decoded_command;
      apb_write <= pwrite;
      apb_write_data <= pwdata;
    end
  end

  // Core side

  logic        request_seen;
  logic        init_seen;
  logic        absorbing;
  logic        arrived;
  logic        pending;
  logic        answer;
  logic        register_write;
  logic [3:0]  cfg_mu_shift;
  logic [31:0] status_data;

  logic [5:0]  command_register;
  logic        command_write;
  logic [31:0] command_data;

  logic [5:0]  row_group;
  logic [3:0]  row_word;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_seen)
  );

  synchronizer u_init_sync (
    .clk (clk),
    .d   (apb_init),
    .q   (init_seen)
  );

  // Absorb requests without running them while the core is in reset or the toggle is being cleared
  assign absorbing = core_reset | init_seen;
  assign arrived = request_seen != core_ack;
  assign pending = arrived & ~absorbing;

  assign answer = pending & (~command_register[STATE_BIT] | sw_done);

  // Acknowledge by copying the request, and an absorbed request with an error
  always_ff @(posedge clk) begin
    if (absorbing) begin
      core_ack <= request_seen;
      if (arrived) begin
        core_error <= 1'b1;
      end
    end else if (answer) begin
      core_ack <= request_seen;
      core_error <= 1'b0;
    end
  end

  // Sample the held command until the request arrives
  always_ff @(posedge clk) begin
    if (!arrived) begin
      command_register <= apb_register;
      command_write <= apb_write;
      command_data <= apb_write_data;
    end
  end

  // Execute register writes in the arrival cycle
  assign register_write = pending & command_write & ~command_register[STATE_BIT];

  // Step size from its next value, which the echo canceller decodes on the same edge
  assign cfg_mu_shift_next = core_reset ? 4'd8
                           : register_write && command_register[3:0] == REG_LMS_CTRL ? command_data[7:4]
                           : cfg_mu_shift;

  always_ff @(posedge clk) begin
    cfg_mu_shift <= cfg_mu_shift_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_delay <= '0;
      cfg_lms_enable <= 1'b0;
      cfg_rls_enable <= 1'b0;
      cfg_lambda_shift <= 3'd3;
      row_word <= '0;
      row_group <= '0;
    end else if (register_write) begin
      case (command_register[3:0])
        REG_DELAY: cfg_delay <= command_data[6:0];
        REG_LMS_CTRL: cfg_lms_enable <= command_data[0];
        REG_RLS_CTRL: begin
          cfg_rls_enable <= command_data[0];
          cfg_lambda_shift <= command_data[6:4];
        end
        REG_ROW_SEL: begin
          row_word <= command_data[3:0];
          row_group <= command_data[13:8];
        end
        default: ;
      endcase
    end
  end

  assign clear_dropped = register_write & (command_register[3:0] == REG_DROPPED);
  assign clear_skipped = register_write & (command_register[3:0] == REG_SKIPPED);
  assign clear_results = register_write & (command_register[3:0] == REG_RESULTS);
  assign clear_saturated = register_write & (command_register[3:0] == REG_SATURATED);

  // Pass state commands to the context store
  assign sw_valid = pending & command_register[STATE_BIT];
  assign sw_write = command_write;
  assign sw_notch_ctrl = ~command_register[NOT_NOTCH_BIT];
  assign sw_group = command_register[NOT_NOTCH_BIT] ? row_group : command_data[29:24];
  assign sw_word = row_word;
  assign sw_wdata = command_data;

  // Select the read value
  always_comb begin
    case (command_register[3:0])
      REG_DELAY: status_data = {25'd0, cfg_delay};
      REG_LMS_CTRL: status_data = {24'd0, cfg_mu_shift, 3'd0, cfg_lms_enable};
      REG_RLS_CTRL: status_data = {25'd0, cfg_lambda_shift, 3'd0, cfg_rls_enable};
      REG_ROW_SEL: status_data = {18'd0, row_group, 4'd0, row_word};
      REG_ROW_DATA: status_data = sw_rdata;
      REG_LIVE: status_data = {23'd0, live_valid, 2'd0, live_group};
      REG_DROPPED: status_data = {16'd0, dropped_count};
      REG_SKIPPED: status_data = {16'd0, skipped_count};
      REG_RESULTS: status_data = {results_discarded, results_applied};
      REG_WRITTEN0: status_data = written_flags[31:0];
      REG_WRITTEN1: status_data = written_flags[63:32];
      REG_SATURATED: status_data = {16'd0, saturated_count};
      default: status_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      core_read_data <= status_data;
    end
  end

endmodule
