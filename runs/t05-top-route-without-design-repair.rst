t05: top routing without slew repair on global routes
=====================================================

In t04 the top read -78.1 ps on global routes with 10 ends failing, and
-140.0 ps with 310 ends after the repair on global routes. That repair's
first step, the repair of slew and load, had put 15,539 buffers on 13,857
nets and set 1,502 ends failing before setup repair began::

    [INFO RSZ-0037] Found 8767 long wires.
    [INFO RSZ-0038] Inserted 15539 buffers in 13857 nets.
    [INFO RSZ-0094] Found 1502 endpoints with setup violations.

Its buffers moved the crossbar's repeaters, and the incremental route went
round them. Run t05 takes that step out of the route stage (the repair on
extracted wires after detailed routing still mends slew and load) and
keeps the engines' write acknowledgements on M6 and M7 with the core
reset. It starts from the clock stage of t04, unchanged.

Global routing read -75.8 ps, and -75.3 ps after setup and hold repair on
it, with 25 ends failing. After detailed routing and fill only two ends
fail, both on paths that cross the die in one cycle with no register in
the top::

    endpoints slack_ps  depth  start -> end
    1         -60.7     23     u_engine3/ack_out_error -> u_engine0/ack_in_error[*]
    1         -11.6     12     rst_core_n -> res3_valid

The acknowledgement leaves engine 3 322.6 ps after its clock pin, which
holds the engine's own tree, and then passes 24 BUFx12f repeaters, one every
20 um or so, at 22 to 35 ps each: 595 ps for about 450 um. Fewer repeaters
would cross faster on M6, so t06 takes these chains out before global
routing and buffers them again.

===============================  ====================  ====================
Figure                           t04                   t05
===============================  ====================  ====================
Setup WNS, TNS at SS             -112.2 ps, -3.90 ns   -60.7 ps, -0.07 ns
Ends failing setup at SS         165                   2
Hold WNS at SS, FF               +13.6 ps, -8.1 ps     +19.2 ps, +9.1 ps
Setup WNS at FF                  +143.5 ps             +185.1 ps
Global route overflow            261 tracks            223 tracks (195 after repair)
Router violations, antennas      0, 0                  0, 0
Cells (without fill and taps)    103,471               95,110
Cell area with SRAMs             111,022 um2           110,253 um2
===============================  ====================  ====================

The overflow counts tracks over the router's adjusted capacity, on 222
gcell edges, with none over the real tracks. Of the congestion report's
gcells, 181 lie in the crossbar band, 22 in the SRAM band and 7 in the
channel under the engines, none more than three tracks over.

The clock figures hardly moved from t04: ``clk_core`` 305.7 to 540.8 ps at
SS counting the engines' pins, ``clk_mem`` 442.9 to 539.9 ps (96.9 ps),
``clk_cfg`` 456.6 to 534.8 ps (78.2 ps). The SRAMs were clocked at 430 to
536 ps at SS and kept 17.5 to 47.9 ps of hold at FF.

This run was made in a scratch folder while the sign-off of t04 read the
build folder, so it has no sign-off of its own and no GDS.
