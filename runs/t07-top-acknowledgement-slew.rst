t07: slew repair of the rebuilt acknowledgement chains
======================================================

t06 left five engine ``ack_in_valid`` inputs over their Liberty slew limit
(up to 623 ps against 318). Their nets had lost their repeaters with the
chains and had slack, so setup repair gave them none. Run t07 repairs slew
and load once, on the estimates, right after the chains are taken out and
before setup repair and global routing. On the already repaired design it
touched 683 nets (1,125 buffers), unlike the same repair on global routes
in t04, which touched 13,857::

    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0038] Inserted 1125 buffers in 683 nets.

==============================  ====================  ====================
Figure                          t06                   t07
==============================  ====================  ====================
Global route, SS                -39.6 ps (5 ends)     -43.3 ps (15 ends)
After repair on it, SS          -26.7 ps (14 ends)    +5.0 ps
Routed, extracted, SS           -2.5 ps (1 end)       +31.7 ps
Hold WNS at SS, FF              +17.9 ps, +7.9 ps     +20.4 ps, +9.8 ps
Setup WNS at FF                 +207.7 ps             +208.8 ps
Core reset to ``res3_valid``    +51.7 ps              +50.5 ps
Pins over the Liberty limit     7                     2
Global route overflow           359 tracks            306 tracks
Router violations, antennas     0, 0                  0, 0
Cells (without fill and taps)   95,785                95,670
Cell area with SRAMs            110,527 um2           111,096 um2
==============================  ====================  ====================

Setup and hold are met at both corners on the flow's own extraction. The
two pins still over their limit are the scan side of the clock switch,
the scan gate's output and the OR cell's input behind it (523 ps against
320). The tree builder leaves that net alone, because case analysis holds
it still in functional mode, and slew repair does not touch clock nets.

This run was made in a scratch folder while the sign-off of t04 read the
build folder. The figures are the flow's, not sign-off's.
