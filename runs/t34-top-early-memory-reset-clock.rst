t34: the memory reset's synchronizer on an earlier clock, and the bypass after the tree
======================================================================================

Run t34 is t33 with two changes in the clock stage:

- The memory reset's last synchronizer stage takes its clock from the input
  net of its leaf buffer, one tree stage earlier, so that it no longer
  launches 86 ps after channel 3's write counters.
- Once the tree builder has moved the clock gates to their registers, each
  gate takes the nearest node of the bypass's backbone, and the group
  buffers of placement go.

=====================================  ==================  ==================
Figure                                 t33                 t34
=====================================  ==================  ==================
Placement, WNS at SS                   +0.4 ps             +0.4 ps
Clock tree, WNS at SS                  -22.4 ps            +1.3 ps
After repair on global routes          -49.0 ps            -41.8 ps
ECO, setup at SS and hold at FF        -4.6 ps, +14.0 ps   +7.1 ps, +14.0 ps
Router violations                      0                   0
Sign-off, setup at SS                  -17.9 ps            -3.1 ps
Sign-off, hold at FF                   +7.7 ps             +12.0 ps
=====================================  ==================  ==================

The placement is t33's. After the tree nothing missed, and the ECO stage
ended with every end met in the flow. Sign-off still read the memory reset
into channel 3's write counters 10 ps worse than the stage did::

    FAIL  slack        47 of 48 items passed, 175 s
          fail setup/func/SS: -0.003086 ns (at least 0), u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/QN
          to u_channel3.u_write.drop_count[6]$_DFFE_PP_/D; 2 of 30994 endpoints miss, by 0.004137 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.003086 hold_slack_ns=0.012016

Run t35 takes that stage's clock one more stage earlier in the ECO stage,
on the routed database.
