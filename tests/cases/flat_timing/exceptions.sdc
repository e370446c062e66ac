# Functional mode with exceptions on the enables

source constraints/manaus_ec_func.sdc

# Give the freeze enables two cycles and drop one load enable copy
set_multicycle_path 2 -setup -from [get_cells {u_context.u_sequencer.freeze_q*}]
set_multicycle_path 1 -hold -from [get_cells {u_context.u_sequencer.freeze_q*}]
set_false_path -from [get_cells {u_context.u_sequencer.load_enable_q[7]*}]
