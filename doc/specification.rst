Godwit-HTE specification
========================

Godwit-HTE is a hash-table lookup block for a SmartNIC, built in ASAP7 for
1.125 GHz at the SS corner (0.63 V, 100 C). It has four lookup engines. Each
engine takes a 131-bit query stream, hashes the 64-bit key to a bucket with a
programmable H3 hash, reads the whole 64-byte bucket from its own HBM3E
pseudo-channel and compares its four slots at once. Every pseudo-channel holds
a full replica of the table, so searches finish inside the engine that took
them. Inserts and deletes go to the engine that owns the bucket, which reads,
modifies and writes the bucket into all four replicas. The chip carries
sixteen instances of the block.

The ports, registers and visible behaviour are in the interface document. The
modules and the links between the levels are in the microarchitecture
document, and the layout is derived in the floorplan document. This page
gives the design as a whole, its clocking and its main sizes.

The approach follows *A High Throughput Parallel Hash Table Accelerator on
HBM-enabled FPGAs*, Section III-C, which gives each processing engine its own
memory channel and table copy and uses an H3 hash. We keep its replication
and its bucket of four slots, and we serialise updates at an owner engine
instead of broadcasting the query.

Levels
------

=========================  ===========  =========  =====================  =================
Level                      Module       Instances  Routing                 Synthesized cells
=========================  ===========  =========  =====================  =================
Engine (hardened)          hte_engine   4          M1 to M6, one third     51,734
                                                   of M6 left to the top
Top                        hte_top      1          M1 to M7                34,430 and 16
                                                                           SRAMs
=========================  ===========  =========  =====================  =================

The engine's size is set by ``REMOTE_DEPTH``, the depth of its remote-update
queue. Its default sits in the engine's source because the top instantiates
the engine with no parameter override. The plan puts it at 8 and accepts 4 to
12. It is set once from the first synthesis count.

Engine pipeline
---------------

============  ======================  ==========================================================
Stage         Unit                    Work
============  ======================  ==========================================================
Q             query input             Port register with a skid buffer, ``qry_ready`` from a register
H             H3 hash                 AND of each key bit with its matrix row, XOR of all 64 rows
D             dispatch                A search takes a read credit and goes to the read port. An
                                      update goes to the update queue and the crossbar, so a search
                                      passes a waiting update.
O             owner update unit       16-entry in-flight table, one read per bucket at a time
C             slot compare            Both halves joined, four slots compared at once. A search makes
                                      its result and an update modifies the bucket.
R             remote-update queue     ``REMOTE_DEPTH`` buckets from the broadcast, written into this
                                      engine's replica
S             result output           Search and update results merged, registered, with a skid buffer
============  ======================  ==========================================================

An update is carried by the crossbar to its owner ``index[1:0]``. The owner
checks its index against the in-flight table, reads the bucket, modifies it in
the compare stage and broadcasts it to all four remote-update queues. Each
queue writes its replica and returns the write acknowledgement to the owner.
After the fourth acknowledgement the owner releases the entry and sends the
result to the engine that took the query. A later update of the same bucket
waits in the table, because AXI does not order a read behind a write.

Latency budget
--------------

From the edge that accepts a query to the ``clk_mem`` edge that loads the AR
register takes at most 8 core cycles when nothing else waits. The read-port
register loads only at the end of a core cycle that does not end on a
``clk_mem`` edge, and the next ``clk_mem`` edge loads the AR register and
writes the pending-request FIFO together.

=====  ===========================================  =============================================
Edge   Search                                       Update
=====  ===========================================  =============================================
0      query register (Q)                           Q
1      hash into the search queue                   hash into the crossbar output register
2      read-port register on the right phase        crossbar grant register
3      AR register and pending-FIFO write           owner's input register, first beat
4      AR register if the read port waited a phase  in-flight check and allocation
5                                                   read-port register on the right phase
6                                                   AR register
7                                                   AR register if the read port waited a phase
=====  ===========================================  =============================================

