# APB reset synchronizer whose second stage ignores presetn, applied to a copy of rtl/reset_synchronizer.sv

# second stage takes the first stage alone
s/second_stage <= first_stage & reset_n;/second_stage <= first_stage;/
