Floorplan
=========

The block is laid out in two levels. The engine partition is hardened once
and placed four times in one row across the top. The floorplan follows the
data flow. Queries and results enter at the north edge and drop straight into
the engine below them, the crossbar runs east and west in a band above the
engines, and each engine reads and writes its own SRAM group and AXI channel,
which sit in a column under it down to the AXI pins on the south edge. The
register port, clocks, resets and scan pins are at the west end.

The flow derives the outlines from the synthesis counts each time it runs,
with the rules below, so they follow the RTL. The figures here come from one
full-size run of synthesis, floorplan and placement of both levels
(``make place``) on the complete RTL with ``REMOTE_DEPTH`` at its default of 4,
which are runs e01 and t01 of the run table. We call them run 1 here. Where a figure comes from the placed design, the text says
so.

Cell counts
-----------

The RTL synthesizes to these cells (run t22). The engine's row is
the same as in run 1. The top's has grown since run 1 with the crossbar's
grant, broadcast and acknowledgement registers (since run t22 a broadcast
register on each side of the row) and the configuration and phase stages. The top's flops include the clock switch and reset
synchronizers, and its macros are the four engines and 16 SRAMs.

==========  ========  ========  =======  ===========  ======  ===============
Level       Logic     Flops     Buffers  Clock gates  Macros  Cell area (um2)
==========  ========  ========  =======  ===========  ======  ===============
hte_engine  38,170    13,470    94       0            0       7,596
hte_top     22,388    11,967    71       4            20      5,447
==========  ========  ========  =======  ===========  ======  ===============

The four engines and the top's own cells come to 241,101 cells before
layout. An engine has twice the cells of the requirements' estimate
(26,000), 13,470 flops against the 12,000 of the first estimate, and 7,596
um2 of cells against 6,000, which moves its outline from 110 um to 131 um.

Engine
------

Outline
~~~~~~~

The engine's core is sized for 52% utilization at the start of placement,
counting every flop as the scan flop that replaces it and the tap cells. In
run 1:

- the synthesized cells take 7,596 um2, and 8,578 um2 once the 13,470 flops
  are counted as scan flops (0.073 um2 more each),
- the 2,156 tap and end-cap cells take 0.38% of the core,
- so the core needs 8,578 / (0.52 - 0.0038) = 16,618 um2.

The core is 1.16 times as high as it is wide. A square engine of
128.952 x 129.060 um (runs e01 to e08) made the engine row 577 um long, and
the top's outline goal then left too little height for the crossbar band
(section Utilization of the top). At 1.16 the core rounds up to 2,217 sites
by 515 rows, 119.718 x 139.050 um, and a margin of 1.08 um on each side for
the pins gives a die of 121.878 x 141.210 um (17,210 um2, run e09), under the
outline goal of 17,250 um2. The width is chosen so that an SRAM group of
117.5 um still fits under the engine with its 1.08 um halos.

Utilization is 51.92% at the start of placement. The top's floorplan reads
the engine's size from its abstract.

Pins
~~~~

The north and south edges face the top's crossbar and channel, and each
carries its pins on two vertical layers, M3 and M5.

=====  =================================================  ======  ================
Edge   Ports                                              Pins    Layers
=====  =================================================  ======  ================
north  ``qry_*``, ``res_*``, ``xreq_*``, ``xres_*``,      1,177   M3 700, M5 477
       ``bc_*``, ``ack_*``
south  ``rd_*``, ``resp_*``, ``wr_*``, ``wack_*``         867     M3 528, M5 339
west   ``clk``, resets, ``mem_phase``, ``cfg_*``,         44      M4
       ``scan_*``
=====  =================================================  ======  ================

M6 reservation
~~~~~~~~~~~~~~