A search therefore reaches the AR register 3 or 4 core edges after
acceptance and an update 6 or 7. The crossbar's grant register, which the
first placement of the top asked for, took one of the two spare edges of the
budget.

Throughput and memory sizes
---------------------------

Each engine issues at most one bucket read every two core cycles, which is
one 512-bit read per ``clk_mem`` cycle on its channel. With 300 ns of memory
latency about 300 / 1.778 = 169 reads are in flight on each channel. The
response and pending-request FIFOs are 256 entries deep, and the engine's
read port holds one of 256 credits for each read, from loading it until the
bucket is back in the compare stage. With a latency of N ``clk_mem`` cycles
from AR to R beat, a credit can serve its next read N + 6 cycles after its
last, five of them inside the block and one to reuse it. The full rate
therefore holds up to N = 250, which is 250 x 1.778 = 444 ns. A read is
issued only with a credit, so a FIFO entry is always free and ``rready``
never falls outside reset.

==================  ===========================  ===================  =============
FIFO                Macros in each channel       Word                 Depth
==================  ===========================  ===================  =============
response            2 x fakeram7_256x256         low and high half    256 buckets
pending request     fakeram_256x128,             160-bit read         256 reads
                    fakeram7_256x32              context
read error          256 x 1 registers            RRESP error bit      256 reads
==================  ===========================  ===================  =============

The read context is the query (131 bits), the index (24), an update flag and
the in-flight entry (4), 160 bits in all. The response FIFO's word is the
whole bucket and the context was written before the response came back, so
neither has room for the read error bit. A register array beside them holds
it, written and read with the response FIFO's pointers.

Each FIFO alternates a write slot and a read slot on core cycles, set by the
``clk_mem`` phase. The two halves of the response FIFO use opposite slots, so
in every core cycle one half is written and the other read, and the response
reaches the engine as a steady stream of 256-bit halves.

Update rate
-----------

An in-flight entry lives for a bucket read and the slowest replica's write,
about 2 x 300 ns plus the pipeline, or about 700 core cycles. Each owner then
completes at most 16 / 700 = 0.023 updates per core cycle, and the block
about 0.09. The four engines issue up to 2 reads per core cycle together, so
at full search rate updates may be at most about 4% of the queries. The
broadcast bus carries one bucket every two core cycles, far above that bound.
Each channel's write buffer holds one bucket beside its AW and W registers,
so a replica takes one write about every eight core cycles. The bound asks
for one every eleven, and the remote-update queue absorbs bursts above it.

Clocks and modes
----------------

=========  ====================  ============  ===================  ==========================================
Clock      Source                Period        Uncertainty          Registers
                                               (setup / hold)
=========  ====================  ============  ===================  ==========================================
clk_core   pin, chip PLL         888.889 ps    25 / 8 ps            engines, crossbar, FIFO SRAMs, channel core side
clk_mem    clk_core / 2          1,777.778 ps  50 / 8 ps            AXI registers
clk_cfg    clk_core / 4          3,555.556 ps  100 / 8 ps           register port
clk_scan   pin                   10 ns         100 / 8 ps           every scan register, in shift
=========  ====================  ============  ===================  ==========================================

The dividers are integrated clock gates on the ``clk_core`` tree, enabled one
cycle in two and one in four, so each divided clock rises on a ``clk_core``
rising edge and is balanced with ``clk_core`` in one tree. Paths between
``clk_core`` and a divided clock are timed as synchronous single-cycle paths,
never as false paths or clock groups. The clock-tree limit between
``clk_core`` and a divided clock at every crossing register pair is 80 ps.
SRAM clock pins may run up to 60 ps early to save hold buffers on their
inputs, and count as registers there.

