t09: the top with registered acknowledgements, to GDS by make
=============================================================

After t05 the write acknowledgements got a register halfway in the
crossbar, so the path from engine 3 to engine 0 no longer crosses the die
in one cycle. Run t09 is ``make top-final`` on that RTL with the stages of
t08 (the repair on extracted wires taken out): synthesis, floorplan and
placement of the top again, then the clock tree, routing, the final
database and the GDS with the engine's GDS merged in.

===============================  ====================
Stage, SS                        t09
===============================  ====================
Placement                        -15.3 ps, -0.02 ns
Clock tree, after repair         -4.3 ps (2 ends)
Global route                     -38.1 ps (17 ends)
After repair on it               +10.6 ps
Routed, extracted                +28.3 ps
===============================  ====================

The placement's worst path was the raw core reset (-15.3 ps) and the clock
stage's a scan path from engine 3 into the register file, which the flow
times on ``clk_core`` because ``scan_en`` is left free there. Both meet
after routing, the reset with 45.0 ps to spare.

===============================  ====================
Figure                           t09
===============================  ====================
Setup WNS, TNS at SS             +28.3 ps, 0
Hold WNS at SS, FF               +30.1 ps, +8.3 ps
Setup WNS at FF                  +213.6 ps
Pins over the Liberty limit      0
Global route overflow            291 tracks over the adjusted capacity on 288 gcell edges, none over the tracks
Router violations, antennas      0, 0
Cells (without fill and taps)    96,651
Cell area with SRAMs             110,920 um2
Hold buffers                     about 15,000 at the clock stage, 7,000 on global routes
===============================  ====================

Of the congestion report's gcells, 218 lie in the crossbar band, 25 in the
channel under the engines and 22 in the SRAM band, three tracks over at
most.

Clock arrival at the registers alone, with the 5% derates:

==========  =========  ===================  ===================
Clock       Registers  SS (ps)              FF (ps)
==========  =========  ===================  ===================
clk_core    4,124      413.6 to 513.0       257.8 to 316.1
clk_mem     7,464      413.3 to 518.0       253.3 to 321.0
clk_cfg     86         425.3 to 499.3       258.4 to 301.2
==========  =========  ===================  ===================

``clk_mem`` spreads over 104.7 ps at SS, of which about 45 ps is the early
and late derate. The engines' clock pins are reached at 286 ps at SS, and
the SRAMs at 463 to 490 ps, with 14.6 to 44.4 ps of hold at FF on their
inputs.

The figures are the flow's own, on its extraction. The sign-off of t04 ran
on the build folder while this run was made, and t09 itself has not been
signed off. Not checked: hold in shift mode, the 80 ps limit at each
crossing register pair, the static drop (t04's sign-off found 2.6% on VDD
and 3.6% on VSS at the pending-request SRAMs), and flat timing through the
engines.
