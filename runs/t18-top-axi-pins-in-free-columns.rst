t18: AXI pins in the free columns, and a smaller reserve on M6 and M7
=====================================================================

The third floorplan for the 141,300 um2 goal is t17's with two changes
aimed at the causes that t17's map showed:

- Each channel's AXI pins are placed only where no SRAM stands on the
  south edge, in the free columns of its group in proportion to their
  widths and in name order, so that each bus stays together. They take
  every track of M5 and M7 there (every second track, the placer's default,
  left 15% too few slots).
- The global router keeps 10% of M6 and M7 in reserve instead of 25%. The
  top has no cell pins on those layers, and over the SRAMs M6 is the only
  layer east and west.

The engine was e08's closed build at this point, whose synthesis had seen
the tighter crossbar budgets, so it was 131.274 x 131.490 um and the
outline came out at 578.016 x 244.890 um (141,551 um2), 251 um2 over the
goal. Its floorplan check also failed on the pending-request SRAMs of
groups 0 and 3, which no longer faced each other across 12.96 um with the
wider engine. The routing figures below are what this run was for.

=====================================  =================================
Outline                                578.016 x 244.890 um
Die area                               141,551 um2
Utilization at the start of placement  52.25% of 68,969 um2
Placement, WNS and TNS at SS           +2.3 ps, 0
Clock tree, WNS and TNS at SS          +2.6 ps, 0
Global route                           2,395 tracks over, none short
Global route, WNS and TNS at SS        -496.7 ps, -43.4 ns
After repair on global routes          -387.3 ps, -63.9 ns
=====================================  =================================

Placement and the clock tree met timing. The router converged to 2,395
tracks over on 2,170 gcell edges, with no edge short of tracks, against
24,059 in t17:

===========  ============  ======  ===========
Band         Direction     Gcells  Tracks over
===========  ============  ======  ===========
SRAMs        east-west     23      23
SRAMs        north-south   352     405
crossbar     east-west     1,021   1,473
crossbar     north-south   336     420
engines      east-west     20      20
engines      north-south   54      54
===========  ============  ======  ===========

.. image:: images/t18-congestion.png

The SRAM band is clear. What is left is in the crossbar band, at x = 200 to
270 um and 345 to 400 um, on both sides of the busiest cut, where the
crossbar's arbiters and the broadcast bus sit. The wires that the router
led round those gcells were long enough to lose 500 ps: the worst ends on
global routes were the write acknowledgements from the crossbar to engines
3 and 0 (-496.7 ps and -252.6 ps), which the flow keeps on M6 and M7, the
broadcast arbiter's grant (-254.6 ps) and the crossbar results between
engines 0 and 3 (-230.8 ps). Repair on global routes left -387.3 ps and
-63.9 ns, far from met, so the run was stopped before detailed routing.

.. image:: images/t18-placed.png

Three floorplans at the goal's outline have now missed: t16 on routing,
t17 on routing and t18 on timing after global routing.
