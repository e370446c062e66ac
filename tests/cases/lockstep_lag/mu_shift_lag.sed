# Step size one cycle late at the echo canceller, applied to a copy of rtl/manaus_ec.sv

# add a register of the step size ahead of the echo canceller instance
/^[[:space:]]*echo_canceller\b/i\
  logic [3:0] cfg_mu_shift_late;\
\
  always_ff @(posedge clk) begin\
    cfg_mu_shift_late <= cfg_mu_shift;\
  end\


# connect the echo canceller to it
/u_echo[[:space:]]*(/,/);/s/\(\.cfg_mu_shift[[:space:]]*\)(cfg_mu_shift)/\1(cfg_mu_shift_late)/
