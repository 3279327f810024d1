Integration notes
=================

Godwit-HTE is delivered as the hardened top ``hte_top``, which holds the
engine partition ``hte_engine`` four times, the crossbar, four AXI4 masters
with their 16 FIFO SRAMs, the register port and the clocks. The chip places
the top sixteen times, one for every four HBM3E pseudo-channels. Each
instance takes ``clk_core`` from the chip PLL, one supply, three resets, four
query and result streams from the host, four AXI4 channels to the memory
controller, a register port on the management fabric and sixteen scan chains.
The layout figures below come from the top's final layout of run t37 and from
the engine's of run e10. The timing, power and sign-off figures come from
release run r04, which rebuilt those two layouts from a clean checkout and
signed them off, and each figure names its run.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item (run t37)
     - Value
   * - Die
     - 540.432 x 261.360 um, origin at the south-west corner
   * - Core
     - 536.112 x 257.040 um, inside a margin of 2.16 um
   * - Bands, south to north
     - SRAMs, with the AXI registers in their free columns, y = 2.16 to
       86.16 um, a channel to 91.584 um, engines 91.584 to 232.794 um,
       crossbar 232.794 to 259.200 um, with the register port, clocks and
       resets in a 10.8 um strip at the west end
   * - Engines
     - ``u_engine0`` to ``u_engine3``, 121.878 x 141.210 um each (run e10),
       R0, lower left corners at x = 12.960, 145.728, 278.352 and
       410.976 um, y = 91.584 um
   * - North edge
     - ``qry<e>_*`` and ``res<e>_*``, 1,060 pins, 707 on M5 and 353 on M7,
       with engine e's group over engine e at x = 23.3 to 128.9, 156.1 to
       261.7, 288.7 to 394.3 and 421.4 to 527.0 um
   * - South edge
     - ``axi<e>_*``, 4,408 pins (1,102 a channel), 2,589 on M5 and 1,819 on
       M7, with channel e's group under SRAM group e at x = 2.0 to 140.2,
       140.4 to 273.0, 273.0 to 405.6 and 405.6 to 538.4 um, in the five
       free columns of the group and under none of its SRAMs
   * - West edge
     - ``cfg_*``, clocks, resets, ``div_sync`` and ``scan_*``, 123 pins, 70 on
       M4 and 53 on M6, spread over y = 2.0 to 259.3 um
   * - West edge, single pins
     - ``clk_core`` M4 y = 86.316, ``clk_scan`` M6 85.008, ``div_sync`` M6
       86.800, ``scan_mode`` M6 85.520, ``scan_en`` M4 230.604,
       ``rst_mem_n`` M6 85.264, ``rst_cfg_n`` M4 91.596, ``rst_core_n`` M4
       135.756 um
   * - East edge
     - no pins
   * - Supply pins
     - 50 VSS and VDD pairs of M7 straps over y = 2.151 to 259.209 um, every
       10.8 um from x = 4.048 um (VSS) and 5.136 um (VDD), and one shorter
       strap of each in the engine row, VDD at x = 139.904 um over y = 89.880
       to 237.048 um and VSS at x = 535.872 um over y = 89.496 to
       236.664 um, 51 VDD and 51 VSS pin shapes in all

Queries and results enter at the north edge over the engine that takes them.
Each engine's SRAM group lies under it, and the AXI registers of its channel
sit in the group's free columns, its two logic channels and the gaps beside
and between its SRAM pairs. The channel's AXI pins stand on the south edge
under those columns, beside their registers, spread in name order over the M5
and M7 tracks that no supply strap covers. The chip's host streams and memory
channels thus meet the block on opposite long sides (Floorplan, sections
Bands, SRAM groups and Pins). A pin's layer runs at right angles to its edge,
every group spreads over both layers of its edge, no pin is centred closer
than 2 um to a corner, and the pin shapes are 0.024 x 0.084 um on M5,
0.032 x 0.069 um on M7 (0.070 um long on the south edge) and the same turned
on M4 and M6. The LEF abstract of the hand-off holds the exact positions and
takes precedence over this table.

Supply and power grid
---------------------

