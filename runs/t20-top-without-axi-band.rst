t20: t14's bands without the AXI band
=====================================

After the four floorplans at the goal's outline (t16 to t19) had missed,
this run took the part of them that had worked: the AXI registers in the
SRAM band's free columns, with each channel's AXI pins only in the free
columns of its group (t18). The crossbar band of 34.83 um stays north of
the engines, the engine is e07, and the AXI band's 16.2 um leaves the
outline. The top's flow also had the fixed core reset chain, the early SRAM
clock branches and the sign-off's port budgets for the scan ports, which
landed in the same session.

=====================================  =================================
Outline                                577.368 x 260.010 um
Die area                               150,122 um2
Utilization at the start of placement  46.41% of 77,705 um2
Placement, WNS and TNS at SS           -68.1 ps, -17.9 ns
Clock tree, WNS and TNS at SS          -45.1 ps, -1.49 ns
Global route                           321 tracks over, none short
Repair on global routes                -17.1 ps, -0.02 ns
Final (flow), setup at SS              -32.7 ps, -0.09 ns, 7 ends
Final (flow), hold at FF               +9.3 ps
Router and antenna violations          0 and 0
Sign-off's timing check, setup at SS   -41.8 ps, 7 ends
Sign-off's timing check, hold          +4.9 ps
=====================================  =================================

A first pass of the same floorplan without the reset chain and the other
flow changes (built beside it) routed too, with the raw reset path to
``res3_valid`` the only miss after repair on global routes (-78.6 ps). With
the chain the reset path met, and placement's misses (``scan_en`` to the
channel registers at the east end, and the engines' scan outputs to the
register port at the west end, which the flow times on the core clock)
closed by the final database. What did not close were the write
acknowledgements from the crossbar to the engines::

    fail setup/func/SS: -0.041807 ns (at least 0),
      u_crossbar.ack_in_valid[3]$_SDFF_PP0_/QN to u_engine0/ack_in_valid[3];
      7 of 30400 endpoints miss, by 0.128 ns in all

The acknowledgement registers sit in the crossbar and drive every engine
with no register between. In this placement ``ack_in_valid[3]`` stood at
the east end of the row, its clock arrived at 503 ps, and its wire to
engine 0 took 22 repeaters and 670 ps, so the path ended 41.8 ps late at
sign-off. In t14 the same links met: the placement that moved with the
SRAM band's new contents moved these registers too. A fix would place the
acknowledgement registers by script at the middle of the row, as the reset
chain is, and was not tried in this session.

The layout's cells by kind (``make count-cells``) against t14's:

=================================  ========  ========
Kind                               t14       t20
=================================  ========  ========
hold buffers                       27,479    19,300
of them at SRAM inputs             9,859     4,974
of them at AXI input registers     10,050    6,750
setup repeaters (rebuffer)         29,692    30,886
wire-length and slew repeaters     7,011     8,608
port buffers                       2,730     2,363
cells placed, taps and fill aside  102,405   96,482
=================================  ========  ========

The outline routes, but the top did not close on it, so the final top
keeps the AXI band (run t21). No other sign-off check ran on this layout.
