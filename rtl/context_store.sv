// Context store
module context_store
  import manaus_ec_pkg::*;
#(
  parameter int TAPS_PER_PHASE = TAPS_PER_PHASE_DEFAULT
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       test_mode,

  // Frame pins
  input  logic                       frame_strobe,
  input  logic [GROUP_BITS-1:0]      frame_group,

  // Sequencer
  output logic [PAIR_COUNT_BITS-1:0] pair_count,
  output logic                       lms_filled,
  output logic                       frame_start,
  output logic                       live_valid,
  output logic [GROUP_BITS-1:0]      live_group,
  output logic [3:0]                 freeze,
  output logic [7:0]                 load_enable,

  // Live state
  input  logic [ROW_BITS-1:0]        state_q,
  output logic [ROW_BITS-1:0]        load_data,
  output logic [ROW_BITS-1:0]        state_write_mask,
  output logic [ROW_BITS-1:0]        state_write_data,

  // Software commands
  input  logic                       sw_valid,
  input  logic                       sw_write,
  input  logic                       sw_notch_ctrl,
  input  logic [GROUP_BITS-1:0]      sw_group,
  input  logic [3:0]                 sw_word,
  input  logic [31:0]                sw_wdata,
  output logic                       sw_done,
  output logic [31:0]                sw_rdata,
  output logic                       sw_invalidate,
  output logic [GROUP_BITS-1:0]      sw_invalidate_group,
  output logic [1:0]                 sw_invalidate_notch,

  // Write-back
  input  logic                       wb_pending,
  input  logic [GROUP_BITS-1:0]      wb_group,
  input  logic [1:0]                 wb_valid,
  input  logic [WB_AMP_BITS-1:0]     wb_a0,
  input  logic [WB_R_BITS-1:0]       wb_r0,
  input  logic [WB_AMP_BITS-1:0]     wb_a1,
  input  logic [WB_R_BITS-1:0]       wb_r1,
  input  logic                       amp_lock,
  output logic                       wb_done,

  // Counters
  input  logic                       clear_dropped,
  output logic [15:0]                dropped_count,
  output logic [GROUPS-1:0]          written_flags
);

  localparam int WRITTEN_COPIES = 8;
  localparam int COPY_BITS = ROW_BITS / WRITTEN_COPIES;

  // Mask the bits of absent taps, which are written and read as zero
  localparam int PRESENT_TAP_BITS = TAP_BITS * 2 * TAPS_PER_PHASE;
  localparam logic [ROW_BITS-1:0] PRESENT = ~(((ROW_BITS)'(1) << TAP_FIELD_BITS) - ((ROW_BITS)'(1) << PRESENT_TAP_BITS));

  logic                  sequencer_idle;
  logic                  switch_read;
  logic                  switch_save;
  logic [GROUP_BITS-1:0] target_group;

  logic                  port_free;
  logic                  wb_live;
  logic                  wb_live_write;
  logic                  wb_start;
  logic                  sw_live;
  logic                  sw_ready;
  logic                  sw_port_ready;
  logic                  sw_exec_live;
  logic                  sw_exec_port;
  logic                  sw_live_write;
  logic                  sw_start;
  logic                  sw_row_read;
  logic [1:0]            sw_touch;
  logic [ROW_WORDS-1:0]  sw_word_select;
  logic [1:0]            sw_notch_select;
  logic [1:0]            live_discard;
  logic [1:0]            wb_valid_q;

  logic                  read_start;
  logic [GROUP_BITS-1:0] read_group;
  logic                  ram_enable;
  logic                  ram_write;
  logic [GROUP_BITS-1:0] write_group;
  logic [GROUP_BITS-1:0] ram_address;
  logic [ROW_BITS-1:0]   ram_write_data;
  logic [ROW_BITS-1:0]   ram_read_data;
  logic [ROW_BITS-1:0]   read_data;
  logic [ROW_BITS-1:0]   live_read_data;

  logic                  modify_write;
  logic                  row_read_done;
  logic [GROUP_BITS-1:0] modify_group;
  logic [ROW_WORDS-1:0]  modify_word_enable;
  logic [31:0]           modify_word_data;
  logic [1:0]            modify_notch_clear;
  logic [1:0]            modify_result_enable;
  logic [WB_AMP_BITS-1:0] modify_amp0;
  logic [WB_R_BITS-1:0]  modify_r0;
  logic [WB_AMP_BITS-1:0] modify_amp1;
  logic [WB_R_BITS-1:0]  modify_r1;
  logic [ROW_BITS-1:0]   modify_mask;
  logic [ROW_BITS-1:0]   modify_data;
  logic [ROW_BITS-1:0]   merged_row;

  logic [GROUPS-1:0]     written;

  (* keep *) logic [WRITTEN_COPIES-1:0] read_written;

  context_sequencer u_sequencer (
    .clk            (clk),
    .core_reset     (core_reset),
    .frame_strobe   (frame_strobe),
    .frame_group    (frame_group),
    .frame_start    (frame_start),
    .sequencer_idle (sequencer_idle),
    .switch_read    (switch_read),
    .switch_save    (switch_save),
    .target_group   (target_group),
    .live_valid     (live_valid),
    .live_group     (live_group),
    .freeze         (freeze),
    .load_enable    (load_enable),
    .pair_count     (pair_count),
    .lms_filled     (lms_filled),
    .clear_dropped  (clear_dropped),
    .dropped_count  (dropped_count)
  );

  // Arbitrate the row port
  assign port_free = sequencer_idle & ~modify_write;

  assign wb_live = live_valid & (live_group == wb_group);
  assign wb_live_write = wb_pending & wb_live & sequencer_idle & ~amp_lock;
  assign wb_start = wb_pending & ~wb_live & port_free;
  assign wb_done = wb_live_write | wb_start;

  // Leave the write-back compare for last, as its group arrives late
  assign sw_live = live_valid & (live_group == sw_group);
  assign sw_ready = sw_valid & ~row_read_done & sequencer_idle;
  assign sw_port_ready = sw_ready & ~sw_live & ~modify_write;
  assign sw_exec_live = sw_ready & sw_live;
  assign sw_exec_port = sw_port_ready & (~wb_pending | wb_live);
  assign sw_start = sw_exec_port & sw_write;
  assign sw_row_read = sw_exec_port & ~sw_write;
  assign sw_live_write = sw_exec_live & sw_write;

  assign sw_done = sw_exec_live | sw_start | row_read_done;

  // Decode the software fields
  always_comb begin
    sw_word_select = '0;
    sw_notch_select = '0;
    if (sw_notch_ctrl) begin
      sw_notch_select[sw_wdata[FREQ_BITS+1]] = 1'b1;
    end else begin
      sw_word_select[sw_word] = 1'b1;
    end
  end

  // Find the notches that a word write touches
  assign sw_touch[0] = sw_notch_select[0]
      | (~sw_notch_ctrl & ((sw_word >= 4'd8 && sw_word <= 4'd12) || sw_word == 4'd15));
  assign sw_touch[1] = sw_notch_select[1]
      | (~sw_notch_ctrl & sw_word >= 4'd12);

  assign sw_invalidate = (sw_live_write | sw_start) & (sw_touch != 2'b00);
  assign sw_invalidate_group = sw_group;
  assign sw_invalidate_notch = sw_touch;

  // Drop a live result that software discards in the same cycle
  assign live_discard = sw_live_write ? sw_touch : 2'b00;

  // Register the valid notches of the held result
  // A pending result loses valid notches only to software discards, and in its write-back cycle only a live write
  // to its own group can discard one, which live_discard covers. The bits of the cycle before therefore stand in
  // for wb_valid, which carries the engine's discard logic.
  always_ff @(posedge clk) begin
    wb_valid_q <= wb_valid;
  end

  // Write the live state
  row_write_fields u_live_fields (
    .word_enable   (sw_live_write ? sw_word_select : '0),
    .word_data     (sw_wdata),
    .notch_clear   (sw_live_write ? sw_notch_select : 2'b00),
    .result_enable (wb_live_write ? wb_valid_q & ~live_discard : 2'b00),
    .result_amp0   (wb_a0),
    .result_r0     (wb_r0),
    .result_amp1   (wb_a1),
    .result_r1     (wb_r1),
    .mask          (state_write_mask),
    .data          (state_write_data)
  );

  // Hold the fields of a read-modify-write for its write cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      modify_write <= 1'b0;
      row_read_done <= 1'b0;
      modify_word_enable <= '0;
      modify_notch_clear <= '0;
      modify_result_enable <= '0;
    end else begin
      modify_write <= wb_start | sw_start;
      row_read_done <= sw_row_read;
      modify_word_enable <= sw_start ? sw_word_select : '0;
      modify_notch_clear <= sw_start ? sw_notch_select : 2'b00;
      modify_result_enable <= wb_start ? wb_valid_q : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      modify_group <= wb_group;
      modify_amp0 <= wb_a0;
      modify_r0 <= wb_r0;
      modify_amp1 <= wb_a1;
      modify_r1 <= wb_r1;
    end else if (sw_start) begin
      modify_group <= sw_group;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_start) begin
      modify_word_data <= sw_wdata;
    end
  end

  row_write_fields u_modify_fields (
    .word_enable   (modify_word_enable),
    .word_data     (modify_word_data),
    .notch_clear   (modify_notch_clear),
    .result_enable (modify_result_enable),
    .result_amp0   (modify_amp0),
    .result_r0     (modify_r0),
    .result_amp1   (modify_amp1),
    .result_r1     (modify_r1),
    .mask          (modify_mask),
    .data          (modify_data)
  );

  // Zero the rows that were never written
  for (genvar copy = 0; copy < WRITTEN_COPIES; copy++) begin : g_read_data
    assign read_data[copy*COPY_BITS +: COPY_BITS] = ram_read_data[copy*COPY_BITS +: COPY_BITS] & {COPY_BITS{read_written[copy]}};
  end

  assign load_data = read_data;
  assign merged_row = (modify_mask & modify_data) | (~modify_mask & read_data);

  // Drive the row port
  assign read_start = switch_read | wb_start | sw_exec_port;

  always_comb begin
    if (switch_read) begin
      read_group = target_group;
    end else if (wb_start) begin
      read_group = wb_group;
    end else begin
      read_group = sw_group;
    end
  end

  assign ram_write = switch_save | modify_write;
  assign ram_enable = read_start | ram_write;
  assign write_group = switch_save ? live_group : modify_group;
  assign ram_address = ram_write ? write_group : read_group;
  assign ram_write_data = (switch_save ? state_q : merged_row) & PRESENT;

  ram_context u_ram_a (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[HALF_ROW_BITS-1:0]),
    .read_data    (ram_read_data[HALF_ROW_BITS-1:0])
  );

  ram_context u_ram_b (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data[ROW_BITS-1:HALF_ROW_BITS]),
    .read_data    (ram_read_data[ROW_BITS-1:HALF_ROW_BITS])
  );

  // Track the written rows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      written <= '0;
    end else if (ram_write) begin
      written[write_group] <= 1'b1;
    end
  end

  // Copy the written flag of the row being read, one copy per slice of the read data
  for (genvar copy = 0; copy < WRITTEN_COPIES; copy++) begin : g_read_written
    (* keep *)
    always_ff @(posedge clk) begin
      if (switch_read) begin
        read_written[copy] <= written[target_group];
      end else if (wb_start) begin
        read_written[copy] <= written[wb_group];
      end else if (sw_exec_port) begin
        read_written[copy] <= written[sw_group];
      end
    end
  end

  assign written_flags = written;

  // Return a software read
  assign live_read_data = state_q & PRESENT;
  assign sw_rdata = row_read_done ? read_data[sw_word*32 +: 32] : live_read_data[sw_word*32 +: 32];

  // Check that the row port has one user a cycle
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(switch_read && (wb_start || sw_exec_port || modify_write || switch_save)));
      assert (!(switch_save && (wb_start || sw_exec_port || modify_write)));
      assert (!(modify_write && (wb_start || sw_exec_port)));
      assert (!(wb_start && sw_exec_port));
    end
  end

endmodule
