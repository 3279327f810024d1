t22: the top at its outline goal, with two bus registers
========================================================

First top with the crossbar's broadcast register on each side of the row,
the taller engine of e09 and no AXI band. The floorplan script sizes the
crossbar band from the wires across the busiest cut (22.6 um needed) and
then gives it all the rows that the outline goal leaves, 26.43 um. The AXI
pins stand in the free columns of their SRAM group, and the acknowledgement
registers are placed by script at the middle of the row.

=====================================  =================================
Outline                                540.432 x 261.360 um
Die area                               141,247 um2
Utilization at the start of placement  52.33% of 68,961 um2
Placement, WNS and TNS at SS           -13.4 ps, -0.16 ns
Clock tree, WNS and TNS at SS          -10.2 ps, -0.35 ns
Global route                           3,791 tracks over, none short
Global route, WNS and TNS at SS        -74.6 ps, -0.89 ns
=====================================  =================================

A first placement of the same floorplan had put the two SRAMs of a pair in
group 0 12.961 um apart, 1 nm over the channel limit, because the placer
moves a macro to its grid. The east SRAM of a pair is now asked for a
channel 10 nm narrower, and this run's floorplan check passed on that item.
It failed on utilization, 52.33% against 52%, which no layout of this
outline can meet (Floorplan, section Utilization).

Placement and the clock tree came close to met timing. The global route
did not converge: after its extra passes 3,791 tracks were still over,
seven times the 533 of t21. The congestion map by band:

===========  ============  ======  ===========
Band         Direction     Gcells  Tracks over
===========  ============  ======  ===========
SRAMs        east-west     524     573
SRAMs        north-south   9       9
engines      east-west     6       6
crossbar     east-west     2,076   3,203
===========  ============  ======  ===========

.. image:: images/t22-congestion.png

The crossbar band is over from x = 195 to 315 um, around the middle of the
row at 272.6 um. The placed picture shows why: the placer spread both bus
registers over 180 um across the middle (``bc_west_q`` from 158 to 337 um,
``bc_east_q`` from 272 to 402 um), so that 142 of their nets crossed the
middle as well as the 572 that the plan counts, and the crossbar's logic
and 700 to 800 repeaters in each 20 um of the band crowd the same place.

.. image:: images/t22-placed.png

The run was stopped before detailed routing. The next run places the bus
registers by script on their own sides of the middle and lets the router
use more of M6 and M7, on which the top has no cell pins (t23).
