t06: the acknowledgement chains buffered again
==============================================

In t05 the write acknowledgement from engine 3 to engine 0 missed by
60.7 ps through 24 BUFx12f repeaters, one every 20 um or so. Those
repeaters came from placement, when the acknowledgement nets ran on the
average layer, and no later repair takes a repeater out of a chain that
misses by this much.

A first try (not kept) removed the 311 repeaters between the engines'
``ack_out_*`` and ``ack_in_*`` pins before global routing and left the
buffering to the repair on global routes. That repair left them bare,
since it does not work at misses over 4% of the period, and global routing
read -106.3 ps on the bare acknowledgement.

Run t06 removes the same 311 repeaters and runs setup repair on the
estimates that follow the extraction rules before global routing, with the
nets already held to M6 and M7. The chains then came back with fewer,
longer stages, and the acknowledgements left the list of failing paths:

==========================  ====================  ====================
Stage, SS                   t05                   t06
==========================  ====================  ====================
Global route                -75.8 ps (25 ends)    -39.6 ps (5 ends)
After repair on it          -75.3 ps (25 ends)    -26.7 ps (14 ends)
Routed, extracted           -60.7 ps (2 ends)     -2.5 ps (1 end)
==========================  ====================  ====================

The last end is one bit of the broadcast bus into engine 0::

    endpoints slack_ps  depth  start -> end
    1         -2.5      10     u_crossbar.bc_in_data[*] -> u_engine0/bc_in_data[*]

The raw core reset now meets its bound at engine 3 with 51.7 ps to spare.

=================================  ====================
Figure                             t06
=================================  ====================
Setup WNS, TNS at SS               -2.5 ps, -2.5 ps
Hold WNS at SS, FF                 +17.9 ps, +7.9 ps
Setup WNS at FF                    +207.7 ps
Global route overflow              359 tracks over the adjusted capacity on 346 gcell edges, none over the tracks
Router violations, antennas        0, 0
Cells (without fill and taps)      95,785
Cell area with SRAMs               110,527 um2
Pins over the Liberty slew limit   7
=================================  ====================

Clock arrival at the registers alone, with the 5% derates (so the spread
holds about 50 ps of derate):

==========  =========  ===================  ===================
Clock       Registers  SS (ps)              FF (ps)
==========  =========  ===================  ===================
clk_core    4,088      440.2 to 539.6       272.9 to 337.7
clk_mem     7,464      438.8 to 536.5       264.8 to 324.0
clk_cfg     86         456.8 to 534.7       282.3 to 327.8
==========  =========  ===================  ===================

Insertion delay is within 600 ps for ``clk_core`` and 700 ps for the
divided clocks, and the spread is within 100 ps in each domain. The SRAMs
were clocked at 430 to 531 ps at SS and kept 14.8 to 52.5 ps of hold at FF.
The engines' clock pins are reached at 304 ps at SS, and their own tree
adds 140 to 190 ps.

The repair of slew on the routed design was undone with its round, and
seven pins stay over their Liberty limit. Five are engines'
``ack_in_valid`` inputs, whose nets lost their repeaters above and have
slack, so setup repair gave them none (up to 623 ps against 318). The
other two are the scan side of the clock switch (``u_merge/B``, 542 ps
against 320), which is held still by case analysis in functional mode::

    u_engine0/ack_in_valid[2]                  318.12  622.61 -304.49 (VIOLATED)
    u_clocks.u_switch.u_merge/B                320.00  542.36 -222.36 (VIOLATED)

Not checked: the 80 ps limit between ``clk_core`` and a divided clock at
each crossing register pair (the ranges above bound it at 101 ps with
derates), and flat timing through the engines. This run was made in a
scratch folder while the sign-off of t04 read the build folder.
