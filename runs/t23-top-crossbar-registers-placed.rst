t23: the crossbar's registers placed at the middle of the row
==============================================================

Two changes to t22, both aimed at its crowded crossbar band:

- The two bus registers are placed by script just west and east of the
  acknowledgement registers, packed into blocks 14 um wide (30 and 29
  rows), so that each stays on its own side of the middle.
- The global router keeps 10% of M6 and M7 in reserve instead of 25%. The
  top has no cell pins on those layers, and in the crossbar band M6 is the
  only east-west layer above M4.

=====================================  =============================  =============================
Figure                                 t22                            t23
=====================================  =============================  =============================
Placement, WNS at SS                   -13.4 ps                       +3.4 ps
Clock tree, WNS at SS                  -10.2 ps                       +27.3 ps
Global route                           3,791 tracks over, none short  1,532 tracks over, none short
Global route, WNS and TNS at SS        -74.6 ps, -0.89 ns             -63.0 ps, -0.96 ns
After repair on global routes          not run                        -5.3 ps, -0.01 ns
Final (flow), setup WNS at SS          not run                        -3.5 ps, 1 end
Final (flow), hold WNS at FF           not run                        +8.0 ps
Router violations                      not run                        0
=====================================  =============================  =============================

The overflow fell to 1,532 tracks, all in the crossbar band and nearly all
east-west, now confined to the two register blocks' columns (x = 250 to
265 um and 281 to 295 um), where the blocks' 570 data nets enter them.

.. image:: images/t23-congestion.png

This is three times t21's final 533 tracks, not none, but the overflow
lay in two narrow columns with no edge short of tracks, and timing after
repair on global routes was 5.3 ps short. The route was let run, and the
router closed it with no violation. The same flow was repeated from its
placement in the same checkout, and gave the same placement, clock tree
and global route figures.

Timing on the routed top missed at one end, ``u_engine3/xreq_in_data[40]``
(-3.5 ps), an update request from engine 3 to itself through the switch of
destination 3, which the placer had drawn towards the middle. Four ends
were under the 23 ps that t21 kept at sign-off, and hold at FF was 8.0 ps,
under t21's 9.3 ps.

An ECO stage on the routed database then timed the extracted wires and
repaired setup to a margin of 30 ps and hold to 12 ps. Setup took 21
resized cells (-3.5 ps to +30.3 ps on the repair's own figures). Hold took
5,347 buffers, nearly all at the scan inputs of the SRAM band's registers,
and the router could not close around them: 63 violations were left after
13 rounds, and extraction refused the faulty layout. The next run repairs
hold before routing with a larger margin and leaves the ECO only small
hold repairs (t25).