The block has one supply, VDD and VSS, with no power switch, no retention and
no second domain. Its supply pins are the M7 straps of the top's mesh, a VSS
and a VDD strap 0.544 um wide and 0.544 um apart in every 10.8 um, running
north to south over the whole core. Below them the top has rails on M1 and
M2, M5 straps every 5.4 um, M6 straps every 8.64 um and M5 straps of its own
over each SRAM, and the M7 mesh lands on the engines' M6 supply pins
(Floorplan, the Power grid sections of Engine and Top).

The chip must join every M7 strap from its own M8 straps. Sign-off holds each
of the top's M7 pin shapes at the ideal supply, so the drop figures under IR
drop hold only when the chip feeds all of them. The workload draws about
410 mA on average (286.8 mW at 0.7 V, run r04). Neither peak current nor
dynamic drop has been analyzed.

Routing over the block
----------------------

The top uses every layer from M1 to M7 over its whole outline. Its signals run
on M2 to M7, with 233,475 um of wire on M7 alone in run t37, and its supply
mesh takes about 12% of the M7 tracks. The chip must therefore keep its own
wires and shapes on M7 and below outside the outline, and may route over the
block on M8 and M9, where nothing of the block lies. The router left no wire
or via above M7 in run t37, and sign-off's routing check of run r04 found no
net there. The chip reaches a signal pin from outside the outline on the pin's
own layer.

Inside, the engines route up to M6 and leave a third of their M6 tracks to the
top's crossbar and bus wires (Floorplan, section M6 reservation). The top
covers them, so this does not concern the chip.

Clocks
------

``clk_core`` comes from the chip PLL at 1.125 GHz and is the only functional
clock that the chip supplies. The block makes ``clk_mem`` (562.5 MHz, for the
AXI ports) and ``clk_cfg`` (281.25 MHz, for the register port) itself with
integrated clock gates on the ``clk_core`` tree, enabled one cycle in two and
one in four. Each divided clock rises on a ``clk_core`` rising edge and is
high for that edge's high phase, so the PLL's duty cycle carries into them,
and their paths to ``clk_core`` are ordinary single-cycle paths. The block is
timed with 25 ps of setup and 8 ps of hold uncertainty on ``clk_core``
(Godwit-HTE specification, section Clocks and modes), and the PLL's jitter and
the chip's variation at the pin must fit in them.

