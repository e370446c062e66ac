# Flow configuration

DESIGN := manaus_ec
FLOW_HOME ?= /opt/orfs/flow

# Threads for every tool run; a fixed count keeps placement repeatable
THREADS ?= 8

# Sizing parameter of the RTL
TAPS_PER_PHASE ?= 3

# Synthesis target (ps)
CLOCK_PERIOD_PS ?= 976.5625
