# APB reset synchronizer without its output gate, applied to a copy of rtl/reset_synchronizer.sv

# output straight from the second stage
s/assign q = second_stage & reset_n;/assign q = second_stage;/
