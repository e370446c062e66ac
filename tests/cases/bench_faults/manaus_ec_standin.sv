// Stand-in design for the testbench's own check

module manaus_ec #(
  parameter int TAPS_PER_PHASE = manaus_ec_pkg::TAPS_PER_PHASE_DEFAULT
) (
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [23:0] ref_data,
  input  logic        frame_strobe,
  input  logic [5:0]  frame_group,
  input  logic        clk,
  input  logic        rst_n,
  output logic        res_valid,
  output logic [27:0] res_data,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  string fault = "";
  logic model_valid;
  logic [27:0] model_data;
  logic late_valid;
  logic [27:0] late_data;
  logic answer;
  logic [31:0] answer_data;
  logic answer_error;
  logic [31:0] answer_count;
  logic answered;
  logic held_error;
  logic [31:0] held_data;
  int cycles = 0;

  initial void'($value$plusargs("fault=%s", fault));

  manaus_ec_model #(.TAPS_PER_PHASE(TAPS_PER_PHASE)) u_model (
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
    .exp_res_valid(model_valid),
    .exp_res_data(model_data),
    .resp_valid(answer),
    .resp_rdata(answer_data),
    .resp_slverr(answer_error),
    .resp_count(answer_count),
    .frame_pair_index(),
    .strobe_accepted(),
    .core_in_reset(),
    .live_valid_view(),
    .live_group_view(),
    .dropped_view(),
    .skipped_view(),
    .applied_view(),
    .discarded_view(),
    .written_view(),
    .captures_view(),
    .writebacks_view()
  );

  // residual
  always_ff @(posedge clk) begin
    late_valid <= model_valid;
    late_data <= model_data;
    cycles <= cycles + 1;
  end

  always_comb begin
    res_valid = fault == "late" ? late_valid : model_valid;
    res_data = fault == "late" ? late_data : model_data;
    if (fault == "bit" && cycles == 30000) res_data = model_data ^ 28'h4000;
  end

  // APB: complete a transfer in the cycle after the model answers it
  always_ff @(posedge pclk) begin
    if (!(psel && penable)) answered <= 1'b0;
    else if (answer) answered <= 1'b1;
    if (answer) begin
      held_error <= answer_error;
      held_data <= answer_data;
    end
  end

  assign pready = psel && penable && (answer || answered);
  assign pslverr = pready && ((answer ? answer_error : held_error) ^ (fault == "slverr" && paddr == 12'h05C));
  assign prdata = !(pready && !pwrite && !pslverr) ? 32'd0
                : (answer ? answer_data : held_data) + (fault == "rdata" && paddr == 12'h048 ? 32'd1 : 32'd0);
  assign scan_out = 8'd0;

endmodule
