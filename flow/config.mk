# Flow configuration

DESIGN := manaus_ec
FLOW_HOME ?= /opt/orfs/flow

# Threads for every tool run; a fixed count keeps placement repeatable
THREADS ?= 8

# Sizing parameter of the RTL
TAPS_PER_PHASE ?= 3

# Period of clk (ps) from synthesis on: the 1.1264 GHz grade, which the specification's 976.5625 ps grade
# signs off on the same database
CLOCK_PERIOD_PS ?= 887.784

# Periods of clk (ps) at the two grades, for the hand-off views and their acceptance
SPEC_PERIOD_PS := 976.5625
FAST_PERIOD_PS := 887.784