``div_sync`` sets the phase of the divided clocks. If it is 1 at ``clk_core``
rising edge n, both divided clocks rise at edge n + 2, and from then on at
every second and every fourth edge. The chip pulses it for one ``clk_core``
cycle while the resets are held, two edges before an edge at which its own
half-rate clock (the memory controller's) and quarter-rate clock (the
management fabric's) both rise, so that each port and its partner run on the
same edges. Before the first pulse the divided clocks may be stopped or run
at any phase, but they never carry a short pulse. The phase lives in
registers that run on ``clk_core``, have no reset and stay off the scan
chains, so it survives every reset and scan shift as long as ``clk_core``
keeps running. A second pulse at the same phase changes nothing, and a pulse
at another phase must never be given during traffic.

``clk_scan`` (100 MHz) is used only in scan shift, where a glitch-free switch
drives the whole tree from it. In functional operation it reaches only the
scan side of that switch. It may be held low or left running when it is not
used, but it must run for four cycles on both sides of every change of
``scan_mode`` (see Scan).

The port budgets count from the mean arrival of their clock at the block's
registers, so the chip needs the mean arrival at each corner and the skew
around it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS, TT, FF (ps)
     - Port registers, most from the mean at SS (ps)
     - Latest register SS, FF (ps)
     - Skew SS, FF (ps)
   * - clk_core
     - 501.1, 378.9, 310.6
     - 6.3 of 13 registers (at most 44.4)
     - 562.4, 354.4
     - 89.7, 58.8
   * - clk_mem
     - 487.0, 364.3, 296.1
     - 23.0 of 4,663 registers (at most 88.9)
     - 553.1, 344.9
     - 37.0, 37.9
   * - clk_cfg
     - 497.6, 377.8, 310.2
     - 4.8 of 80 registers (at most 177.8)
     - 531.8, 329.1
     - 8.2, 6.7
   * - clk_scan, shift
     - 534.7, 408.1, 337.3
     - 18.1 of 4,749 registers (at most 500)
     - not reported
     - 89.7, 58.8

Arrivals count from the clock pin, the ``clk_core`` pin for the divided
clocks. The mean arrivals and the port registers' spread around them come from
the sign-off of run r04, and the latest arrival and the skew over every
register, the engines' included, from the flat timing of run r04, against
limits of 600 ps (700 ps for the divided clocks) and 100 ps. The ``clk_core``
skew counts the FIFO SRAMs. On the layout of run t37 each FIFO SRAM whose
inputs missed hold takes its clock from a branch of its own, up to 60 ps
ahead of its leaf (31 to 57 ps at SS). These are the eight response SRAMs
and one of the pending-request SRAMs, channel 0's high half. The earliest
``clk_core`` sink at SS is not an SRAM but the last stage of the memory
reset's synchronizer, which takes its clock two tree stages ahead of its
leaf, at 436.0 ps; the SRAMs on their own branches follow from 456.0 ps, and
the latest sinks are channel 3's two pending-request SRAMs, at 524.9 and
525.6 ps (flat timing of run r04). At the register pairs that cross
between ``clk_core`` and a divided clock the skew is 56.7 ps to ``clk_mem``
and 17.4 ps to ``clk_cfg`` at SS (40.9 and 14.1 ps at FF), against 80 ps. In
functional operation ``clk_scan`` reaches the switch's own registers after
32.0 to 32.3 ps at SS (run r04).

Port budgets
------------

The outside delays are the specification's, and the block keeps the rest of
each cycle. Each budget counts from the mean arrival of the port's clock at
the block's registers, so a chip register that launches into the block or
captures from it should see its clock at about that time, as if the block's
clock pin had the mean arrival as its insertion delay. With the period P, the
setup uncertainty U and the outside delay D, the block's share is P - U - D.
Every minimum delay is 0, so the chip must hold an input until the mean
arrival of its clock, and an output may change from that arrival on. Inputs
are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs with a load of 4 fF
(Timing constraints, section Top port budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip, input (ps)
     - Chip, output (ps)
     - Block (ps)
   * - ``qry<e>_valid``, ``qry<e>_data``, ``res<e>_ready``
     - clk_core
     - 400
     -
     - 463.9
   * - ``qry<e>_ready``
     - clk_core
     -
     - 355
     - 508.9
   * - ``res<e>_valid``, ``res<e>_data``
     - clk_core
     -
     - 400
     - 463.9
   * - ``div_sync``
     - clk_core
     - 400
     -
     - 463.9
   * - ``axi<e>_*``
     - clk_mem
     - 890
     - 980
     - 837.8 at inputs, 747.8 at outputs
   * - ``cfg_*``
     - clk_cfg
     - 1,780
     - 1,780
     - 1,675.6
   * - ``scan_in``, ``scan_out`` in func
     - clk_core
     - 100
     - 100
     - 763.9
   * - ``scan_in``, ``scan_out`` and every functional port in shift
     - clk_scan
     - 5,000
     - 5,000
     - 4,900

Nothing outside uses the scan ports in functional operation. Their 100 ps
only keeps them timed, because each chain ends on a functional register and
``scan_out`` toggles in traffic. In shift every functional port shifts with
the chains and is timed like the scan pins.

The resets have no port budget. Each is asynchronous, and its assertion is
bounded from the pin to one cycle of its domain (888.889, 1,777.778 and
3,555.556 ps), output budgets included, so ``rst_core_n`` reaches
``qry<e>_ready`` within 534 ps and ``res<e>_valid`` within 489 ps and no
transfer is offered or taken at the next edge. The release is timed by the
block's synchronizers, so the chip may drive the resets from any clock. In
release run r04, on the layout of t37, the core reset runs along the engine
row through a fixed chain of repeaters, and its path to ``res3_valid``,
across the die to engine 3, meets by 104.6 ps at SS in the flow's final
timing. Sign-off of the same run found 94.7 ps for that path and 76.4 ps
for ``div_sync``. The flow's final reports of r04 do not list the
``div_sync`` path, which the flow's final timing of run r02 met by 29.7 ps
on t25's layout. On run t14's layout, without the chain, that reset path
had been the tightest of the block at 15.0 ps.

Resets
------

The block comes up in this order, which the testbench follows.

#. From power-up, hold all three resets asserted, run ``clk_core``, hold
   ``scan_mode`` and ``scan_en`` at 0 and keep the host streams and the
   register port idle.
#. Pulse ``div_sync`` for one ``clk_core`` cycle, at the phase given under
   Clocks.
#. Release ``rst_core_n`` no earlier than eight ``clk_core`` cycles after its
   assertion, and ``rst_mem_n`` and ``rst_cfg_n`` no earlier than eight
   cycles of their own clock after the divided clocks start at edge n + 2.
   The testbench releases all three together, 40 core cycles after the pulse.
   ``rst_mem_n`` must be the reset that the memory controller sees on the
   four channels.
#. Write ``BASE`` and the 64 ``MATRIX`` rows, which have no reset value, and
   clear ``STATUS``. Its value before the clear depends on the order of
   release, because a reset still asserted when the register port leaves its
   own reset sets that reset's bits. It reads 0 when ``rst_cfg_n`` is released
   at least one ``clk_cfg`` cycle after the other two.
#. Write every bucket of all four replicas, the same in each, before the
   first query (Godwit-HTE interface, section Bucket and slot).

The four-state reset check on the final netlists passes the first three steps,
and it fails when ``div_sync`` is left out or one reset is released before its
clock has run (run r04). Afterwards any reset may be asserted at any time, and
it must be held for at least eight cycles of its own clock. A reset of one
domain alone keeps the others running (Godwit-HTE interface, section Resets,
which gives the detail).

============  ============================================================
Reset alone   What it does
============  ============================================================
rst_core_n    Queries, results and updates in flight are lost and
              ``STATUS.CORE_RESET`` is set. The channels drop the responses
              still owed to the lost reads before they issue new ones.
              ``BASE`` and ``MATRIX`` are kept.
rst_mem_n     The channels reset with the memory controller. Every search
              and update with a read or write still unanswered on a
              channel ends with ERROR, and ``STATUS.MEM_RESET`` and every
              ``STATUS.STALE`` bit are set. Traffic resumes by itself.
rst_cfg_n     The register port returns to idle and drops an access in
              progress without ``cfg_ack``. ``STATUS`` is cleared, and
              ``BASE``, ``MATRIX`` and traffic are untouched.
============  ============================================================

Scan
----

The block has sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. Chain i
runs through a sixteenth of the top's 11,931 scan flops, those of column
i / 4, then through engine i / 4's chain i % 4 of 3,367 or 3,368 flops (run
e10), and ends on two top flops by the west edge. The final netlist of run t37 has
these lengths, and on the chains marked inverted ``scan_out[i]`` gives the
complement of the bit shifted in.

======  ================  ================  ================  ================
Engine  Chain 4e          Chain 4e + 1      Chain 4e + 2      Chain 4e + 3
======  ================  ================  ================  ================
0       4,112             4,114             4,112             4,114
1       4,112             4,114             4,113, inverted   4,114
2       4,112             4,114             4,113, inverted   4,114
3       4,112             4,114             4,113, inverted   4,114
======  ================  ================  ================  ================

Shift needs ``scan_mode`` and ``scan_en`` at 1, ``clk_scan`` at 10 ns and
``clk_core`` running. The testbench's ``scan_shift`` run enters and leaves
shift as follows, and no other sequence has been verified.

#. Let traffic finish and keep the host streams idle.
#. Assert ``rst_mem_n`` and keep it asserted through shift, so that no AXI
   transfer is offered from shifted data. Keep ``rst_core_n`` high, since the
   core reset also clears the scan side of the clock switch and no clock
   would reach the scan registers. Keep ``clk_core`` running, since the
   divider phase is lost if it stops.
#. Start ``clk_scan``. After at least four of its cycles raise
   ``scan_mode``, and after four more raise ``scan_en``.
#. Shift. ``scan_in``, ``scan_en`` and ``scan_mode`` change only while
   ``clk_scan`` is low (the testbench moves them a quarter period after its
   falling edge).
#. Lower ``scan_en``, lower ``scan_mode`` at least four ``clk_scan`` cycles
   later, and keep ``clk_scan`` running for four more.
#. Assert ``rst_core_n`` and ``rst_cfg_n``, then release all three resets
   without a new ``div_sync``. The divided clocks resume at the phase that the
   first pulse set, with no short pulse. Write ``BASE`` and ``MATRIX`` again,
   because shift changes every register on the chains.

During shift ``qry<e>_ready``, ``res<e>_valid`` and ``cfg_ack`` follow the
shifted data, so the host and the fabric must ignore them. In shift,
sign-off found +70.1 ps of setup slack at SS and +10.1 ps of hold at FF (run
r04). It times only the two modes ``func`` and ``shift``, and the cycles with
``scan_mode`` at 1 and ``scan_en`` at 0 on the way in and out are not a timed
mode, so the block offers no timed capture for test patterns.

IR drop
-------

The static drop limit of 3% of the supply on each rail is shared between the
levels, because the top feeds the engines through its own grid and the drops
add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Engine, from its M6 pins to its cells
     - 1%
     - 0.43%
     - 0.46%
     - r04
   * - Top, from its M7 pins to its cells, the SRAM pins and the engine pins
     - 2%
     - 1.27%
     - 1.35%
     - r04
   * - Both, at an engine's cells, at most
     - 3%
     - 1.70%
     - 1.80%
     - r04

Both analyses are static, with ideal supplies at the level's pins and the
workload's power at TT, and the top counts each engine with the 28.87 mW of
its own sign-off. The chip's drop from its bumps to the block's M7 pins is
not in these figures and comes out of the chip's own budget.

Power
-----

The block takes 286.8 mW at TT in functional operation on the sustained
workload, in which all four engines are offered a query every cycle and 2% of
them are updates (sign-off of run r04, ``workload`` run of the testbench,
3,478 to 7,031 ns, which is 3,997 core cycles).

=================================================  ==========
Part                                               Power (mW)
=================================================  ==========
Top's own cells (clock tree 5.7, leakage 0.1)      23.7
Four engines, 28.87 each (engine sign-off)         115.5
16 SRAMs, from their Liberty views (leakage 2.1)   51.7
16 SRAMs, from the specification's figures         96.0
Total                                              286.8
=================================================  ==========

Sign-off counts each SRAM with both its Liberty view and the specification's
figure (8, 5 and 3 mW for the three sizes), so the SRAMs' share errs high.
The activity comes from a simulation without cell delays, so glitch power is
left out.

Throughput, latency and update rate
-----------------------------------

Each engine issues at most one bucket read every two core cycles, one 64-byte
read per ``clk_mem`` cycle on its channel. That is 562.5 million lookups a
second for each engine, 2.25 billion for the block, and 36 GB/s of reads on
each channel. The engines' 256 read credits keep that rate up to 444 ns of
memory read latency from AR to R beat (Godwit-HTE specification, section
Throughput and memory sizes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Run of the testbench
   * - Core cycles for each bucket read, worst engine
     - at most 2.0
     - 2.00
     - ``workload`` (sign-off of r04)
   * - Acceptance to the ``clk_mem`` edge that loads AR
     - at most 8 core cycles
     - search 3 or 4, update 6 or 7
     - ``latency`` (sign-off of r04)
   * - Reads outstanding on a channel
     - at most 256
     - 169 at 300 ns read latency, 256 at 600 ns with a read every 2.82
       cycles
     - ``workload`` and ``write_stall`` (sign-off of r04)

The rest of a search's latency is the memory's read latency and the return
through the response FIFO, the compare and the result register, and no run
states it as a figure.

Updates are bounded by the 16 in-flight entries of each owner. An update is
in flight for a bucket read and the slowest replica's write, about 700 core
cycles at 300 ns of memory latency, so the block completes at most about
0.09 updates per core cycle, about 100 million a second. At the full search
rate that is about 4% of the queries, and the bound falls as the memory's
latency grows. Above it updates wait in the engine that took them, searches
pass them, and a full update queue holds ``qry<e>_ready`` at 0 (Godwit-HTE
interface, section Throughput and the update rate). Every update writes all
four replicas, so a write stall on one channel stops the updates of every
owner.

Estimates and what the checks leave out
---------------------------------------

- The SRAMs have one timing view, typical at 0.7 V and 25 C, which serves
  every corner with a derate of 10%. Every path through an SRAM, the top's
  slack at SS and FF and the top's Liberty views rest on it.
- The kit holds no layout for the SRAMs, so the top's GDS has them as empty
  cells, and DRC and LVS see only their LEF pins.
- Power and IR drop are estimates. The SRAMs count only with their Liberty
  views and the specification's figures, the activity has no glitches and
  the drop is static.
- DRC runs on windows that sign-off draws, 39 of 195 for the engine and
  297 of 1,485 for the top (run r04). Markers in rules that stock blocks
  break too are not judged (16,370 in 9 rules and 181,859 in 15).
- ASAP7 has no LVS deck. LVS traces the metal and vias of the GDS to the
  cells' pins and extracts no device, and the top's run traces each engine to
  its pins, which the engine's own run (r04) traces inside.
- The top's sign-off times the engines by their Liberty views. The flat timing
  of both final netlists with their parasitics (run r04) covers the paths
  between the levels, in both modes at SS and FF.
- The kit has one set of RC rules, so the wire parasitics are the same at
  every corner.
- Equivalence was proved with ``scan_mode`` and ``scan_en`` at 0 and left
  ``scan_out`` out. The chains are checked by a flush through all sixteen on
  the final netlists (run r04).
- The top's mutant check caught 30 of 30 and 19 of 20 in run r04. The
  control mutant that survived inverts the top bit of ``owed_down``, the
  step down of a channel's count of owed write answers, which the write
  side forms since the RTL freeze's fourth change (Godwit-HTE
  specification, section RTL freeze). The ``clk_mem`` gate's test enable
  stuck at 0, which acts only in shift, is caught by ``scan_shift``
  (Godwit-HTE verification, section Divided clocks in scan shift).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/hte_engine``
and ``build/handoff/hte_top``, each from its level's final database, and
reads them back (below). The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``hte_engine`` or ``hte_top``)
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the layout with the kit's cell layouts; the top's holds the engine's
   * - LEF
     - ``LEVEL.lef``
     - the abstract: size, pins, supply pins and obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical``, ``_fast``
     - a timing model of the level in functional mode at each corner
   * - Verilog
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final netlist without and with supply pins
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - the level's parasitics, the engines' not included in the top's
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of one mode (``func``, ``shift``) at one corner