The engine routes M1 to M6, and the top keeps a third of the M6 tracks over
each engine for the crossbar and bus wires that pass over it. We reserve
them in bands rather than in one block, so that the engine keeps M6 straps
over its whole height and the top's wires can take whichever band is
nearest. The period is 8.64 um (135 tracks of 64 nm, which is also 32 rows).
The lowest 2.944 um of each period (46 tracks, 34% of the period) carries a
routing obstruction in the engine. The core of run 1 holds 15 bands, which
cover 44.16 um of its 129.06 um (34.2%), or 690 tracks that the top can use
over each engine. The engine's abstract blocks M1 to M5 over the whole
outline, and M6 everywhere but in these bands.

Power grid
~~~~~~~~~~

The engine's grid has rails on M1 and M2, VDD and VSS straps on M5 every
5.4 um, and one VDD and VSS pair of M6 straps in the middle of the free part
of each period, so no strap enters a band. The M6 straps are the engine's
supply pins, which the top's M7 straps join from above.

Top
---

Bands
~~~~~

The top has three bands from north to south:

===============  ===========  ====================================================
Band             Height (um)  Contents
===============  ===========  ====================================================
crossbar         26.43        crossbar switches, broadcast bus and their wires
engines          141.21       four engines 10.8 um apart, with a 5.4 um channel
                              below them to reach their south pins
SRAMs            84.0         four groups of four SRAMs, group e under engine e,
                              and the AXI registers of channel e in the free
                              columns of group e
===============  ===========  ====================================================

The die's width is a 10.8 um strip at the west end for the register port,
clocks and resets, four engines of 121.878 um with three gaps of 10.8 um, and
5.4 um at the east end, which makes a core of 536.112 um and, with margins of
2.16 um, a die of 540.432 um. The height is what the outline goal of
141,300 um2 allows at that width, rounded down to whole rows: a core of
257.040 um (952 rows) and a die of 261.360 um, 141,247 um2 (run t22). The
engines and the SRAMs take 230.61 um of the core, and the crossbar band gets
the other 26.43 um, more than the 22.6 um that its wires need (section
Crossbar band). The outline is 2.07 to 1, with the long side south as the
AXI pins need. The engines are placed on the routing grid, which leaves gaps
of 10.8 um within a few nanometres, inside the 12 um limit.

Until run t21 the top also had an AXI band of 16.2 um along the south edge,
and the engines were square. That outline was 577.368 x 276.210 um
(159,475 um2), which the section Utilization explains.

Crossbar band
~~~~~~~~~~~~~

The band is sized from the number of wires that cross the busiest vertical
cut, the one between engines 1 and 2. With the switches of each destination
next to its engine, a broadcast register on each side of the cut and the
acknowledgement registers at the middle of the row, these links cross it:

==============================  ==============  ======
Link                            Wires per link  Wires
==============================  ==============  ======
update requests, 4 links        82 and a grant  332
update results, 4 links         69 and a grant  280
broadcast, one register's bus   286             572
to the far side, 2 buses
broadcast valid, first, ready,                  10
grant and bus valid and first
write acknowledgements, to and                  44
from the middle registers
total                                           1,238
==============================  ==============  ======

Until run t21 the broadcast had one multiplexer and one register, on one side
of the cut. The far engines' buckets crossed to it (572 wires) and the bus
crossed back to the far engines (288), 860 wires where the two registers
need 572. Earlier counts also took the broadcast's control as 4 wires and
the acknowledgements as 32, and summed to 1,508.

Over each engine the 16 reserved bands give 736 tracks, of which we count
90% (vias and pin access take the rest), 662 wires. The band carries the
other 576 wires on M4 (48 nm) and M6 (64 nm), of which we count 70% for the
band's own cells and power straps, so it needs
576 / (0.7 x (1/0.048 + 1/0.064)) = 22.6 um. The floorplan script makes this
sum from the engine's abstract and stops if the outline goal leaves less.
With the engine row and the SRAMs fixed, the goal leaves 26.43 um, 17% more
than the sum. The placed top of run 1 had 18% more nets across this cut than
that count of links, so the band takes the whole 26.43 um, and the global
route of each run judges it.

