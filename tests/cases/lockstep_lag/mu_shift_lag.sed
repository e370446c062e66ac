# Step size decoded from the register's current value, applied to a copy of rtl/manaus_ec.sv

# connect the echo canceller's step size decode to the register instead of its next value
/u_echo[[:space:]]*(/,/);/s/\(\.cfg_mu_shift_next[[:space:]]*\)(cfg_mu_shift_next)/\1(cfg_mu_shift)/