The engine's abstract and timing models are the ones the top was built
with. Its abstract blocks M1 to M6 over the whole engine, except the
lowest third of every M6 period, which stays open for the top's wires.
The top's abstract blocks M1 to M7 over the whole die, so a chip routes
over the top on M8 and M9 only. Its pins are those of the floorplan: the
query and result streams on the north edge and the AXI masters on the
south edge, on M5 and M7, and the clocks, resets, register port, divider
phasing and scan ports on the west edge, on M4 and M6. VDD and VSS are
pins on the M7 straps, every 10.8 um across the die.

The FIFO SRAMs of the kit have no layout, so they are empty cells in the
top's GDS and must be replaced by the memories' own layouts at chip
assembly. They also have a typical timing view only, which the top's
flow uses at every corner with a cell derate of 0.90 early and 1.10 late.
The figures of the top's timing models are therefore estimates, those of
paths through the SRAMs above all, and each model's header says so.

The netlist without supply pins leaves out tap, decap and filler cells,
as timing tools expect. The one with supply pins keeps them, for LVS and
power analysis. The kit's extraction rules have a single RC corner, so
the three SPEF files of a level hold the same parasitics up to the last
digits, each extracted in the session of its corner.

Constraints
~~~~~~~~~~~

Each SDC stands alone: clocks, generated clocks, case analysis, derates,
uncertainty, port budgets and every exception with its reason, as in
``constraints/``, and no file is sourced. Port budgets count from the mean
clock arrival at the registers, which the project's constraints find in
the built tree at run time. In the hand-off SDC this arrival is a number,
measured on the final database of the level at the file's corner and
given in a comment: an input delay is the budget plus the arrival, an
output delay the budget less it. For a generated clock (``clk_mem``,
``clk_cfg``) the timer adds the clock's arrival at its gate itself, so
that part is taken off. The last line propagates every clock, because
the tree is built.

