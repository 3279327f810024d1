// Reset used as data: the core reset reaches a clk_mem register that only the memory reset clears
module hte_top(clk_core, rst_core_n, rst_mem_n, rst_cfg_n, rvalid, flag, arvalid, drop, ready, late);
  input clk_core;
  input rst_core_n;
  input rst_mem_n;
  input rst_cfg_n;
  input rvalid;
  input flag;
  output arvalid;
  output drop;
  output ready;
  output late;
  wire one;
  wire zero;
  wire clk_tree;
  wire clk_mem;
  wire clk_cfg;
  wire core_q0;
  wire core_d1;
  wire core_q1;
  wire core_rst_n;
  wire mem_q0;
  wire mem_d1;
  wire mem_q1;
  wire mem_rst_n;
  wire held_q;
  wire held_d;
  wire sampled_q0;
  wire sampled_d1;
  wire sampled_q1;
  wire core_reset_mem_n;
  wire pin_q0;
  wire pin_d1;
  wire pin_q1;
  wire mem_reset_core_n;
  wire drop_d;
  wire drop_q;
  wire beat_d;
  wire beat_q;
  wire beat_valid;
  wire ready_d;
  wire ready_q;
  wire late_d;
  wire late_q;

  TIEHIx1_ASAP7_75t_R _01_ (
    .H(one)
  );
  TIELOx1_ASAP7_75t_R _02_ (
    .L(zero)
  );

  // clocks
  OR2x2_ASAP7_75t_R \u_clocks.u_switch.u_merge  (
    .A(clk_core),
    .B(zero),
    .Y(clk_tree)
  );
  ICGx1_ASAP7_75t_R \u_clocks.u_mem_gate.u_cell  (
    .CLK(clk_tree),
    .ENA(one),
    .SE(zero),
    .GCLK(clk_mem)
  );
  ICGx1_ASAP7_75t_R \u_clocks.u_cfg_gate.u_cell  (
    .CLK(clk_tree),
    .ENA(one),
    .SE(zero),
    .GCLK(clk_cfg)
  );

  // core and memory reset synchronizers
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_core_reset.stages[0]$_DFF_PN0_  (
    .CLK(clk_tree),
    .D(one),
    .RESETN(rst_core_n),
    .SETN(one),
    .QN(core_q0)
  );
  INVx1_ASAP7_75t_R _03_ (
    .A(core_q0),
    .Y(core_d1)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_core_reset.stages[1]$_DFF_PN0_  (
    .CLK(clk_tree),
    .D(core_d1),
    .RESETN(rst_core_n),
    .SETN(one),
    .QN(core_q1)
  );
  INVx1_ASAP7_75t_R _04_ (
    .A(core_q1),
    .Y(core_rst_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_mem_reset.stages[0]$_DFF_PN0_  (
    .CLK(clk_mem),
    .D(one),
    .RESETN(rst_mem_n),
    .SETN(one),
    .QN(mem_q0)
  );
  INVx1_ASAP7_75t_R _05_ (
    .A(mem_q0),
    .Y(mem_d1)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_mem_reset.stages[1]$_DFF_PN0_  (
    .CLK(clk_mem),
    .D(mem_d1),
    .RESETN(rst_mem_n),
    .SETN(one),
    .QN(mem_q1)
  );
  INVx1_ASAP7_75t_R _06_ (
    .A(mem_q1),
    .Y(mem_rst_n)
  );

  // core reset carried to clk_mem: one stage cleared by the pin, two that sample it
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_core_reset_mem.held[0]$_DFF_PN0_  (
    .CLK(clk_mem),
    .D(one),
    .RESETN(rst_core_n),
    .SETN(one),
    .QN(held_q)
  );
  INVx1_ASAP7_75t_R _07_ (
    .A(held_q),
    .Y(held_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_core_reset_mem.sampled[0]$_DFF_P_  (
    .CLK(clk_mem),
    .D(held_d),
    .QN(sampled_q0)
  );
  INVx1_ASAP7_75t_R _08_ (
    .A(sampled_q0),
    .Y(sampled_d1)
  );
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_core_reset_mem.sampled[1]$_DFF_P_  (
    .CLK(clk_mem),
    .D(sampled_d1),
    .QN(sampled_q1)
  );
  INVx1_ASAP7_75t_R _09_ (
    .A(sampled_q1),
    .Y(core_reset_mem_n)
  );

  // memory reset carried to the core tree: plain stages, the first on the pin
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_mem_reset_core.sampled[0]$_DFF_P_  (
    .CLK(clk_tree),
    .D(rst_mem_n),
    .QN(pin_q0)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(pin_q0),
    .Y(pin_d1)
  );
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_mem_reset_core.sampled[1]$_DFF_P_  (
    .CLK(clk_tree),
    .D(pin_d1),
    .QN(pin_q1)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(pin_q1),
    .Y(mem_reset_core_n)
  );

  // the fault: a clk_mem register takes the core reset
  AND2x2_ASAP7_75t_R _12_ (
    .A(core_rst_n),
    .B(rvalid),
    .Y(drop_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_channel0.u_read.drop_count[0]$_DFF_P_  (
    .CLK(clk_mem),
    .D(drop_d),
    .QN(drop_q)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(drop_q),
    .Y(drop)
  );

  // legal: the memory reset clears the register that takes it
  AND2x2_ASAP7_75t_R _14_ (
    .A(mem_rst_n),
    .B(rvalid),
    .Y(beat_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_channel0.u_read.beat_valid$_SDFF_PN0_  (
    .CLK(clk_mem),
    .D(beat_d),
    .QN(beat_q)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(beat_q),
    .Y(beat_valid)
  );

  // legal: the reset pin gates an output port
  AND2x2_ASAP7_75t_R _16_ (
    .A(beat_valid),
    .B(rst_mem_n),
    .Y(arvalid)
  );

  // legal: the carried copies are ordinary signals in their clock
  AND2x2_ASAP7_75t_R _17_ (
    .A(core_reset_mem_n),
    .B(flag),
    .Y(ready_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_channel0.u_read.rd_ready$_DFF_P_  (
    .CLK(clk_mem),
    .D(ready_d),
    .QN(ready_q)
  );
  INVx1_ASAP7_75t_R _18_ (
    .A(ready_q),
    .Y(ready)
  );
  AND2x2_ASAP7_75t_R _19_ (
    .A(mem_reset_core_n),
    .B(flag),
    .Y(late_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_channel0.read_flush$_DFF_P_  (
    .CLK(clk_tree),
    .D(late_d),
    .QN(late_q)
  );
  INVx1_ASAP7_75t_R _20_ (
    .A(late_q),
    .Y(late)
  );
endmodule
