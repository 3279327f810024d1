t31: a fixed chain for the synchronized reset, on the engine views of e10
========================================================================

Run t31 is t30's try d with two changes:

- The engines' ``rst_n`` pins get a chain of their own from the core
  reset's synchronizer, like the raw reset's chain: a head beside the
  synchronizer's first inverter and a buffer west of each engine, kept from
  repair and routed on M6 and M7 (``flow/hte_top/reset.tcl``). It is built
  once the timing-driven placement has ended, with the test-enable trees.
- The top reads the engine views of e10, whose crossbar output registers
  sit under their pins on an early clock branch.

=====================================  ==================  ==================
Figure (flow)                          t30 (try d)         t31
=====================================  ==================  ==================
Placement, WNS and TNS at SS           -85.1 ps, -0.3 ns   -21.8 ps, -0.03 ns
Clock tree, WNS at SS                  -99.1 ps            -36.2 ps
Global route                           1,280 tracks over   1,496 tracks over
After repair on global routes          not kept            -25.8 ps at SS,
                                                           +10.8 ps at FF
Final, setup at SS                     -58.6 ps            -10.8 ps
Router violations                      0                   0
=====================================  ==================  ==================

The reset into the engines no longer appears among the worst ends. The
worst end of the final database is new: ``u_engine1/rd_context`` into
channel 1's pending-request SRAM, -10.8 ps, which the ECO stage could not
repair. That SRAM's clock arrived at 225 ps at SS where its neighbours' came
at about 500 ps. The clock stage hangs each SRAM on the nearest buffer that
drives registers, and the clock gates of the write banks count as
sequential cells, so the tree's root buffer, which drove some of them,
passed for a leaf. Run t32 takes clock gates out of that choice.

The memory reset's synchronizer into channel 3's write counters
(``u_mem_reset_core`` to ``drop_count``) missed by 36 ps after the tree and
was repaired on global routes.

Not run on t31: sign-off, the flat timing check and the hand-off views.