A phase counter selects the enabled edges. It is loaded only by ``div_sync``,
is cleared by no domain's reset, runs on ``clk_core`` ahead of the scan clock
switch and stays out of the scan chains. The phase therefore survives a reset
of any one domain and a scan shift, provided ``clk_core`` keeps running.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, a glitch-free switch drives every scan register from
``clk_scan``, and the divider gates and the channels' bank gates pass the
clock through their test enable. The test enable is taken from the switch's
own synchronized selects, so it changes only while the switch has both
clocks stopped and no runt pulse can reach ``clk_mem``, ``clk_cfg`` or a
bank. In ``func`` it still reaches every gate within a core cycle, since
sign-off times it there like any other signal.

Resets
------

``rst_core_n``, ``rst_mem_n`` and ``rst_cfg_n`` are each asserted
asynchronously and released through a synchronizer in their own domain.
Functional registers use synchronous resets, because ASAP7's scan flop has no
asynchronous reset. Every handshake output is gated by its domain's reset as
it stands at the pin, so no port offers or accepts a transfer from the moment
the logic behind it enters reset, even before the divided clocks run. Logic
of another domain, and logic that a reset does not clear, reads the reset
only through a copy that changes at a clock edge (Microarchitecture, section
Clocks and phase inside the block). The effect of each reset alone is given
in the interface document.

Power
-----

The static drop limit of 3% of the supply on each rail is shared as 1%
inside an engine and 2% in the top, since the drops add. The SRAMs count
8 mW for each 256x256, 5 mW for each 256x128 and 3 mW for each 256x32, which
is 24 mW for each channel and 96 mW in all. The engines' current reaches them
through the top's grid, and the top's analysis adds each engine's own
workload power at its instance.

Size
----

The requirements estimated 26,000 cells for an engine and 14,000 for the
top's own logic, 118,000 in all. The frozen RTL is about twice that in
synthesis and nearly three times in layout, where the top gains buffers of
every kind. The synthesized and placed counts below are the planned sizes
from now on.

==================  ============  ===========  ========================
Level               Requirements  Synthesized  Placed, taps and fill
                                               aside
==================  ============  ===========  ========================
Engine              26,000        51,734       60,703 (run e10)
Top's own cells     14,000        29,693       90,284 (run t40)
In all              118,000       236,629      333,096
==================  ============  ===========  ========================

The synthesized counts are those of the flow, the engine's in run t22
with ``REMOTE_DEPTH`` at 4, and the top's in run t40 with the clock-gated
write banks and the RTL freeze's fourth and fifth changes, on the engine
views of e10. The top's counts leave out its 20 macros (four engines and 16
SRAMs).

Most of the difference is in the registers, because in ASAP7 a register
bit takes about three cells. The kit's flip-flop has only an inverted output, so each register that keeps
its polarity adds an inverter, and the kit has no flip-flop with an enable,
so each register with an enable adds a multiplexer gate before its data
input. In the engine, the 13,470 registers with their 12,912 inverters and
12,451 enable multiplexers are 38,833 of the 51,734 cells (75%). In the top
the 12,002 registers with their 8,996 inverters and 1,490 enable
multiplexers are 22,488 of the 29,693 cells (76%), since the write banks
load through clock gates (section Area recovery in the top). The other
logic, 12,901 cells in the engine and 7,205 in the top, is half the
engine's estimate and half the top's.

The first synthesis of the engine, with the planned ``REMOTE_DEPTH`` of 8,
gave 58,524 cells and 15,645 registers. Each remote-update queue entry
holds 542 registers (a bucket, its index, its owner and entry), so the depth
moves the engine's size most. It is set to 4, the least the plan accepts,
which comes nearest the planned size.

Engine by unit
~~~~~~~~~~~~~~

These counts come from a synthesis with every module built within its own
borders (run t15), so that every cell belongs to one unit. ``make
cell-tables`` rebuilds this table and the top's below from that synthesis
and the flow's, and fails where they differ from the tables here. That costs 2.7%
more cells than the flow's flat synthesis, whose totals are in the last
row. The owner update unit holds each in-flight entry's key and value (1,920
registers), and the in-flight table row holds the entries' index, state and
age.

