// Two flops, one clocked from a port without a clock

module setup_one (clk, stray_clk, d, q);
  input clk;
  input stray_clk;
  input d;
  output q;
  wire stray_q;

  DFFHQNx1_ASAP7_75t_L clocked (.CLK(clk), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_L unclocked (.CLK(stray_clk), .D(q), .QN(stray_q));
endmodule
