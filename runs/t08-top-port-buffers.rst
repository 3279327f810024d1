t08: port buffers and the scan side of the clock switch
=======================================================

The sign-off of t04 failed 99 ports that meet logic with no buffer between
(``electrical:port_buffers``), most of them AXI address outputs driven
straight from their registers::

    fail port_buffers: 99 ports meet logic with no buffer or pad between: axi0_araddr[23], ...

t07 also left the scan side of the clock switch over its slew limit. Run
t08 starts the route stage with a buffer (BUFx4f) at every signal port
whose net meets a pin other than a buffer's, 2,262 of them, and a buffer
beside the scan clock gate that drives its wire to the switch's OR cell.
The rest is t07's stage.

===============================  ====================  ====================
Figure                           t07                   t08
===============================  ====================  ====================
Global route, SS                 -43.3 ps (15 ends)    -42.4 ps (17 ends)
After repair on it, SS           +5.0 ps               +16.2 ps
Setup WNS, TNS at SS             +31.7 ps, 0           +45.9 ps, 0
Hold WNS at SS, FF               +20.4 ps, +9.8 ps     +18.5 ps, +9.5 ps
Setup WNS at FF                  +208.8 ps             +204.1 ps
Core reset to ``res3_valid``     +50.5 ps              +46.8 ps
Pins over the Liberty limit      2                     0
Global route overflow            306 tracks            334 tracks
Router violations, antennas      0, 0                  0, 0
Cells (without fill and taps)    95,670                98,041
Cell area with SRAMs             111,096 um2           110,957 um2
===============================  ====================  ====================

The overflow counts tracks over the router's adjusted capacity, none over
the real tracks, at most three on one gcell edge. Of the congestion
report's gcells, 277 lie in the crossbar band, 19 in the SRAM band, 10 in
the channel under the engines and one in the engine row.

Clock arrival at the registers alone, with the 5% derates:

==========  =========  ===================  ===================
Clock       Registers  SS (ps)              FF (ps)
==========  =========  ===================  ===================
clk_core    4,088      439.0 to 538.2       271.8 to 333.2
clk_mem     7,464      438.2 to 538.0       262.8 to 325.1
clk_cfg     86         453.7 to 531.4       279.8 to 324.9
==========  =========  ===================  ===================

The engines' clock pins are reached at 303 ps at SS, and the SRAMs at 426
to 533 ps, with 13.4 to 48.5 ps of hold at FF on their inputs.

The repair on extracted wires undid both its rounds in every run from t04
on, each round losing 150 ps or more of setup to its slew repair, and cost
about eight minutes of the stage's fifteen. It was taken out after this
run, which leaves the routed design as these runs kept it.

Not checked: the 80 ps limit at each crossing register pair (the ranges
above bound it at 100 ps with derates), hold in shift mode, which the flow
does not repair (t04's sign-off failed it at the AXI and register-port
inputs), and flat timing through the engines.
