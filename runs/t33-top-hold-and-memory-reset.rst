t33: hold at the scan enable pins, and the memory reset's buffers
=================================================================

Run t33 is t32 with three changes:

- The leaf nets of the ``scan_en`` tree are left to repair, so that hold
  repair can reach the scan flops' enable pins, which the flow times with
  ``scan_en`` free.
- The ECO stage repairs hold to 14 ps instead of 12 ps, since sign-off read
  the west bus register's own path at 9.2 ps on t32.
- After the timing-driven placement, the output net of the memory reset's
  last synchronizer stage and the nets of its inverters lose that
  placement's buffers, and repair buffers them anew.

=====================================  ==================  ==================
Figure                                 t32                 t33
=====================================  ==================  ==================
Placement, WNS at SS                   -21.8 ps            +0.4 ps
Clock tree, WNS at SS                  -30.1 ps            -22.4 ps
After repair on global routes          -24.2 ps            -49.0 ps
ECO, setup at SS and hold at FF        -5.6 ps, -1.7 ps    -4.6 ps, +14.0 ps
Router violations                      0                   0
Sign-off, setup at SS                  -13.0 ps            -17.9 ps
Sign-off, hold at FF                   +9.2 ps             +7.7 ps
=====================================  ==================  ==================

Hold now reaches the ECO stage's margin in the flow, but not at sign-off.
The memory reset's path to channel 3's write counters still misses, and
by more. The sign-off report shows why: the synchronizer stage is clocked
at 554 ps, on one of the tree's latest leaves, and the counters at 468 ps::

    0.0011    1.4427 ^ u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/CLK
    ...
    0.0000    2.2210 v u_channel3.u_write.drop_count[6]$_DFFE_PP_/D
    0.0008    2.2455 ^ u_channel3.u_write.drop_count[6]$_DFFE_PP_/CLK
                                        -0.0179   slack (VIOLATED)

The data path itself takes 711 ps, most of it the carry chain of the open
write count. So the 86 ps of skew between the two decide the path, not
its buffers, and the unbuffering did not help. Run t34 clocks the
synchronizer stage one tree stage earlier.

The test enable to the divider gates had a new fault. The tree builder
moves each clock gate to the middle of its registers, so the divider gates
went from beside the clock switch to x = 246 um, and the group buffer that
t33 had put beside them at placement drove 243 um of wire with an edge of
388 ps. Run t34 hangs each gate on the bypass's backbone after the tree.

Sign-off's slack check, both modes at SS, TT and FF::

    FAIL  slack        47 of 48 items passed, 182 s
          fail setup/func/SS: -0.017918 ns (at least 0), u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/QN
          to u_channel3.u_write.drop_count[6]$_DFFE_PP_/D; 5 of 30994 endpoints miss, by 0.04739 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.017918 hold_slack_ns=0.007661
