t15: the top's cells by kind
============================

Run t15 makes no layout. It is the accounting of t14's layout (the layout of
t12) before the bands are redrawn: the top's 102,405 placed cells, taps and
fill aside, sorted by the need that put each one there. The table below is
the output of ``make count-cells`` (``scripts/count_cells.py``) on t14's
``final.def``, ``final.v`` and ``synth.v``, so a new layout can be counted
the same way. A cell that the synthesized netlist names is a design cell.
Every other cell is told by the name that the flow gives it when it is
inserted, and a name of no known kind fails the count. Repeaters are grouped
by the bus of the net that they buffer, read from the registers, macro pins
and ports at its ends (up to three gates further on where its ends are all
gates). Hold buffers are grouped by the pins that their chain feeds, traced
through the other buffers (and through up to four gates where a chain ends
on a gate). The Endpoints column counts those pins.

=================================  ========================  ========  =========
Kind                               Group                        Cells  Endpoints
=================================  ========================  ========  =========
design registers                                               11,682
design logic                                                   23,112
clock gates                                                         4
tie cells                                                          30
macros                                                             20
port buffers                       all                          2,730
port buffers                       AXI                          2,115
port buffers                       query and result streams       543
port buffers                       configuration                   69
port buffers                       clocks                           2
port buffers                       reset                            1
repeaters (rebuffer)               all                         29,692
repeaters (rebuffer)               engine to channel            8,807
repeaters (rebuffer)               broadcast                    5,214
repeaters (rebuffer)               FIFO SRAM inputs             4,799
repeaters (rebuffer)               AXI                          4,606
repeaters (rebuffer)               crossbar links               3,337
repeaters (rebuffer)               scan enable                  1,936
repeaters (rebuffer)               configuration                  719
repeaters (rebuffer)               reset                          265
repeaters (rebuffer)               clocks                           9
repeaters (max_length)             all                          4,557
repeaters (max_length)             broadcast                    1,576
repeaters (max_length)             engine to channel            1,285
repeaters (max_length)             crossbar links               1,032
repeaters (max_length)             AXI                            626
repeaters (max_length)             reset                           15
repeaters (max_length)             configuration                   14
repeaters (max_length)             scan enable                      7
repeaters (max_length)             FIFO SRAM inputs                 2
repeaters (load_slew)              all                          2,454
repeaters (load_slew)              crossbar links               1,183
repeaters (load_slew)              broadcast                      998
repeaters (load_slew)              configuration                  120
repeaters (load_slew)              engine to channel               58
repeaters (load_slew)              reset                           46
repeaters (load_slew)              scan enable                     42
repeaters (load_slew)              AXI                              4
repeaters (load_slew)              clocks                           3
hold buffers                       all                         27,479
hold buffers                       AXI input registers         10,050      2,052
hold buffers                       SRAM inputs                  9,859      3,436
hold buffers                       scan inputs                  5,282      2,408
hold buffers                       other registers                919      1,147
hold buffers                       engine inputs                  875        519
hold buffers                       register port registers        301        136
hold buffers                       crossbar registers             126        124
hold buffers                       output ports                    67         46
clock tree                                                        645
taps and end caps                                              17,464
fill and decap                                                182,427
cells placed, taps and fill aside                             102,405
components                                                    302,296
=================================  ========================  ========  =========

The design cells are 34,848, a third of the layout. The rest serves these
needs:

- Port buffers (2,730) answer sign-off's check that no port meets logic
  without a buffer (t08). Most of them are on the AXI write data.
- Repeaters of setup repair (``rebuffer``, 29,692) are the largest kind.
  They sit on the long buses across the die: the links between the engines
  and their channels (response data, write data, read context), the
  broadcast from the crossbar register to all four engines, the response
  FIFO's write data and the AXI registers. The 1,936 on scan enable are on
  a net that reaches every scan register.
- Repeaters for wire length (``max_length``, 4,557) and for slew and load
  (``load_slew``, 2,454) are mostly on the broadcast and crossbar links,
  which run the length of the row of four engines.