.. cell-table hte_engine begin (generated by make cell-tables, do not edit)

====================  =========  ==========  ============  ======  ======  ==========
Unit                  Registers  Inverters   Enable        Other   Cells   Area (um2)
                                             multiplexers  logic
====================  =========  ==========  ============  ======  ======  ==========
query input           265        265         262           10      802     122
hash                  1,567      1,563       1,536         3,066   7,732   1,041
dispatch              314        313         312           176     1,115   163
update queue          786        701         773           613     2,873   423
owner update unit     2,392      2,250       2,149         3,770   10,561  1,513
in-flight table       776        681         707           1,507   3,671   502
read port             171        164         19            356     710     100
slot compare          425        423         6             339     1,193   183
response buffer       2,772      2,773       2,763         1,736   10,044  1,468
bucket modify         606        574         509           703     2,392   359
result output         530        436         526           270     1,762   269
remote-update queue   2,866      2,867       2,857         1,664   10,254  1,516
engine level          0          0           0             31      31      2
all, units apart      13,470     13,010      12,419        14,241  53,140  7,662
all, flow (flat)      13,470     12,912      12,451        12,901  51,734  7,596
====================  =========  ==========  ============  ======  ======  ==========

.. cell-table hte_engine end

An inverter counts here when it is on a register's output or just before
its data input, and an enable multiplexer is the gate before the data input
that reads the register's own value back. The crossbar ports have no unit
of their own: their registers belong to the units that drive and take them
(update queue, owner update unit, bucket modify, result output and
remote-update queue). The remote-update queue loads its 2,048 bucket
registers straight from the broadcast port.

Top by unit
~~~~~~~~~~~

The same synthesis of the top (run t15) is 1.1% above the flow's. The
channel rows add up the four channels. A channel's AXI write side holds the
AW and W registers and the write buffer's bucket, and its FIFO logic holds
the SRAMs' wrappers, the read error bits and the response registers.

.. cell-table hte_top begin (generated by make cell-tables, do not edit)

====================  =========  ==========  ============  ======  ======  ==========
Unit                  Registers  Inverters   Enable        Other   Cells   Area (um2)
                                             multiplexers  logic
====================  =========  ==========  ============  ======  ======  ==========
channels, AXI read    2,440      2,399       287           1,737   6,863   1,044
channels, AXI write   4,448      4,401       56            964     9,869   1,597
channels, FIFO logic  3,944      1,640       879           3,149   9,612   1,725
crossbar              724        142         72            2,342   3,280   501
register port         399        395         105           139     1,038   161
clocks and resets     43         41          3             21      108     19
top level             4          4           0             71      79      7
all, units apart      12,002     9,022       1,402         8,423   30,849  5,052
all, flow (flat)      12,002     8,996       1,490         7,205   29,693  4,939
====================  =========  ==========  ============  ======  ======  ==========

.. cell-table hte_top end

The clocks' other logic includes the four clock gates of the clock switch
and the dividers, and each channel's AXI write side holds three more, which
the next section plans. The top level holds the phase registers
(``column_phase`` and ``mem_phase_delayed``) and the buffers between the
kept modules.

Area recovery in the top
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 failed the top's floorplan check on utilization alone: 52.33%
at the start of placement against 52% (run t25). At the outline goal the
core outside the engines is 68,961 um2, so 52% allows 35,860 um2 of cells,
SRAMs, taps and end caps, and the top held 36,087 um2, 227 um2 too much.
We aim at 51.8% (35,722 um2) to leave room for changes late in the layout,
so the top's own logic must lose at least 365 um2. The outline, the taps,
the engines and the SRAMs stay as they are.

The largest item in the table above is the AXI write side, and most of its
cells are enable multiplexers. Each channel holds three register banks
that only ever load whole:

=====================  =========  =================  ===================
Bank                   Registers  Loads on           Clock
=====================  =========  =================  ===================
low half and index     280        first write beat   ``clk_core``
high half              256        second write beat  ``clk_core``
AW and W registers     538        a move to AXI      ``clk_mem``
=====================  =========  =================  ===================

