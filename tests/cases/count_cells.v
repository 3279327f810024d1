module tiny (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n0;
 wire n1;
 wire n2;

 BUFx4f_ASAP7_75t_R port_buffer_1 (.A(a),
    .Y(n0));
 BUFx2_ASAP7_75t_R _1_ (.A(n0),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R \r_q$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(y));
endmodule
