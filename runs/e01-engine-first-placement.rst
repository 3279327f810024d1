e01: first placement of the engine
==================================

The engine was synthesized at the slow corner with ``REMOTE_DEPTH`` at the
planned 8, which gave 58,524 cells and 15,645 registers against the plan's
26,000 cells and about 12,000 registers. Registers, the inverters that keep
their polarity (the kit's flip-flop has only an inverted output) and their
enable multiplexers made up 43,000 of the cells::

    DFFHQN 15463   INV 15451   AO32 12272   OA332 3524   OR2 2052

Each remote-update queue entry holds 542 registers, so the depth was set to
4, the least the plan accepts and the nearest to the planned size. The run
below is at depth 4.

=====================  ================
Figure                 e01
=====================  ================
Cells (synthesis)      51,734
Registers              13,470
Cell area (synthesis)  7,596 um2
Outline                131.1 x 131.2 um
Utilization at entry   51.9%
Placed WNS, TNS        +16.5 ps, 0
Scan chains            4, 3,367 to 3,368 flops
Equivalence            proved (placed netlist against the RTL)
=====================  ================

Before repair the worst path was 57.5 ps short, from the query register
through the hash into the update queue in 9 cells, and repair at placement
closed it. The engine is still twice the planned size, so its outline is
131 um, not the planned 110 um. Clock tree, routing, hold and sign-off were
not run.