Every bit of these banks has its own multiplexer (an AO32x1, 0.117 um2)
that feeds the register's value back while the bank holds. One clock gate
for each bank (ICGx1, 0.262 um2) does the same work for all of its bits.
The plan, from the per-unit table of release 1.1 and the cells' areas:

=====================  ============  ================  ===================
Change, four channels  Multiplexers  Clock gates       Area removed (um2)
                       removed       added
=====================  ============  ================  ===================
low half and index     1,120         4                 129.6
high half              1,024         4                 118.4
AW and W registers     2,152         4                 250.0
all                    4,296         12                498.0
=====================  ============  ================  ===================

That is 0.72% of the core outside the engines, which brings the top to
about 51.6%. The measured result is close to the plan. The flat synthesis
lost 4,363 cells and 503 um2 on the engine views of e09 (run t30), and
4,375 cells and 503 um2 on those of e10 (run t35). The floorplan check reads
51.61% at the start of placement in both, and 51.57% in run t37, after the
RTL freeze's fourth change took another 23 um2 from the flat synthesis. The
fifth change adds 18 um2, and run t40 reads 51.60%.

Other candidates were weighed and left:

- The AW and W registers hold the same bucket as the collect buffer. Without
  one of the two copies the buffer could not take the next bucket until
  AXI accepts the W beat, which halves the write rate under back-pressure.
- The polarity inverters at register outputs (8,152 in the top) would go if
  synthesis could keep a register's complement, but the equivalence check
  and sign-off's register checks pair registers by their polarity.
- The FIFO logic's enable multiplexers belong to the 256 read error bits of
  each channel, which load one at a time by address. A clock gate for each
  bit costs more than the multiplexer it replaces.

The gates take their test enable from the clock switch, like the dividers,
so in shift every register of the banks is clocked from ``clk_scan`` and
stays on its scan chain. The enable of the AW and W gate is the move
condition, which comes from ``clk_core`` state and the ``clk_mem`` valid
registers, the same logic that drove the 2,152 multiplexers before. It is
timed at the gate's ``clk_mem`` edge as a single-cycle path. The gated banks
sit in the SRAM band's free columns beside their channel, and the clock
tree balances each gate's branch with the rest of its clock (one tree, no
skew target). The bank registers exchange data across ``clk_core`` and
``clk_mem`` as before, now with one gate on each side.

On release 1.2's layout (run t37) the project's flat timing check of release
run r04 reads, at SS:

======================================  ==========  ==========  ===========
Figure                                  r02 (t25)   r04 (t37)   Limit
======================================  ==========  ==========  ===========
``clk_mem`` skew                        42.7 ps     37.0 ps     100 ps
``clk_mem`` latest register             518.0 ps    553.1 ps    700 ps
Crossing skew, ``clk_core`` and         77.8 ps     56.7 ps     80 ps
``clk_mem``
Power in the workload at TT             292.7 mW    286.8 mW
======================================  ==========  ==========  ===========

The worst crossing pair is not a gated bank. It is channel 1's response
SRAM, clocked at ``clk_core`` from a branch of its own, against a
``clk_mem`` register of the read side that writes into it
(``u_channel1.u_read.beat_data[420]``, +56.7 ps). The gated banks stay inside
the ``clk_mem`` spread, which runs from 475.8 ps (``u_channel0.resp_context``)
to 512.7 ps (``u_channel1.low_q``). The power figure is sign-off's, with
each engine at its own run's power (28.7 mW in r02, 28.9 mW in r04) and the
SRAMs at their stated power. Without the engines the top's own cells and
SRAMs draw 177.8 mW in r02 and 171.3 mW in r04, 6.4 mW less. Sign-off
gives no breakdown by unit, so the share of the gated banks in that
saving is not measured.

Top layout by kind
~~~~~~~~~~~~~~~~~~

