t17: the crossbar under the engines, the AXI registers among the SRAMs
=====================================================================

The second floorplan for the 141,300 um2 goal keeps the crossbar in a band
of its own, 21.6 um high, between the engines and the SRAMs, so that its
cells sit next to the engines' south edges (run e08's pin plan, first
build). The AXI band goes, and the AXI registers are placed in the SRAM
band's free columns: the two logic channels of each group, the gaps between
the pairs and between the groups, and the space under each 256x32 SRAM. The
SRAMs stand on the south edge. The crossbar's east-west wires can use M4
and M6 in its band and M6 over the SRAMs (1,649 tracks over both).

=====================================  ===========================
Outline                                577.368 x 244.890 um
Die area                               141,392 um2
Utilization at the start of placement  52.16% of 69,040 um2
Placement, WNS and TNS at SS           -49.2 ps, -0.05 ns
Clock tree, WNS and TNS at SS          -37.6 ps, -0.05 ns
Global route                           failed with overflow
=====================================  ===========================

Placement met but for the raw reset path (-49.2 ps) and the core reset to
``qry3_ready`` (-4.4 ps). Global routing failed after 50 extra iterations
with 24,059 tracks over (``GRT-0116``), at most 10 on one edge. The
overflowing gcells by band:

===========  ============  ======  ===========
Band         Direction     Gcells  Tracks over
===========  ============  ======  ===========
SRAMs        east-west     3,738   6,195
SRAMs        north-south   3,130   5,852
crossbar     east-west     3,993   9,550
crossbar     north-south   550     905
engines      east-west     212     217
engines      north-south   1,005   1,323
===========  ============  ======  ===========

In the map (red east-west, blue north-south; the lines are the band
edges) the SRAM band's overflow is in the response FIFOs' logic channels,
worst in group 1, and the crossbar band's is around x = 180 to 270 um,
over the crossbar's central logic. The AXI pins were spread along the whole
south edge of their column, most of them under an SRAM, so their wires
climbed M5 and M7 over the SRAMs into the channels and took the vertical
tracks that the crossbar's wires needed to reach M6 over the SRAMs.

.. image:: images/t17-congestion.png

.. image:: images/t17-placed.png

Decided: each channel's AXI pins go to the free columns of its group, so
that their wires run straight up to the registers (t18).