The timing models state every arc against ``clk_core``, the AXI and
register-port arcs included, with the divider gates' delay in them. The
chip times those ports with a multicycle of two (AXI) and four (register
port) ``clk_core`` cycles, as the divided clocks run. The models' clock to
output arcs are written without the derate, which the chip applies to
them as to any cell (0.95 early and 1.05 late in these constraints); their
setup and hold arcs hold it already. The timing tool leaves path
exceptions with ``-through`` or ``-to`` out of a model, so the models may
be tighter than the block.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff`` reads every view back with a tool other than the one that
wrote it, and fails on any fault. ``make handoff-fails`` shows each check
failing on a broken copy of a view.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads
     - What must hold
   * - layout
     - the LEF through KLayout, the GDS through the check's own reader, the
       final DEF
     - size equal to the die; every pin of the DEF, with its layer and
       shape; VDD and VSS on the supply layer; the open share of each
       layer; the GDS's top cell named as the macro, its outline the die,
       a label for every pin, and a cell for every master (the SRAMs
       alone without layout)
   * - timing
     - the netlist, SPEF and SDC of a level in OpenSTA, the top with the
       engine's timing models, every mode and corner
     - no error; no warning while the SDC is read; every object query of
       the SDC matches something; every driver with loads has parasitics;
       setup and hold met; the level's own timing models read, with every
       pin of the DEF, and the top's marked as estimates
   * - flat comparison
     - the top's timing models at slow and fast against flat timing of
       the same netlists and parasitics
     - a report of the differences at the ``clk_core`` ports, in
       ``build/handoff/hte_top_flat_comparison.txt``