SRAM groups
~~~~~~~~~~~

Each channel has two FIFOs of two SRAMs each: the response FIFO (two
``fakeram7_256x256``) and the pending-request FIFO (``fakeram_256x128`` and
``fakeram7_256x32``). The SRAMs have all their signal pins on the west edge,
on M4. In each FIFO the west SRAM is mirrored (MY), so the two halves face
each other across a 12.96 um logic channel, which holds the FIFO logic and
the hold buffers at the SRAM inputs. The response pair is 79.46 um wide and
the pending pair 38.04 um, so a group of 117.5 um sits under its 121.878 um
engine with 1.09 um at each end and 2.19 um between the pairs. The 256x32
SRAM is half as high and sits at the top of the band, next to the engine's
read port. Every SRAM and every engine has a 1.08 um halo free of cells.

The SRAM band's free columns are the two logic channels of each group, the
space between the pairs, and the 13 um between neighbouring groups under the
engines' gaps. They hold the FIFO logic, the AXI registers and their hold
buffers. The AXI pins of channel e stand on the south edge only under the
free columns of group e, so that the wire from each pin runs straight north
to its register.

Pins
~~~~

The top's pins are on M5 and M7 on the north and south edges, and on M4 and
M6 on the west edge.

=====  ===========================================  ======  ==========================
Edge   Ports                                        Pins    Placed
=====  ===========================================  ======  ==========================
north  ``qry<e>_*``, ``res<e>_*``                   1,060   over engine e
south  ``axi<e>_*``                                 4,408   under the free columns of
                                                            group e, spread in name
                                                            order over the M5 and M7
                                                            tracks that no strap covers
west   ``cfg_*``, clocks, resets, ``div_sync``,     123     whole edge
       ``scan_*``
=====  ===========================================  ======  ==========================

Utilization
~~~~~~~~~~~

The top's utilization counts its own cells (as scan flops, with the taps)
and the SRAMs over the core area outside the engines' outlines. At the
outline goal the core outside the engines is 68,961 um2, and the top is at
51.61% of it at the start of placement (runs t30 to t35) and 51.57% with
the write side's counts of the RTL freeze's fourth change (runs t36 and
t37), under the 52% limit.

The goal of 141,300 um2 was set as the top at 52% from the frozen RTL's
synthesis without its taps. Counted with its tap and end-cap cells, as the
floorplan check counts them, the top came to 52.33% at the goal's outline
(runs t22 to t29), and release 1.1 failed the check on that item alone.
The outline was kept, and the 227 um2 came out of the top's own logic: the
channels' write banks load through clock gates in place of an enable
multiplexer on every bit, which removed 503 um2 of synthesized cells
(Specification, section Area recovery in the top).

Until run t21 the top met the limit easily, at 41.5% of 86,988 um2, because
its outline was 159,475 um2. Five floorplans of the frozen RTL tried to
reach the goal, each judged at placement and global route:

=====  ==============================================  =====================================
Run    Floorplan                                       Outcome
=====  ==============================================  =====================================
t16    crossbar in the SRAM band, its wires on M6      global route far from converging: the
       over the SRAMs, the engine's crossbar pins on   engines' 1,779 south pins had no way
       its south edge, AXI band kept                   past the SRAMs, which block M1 to M4
t17    a 21.6 um crossbar band under the engines, the  global route failed, 24,059 tracks
       AXI registers among the SRAMs                   over in the FIFO channels and round
                                                       the crossbar's centre
t18    t17 with the AXI pins in the free columns and   routed with 2,395 tracks over, none
       10% reserve on M6 and M7                        short, but -387 ps after repair
t19    t18 at 141,236 um2, the acknowledgements on M4  1,988 tracks over, -460 ps and -235 ns
       to M7                                           on global routes
