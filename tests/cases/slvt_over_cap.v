// Four cells of which two are SLVT (50%), for the SLVT cap check of scripts/cell_count.py
module slvt_over_cap(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL \u_first.inv  (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL \u_first.buf  (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_L \u_second.inv  (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_second.flop  (.CLK(clk), .D(n3), .QN(y));
endmodule