On the final databases of release run r04, on the layouts of t37 and
e10, the layout checks pass at both levels, the engine's timing checks pass
51 of 51 and the top's pass 54 of 54. The worst slacks of the read-back and
of sign-off in the same run are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, read-back
     - Setup at SS, sign-off
     - Hold at FF, read-back
     - Hold at FF, sign-off
   * - hte_engine
     - +12.5 ps
     - +4.6 ps
     - +10.9 ps
     - +8.9 ps
   * - hte_top
     - +40.9 ps
     - +26.3 ps
     - +14.0 ps
     - +10.1 ps in func and in shift

The two differ in their parasitics, and in how a port budget counts from
the clock. Sign-off counts from a reference register of the same tree and
credits the clock path that it shares with the path's own register. The
hand-off SDC counts from the mean arrival as a fixed number, so the
launching register's clock path takes the full derate and no common-path
credit. This reads the engine's crossbar output ports about 16 ps worse
than sign-off, as run r01 had found on e07's layout (+2.2 ps against
sign-off's +17.2 ps), and in release run r02, on e09's layout, the
engine's read-back failed setup in ``func`` at SS by 10.0 ps at 19
endpoints, where sign-off read +6.5 ps. At an input the read-back reads
more than sign-off (below). The top's worst setup end at sign-off in run
r04 is an input, ``qry0_data[17]`` into engine 0, and the top's worst setup
reads 14.6 ps more in the read-back. At the ``clk_core`` ports the top's
timing models of run r04 agree with flat timing of the same netlists
within 0.8 ps for setup and hold, and within 3.0 ps for clock to output,
latest and earliest, once the derate is applied.

Run e10 put the engine's crossbar port registers under their pins and on
an early branch of the tree, so that they launch 5 to 10 ps before the mean
arrival at SS. Since then the engine's timing checks pass, 51 of 51 on its
final database and in run r04. The read-back and sign-off still differ, in
both directions:

.. list-table::
   :header-rows: 1

   * - Path (func, SS)
     - Read-back (run e10)
     - Sign-off (run r04)
   * - ``u_bucket_modify.bc_data_q[174]`` to ``bc_out_data[174]``, the
       worst crossbar output
     - +12.5 ps
     - +28.4 ps
   * - ``bc_out_grant`` to ``u_bucket_modify.bc_data_q[175]``, the
       engine's worst setup end at sign-off
     - +19.5 ps
     - +4.6 ps

The cause is the one above. At an output, sign-off captures at its
reference register's early edge and credits the clock path that the two
registers share, while the read-back counts from the mean and credits
nothing, so it reads 15.9 ps less. At an input, sign-off launches at the
reference register's late edge, with no common path credited against the
register that captures, while the read-back launches at the mean, so it
reads 14.9 ps more. The read-back's figures by path come from run e10;
run r04's read-back reports only the worst slack of each check, and its
engine's +12.5 ps at SS equals e10's.
