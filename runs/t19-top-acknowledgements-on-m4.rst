t19: t18 at the goal's outline, with the acknowledgements on M4 to M7
=====================================================================

Run t19 repeated t18 on the outline that the goal asks for, with the two
faults of t18 that were not the floorplan's own put right:

- the engine is e08's closed build with e07's synthesized netlist, so it
  is 131.112 x 131.220 um again and the outline is 577.368 x 244.620 um
  (141,236 um2), inside the 141,300 um2 goal;
- the write acknowledgements and the raw core reset may take M4 to M7
  instead of M6 and M7. M4 has a half to a quarter of the resistance of M2
  and M3, like the layers above it, and in the crossbar band under the
  engines M6 alone was crowded. In t18 the acknowledgements were the worst
  ends on global routes.

=====================================  =================================
Outline                                577.368 x 244.620 um
Die area                               141,236 um2
Placement, WNS and TNS at SS           -19.1 ps, -0.02 ns
Clock tree, WNS and TNS at SS          -7.0 ps, -0.10 ns
Global route                           1,988 tracks over, none short
Global route, WNS and TNS at SS        -460.1 ps, -234.9 ns
=====================================  =================================

The router converged a little further than in t18 (1,988 tracks over
against 2,395), again almost all of it in the crossbar band (1,212 tracks
east and west, 436 north and south). Timing on global routes was worse.
The acknowledgements still missed by up to 460 ps, and now every long
crossbar link missed by about 200 ps: the update requests and results
between engines 0 and 3 (-215.4 ps and -206.9 ps), the broadcast arbiter's
grant to the bus register (-194.2 ps), and the memory reset from the clock
block to the channels at the east end (-202.3 ps). The TNS of -235 ns
shows that the band's wires as a whole ran longer than placement had
estimated, not a few nets. The run was stopped before repair.

A 21.6 um band under the engines holds the crossbar's cells, but not the
east-west wires of the crossbar and the channels' control together, and
the M6 tracks over the SRAMs are too far from the crossbar's pins to take
the rest without detours. This is the fourth floorplan at the goal's
outline that missed, after t16, t17 and t18, and the last: the top keeps
the crossbar band of 34.83 um north of the engines (run t20).