t20    t14's bands without the AXI band, the AXI pins  150,122 um2, routed, but the write
       in the free columns, 260.010 um high            acknowledgements missed setup by
                                                       41.8 ps at sign-off
=====  ==============================================  =====================================

What limited the outline was the east-west wiring of the crossbar. About
1,500 wires crossed the busiest cut, and over the engines only the reserved
third of M6 was open to them. The broadcast crossed the cut twice, and in
t20 the acknowledgement registers moved with the placement to the far end
of the row. Three changes, planned from the cut count, reach the goal
together:

- a broadcast register on each side of the row, so that the bus crosses
  the cut once (1,238 wires instead of 1,508),
- an engine 1.16 times as tall as wide at the same area, which shortens
  the row by 37 um and gives the top 16 reserved bands over each engine,
- no AXI band, with the AXI pins and registers in the SRAM band's free
  columns as in t20, and the acknowledgement and bus registers placed by
  script at the middle of the row.

The outline that results is 540.432 x 261.360 um, 141,247 um2, with a
crossbar band of 26.43 um (runs t22 and after).

Power grid
~~~~~~~~~~

The top's grid has rails on M1 and M2, M5 straps every 5.4 um, M6 straps
every 8.64 um and an M7 mesh every 10.8 um, which is the top's supply pin
layer. The M5 and M6 straps stop at the engines, so no top strap enters the
reserved bands. Each SRAM has M5 straps of its own, a VDD and VSS pair every
2.16 um across its M4 supply pins, which join the M6 straps above. The M7
mesh runs over everything and joins the engines' M6 straps.

The pitches are set by the static drop, of which the top has 2%. Sign-off
feeds each supply from its M7 pins, so the drop is what the current meets
on its way from M7 down to the cells and the SRAM pins. The first grid had
M5 straps every 10.8 um and the M7 mesh every 21.6 um. A 256x32 SRAM is
8.36 um wide and can lie between two M5 straps, in which case the grid
builder adds one strap of each net over it. The whole current of the SRAM
then ran down that one 0.12 um strap and along up to 10 um of M6 to the
nearest M7 strap.

==================================  ======  ======  ==============================================
Grid                                VDD     VSS     Worst place
==================================  ======  ======  ==============================================
M5 10.8 um, M7 21.6 um (run t04)    2.64%   3.64%   256x32 SRAMs of groups 1 and 2
SRAM straps added                   1.78%   1.59%   SRAM clock buffers in the channel of group 3
M5 5.4 um and M7 10.8 um as well    0.78%   0.79%   256x32 SRAMs of groups 3 and 2
==================================  ======  ======  ==============================================

With the SRAMs' own straps, the 256x32 SRAM of group 1 dropped 1.5%, and the
worst place moved to the logic channels between the SRAM pairs. The SRAMs'
clock buffers and input hold buffers there sat up to 8 um from the nearest
M5 strap, and the M6 straps ran up to 10 um to M7. The denser M5 and M7
pitches halve both distances. The top's M5 straps take about 5% of the M5
tracks outside the engines and the SRAMs' own pairs about 13% over the
SRAMs, about 10% in all, and the M7 straps 15% of M7. After routing (run
t14) M5 and M7 were 21% and 15% used.

Scan chains
-----------

Scan flops replace the plain flops after the floorplan, and the chains are
stitched by location after a first placement.

- The engine has 4 chains, one for each quarter of its flops from south to
  north. Each runs in a serpentine of two strips and starts and ends at the
  west edge, where the scan pins are. In run 1 they held 3,367 or 3,368
  flops.
- The top has 16 chains. Chain i starts at ``scan_in[i]``, runs through a
  sixteenth of the top's flops (a quarter of those in column i/4), then
  through engine i/4's chain i%4, and ends on two top flops by the west
  edge, so that ``scan_out[i]`` is driven from near its pin. In run 1 each
  chain held 4,043 to 4,045 flops.
