// Context switch sequencer
module context_sequencer
  import manaus_ec_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,

  input  logic                       frame_strobe,
  input  logic [GROUP_BITS-1:0]      frame_group,

  output logic                       frame_start,
  output logic                       sequencer_idle,
  output logic                       switch_read,
  output logic                       switch_save,
  output logic [GROUP_BITS-1:0]      target_group,
  output logic                       live_valid,
  output logic [GROUP_BITS-1:0]      live_group,
  output logic [3:0]                 freeze,
  output logic [7:0]                 load_enable,

  output logic [PAIR_COUNT_BITS-1:0] pair_count,
  output logic                       lms_filled,

  input  logic                       clear_dropped,
  output logic [15:0]                dropped_count
);

  // Last update cycle before the LMS may run, counted from the first core cycle
  localparam logic [PAIR_COUNT_BITS-1:0] FILL_LAST = PAIR_COUNT_BITS'(166);

  // Freeze ends ten cycles after it starts in the third cycle of a switch
  localparam logic [3:0] FREEZE_START = 4'd11;

  logic                  strobe_pin;
  logic [GROUP_BITS-1:0] group_pin;
  logic                  stage_read;
  logic                  stage_load;
  logic                  switch_load;
  logic                  same_group;
  logic                  dropped;
  logic [3:0]            freeze_count;
  logic                  freeze_next;

  (* keep *) logic [3:0] freeze_q;
  (* keep *) logic [7:0] load_enable_q;

  // Register the frame pins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      strobe_pin <= 1'b0;
      group_pin <= '0;
    end else begin
      strobe_pin <= frame_strobe;
      group_pin <= frame_group;
    end
  end

  // Accept or drop the strobe
  assign sequencer_idle = ~(strobe_pin | stage_read | stage_load);
  assign frame_start = strobe_pin & ~stage_read & ~stage_load;
  assign dropped = strobe_pin & (stage_read | stage_load);
  assign same_group = live_valid & (live_group == group_pin);

  // Step through the switch
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_read <= 1'b0;
      stage_load <= 1'b0;
      switch_read <= 1'b0;
      switch_load <= 1'b0;
    end else begin
      stage_read <= frame_start;
      stage_load <= stage_read;
      switch_read <= frame_start & ~same_group;
      switch_load <= switch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      target_group <= group_pin;
    end
  end

  assign switch_save = switch_load & live_valid;

  // Track the live group
  always_ff @(posedge clk) begin
    if (core_reset) begin
      live_valid <= 1'b0;
      live_group <= '0;
    end else if (switch_load) begin
      live_valid <= 1'b1;
      live_group <= target_group;
    end
  end

  // Count down the freeze window of the newest strobe
  always_ff @(posedge clk) begin
    if (core_reset) begin
      freeze_count <= '0;
    end else if (frame_start) begin
      freeze_count <= FREEZE_START;
    end else if (freeze_count != 4'd0) begin
      freeze_count <= freeze_count - 4'd1;
    end
  end

  assign freeze_next = freeze_count > 4'd1;

  // Replicate freeze and load enables near their loads
  // Each copy is a process of its own marked keep, so synthesis does not merge the copies.
  for (genvar copy = 0; copy < 4; copy++) begin : g_freeze
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        freeze_q[copy] <= 1'b0;
      end else begin
        freeze_q[copy] <= freeze_next;
      end
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_load_enable
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        load_enable_q[copy] <= 1'b0;
      end else begin
        load_enable_q[copy] <= switch_read;
      end
    end
  end

  assign freeze = freeze_q;
  assign load_enable = load_enable_q;

  // Count pairs from the first core cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_count <= '0;
      lms_filled <= 1'b0;
    end else begin
      pair_count <= pair_count + 1'b1;
      lms_filled <= lms_filled | (pair_count == FILL_LAST);
    end
  end

  // Count dropped strobes
  always_ff @(posedge clk) begin
    if (core_reset || clear_dropped) begin
      dropped_count <= '0;
    end else if (dropped && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