The routed top holds about three times its synthesized cells. Run t40
counts them by the need that placed them
(``make count-cells``), with the repeaters by bus and the hold buffers by
endpoint.

==========================================  ========
Kind                                        Cells
==========================================  ========
design cells, with the 20 macros            30,191
port buffers                                1,807
repeaters of setup repair                   24,573
repeaters for wire length                   4,849
repeaters for slew and load                 2,188
repeaters of the reset chains               12
repeaters of the test enables               435
hold buffers                                25,485
clock tree                                  744
placed, taps and fill aside                 90,284
taps and end caps                           13,974
fill and decap                              121,632
==========================================  ========

Port buffers answer sign-off's rule that no port meets logic without a
buffer. The repeaters carry the long buses across the die: the links between
each engine and its channel, the broadcast to all four engines, the crossbar
links and the AXI registers. The test enables' repeaters are the trees of
``scan_en`` and of the clock gates' bypass, which the flow builds by
location. Hold buffers sit at the scan inputs of the chains (7,357), at
the SRAMs' inputs (7,156), at the AXI input registers (6,192), which take
data from ports with no outside delay while their clock comes through the
whole tree, at the engines' inputs (1,444), at output ports (996) and at
other registers (2,340). The ECO stage repairs hold to 14 ps.


RTL freeze
----------

The RTL is frozen at commit ab5352f, after the first full pass of both
levels to GDS and sign-off. The runs behind it changed the RTL once more, to
judge the crossbar's assertions from a core reset on, since scan shift loads
arbitrary data into the engines' output registers (gate-level scan_shift run
of e04). That change is for simulation only and leaves the netlist as it
was. A later change to the RTL needs a reason from a report, a review
finding or a failing test, which its commit names. One such change followed,
f53c6bb, for the same reason in the engine's assertions (gate-level
scan_shift run of t12), again for simulation only.

The second change is for the top's outline. Five floorplans of the frozen
RTL (runs t16 to t20) missed the outline goal of 141,300 um2 because the
broadcast crossed the middle of the engine row twice (Floorplan, section
Utilization). The crossbar now has a bus register on each side of the row,
which gives the engines the same beats in the same cycles and leaves the
engine's RTL and ports as they were (Microarchitecture, section Crossbar
links).

The third change is for the top's utilization. Release 1.1's floorplan
check failed on it alone, at 52.33% against 52% (run t25), and no layout
change could recover the 227 um2 inside the outline goal. Each channel's
AXI write side now loads its three register banks through clock gates in
place of an enable multiplexer on every bit (section Area recovery in the
top). The banks load the same values in the same cycles, the equivalence
check proves the synthesized top equal to the RTL, and the top's testbench
passes unchanged.

The fourth change is for the top's setup margin. On the clock-gated top,
sign-off's slack check read the memory reset into channel 3's write
counters as the worst end in four layouts, at +2.3 ps at best against the
+23.0 ps of run t21 (runs t32 to t35): the path from the memory reset's
synchronizer through ``take`` ran down the carry chain of the open-write
count before it reached ``drop_count``. Each channel's write side now forms
both neighbours of its two counts, one up and one down, from the count
register alone, and the late events (``take`` and ``accept`` for the open
writes, the second beat and ``acknowledge`` for the owed answers) only
choose among them. The counts and every register are unchanged, so the
write side of the RTL before and after was proved equal by a structural
equivalence check with the same registers paired by name (run t36), and
the lockstep bench of the write side, which runs against release 1.1's
arithmetic counts, passes and fails on either count's steps swapped.

The fifth change gives every update one ``BASE`` and makes every reset
copy change only at a clock edge. A ``BASE`` write holds updates back from
their owners until none is left at an owner (Microarchitecture, section Hash
matrix), and logic that a reset does not clear reads it through such a copy
(section Resets above). The bench ``base_switch`` and the netlist check
``make check-reset-data`` fail on the RTL before the change and pass after
it (Verification plan).
