module tiny (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \r_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(y));
endmodule
