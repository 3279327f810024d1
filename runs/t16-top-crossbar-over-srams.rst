t16: the crossbar in the SRAM band, at 52%
==========================================

This is the first of three floorplans that aim at the outline goal of
141,300 um2, the top's cells at 52% of the core outside the engines. With
the engine row (131.22 um) and the SRAM band (84 um) fixed, the other bands
of t14 (crossbar 34.83 um, the 5.4 um channel under the engines and the
AXI band of 16.2 um) have 25 um between them. The crossbar's band was set
by its wires, not its cells, which filled a tenth of it. The SRAMs
obstruct M1 to M4 only, so in this floorplan the crossbar has no band: its
cells go to the SRAM band's free columns and its east-west wires to M6 over
the SRAMs, which has 1,396 tracks over the SRAM band and the channel. The
engine's crossbar pins moved to its south edge (run e08, first build). From
north to south the bands were a 3.51 um strip for the north port buffers,
the engines, the 5.4 um channel, the SRAMs and the AXI band.

=====================================  ===========================
Outline                                577.368 x 244.890 um
Die area                               141,392 um2
Utilization at the start of placement  52.16% of 69,040 um2
Tracks across the busiest cut          1,598 usable for 1,508 wires
Placement, WNS and TNS at SS           -39.6 ps, -0.12 ns
Clock tree, WNS and TNS at SS          -27.9 ps, -0.08 ns
=====================================  ===========================

Placement met but for the raw reset path to engine 3 and two crossbar
results from engine 0 (``xres_out_data`` to engines 0 and 3). Global
routing then failed. The first routes overflowed 642,587 tracks on 96,685
gcell edges, and after twelve of the router's extra iterations 228,285
tracks on 137,282 edges were still over, with no sign of converging, so the
run was stopped there and wrote no congestion report.

Each engine's south edge carried 1,779 pins in this plan, the channel pins
and the crossbar's, on M3 and M5. Under them the SRAMs block M1 to M4, so
every wire from an M3 pin has to leave east or west in the 5.4 um channel on
M2 and M4 (about 260 tracks) or climb to M5. The crossbar's links then had
to come back up the free columns to reach M6 over the SRAMs, and the
placed picture shows their cells packed into those columns and the
response FIFO channels, next to the channel logic. The plan counted the
tracks across the cut, but not the vertical access to them.

.. image:: images/t16-placed.png

Decided: the crossbar keeps a band of its own between the engines and the
SRAMs, and the crossbar's M6 over the SRAMs is left to the router (t17).