- Hold buffers (27,479) are mostly at four kinds of endpoint. The AXI input
  registers take their data from ports with an outside delay of 0 ns, while
  their ``clk_mem`` clock arrives after the tree's insertion delay. Before repair the worst hold
  slack there was -105.5 ps, at ``u_channel3.u_read.beat_data[96]``. The
  SRAMs' clock pins are tapped beside the nearest leaf buffer, so hold at
  their inputs is left to repair. The scan inputs are the chains' direct
  links from one register's output to the next one's scan input. The
  engines' query inputs come straight from ports.
- The clock tree has 628 buffers, one buffer beside each of the 16 SRAM
  clock pins and the scan clock buffer.

Of the hold buffers, 20,223 were in place after the clock-tree stage and
7,256 were added at the route stage: 3,864 at SRAM inputs, 2,095 at scan
inputs and the rest spread over the other groups. The route stage's last
hold repair reported 110 endpoints below its 10 ps margin, with the worst
slack already at +2.7 ps, and still inserted 7,233 buffers.

The layout's logic differs from synthesis in two ways. Setup repair rebuilt
logic cones into 1,545 cells (named ``remap``), and 910 synthesized cells
are gone. The 30 tie cells are the two of synthesis and 28 copies that
layout made, one for each load.

Per-unit synthesis
------------------

The per-unit counts of both levels in the specification's size section come
from this run. The flow's synthesis script, with the flow's settings, ran
twice more on the frozen RTL with every module kept. These runs were made
outside the flow and wrote nothing that it reads. With logic optimised
across the kept borders, the engine's netlist has the flow's cells, 51,734
of the same kinds, but 5,208 shared cells are left at the engine's own
level. With each module built within its borders, every cell belongs to one
module, and the counts come to 53,140 for the engine (2.7% above the flow)
and 34,543 standard cells for the top (1.1% above the flow's 34,165). The
specification gives the second set by unit, beside the flow's totals. A
register's polarity inverter is an inverter on its output or before its data
input. Its enable multiplexer is the gate before its data input that reads
the register's own value back.

===============================  ============  ============
Step                             Engine        Top
===============================  ============  ============
Synthesis, modules kept          13 s          14 s
Synthesis, modules built apart   20 s          24 s
``make count-cells``                           27 s
===============================  ============  ============

What this run did not count or keep:

- The two synthesis runs with modules kept were first started from small
  wrapper scripts around the flow's synthesis script, and the per-unit
  tables were summed by a script of the run's own; neither was committed
  with this record. Both are now in the repository: the wrapper of the
  runs with modules built apart (``tools/``) and ``scripts/cell_tables.py``,
  which counts each kind as the paragraph above says. ``make cell-tables``
  runs them and compares both tables with the specification's, and ``make
  cell-tables-fails`` shows the comparison failing on a table with one
  figure changed, a netlist statement it can't parse and a cell with no
  area. Run in a build folder of its own, on the design inputs of this run
  (the engine's flow rebuilt from them), it gave both of the
  specification's tables figure for figure: 53,140 and 51,734 cells for the
  engine, 34,543 and 34,165 for the top. The runs with modules kept and
  optimised across their borders (the engine's 5,208 shared cells) served
  only the paragraph above and are not rebuilt.

- The engine's layout (59,277 placed cells, run e07) was not sorted by kind.
- Cells were not placed in the floorplan's bands, because the bands are
  being redrawn. The counts are by need, not by place.
- The layout does not record which mode's repair inserted a hold buffer.
  The scan-input group is inferred from its pins (scan inputs), not from a
  timing report. Why the route stage's last repair inserted 7,233 buffers
  for 110 endpoints that already met hold was not found.
- A repeater tree whose ends are all gates takes its bus from the first
  registers, macros or ports within three gates. No tree was left without
  one on t14, but a tree that reaches two buses within that depth counts
  for the first of them in the script's order.
