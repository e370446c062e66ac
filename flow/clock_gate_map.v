// Clock gate to ICG cell
module clock_gate (input clk, input enable, input scan_en, output gclk);
  ICGx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
endmodule
