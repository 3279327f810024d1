t41: one driver made larger for slew
====================================

Run t41 is t40 with one more step in the ECO stage (commit 81f1925), on the
same routed database. Sign-off's record run on t40 had failed one pin by
0.1 ps against the cells' 320 ps slew limit, ``load_slew124751/A`` at the
end of a long net from the crossbar's acknowledgement register
``u_crossbar.ack_in_valid[15]`` (SDFHx1, the smallest scan flop). The ECO
stage's own extraction read the same pin at 317.2 ps.

A first try held slew and load 5% inside their limits with ``repair_design``
after the repair passes. On the routed top it resized 1,625 cells and put
3,664 buffers into 3,048 nets, because it judges wires from placement, and
setup missed by 250.9 ps::

    [INFO RSZ-0038] Inserted 3664 buffers in 3048 nets.
    [WARNING LPN-0062] Mode func met setup and misses it by 250.854 now.

That try was stopped before routing. The stage now tightens the slew limit
to 304 ps on the extracted wires, lists the pins over it and makes each
one's driver the next larger cell of its family that the flow may use, in
place, before the repair passes. Only the resized cell's nets are routed
again::

    load_slew124751/A                     304.00  317.21  -13.21 (VIOLATED)
    u_crossbar.ack_in_valid[4]$_DFF_P_/SI  304.00  315.08  -11.08 (VIOLATED)
    u_crossbar.ack_in_valid[15]$_SDFF_PP0_/QN  304.00  315.06  -11.06 (VIOLATED)
    eco: slew: u_crossbar.ack_in_valid[15]$_SDFF_PP0_ from SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R for load_slew124751/A
    eco: slew: 3 pins within 304 ps, 1 drivers made larger, 0 routing violations

The three pins are the one net. The repair passes then ran as on t40, and
the flow's final timing reads the same: setup +27.5 ps at SS and hold
+14.0 ps at FF, with no router violation.

Sign-off
--------

The record run on t41 (``make signoff-top SIGNOFF_FLAGS=--record``) passed
every check::

    PASS  electrical   13 of 13 items passed, 862 s
    PASS  slack        48 of 48 items passed, 872 s
    figures: ... power_mw=288.12 period_ns=0.88889 setup_slack_ns=0.033124 hold_slack_ns=0.010881 ...
    SIGNOFF PASS hte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================  ==================
Sign-off                               t37 (r04)           t41
=====================================  ==================  ==================
Setup at SS, func                      +26.3 ps            +33.1 ps
Setup at SS, shift                     +70.1 ps            +77.5 ps
Hold at FF, both modes                 +10.1 ps            +10.9 ps
IR drop                                1.35%               1.35%
Power in the workload, TT              286.8 mW            288.1 mW
Wire length                            1,692,089 um        1,688,100 um
Mutants, testbench alone               30/30, 19/20        29/30, 19/20
Mutants, with the extra benches        30/30, 20/20        30/30, 20/20
=====================================  ==================  ==================

The worst setup end is the crossbar link ``u_engine0/xres_out_data[63]``
into ``u_engine3/xres_in_data[63]``, and the worst hold end a scan input in
channel 1's response registers (``u_channel1.high_q[175]``). Both keep run
t21's margins of +23.0 and +9.3 ps. The new mutant that survives the
testbench alone is ``u_crossbar.answered[0]`` inverted, in the count of
updates at an owner, which matters only while a ``BASE`` write waits; the
``BASE`` switch bench catches it. Coverage with the extra benches is 100%
of lines (886) and branches (359).

Own checks on t41: flat timing 30 of 30 (setup +39.2 ps at SS, hold
+10.9 ps at FF, shift +80.0 and +7.5 ps; ``clk_core`` skew 90.8 ps, crossing
skew to ``clk_mem`` 66.9 ps, both bounded by the memory reset copy's last
stage), ``make check-final`` (scan shift through all chains, four-state
reset, SLVT 0%), the floorplan check and the reset data check passed. The
engine's record run on e10 passed its 27 checks with the figures of r04.
