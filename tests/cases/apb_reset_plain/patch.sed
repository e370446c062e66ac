# APB reset entered through a plain two-flop synchronizer, applied to a copy of rtl/reset_synchronizer.sv

# take the clear away from the synchronizer's flops
s/always_ff @(posedge clk or negedge reset_n) begin/always_ff @(posedge clk) begin/
