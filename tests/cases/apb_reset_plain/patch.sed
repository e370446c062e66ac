# APB reset through a plain two-flop synchronizer, applied to a copy of rtl/reset_synchronizer.sv

# second stage takes the first stage alone
s/second_stage <= first_stage & reset_n;/second_stage <= first_stage;/

# output straight from the second stage
s/assign q = second_stage & reset_n;/assign q = second_stage;/
