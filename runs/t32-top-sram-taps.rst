t32: SRAM clock taps on leaf buffers only
=========================================

Run t32 is t31 with one change in the clock stage. An SRAM's clock pin is
hung on the nearest buffer that drives registers, and a buffer now counts
only if it drives flip-flops, not clock gates. Channel 1's pending-request
SRAM is then clocked from a leaf 23 um away, with the registers around it,
where t31 hung it on the root buffer of the switched tree.

=====================================  ==================  ==================
Figure (flow)                          t31                 t32
=====================================  ==================  ==================
Clock tree, WNS at SS                  -36.2 ps            -30.1 ps
Global route                           1,496 tracks over   1,382 tracks over,
                                                           none short
Final, setup at SS                     -10.8 ps            -5.6 ps
Final, hold at SS and FF, func         +3.3, +1.7 ps       -6.5, -6.3 ps
Final, hold at FF, shift               +12.0 ps            +12.1 ps
Router violations                      0                   0
=====================================  ==================  ==================

The SRAM path is gone from the worst ends. The ECO stage's three passes
left two kinds of end:

- The memory reset's synchronizer into channel 3's write counters
  (``u_mem_reset_core`` to ``drop_count``), -5.6 ps in the flow. It runs
  from the west end through the channels' logic, not through a tree.
- Hold at three scan enable pins of the register port next to the
  ``scan_en`` port, -6.5 ps. The flow times these with ``scan_en`` free,
  and the tree's leaf nets were kept from repair, so no hold buffer could
  go in. Sign-off holds ``scan_en`` by case analysis and does not time them.

Sign-off's slack check (``--only slack``, both modes, SS, TT and FF)::

    FAIL  slack        47 of 48 items passed, 164 s
          fail setup/func/SS: -0.012966 ns (at least 0), u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/QN
          to u_channel3.u_write.drop_count[5]$_DFFE_PP_/D; 2 of 30994 endpoints miss, by 0.02505 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.012966 hold_slack_ns=0.009203

The worst hold at sign-off, +9.2 ps, is the west bus register's own path
(``bc_west_q[238]`` to ``bc_west_q[219]``) at FF, which the flow had
repaired to 12 ps. Run t33 leaves the leaf nets of the ``scan_en`` tree to
hold repair and repairs hold to 14 ps in the ECO stage.