- The divider phase counter, its start flag, the divider gate enables and
  the clock switch's own registers (under ``u_clocks``) stay plain flops
  off the chains. The reset synchronizers use flops with an asynchronous
  reset, which have no scan twin. No chain ends on a synchronizer's first
  stage.
- ``scan_en`` reaches every scan flop through a buffer tree that the
  timing-driven placement builds.

Placement
---------

Run 1 placed both levels with a timing-driven global placement, timing
repair and legalization, and timed them at the SS corner with 5% OCV and the
constraints' uncertainty, on ideal clocks and estimated wires.

==========  ========  ========  ==================  ============================
Level       WNS (ps)  TNS (ns)  Utilization placed  Picture
==========  ========  ========  ==================  ============================
hte_engine  18.8      0         54.4%               ``build/hte_engine/placed.png``
hte_top     -453.0    -311.2    45.4%               ``build/hte_top/placed.png``
==========  ========  ========  ==================  ============================

The top's figures are estimates, because they rest on the engine's timing
view from its placement and on the SRAMs' typical-only views. The top misses
on the links that must cross the die within one core cycle:

=====================================  ==================================  ==========  =====
From                                   To                                  Slack (ps)  Cells
=====================================  ==================================  ==========  =====
``u_engine3/bc_in_ready``              ``u_engine0/bc_in_data[*]``         -453.0      26
``u_engine0/bc_out_data[*]``           ``u_engine0/bc_in_data[*]``         -445.4      24
``u_engine3/xreq_out_first``           ``u_engine3/xreq_out_grant``        -232.7      21
``u_engine0/xres_out_dest[*]``         ``u_engine0/xres_out_grant``        -228.1      19
``u_engine0/xres_out_valid``           ``u_engine3/xres_in_data[*]``       -170.7      21
``u_regs.cfg_row[*]``                  ``u_engine3/cfg_row[*]``            -170.3      35
``rst_core_n``                         ``res3_valid``                      -84.6       14
=====================================  ==================================  ==========  =====

The broadcast grant waits for all four engines' ready, passes the arbiter and
the bus multiplexer, and then drives every engine's input register, so its
wire crosses the 577 um die twice in one cycle. The update grants and the
configuration bus cross it once, and the core reset runs from the west pin
to engine 3's handshake outputs. Most of the cells on these paths are
repeaters. They need pipeline registers in the RTL, or budgets that allow for
the wire, since no floorplan of this outline shortens them.

The crossbar now decides its grants from registers and the broadcast bus and
configuration bus have register stages near the engines. With these the top
placed at -42.7 ps WNS and -0.07 ns TNS (run t03), on the same outline, and
only the core reset's path to engine 3's handshake gates is still more than a
few picoseconds short.

Checks
------

``scripts/check_floorplan.py`` reads each level's DEF at the start of
placement and after it, the LEF views and the level's settings
(``flow/LEVEL/setup.tcl``), and fails on any of these:

- utilization above 52% at the start of placement,
- a pin on another edge or layer than its name pattern gives, or a north or
  south edge on fewer than two layers,
- a cell inside a macro's halo, an engine not in R0, or an SRAM whose pins
  face no mirrored SRAM across a channel of at most 12.96 um,
- engines not in one row or more than 12 um apart,
- less than a third of the engine's M6 reserved, or a supply strap in a
  band,
- signals or pins above M6 in the engine or M7 in the top,
- a wrong number of chains, chains that differ in length by more than 2%, a
  scan flop off the chains or on two of them, an excluded flop on a chain, a
  chain that ends on a synchronizer's first stage, or a top chain that does
  not pass its engine's chain.

``make check-floorplan-fails`` shows it failing on a small placement with a
query pin on the south edge, 65% utilization, no M6 bands and chains of
unequal length (``tests/cases/floorplan_bad.def``).
