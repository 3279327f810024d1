t35: the memory reset's synchronizer one more stage earlier, by ECO
===================================================================

Run t35 repeats only t34's ECO stage, on t34's routed database. Before its
repairs the stage takes the clock of the memory reset's last synchronizer
stage one more tree stage earlier, from the input net of the buffer that
drove its leaf, and the router wires the two clock nets again::

    eco: u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_ clocked from clknet_10_7_0__18243_, 0 routing violations

=====================================  ==================  ==================
Figure                                 t34                 t35
=====================================  ==================  ==================
ECO, setup at SS and hold at FF        +7.1 ps, +14.0 ps   +11.8 ps, +14.0 ps
Router violations                      0                   0
Sign-off, setup at SS                  -3.1 ps             +2.3 ps
Sign-off, hold at FF                   +12.0 ps            +10.5 ps
=====================================  ==================  ==================

Sign-off's slack check, both modes at SS, TT and FF::

    PASS  slack        48 of 48 items passed, 179 s
    figures: period_ns=0.88889 setup_slack_ns=0.002337 hold_slack_ns=0.010499

Every end meets at sign-off, and hold keeps t21's +9.3 ps. Setup does not
keep t21's +23.0 ps. The worst end is still the memory reset into channel 3's
write counters, whose 711 ps of logic, most of it the carry chain of the
open write count, cross the row from the clock unit at the west end. The
flow reads it about 10 ps better than sign-off's extraction. This is the
layout of release 1.2, and the margin stays in the pending list.
