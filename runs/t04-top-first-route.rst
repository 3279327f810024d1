t04: first clock tree and routing of the top
============================================

The top of t03 (placed at -14.3 ps with the routed engine's views) went
through the new back-end stages: the clock tree with hold and setup repair
(``flow/hte_top/clock.tcl``), global and detailed routing with fill
(``route.tcl``), the final database with extraction (``finish.tcl``) and
the GDS with the engine's GDS merged in. Several clock-tree and routing
tries were judged in a scratch folder before the run that ``make top-final``
made. This record gives the tries and the run.

Clock tree
----------

The first tree hung each SRAM's clock pin straight on the input net of the
nearest leaf buffer. Four SRAMs with 60 to 75 um of wire on one mid-level
net slowed the leaf buffers behind it, one of them to 235 ps, and registers
of channel 3 were clocked at 770 ps::

    107.5  580.9 ^ clkbuf_leaf_53__017920_/Y (BUFx12f_ASAP7_75t_L)
    235.4  767.2 ^ clkbuf_leaf_162__017920_/Y (BUFx12f_ASAP7_75t_L)

Each SRAM now gets a buffer of its own, placed by the parent of the nearest
leaf and driven from that parent's input net, so no net of the tree takes
on the SRAM's wire. The tree builder also skewed the engines on purpose:
engine 3's clock pin came 54 ps after engine 0's, and the acknowledgement
from engine 3 to engine 0 missed by 72 ps. Since the crossbar runs both ways
between every pair of engines, the tree is now built with no skew on
purpose (``-max_skew 0``).

Hold repair stopped at its default buffer limit (17,669 buffers) with the
AXI and register-port inputs still 88 ps short at SS::

    275    -88.6    axi2_rdata[*] -> u_channel2.u_read.beat_data[*]
    32     -60.0    cfg_wdata[*] -> u_regs.access_data[*]

These inputs are timed from the mean clock arrival, and the 5% derates on
about 500 ps of tree, with no common path credited to the input's
reference, cost about 50 ps of hold on their own. The limit is now 40% of
the cells. With both changes the clock stage met setup and hold at both
corners on placement estimates (+2.7 ps setup at SS).

Routing
-------

Global routing of that tree then read 220 ps short on the crossbar's links
between engine 0 and engine 3. Their repeaters were BUFx2 cells at 60 to
100 ps a stage, which the placement estimates had judged fast enough::

    53     -220.2   u_engine0/bc_out_data[*] -> u_crossbar.bc_in_data[*]
    61     -145.0   u_engine0/xres_out_data[*] -> u_engine3/xres_in_data[*]

Keeping nets of 60 um or more off M2 and M3 gained 25 ps. Doing the same
from 30 um (17,792 nets) crowded M4 and lost 120 ps, so the limit stays at
60 um. What closed the gap was repairing at the clock stage on estimates
that follow the extraction rules, with a 50 ps setup margin: global routing
then read -78.1 ps with 10 ends failing, all on the acknowledgement from
engine 3 to engine 0 and the raw core reset.

The repair of slew and load on global routes then inserted 15,539 buffers
on 13,857 nets, the incremental route detoured around them, and setup fell
from -78.1 to -140.0 ps with 310 ends failing. Detailed routing was clean,
and the repair on extracted wires undid both of its rounds. The final
database is the first layout of the top:

=====================================  ===================
Figure                                 t04
=====================================  ===================
Setup WNS, TNS at SS                   -112.2 ps, -3.90 ns (165 ends)
Hold WNS at SS                         +13.6 ps
Setup WNS at FF                        +143.5 ps
Hold WNS, TNS at FF                    -8.1 ps, -0.05 ns (21 ends)
Global route overflow                  261 tracks over the adjusted capacity on 259 gcell edges, none over the tracks
Router violations, antennas            0, 0
Cells (without fill and taps)          103,471
Cell area with SRAMs                   111,022 um2
Hold buffers                           about 15,000 at the clock stage, 7,600 on global routes
=====================================  ===================

The adjusted-capacity overflow sits mostly in the crossbar band (216 of the
report's 255 gcells) and at the mouths of the SRAM channels (28), two
tracks over at most. Clock figures of the final database, at the register
and macro pins with derates (the divided clocks counted from the pin):

=========  ===================  ===================  ==========  ==========
Clock      Latency at SS (ps)   Latency at FF (ps)   Spread SS   Spread FF
=========  ===================  ===================  ==========  ==========
clk_core     301.9 to 534.9     186.6 to 341.5       232.9       154.9
clk_mem      438.2 to 534.3     263.2 to 322.0       96.1        58.8
clk_cfg      453.2 to 530.9     279.2 to 324.4       77.7        45.2
=========  ===================  ===================  ==========  ==========

The low end of ``clk_core`` is the engines' clock pins, whose own tree adds
140 to 190 ps inside. The SRAMs were clocked at 426 to 532 ps at SS, and
their inputs held with 18 to 46 ps to spare at FF.

The raw core reset still misses its one-cycle bound at engine 3 by 95.6 ps
after the repairs (-7.4 ps on global routes). Its 16 repeaters run on M6
and M7 at about 30 ps a stage, and the engine's own gate adds 101 ps::

    -95.6     rst_core_n -> res3_valid
    -53.8     rst_core_n -> qry3_ready

Not checked here: the per-domain skew at registers alone (the figures
above count the engines' and SRAMs' pins), the crossing-skew limit between
``clk_core`` and the divided clocks, and flat timing through the engines.

Sign-off
--------

The full sign-off of t04 (``signoff run signoff/hte_top.toml -j 4``)
passed lock, size, design, placement, grid, crossings, parasitics,
corners, bench, coverage, power, LVS and routing, and failed these::

    FAIL  structure    constant_output: 48 constant outputs ... axi0_araddr[0] ...
                       unread_input: 10 unread inputs ... axi0_bresp[0], axi0_rresp[0] ...
    FAIL  equiv        macros: 16 of 7104 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0] ...
    FAIL  rtl          macros: 16 of 7104 macro inputs differ from the RTL: u_engine3/scan_in[0] ...
    FAIL  electrical   port_buffers: 99 ports meet logic with no buffer or pad between: axi0_araddr[23] ...
    FAIL  slack        setup/func/SS: -0.12253 ns, u_engine0/xres_out_data[22] to u_engine3/xres_in_data[22]
                       output_setup/func/SS: -0.10396 ns, rst_core_n to res3_valid
                       hold/func/FF: -0.009735 ns, qry3_data[98] to u_engine3/qry_data[98]
                       setup/shift/SS: -0.41167 ns, div_sync to u_clocks.cfg_phase$_SDFF_PP0_/D
                       hold/shift/SS: -0.039168 ns, qry3_data[98] to u_engine3/qry_data[98]
    FAIL  ir           drop/VDD: 2.639 % (at most 2), drop/VSS: 3.6439 % (at most 2)

Sign-off's setup figure at SS (-122.5 ps) is 10 ps worse than the flow's
own (-112.2 ps). The functional slack and the port buffers are the flow's
to mend, which t05 to t09 do. The constant and unread AXI bits, the engines'
scan inputs, the shift-mode path from ``div_sync`` and the static drop at
the SRAMs are listed in ``signoff/pending`` with their causes. The RTL of
the crossbar changed while this run was going, so its figures belong to
the RTL of t03.

After 65 minutes the DRC windows (23 of them done), the timing audits of
both modes at SS, gate-level simulation, mutants and the levels check had
not reported, so this record has no verdict. The run writes it to
``build/signoff/hte_top/report.json``.
