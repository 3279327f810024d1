Godwit-HTE verification
=======================

The top level is verified by one self-checking testbench, ``hte_tb``, written
from the interface document and the specification. It drives and watches only
the ports of ``hte_top``: four query and result streams, the register port and
four AXI4 channels, each answered by a memory model that holds one replica of
the table. A scoreboard keeps the expected table and judges every result,
every AXI transfer and the content of every replica. A Python reference model
gives the hash and the bucket operations, and the testbench checks its own
copy of them against vectors written by that model before every run.

Reference model
---------------

``model/hte_reference.py`` is plain Python. It holds the H3 hash over the
64 x 24 matrix, the bucket address and owner, the slot layout, and SEARCH,
INSERT and DELETE on one bucket with the result record of the interface
document. ``tests/test_reference.py`` checks it on cases typed from that
document (with ``MATRIX[k] = k + 1`` the key 0x5 goes to index 0x000002) and
shows that a corrupted vector is refused. It runs under pytest or as
``python3 tests/test_reference.py``.

``tests/cases/make_vectors.py`` writes two files that the testbench reads
with ``$readmemh``. ``hash_vectors.hex`` holds four matrices with 32 keys and
their indices each, and ``bucket_vectors.hex`` holds 256 operations on buckets
with foreign tags, stale empty slots and duplicate keys. Each file ends with
its own count, so a missing or short file fails the run.

Three readings of the interface document are built into the model and the
testbench. An INSERT that replaces a value keeps the slot's tag, because only
a new slot is given 0x01. A reserved op may read its bucket on the channel of
the engine that took it or on the owner's channel. A BASE or MATRIX write
that a register-port reset drops while it waits for the end of a core reset
changes nothing, since that reset leaves BASE and MATRIX as they were.

Testbench
---------

``clk_core`` runs at ``+period_ns`` (0.888889 ns by default). The testbench
pulses ``div_sync`` while the resets are held, and makes its own copies of
``clk_mem`` and ``clk_cfg`` from the edge it gave (both rise at core edge
n + 2), so it drives and samples the AXI and register ports on the edges the
block uses. Inputs change a quarter of a core period after an edge. Only the
``scan_shift`` run moves ``clk_scan`` (10 ns), ``scan_mode``, ``scan_en`` and
``scan_in``. Elsewhere the scan clock stays low and the scan inputs stay 0.

=====================  =================================================================
File                   Content
=====================  =================================================================
tb/hte_tb.sv           Clocks, resets, host streams, register host, checks of every
                       cycle, the tests
tb/hte_tb_pkg.sv       Reference functions, replicas, memory controls, scoreboard
tb/hte_axi_memory.sv   AXI4 memory of one channel
tb/files.f             RTL, SRAM and cell models, then the testbench
=====================  =================================================================

Each memory model answers reads and writes after 300 ns, in order, one R beat
and one B response per ``clk_mem`` cycle, with any number of reads in flight.
Its store is sparse and starts at zero. A write takes effect when its B
response is given, and a read returns the store as it stands when its R beat
is given. A test can hold ``arready``, ``awready`` or ``wready`` low for a
window or at random, and can answer R or B with SLVERR for one bucket or for
the Nth transfer. An erroneous R beat carries random data.

Scoreboard
----------

The scoreboard matches each result to its query by engine, tag and key, so
results may leave in any order. The host never has two queries with the same
tag and key open on one engine. Each query must cause exactly one bucket read
at ``BASE + index * 64``, on its own channel for a search and on the owner's
for an update. A read that no query taken needs fails at once.

INSERT values are a counter multiplied by an odd 56-bit constant, so they
stay unique and every bit of the value field changes, including the high bits
that cross the crossbar in the first beat of an update request.

Every memory model counts the writes it has applied to each bucket. This
version travels with each R beat. A search result must equal the search of a
bucket that its own channel returned for a read issued after the query was
taken, and that version may not be older than the newest update of the bucket
whose result the host had when the search was taken. That is the visibility
rule of the interface document.

The owner applies updates of one bucket one at a time, so the write that
follows an update's read is that update's own. An update result must fit a
read on the owner's channel with a version no older than the writes seen when
it was taken, nor older than the last update of that bucket from the same
engine. If it changes the bucket, the next write of that bucket must carry
exactly the new bucket, must not be claimed by another update, and must have
been acknowledged by all four replicas before the result. Every replica must
receive the writes of a bucket in the same order and with the same data, and
at each quiesce point every write must belong to an update result and every
replica must hold the expected table.

Errors are judged the same way. A search or update may return ERROR only
after a read answered with SLVERR, or when its bucket write was answered with
an error on some replica. The number of ERROR results must equal the number
of failed reads plus failed writes. After a core reset the queries in flight
are lost, their buckets are rewritten by the host, and no read may be issued
before the reads from before the reset have returned. During a memory reset
the queries in flight may end with ERROR.

The following are checked in every cycle, the last two only in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Outputs
   * - No handshake during its domain's reset, also just after it asserts
     - ``qry_ready``, ``res_valid``, AXI valids, ``rready``, ``bready``, ``cfg_ack``
   * - ``rready`` and ``bready`` at 1 outside reset
     - every channel, from four ``clk_mem`` cycles after ``rst_mem_n`` rises
   * - Valid and data held until ready
     - ``res<e>``, AR, AW, W
   * - No change between divided-clock edges
     - AXI outputs, ``cfg_ack``, ``cfg_rdata``
   * - ``qry_ready`` unmoved by a new ``qry_valid``
     - every engine
   * - ``cfg_ack`` only while ``cfg_req`` is 1
     - register port
   * - No unknown control output after reset (four-state simulator)
     - all of the above, and data while valid
   * - At most 256 reads outstanding
     - every channel
   * - Port changes only on an edge of their clock, judged by event time
       (``scan_shift``)
     - AXI outputs, ``cfg_ack``, ``cfg_rdata``
   * - At most 16 updates of different buckets reading at once on an owner's
       channel (``update_heavy``)
     - every channel

The event-time check tells ``clk_scan`` edges from core edges, which sampling
at core edges cannot, so it holds through the entry to and exit from shift,
where an extra divided-clock pulse or a runt would show. A change must come in the same time step as a core edge
at which the testbench's copy of the port's divided clock rises, as a
``clk_scan`` edge from the rise of ``scan_mode`` until four ``clk_scan``
cycles after its fall, or as the domain's reset pin, ``scan_mode`` or
``scan_en`` changes. Core edges count until four ``clk_scan`` cycles after
``scan_mode`` rises and again once it has fallen. The last case allows for
test logic in a netlist. Every change falls on an edge in a zero-delay
simulation, in RTL and in netlists alike.

Runs
----

Each run is ``+test=NAME``, optionally with ``+seed=N``, and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every run checks the vectors first, quiesces
at the end with the replica check, and has a watchdog on simulated time and
on the age of the oldest open query.

.. list-table::
   :header-rows: 1
   :widths: 12 58 20 10

   * - Run
     - What it does and checks
     - Interface section
     - Review
   * - ``workload``
     - All four engines offer a query every cycle, 2% of them updates, to a
       preloaded table. Prints ``FIGURE read_interval_cycles``, the worst
       engine's core cycles per AR handshake over 4,000 cycles (the run fails
       above 2.02), and the power window.
     - Throughput and the update rate
     - R2
   * - ``mixed``
     - Hot buckets updated from every engine, full buckets, INSERT replacing,
       DELETE hit and miss, reserved ops, preloaded slots with foreign tags,
       stale empty slots and duplicate keys, random ``res_ready`` and AXI
       readies, and SLVERR now and then. Seeds 1 and 2.
     - Operations on a bucket, Ordering and visibility
     - R3, R10
   * - ``update_heavy``
     - All updates for 300 cycles, then searches only. Once every engine has
       taken eight searches (an engine may hold ``qry_ready`` at 0 behind the
       update it took beyond a full queue), reads must come every 2.1 cycles
       or faster while updates are still open. Then 24 buckets of each owner
       are updated from all engines in turn, with a search after each update
       and ``res_ready`` at 30%. They are INSERTs of new keys, into full
       buckets and over stored keys, and DELETEs that hit and miss, then a
       second update of some of those buckets. Each update's read on its
       owner's channel falls inside its entry's life, so the flood's reads
       in flight at once count busy entries. Every owner must reach 16 and
       never exceed it, so all entries are busy together and then reused.
       Last come two turnovers of each owner's table with ``arready`` held
       low on every channel for 1.2 us, described below, which make every
       low in-flight entry meet entry 12 in the owner's age order.
     - Throughput and the update rate
     - R2
   * - ``latency``
     - Single queries on an idle block, every kind, accepted on and between
       ``clk_mem`` edges. Acceptance to the ``clk_mem`` edge after which
       ``arvalid`` is 1 must take at most 8 core cycles. The search keys and
       their indices come from the reference model's vectors.
     - Latency budget (specification)
     - R1
   * - ``visibility``
     - After each update result, a search of its key on every engine in the
       next cycle. Second updates of a bucket offered 0 to 11 cycles after
       the first one's last B, so that release and arrival meet. A stream of
       72 updates to 12 buckets from all engines, more than 16 for each
       owner.
     - Ordering and visibility
     - R3, R4
   * - ``core_reset``
     - A 40-cycle and a 160-cycle core reset in full traffic, with queries
       offered as each asserts and in the first cycle after. Takes resume
       within 16 cycles and reads wait for the drain. ID and STATUS answer
       during the reset, a MATRIX and a BASE write are acknowledged only
       after it, the new row is used, and ``STATUS`` reads 0x1. With the
       streams quiet, a new BASE and a BASE read issued during a core reset
       complete after it, and the new BASE is used. A MATRIX write waiting on
       a core reset and dropped by a register-port reset leaves the old row
       in use, and ID and STATUS answer meanwhile.
     - Resets
     - R6, R8, S2
   * - ``mem_reset``
     - A 400-cycle memory reset in traffic. Every engine must take queries in
       its second half, after the flush. Traffic resumes and ``STATUS`` reads
       0xF2 and clears.
     - Resets
     - R7, R8
   * - ``cfg_reset``
     - Register map (ID, W1C of STATUS, BASE low bits, MATRIX write-only,
       unmapped and read-only addresses, byte address bits 1:0, back-to-back
       accesses). Three MATRIX rows rewritten in traffic, the new row used on
       every engine right after ``cfg_ack``. A second ``div_sync`` at the
       same phase. A register-port reset with a read in progress and an
       access right after it. A new BASE.
     - Registers, Resets, Ordering and visibility
     - R8, S2
   * - ``axi_errors``
     - SLVERR on reads of one bucket and on random reads, on a write to one
       replica, on a write to the owner's own replica followed by another
       update, and on random writes. Results, replicas and ``STATUS.STALE``
       are checked.
     - Errors
     - R10, S1
   * - ``write_stall``
     - ``wready`` of channel 3 low for 1 us in traffic. Every query gets
       exactly one result, and 1.5 us later every engine reads every 2.1
       cycles or faster. Then reads take 600 ns, so the 256 read credits run
       out.
     - Throughput and the update rate
     - R5
   * - ``scan_shift``
     - Three rounds of traffic, quiesce, then scan shift. ``rst_mem_n`` is
       held, so that no AXI transfer is offered from shifted data, and
       ``rst_core_n`` stays high, since it also clears the scan side of the
       clock switch. The register port reads ID back to back, so its outputs
       move on every ``clk_cfg`` edge. ``clk_scan`` starts at another offset
       from a core edge in each round. Two entries and exits with 20 to 32
       shift cycles of random ``scan_in``, four ``clk_scan`` cycles at least
       around every ``scan_mode`` change. The register port must move on
       every ``clk_scan`` edge of each shift, and ``clk_mem`` must pass every
       ``clk_scan`` edge of the memory-reset releases that follow it
       (described below). Then the core and register-port resets, all three
       released with no new ``div_sync``, a new BASE and matrix, and checked
       traffic on the testbench's original ``clk_mem`` and ``clk_cfg``
       phase. Every AXI and register-port change is judged by event time
       throughout.
     - Scan shift, Resets
     - R9, S3

The two turnovers of ``update_heavy`` test the owner's age order, which
picks the oldest of the reads waiting at the owner. An order bit that is
wrong between two waiting entries, with a third waiting entry allocated
between them, leaves no oldest read, and the owner then offers an empty
read that the scoreboard refuses. In each turnover every owner first
receives 16 updates in a fixed order (entries 0 to 15), and once the reads
of the entries that do not wait have been issued, ``arready`` goes low and
a few searches fill the AR queues. New updates, one for each entry that is
freed, are then taken into the freed entries while no read can leave. In
the first turnover entries 12 and 13 are second updates of the buckets of
entries 0 and 1, so they wake during the stall and are the oldest reads
waiting when ``arready`` returns, ahead of the new updates in the low
entries (0 to 11). In the second, entries 0 to 11 and 13 hold DELETEs that
miss and write nothing, and entry 12 an INSERT, so the low entries and
entry 13 are freed and taken again before entry 12 is, and entry 12 is the
youngest. Entry 13
stands between entry 12 and the low entries in both cases, so the order bit
of each pair of entry 12 with a lower entry is tested both ways. On copies
of the RTL with the order bit of entry 12 and one lower entry stuck at 0,
stuck at 1 or inverted, ``update_heavy`` failed in all 36 cases.

Divided clocks in scan shift
----------------------------

In scan mode the clock switch hands the tree to ``clk_scan``, and the test
enable of both divider gates must pass every ``clk_scan`` edge, whatever the
gate enables, which keep running on ``clk_core``. A gate that followed its
enable instead would pass about half of the edges for ``clk_mem`` and a
quarter for ``clk_cfg``. ``scan_shift`` checks both clocks from the ports.
The register port, which reads ID back to back, must change on every
``clk_scan`` edge of each shift. On a copy of the RTL with the ``clk_cfg``
gate's test enable tied to 0, it changed on 5 of the first shift's 20 edges
and ``scan_shift`` failed. The earlier bound of four changes in a shift
would have passed that copy.

No port moves with ``clk_mem`` while ``rst_mem_n`` is held, so the memory
side is checked through its reset synchronizer, which has two stages. After
each shift, with ``scan_en`` at 0 and ``scan_mode`` still 1, the testbench
releases ``rst_mem_n`` for exactly two ``clk_scan`` edges and asserts it
again before the third. ``rready`` and ``bready`` must still be 0 on every
channel after the first edge and 1 after the second. No other ``clk_mem``
register leaves reset in that time, so nothing is offered from shifted data
in a netlist either, and ``scan_shift`` passed on the final netlist of run
t12 from the four starts of sign-off's gate-level check. Each shift is
followed by four such releases, three ``clk_scan`` cycles apart, which moves
each one by 7/8 of a ``clk_mem`` period against the gate enable, and a run
has 24 of them. The per-cycle checks of ``rready`` and ``bready`` count the
testbench's own ``clk_mem`` edges, so they stay off for these releases.

Crossbar assertions in scan shift
---------------------------------

Two assertions in the crossbar (``granted_beat_shown`` in
``hte_crossbar_switch`` and ``granted_bucket_shown`` in ``hte_crossbar``)
check that a granted engine still shows the beat that its grant was chosen
for. That holds only from a core reset on. In the gate-level simulation of
the engine, scan shift loads arbitrary data into the engines' crossbar
output registers, and ``scan_shift`` keeps ``rst_core_n`` high through the
shift. Both checks are therefore judged only while
``hte_crossbar.checks_on`` is 1. It is cleared on the first edge with
``scan_mode`` or ``scan_en`` at 1, set by the next core reset, and 0 before
the first one, so in normal operation the checks are on from the first
reset to the end of the run. ``checks_on`` reads the scan inputs from
``hte_top`` by name, so that the crossbar keeps its ports. The two
assertions and ``checks_on`` stand in ``ifndef SYNTHESIS`` blocks, and
synthesis gives the crossbar the same netlist as without them.

We saw the checks act as intended on copies of the RTL. With random values
loaded into the engines' request registers on every edge with ``scan_en``
at 1, as a netlist's chains would, ``scan_shift`` passed, and it failed on
``granted_beat_shown`` in the first shift when the checks were left on
through scan mode. A crossbar that decodes only bit 0 of the destination
failed ``workload`` and ``mixed`` on ``granted_beat_shown``, and so did
``scan_shift`` when that fault was switched on only after the core reset
that follows a shift.

The engine's own protocol assertions (in ``hte_inflight_table``,
``hte_owner``, ``hte_update_queue`` and ``hte_bucket_modify``) met the same
case in the top's gate-level simulation of t12, where the engines run as
RTL beside the top's netlist and the shifted crossbar registers drive
acknowledgements into them. Each of these modules has its own
``checks_on``, cleared while ``hte_engine.scan_en`` is 1 and set by the next
reset, in the same kind of block. The top's ``gatesim`` check then passed
24 of 24 runs on t12.

Since run t22 the broadcast has a bus register on each side of the row, and
the engines read the OR of the two. A third crossbar assertion,
``one_bucket_granted``, checks that one source at most holds the broadcast
grant, so that the OR never mixes two buckets. It is judged with the other
two, and it fired in ``update_heavy`` on a copy of the crossbar that
granted sources s and s + 2 together. ``scan_shift`` lets the traffic
drain before it shifts, so a bench of its own shifts in the middle of a
broadcast (next section).

Scan shift in the middle of a broadcast
---------------------------------------

``hte_scan_broadcast_tb`` (``tests/scan_broadcast``) is a bench of the top
that enters scan shift while a bucket is on the broadcast bus. It drives the
top's ports as the testbench does, with its own copies of the divided
clocks, and answers each AXI channel from a memory of its own. That memory
answers in 6 ``clk_mem`` cycles, so that the owners finish updates fast
enough to keep the bus busy. The bench reads the crossbar's registers by
name to see the bus.

A run has a judged phase of traffic and then four rounds. Each round offers
traffic with 85% updates for 800 cycles. At a core cycle in which
``clk_scan`` is low, a bucket is on the bus and the arbiter holds the grant
of the next first beat, the host drops its queries, ``rst_mem_n`` is
asserted and ``scan_mode`` rises. ``scan_en`` rises in the first
``clk_scan`` low phase that comes four cycles or more later and follows an
edge that left a bucket in a bus register. This entry differs from that of
the integration notes (section Scan) in two points only. The traffic is
still running, and ``rst_mem_n`` falls with ``scan_mode`` instead of before
``clk_scan`` starts, which still holds the channels in reset through all of
scan mode. Then come 20 to 32 ``clk_scan`` cycles of shift, and the exit and
the resets as the integration notes give them, with no new ``div_sync``.
After the resets the host writes a new BASE and matrix, writes a new table
of 256 keys into all four replicas and offers 2,500 cycles of traffic with
40% updates. ``clk_scan`` runs throughout.

The RTL has no chains, so the bench stands in for them. Just after every
``clk_tree`` edge with ``scan_en`` at 1 it loads random values into the
registers of the broadcast path: the engines' broadcast output registers,
the arbiter, both bus registers with ``bc_in_valid`` and ``bc_in_first``,
the acknowledgement registers and every remote-update queue. The last edge
of a shift loads ``bc_in_valid`` with 1, so every shift ends with a bucket
of arbitrary data on the bus. Every other register keeps its state through
the shift.

To give every result and every write one right value, the host offers
nothing else for a bucket with an open update, and an update only for a
bucket with nothing open. The bench checks the following, with the RTL's
own assertions on (``--assert``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - When
   * - ``bc_in_valid`` is 1 just before the first shift edge, and the grant
       that loaded the bus names the side
     - every shift. The run fails unless a shift began with a bucket in
       each side's bus register
   * - ``bc_in_valid`` is 1 after the last shift edge
     - every shift
   * - Status, value, tag and key of every result, against the bench's table
     - from the first reset, except from the entry into scan mode to the end
       of the resets that follow
   * - Every read is of a bucket that an open query needs
     - as above
   * - Every write of every channel is the write of an open update, with its
       address and data, once on each channel
     - as above, so every write from the release of the resets on
   * - An update's result leaves after all four B responses of its write
     - as above
   * - Every replica holds the bench's table
     - after each round's traffic
   * - No query open for 4,000 cycles, and a limit on the run's cycles
     - always

``make scan-broadcast`` builds the bench with Verilator and runs it with
seeds 1 and 2. Even rounds raise ``scan_en`` after a first beat and odd
rounds after a second, and a run fails unless a shift began on each. On
commit 62c17df the build took about 20 s and each run about 1 s, and both
passed. The table counts the shifts that began with a bucket on the bus by
the bus register that held it and by its beat.

====  ======  ====  ====  =====  ======  =======  =====  ======
Seed  Shifts  West  East  First  Second  Results  Reads  Writes
====  ======  ====  ====  =====  ======  =======  =====  ======
1     4       1     3     2      2       4,792    4,969  8,520
2     4       3     1     2      2       4,904    5,156  8,576
====  ======  ====  ====  =====  ======  =======  =====  ======

Note that the shifted bucket does reach the engines. Between the last shift
edge and the core reset the block runs on the shifted state, and the
remote-update queues took one to four bus beats in every round. Beats in an
order that normal operation never gives can leave complete entries behind an
incomplete one, and these wait in the queue until the core reset clears it.
In one round of a copy of the bench that loads only the crossbar's
registers, the queues of engines 0 and 3 each held three complete entries of
four behind an incomplete one when the reset came, and engine 0's count
stood at 7. None of this reaches an AXI port before the reset, because
``rst_mem_n`` is held. So it is the core reset of the remote-update queues,
with the memory reset held through scan mode, and not the bus registers'
reset, that keeps a shifted bucket out of the replicas.

``make scan-broadcast-fails`` copies the RTL to
``build/scan_broadcast_fault`` with one fault planted
(``tests/scan_broadcast/plant_fault.sh``) and passes only when both runs
fail and report a stale write. The fault, ``remote_complete_held``, keeps
the complete bits of the remote-update queues through the core reset. On
commit 62c17df both runs failed in the first round, seed 1 with ``stale
write on channel 0: bucket 442e0380, which no open update changes`` about
ten cycles after the resets were released, before an owner's assertion in
``hte_inflight_table`` stopped the run.

Two faults in the bus register itself pass the bench, and they can't be
caught after a shift. The valid with no reset, loaded from the arbiter in
every cycle (``bus_valid_unreset``), and the valid held through the core
reset (``bus_valid_held``) both leave the valid at 0 before the reset,
because at least four ``clk_scan`` edges and the switch back to ``clk_core``
come between the last shift edge and the core reset, and each edge loads the
valid from the arbiter. A copy of the bench that loads only the crossbar's
registers still failed the complete-bit fault with seed 1, in the second
round, where the queues had taken three shifted beats before the reset and
all four channels then wrote the same stale bucket. Seed 2 passed on that
copy.

The other checks were seen to fail on copies of the bench or the RTL. A
bench that raised ``scan_en`` only when the bus was empty failed on its
eight shifts with ``no shift started with a bucket in each side's bus
register`` and ``no shift started on each beat of a bucket``. A bench that
loaded ``bc_in_valid`` with 0 failed after the first shift. A result value
with bit 0 inverted failed the result check, and broadcast data with bit 0
inverted failed the write check.

Clock gates of the write banks
------------------------------

Each channel's write side loads its three register banks through clock
gates, where release 1.1 had an enable multiplexer on every bit
(Specification, section Area recovery in the top). The gated banks must
load the same values in the same cycles as the multiplexed ones. An
equivalence check of the release 1.1 write side against the synthesized
netlist of the gated one ended without an answer, so a lockstep bench
stands in for it.

``hte_bank_gates_tb`` (``tests/bank_gates``) runs ``hte_channel_write``
beside ``hte_channel_write_enables``, which is the write side as it stood
in release 1.1, with the move condition of the RTL freeze's fifth change,
and is kept with the bench as its reference. Both take the
same inputs and the clocks and resets of one ``hte_clocks``, and the gates
use the kit cell's model with its latch. The bench offers a random input
in every core cycle, in one of three ways that a run selects:

- just after the core edge (the default);
- at a random time inside the core cycle (``+mid_cycle``), which moves a
  gate enable while the clock is high;
- from registers on ``clk_tree`` (``+registered``), as the engine drives
  the port.

A run has 200 rounds of 200 to 599 cycles, each round with its own share
of write beats (20% to 99%). ``awready`` and ``wready`` are 1 two cycles in
three and ``bvalid`` one in two. A round ends with one of six events, drawn
with equal chance: a core reset, a memory reset, both, a scan window, a new
BASE or nothing. Resets assert and release at a random time inside a core
cycle. A scan window starts ``clk_scan`` (10 ns) at a random offset from
the core edges and holds ``scan_mode`` for 5 to 34 ``clk_scan`` edges, and
about half the windows end with both resets.

The RTL has no scan chains, so in a scan window the gates pass every
``clk_scan`` edge and load their banks, while the multiplexers hold theirs.
After a window a bank is therefore compared again from the first cycle in
which both versions hold the same value, which is the next load of that
bank. The bench checks the following.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - When
   * - ``wr_ready``, ``wack_valid``, ``wack_error``, ``write_error``,
       ``aw_valid`` and ``w_valid`` equal, unknown values included
     - the middle of every core cycle from the first reset, outside scan
       windows
   * - The low half with its index, the high half, and the AW and W
       registers (``aw_bucket``, ``w_data``) equal
     - as above, and after a scan window once the bank is back in step
   * - ``low_clk`` and ``high_clk`` rise and fall only with ``clk_tree``,
       ``word_clk`` only with ``clk_mem``
     - always
   * - Every bank back in step, every gated clock pulsed, at least one scan
       window
     - at the end of the run

``make bank-gates`` builds the bench with Verilator and runs it four times,
then once in the four-state simulator. On commit 33cd303 the whole target
took about 5 s and every run passed. The table counts the core cycles
compared and the pulses of each gated clock.

==========================  =======  ======  ======  ========  ============  ===========  =============
Run                         Cycles   Low     High    AW and W  Scan windows  Core resets  Memory resets
==========================  =======  ======  ======  ========  ============  ===========  =============
seed 1                      81,588   24,892  25,311  11,984    14            61           54
seed 2, mid-cycle           78,269   23,945  24,212  11,545    21            58           56
seed 3, registered          80,567   24,381  24,105  11,273    15            69           66
seed 4, mid-cycle           83,473   25,641  25,764  12,371    19            60           51
seed 5, mid-cycle, 4-state  84,241   26,428  26,679  12,393    24            88           71
==========================  =======  ======  ======  ========  ============  ===========  =============

A move to AXI at the same ``clk_mem`` edge as a first beat, where the AW
and W registers must take the low half before it is overwritten, came 3,447
to 3,788 times in each run.

``make bank-gates-fails`` copies the RTL to ``build/bank_gates_fault`` with
one fault planted in the write side (``tests/bank_gates/plant_fault.sh``)
and passes only when all five runs fail on one of the bench's own checks.
The default fault, ``low_gate_valid``, opens the low bank's gate on every
write beat. On commit 33cd303 every run failed within two cycles of the
first comparison, seed 1 with ``BENCH FAIL: 58.608 ns: low half and index
bank differs``. With ``BANK_FAULT=word_gate_test_on`` (the AW and W gate's
test enable tied to 1) all five failed on ``AW and W registers differ``, and
with ``BANK_FAULT=low_gate_no_latch`` (the low gate as a plain AND of clock
and enable) all five failed on ``low_clk rose without clk_tree`` or
``low_clk fell without clk_tree`` within the first 10 ns.

The bench's reference keeps release 1.1's arithmetic counts, so it also
judges the write side's counts formed by choosing a neighbour (RTL freeze,
fourth change). On the branch of run t36 the bench passed with the same
figures as in the table above, and failed all five runs with
``BANK_FAULT=open_steps_swapped`` (the open-write count's up and down steps
swapped) and with ``BANK_FAULT=owed_steps_swapped`` (the same for the owed
answers), each on ``control outputs differ``.

The bench judges the RTL, with zero delays and the kit cell's model. It
does not cover the netlist, the content that scan chains would shift into
the banks, or the other modules of the channel.

Memory reset with writes owed
-----------------------------

No run of the testbench has a write still owed an acknowledgement when a
memory reset comes: ``mem_reset`` resets the memory side in traffic, but
every B response has come back by then. So the write side's flush of owed
writes, which answers each of them with the error bit, one per ``clk_mem``
cycle, went unjudged, and a mutant that inverts bit 6 of the owed count's
down step survived the top's mutant check.

``hte_memory_reset_tb`` (``tests/memory_reset``) is a bench of the top that
drives and watches its ports only. It makes its own copies of the divided
clocks, answers each AXI channel from a memory of its own in 6 ``clk_mem``
cycles, and can hold every B response. A write takes effect with its B
response, and the memory controller's reset loses the writes it has not
answered. A run has three rounds, each of them as follows.

#. Updates offered one at a time, each answered by all four replicas
   before the next.
#. With B held on every channel, 6 to 16 updates for each owner, each to a
   free bucket and each one that writes, offered from all four engines. The
   bench waits until every write of every one has been taken on all four
   AW and W ports, so each channel owes 24 to 64 writes.
#. ``rst_mem_n`` alone, for 8 to 40 ``clk_mem`` cycles, with the core
   running and B no longer held (Godwit-HTE interface, section Resets). The
   host offers nothing during the reset and resumes traffic (50% updates)
   in the cycle after it.
#. 1,200 cycles of traffic, then a quiesce.

Rounds 0 and 1 start from write-side counts of zero, at power-up and after
a core reset alone with nothing open, have one and two updates in the first
step, and have the same reset, asserted and released 0.3 core periods after
a ``clk_mem`` edge. A wrong down step of the owed count shows only when the
count has stepped down an odd number of times by the end of the reset, and
the two rounds differ in that parity whatever the flush answers during the
reset, so one of them has it. Round 2 follows 800 cycles of random traffic,
fills every owner with 16 held updates, so each channel owes 64 writes, and
asserts and releases the reset at a random time in a core cycle.

The bench checks the following.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - When
   * - Every channel owes exactly the held updates' writes when the reset
       asserts (AW and W taken, no B)
     - each round, a check of the bench's own setup
   * - ``arvalid``, ``awvalid``, ``wvalid``, ``rready`` and ``bready`` are 0
     - 10 ps after ``rst_mem_n`` falls, and at every core edge while it is 0
   * - ``rready`` and ``bready`` are 1
     - every core edge from four ``clk_mem`` cycles after each reset
   * - Every held update ends with one result, status ERROR, value 0, with
       its tag and key
     - within 6,000 cycles of the reset
   * - ``STATUS`` reads 0xF2 (``MEM_RESET`` and every ``STALE``), and 0 once
       cleared
     - 20 cycles after the last held update's result
   * - Status, value, tag and key of every other result, against the bench's
       table; a result for a query that is not open fails
     - from the end of the power-up resets
   * - Every read is of a bucket that an open query needs; every write is the
       write of an open update, with its data, once on each channel, so a
       lost write sent again fails
     - as above
   * - An update's result leaves after all four B responses of its write
     - as above
   * - Every replica holds the bench's table, and ``STATUS`` reads 0
     - after each round's traffic
   * - Watchdog: no query open for 4,000 cycles, no wait of the bench longer
       than 6,000, and a limit of 120,000 cycles on the run
     - always

``make memory-reset`` builds the bench with Verilator (``--assert``, so the
RTL's own checks judge too) and runs it with seeds 1 and 2. On commit
930e54f the build took about 27 s and each run under 1 s (0.25 s of
simulation), and both passed. The sign-off command runs it as an extra bench
of the top (``signoff/hte_top.toml``). With it the coverage check reached
100% of lines (859 of 859) and of branches (352 of 352), the flush branch
of ``hte_channel_write`` included, in a run of the design, bench and
coverage checks on commit fc0d092.

====  ==========================  =====================  =======  =====  =====  ======  ======
Seed  Held updates (rounds 0-2)   Reset (clk_mem)        Results  ERROR  Reads  Writes  Cycles
====  ==========================  =====================  =======  =====  =====  ======  ======
1     28, 32, 64                  10, 10, 8              2,014    124    2,014  3,948   10,417
2     32, 32, 64                  8, 8, 34               1,930    128    1,930  3,900   10,325
====  ==========================  =====================  =======  =====  =====  ======  ======

In every round each channel owed more writes than the reset lasted
``clk_mem`` cycles, so the flush went on past the end of the reset, and the
held updates' ERROR results all left within 51 to 126 cycles of the
release.

``make memory-reset-fails`` copies the RTL to ``build/memory_reset_fault``
with one fault planted in ``hte_channel_write``
(``tests/memory_reset/plant_fault.sh``) and passes only when both runs fail
on a check of the bench. The RTL's assertions are off in these runs: with
them on, an owner's assertion in ``hte_inflight_table`` stops the run on the
first stray acknowledgement, before its effect reaches a port. On commit
930e54f:

- ``owed_down_bit6`` (the default; bit 6 of ``owed - 1`` inverted in every
  channel, the mutant above) failed both runs in round 0, seed 1 with
  ``ERROR cycle 1872: engine 2 query op 1 key e895c70046f8b284: status 3
  value 00000000000000, expected status 0 value b1a0f1e2888c69``, followed
  by the result leaving before all four replicas had acknowledged its write.
  The flush runs 64 answers long, and the extra answers, with the error bit,
  are taken as the answers of the first writes after the reset. On a copy of
  the bench with one and two updates swapped between rounds 0 and 1, round 0
  passed and round 1 failed in both runs, as the parity argument above
  expects.
- ``flush_count_held`` (the flush count no longer steps down after the
  reset, so the flush never ends) failed both runs at the same cycles and
  with the same messages.
- ``flush_error_dropped`` (flush answers without the error bit) failed both
  runs on the held updates, seed 1 with ``engine 2 update owed at the memory
  reset, op 1 key 9d112fa0cdc565f0: status 0 value 03dbf477c2b05f, expected
  status 3 value 00000000000000``.

The bench checks only part of what the interface document gives for a
memory reset. A channel holds a read or a write until its R beat or B
response is taken, and every search or update with one held finishes with
ERROR. The bench holds updates only once all their writes have been taken
on all four channels, and holds every channel's B responses, so it never
places an update between its read and its writes, or one whose writes some
replicas have answered. It offers no query during the reset or in the five
core cycles after it, and it allows 6,000 cycles for the ERROR results and
the ``STATUS`` bits, where the document gives eight core cycles for the
bits. What the replicas hold after the reset depends on the memory
controller, which the document leaves open; the bench's memory loses every
write that it has not answered. The owed writes' error answers themselves
are not seen at the ports, so "each answered once" is judged as one ERROR
result per held update and no other result, and an extra answer shows only
when it lands on a later write.

The bench does not cover a reset with some replicas' B responses given and
others owed, B responses with an error bit, queries offered during the
reset, a memory reset together with a core reset or in scan shift, or the
netlist. It judges the RTL with zero delays.

BASE writes during updates
~~~~~~~~~~~~~~~~~~~~~~~~~~

An update reads its bucket on the owner's channel and writes it into all
four replicas a few hundred cycles later, and both addresses are formed
from ``BASE``. A ``BASE`` write between the two would make the update read
one table and write another. The block therefore holds new updates back from
their owners while ``BASE`` changes, and acknowledges the write only once no
update is left at an owner (Godwit-HTE interface, section Ordering and
visibility). The ``cfg_ack`` of a ``BASE`` write can come many hundreds of
cycles after the request.

``hte_base_switch_tb`` (``tests/base_switch``) is a bench of the top built
like the memory reset bench. It drives and watches the ports only, makes its
own copies of the divided clocks and answers each channel from a memory of
its own. ``MATRIX[k]`` copies key bit k to index bit k mod 24, so the bench
can give a key any index. Every ``BASE`` lies in a 16 MiB region of its own
and every index is below 2^16, so no two tables overlap and an address
names one ``BASE`` and one index. A run has two phases.

#. A replay of the fault, once for each of eight updates, two for each
   owner (taken by the owner and by its neighbour). With ``BASE`` at B0 the
   update's bucket at B0 is empty, and at a new B1 the same bucket holds
   another key in slot 0 of every replica. The memory answers in 100
   ``clk_mem`` cycles and is always ready. An INSERT is taken at cycle 0,
   its owner reads at B0 9 cycles later, and the host writes B1 to ``BASE``
   at cycle 20 to 23. After the result every engine searches both keys.
#. Random traffic over four tables, each preloaded with 200 keys in 128
   buckets. Every engine offers a query in 30% of cycles, 45% of them
   updates (INSERT or DELETE). Each read and write takes 2 to 160
   ``clk_mem`` cycles, answered in order, the AXI readies are 1 in 85% of
   cycles and ``res_ready`` in 30% to 100%. Twelve ``BASE`` writes come 200
   to 1,000 cycles apart, and the first three move to each of the other
   tables.

The host has at most one update of an index open and nothing else of that
index meanwhile, and at most one search of an index on each engine, so each
read and write is matched to its query by channel and address. An update's
outcome is taken from the bucket at the address its owner read, so the
bench's tables receive every update wholly at one ``BASE``. A query may use
any ``BASE`` from the one in force when it was taken (the last whose
``cfg_ack`` had risen at an earlier core edge) to the newest that the host
had requested by the time of its read. The bench checks the following, with
the RTL's own assertions on.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - When
   * - Every read is of a bucket that an open query needs, on the query's
       own channel for a search and on the owner's for an update, at a
       ``BASE`` allowed for the query, and once
     - every AR handshake
   * - Every write belongs to an open update whose read has been seen, is at
       the address of that read, once on each channel, and carries the
       update's new bucket. An update that changes nothing writes nothing
     - every AW and W pair
   * - Status and value of every result, against the bucket as read. A
       result for a query that is not open fails
     - every result
   * - An update's result leaves after all four B responses of its write
     - as above
   * - Every replica equals the others and the bench's tables
     - after each replay and at the end
   * - Exactly one ``cfg_ack`` for each register access, never while
       ``cfg_req`` is 0. ``BASE`` reads back with bits 5:0 at 0
     - every ``clk_cfg`` edge
   * - ``cfg_ack`` of a ``BASE`` write within 5,000 cycles and of other
       accesses within 1,200, no query open for 10,000 cycles, and a limit
       of 200,000 cycles on the run
     - always

A failure is reported as an ``ERROR`` line with the cycle, the channel or
engine, the address with its ``BASE`` and index, and what was expected. A
write at another address than the update's read is reported as read at one
``BASE`` and written at another.

``make base-switch`` builds the bench with Verilator and runs it with seeds
1 and 2. The build takes about a minute and each run 2 s. On the RTL before
the hold (commit 45fd163) both runs failed in the first replay, seed 1 with
``ERROR cycle 1609: channel 0 wrote aa86d580 (BASE aa593280, index 00b68c)
for the INSERT of key 6147656b4565bc8e (engine 0, tag 00, taken at cycle
1382), which read its bucket at BASE bf606040 (bf8e0340 on channel 0): read
at one BASE, written at another; expected the write at bf8e0340``. The same
came on the other three channels. In all eight replays ``cfg_ack`` came
within 16 cycles of the request, the owner read at B0 and all four replicas
wrote the bucket at B1, so the key that B1 held was lost and B0 was left
unchanged. On commit 111fb0b, which adds the hold, both runs passed. Every
replayed update read and wrote at B0, and the table gives the random phase.

====  ===========  ================  ===========  =========  =======  =====  ======  ======
Seed  BASE writes  cfg_ack (cycles)  Updates at   Searches   Results  Reads  Writes  Cycles
                                     a request    in a wait
====  ===========  ================  ===========  =========  =======  =====  ======  ======
1     29           24 to 696         607          3,776      7,462    7,462  3,308   25,943
2     29           24 to 736         564          4,145      9,183    9,183  3,736   28,167
====  ===========  ================  ===========  =========  =======  =====  ======  ======

The ``BASE`` writes include the replay's 16 and the first of the random
phase.
Updates at a request counts the updates that had read their bucket and not
yet answered when a ``BASE`` write was requested. Searches in a wait counts
the search results that left while a ``BASE`` write waited for its
``cfg_ack``.

``make base-switch-fails`` copies the RTL to ``build/base_switch_fault``
with one fault planted in the crossbar (``tests/base_switch/plant_fault.sh``)
and passes only when both runs fail on a check of the bench. On commit
111fb0b the default fault, ``idle_at_once`` (the owners taken as idle as
soon as the hold starts, so that ``BASE`` changes under the updates at the
owners), failed both runs with the same message as the RTL before the hold,
at cycle 1617. With ``SWITCH_FAULT=hold_open`` (update requests let through
during the hold) both runs failed with ``no cfg_ack for the write of BASE``
after 5,000 cycles, with about 265 queries open. A copy of the same commit
whose channels take a new ``BASE`` 16 ``clk_mem`` cycles late failed both
runs in the first replay, on a read outside every table that no open query
needs.

The bench does not require searches to go on while a ``BASE`` write waits,
and it bounds that wait only by its 5,000-cycle limit. It has no ``MATRIX``
writes in traffic, no ``BASE`` write together with a reset or an AXI error
response, and no two tables that overlap. It judges the RTL with zero
delays.

Coverage and mutants
--------------------

Line and branch coverage and mutants are the sign-off command's
``coverage`` and ``mutants`` checks, run over all twelve runs. The
requirements ask for 90% of lines and of branches, and CI runs the
coverage check for both levels in its function steps (``scripts/ci.sh``),
so CI fails when either level falls below the bar.

======  ==================  ==================  ====================================
Level   Lines               Branches            Mutants caught by the testbench alone
======  ==================  ==================  ====================================
Top     99.8%               99.7%               29 of 30, and 19 of 20 in control
Engine  100%                100%                28 of 30, and 19 of 20 in control
======  ==================  ==================  ====================================

These are the figures of the record runs on commit 81f1925 (run t41 and
the engine's layout e10), counted on the design's own testbench alone, as a
release run counts them. The lines and the branch left at the top are the
flush answer of a write channel (``hte_channel_write``), which no run of
the testbench reaches. The bench of a memory reset with writes owed
(section Memory reset with writes owed) reaches them as an extra bench of
the top, which a release run does not count.

The draw follows each expression's own text, so it changes with the RTL.
Two of the top's mutants survive the testbench alone, and each is caught by
an extra bench:

- ``u_channel2.u_write.owed_down[6]`` inverted (control), the write side's
  owed count stepping down (Specification, section RTL freeze, fourth
  change). The count only matters at a memory reset with writes owed,
  which the testbench never has. The memory reset bench catches it, and
  fails on the same fault planted in every channel (``make
  memory-reset-fails``).
- ``u_crossbar.answered[0]`` inverted, in the count of updates at owner 0
  (fifth change). The count only matters while a ``BASE`` write waits, and
  the testbench writes ``BASE`` only before traffic. The ``BASE`` switch
  bench catches it.

With both extra benches counted, as a run without the release bars counts
them, the top's check caught 30 of 30 and 20 of 20 in run t41's record run.
Release 1.2's run r04 had caught 30 of 30 and 19 of 20 at the release bars
on the RTL before the fifth change.

At the top the turnovers of ``update_heavy`` catch an inverted allocation
of entry 12 in the owner's age order, which survived when the top caught 28
of 30. The test enable of the ``clk_mem`` clock gate stuck at 0 survived
t14, where the top caught 29 of 30, because no port moved with ``clk_mem``
in scan shift. The memory-reset releases of ``scan_shift`` now catch it in
the first shift of the run, where no channel opened after two ``clk_scan``
edges in any of the four releases (section Divided clocks in scan shift).
The bars are 26 of 30, and 14 of 20 in control logic.

The engine's draw leaves three mutants uncaught by the top's testbench in
the engine's sign-off (runs e06, e07, r01 and e09 caught the same counts,
28 of 30 and 19 of 20), and the sign-off command proved none of them
equivalent. By reasoning from the RTL, not by a proof:

- ``!alloc[e]`` stuck at 1 in the choice of the next entry to allocate
  (``hte_inflight_table``, line 89). The mutant differs from the design
  only in ``alloc_entry_q`` in the cycle after an allocation, where it
  names the entry just allocated. ``alloc_entry_q`` is read only through
  ``alloc``, which ``alloc_valid`` gates, and ``alloc_valid`` is the first
  beat of a request in the owner's input register. A request's second
  beat follows its first in the next cycle (Microarchitecture, section
  Two-beat links), so ``alloc_valid`` is never 1 in two cycles in a row,
  and from the second cycle after an allocation both compute the same
  entry from the same state. The mutant is therefore equivalent for every
  input that keeps the two-beat rule, and no test at the engine's ports
  that keeps it can catch it.
- The response buffer's ``ready_q`` left out of the reset
  (``hte_response_buffer``, line 82). It then follows the buffer's count,
  which the reset clears, so ``resp_ready`` is 1 during a core reset
  where the design gives 0. At the top the channel that drives
  ``resp_valid`` is held by the same core reset and empties its FIFO, so
  no response is offered while the engine is in reset. The mutant is not
  equivalent at the engine's own ports; a test of the engine alone that
  offers a response during its reset would catch it, and the top's
  testbench, which reaches the engine only through the top, cannot.
- Bit 0 of engine 3's acknowledged entry number stuck at 0 in one of the
  owner's acknowledgement comparisons (``hte_inflight_table``, line 141).
  For an even entry ``e`` this lets engine 3's acknowledgement of entry
  ``e + 1`` count for ``e`` too, so that ``e`` could be released before
  engine 3 has written its replica. A test needs entries ``e`` and
  ``e + 1`` in flight at one owner, with engine 3 acknowledging ``e + 1``
  first, and a search on engine 3 that reads the old bucket after the
  update's result.

A bench of the engine alone, ``hte_engine_tb`` (``tests/engine_bench``),
now answers the second and third. It stands in for the crossbar, the
channel and the other three engines at the partition's ports, checks every
read, broadcast, replica write, acknowledgement and result against a model
of the bucket operations, and has two runs:

- ``reset_ready`` resets the engine four times (at power-up, idle, with the
  response buffer full and in the middle of a response) and checks that
  ``resp_ready`` is 0 in every cycle after an edge that samples ``rst_n``
  at 0, and 1 in the first cycle after the reset ends.
- ``ack_order`` puts entries 0 and 1 in flight at once and has lane 3
  acknowledge entry 1 at once and entry 0 only 24 cycles after the other
  lanes. No update result may leave before all four lanes have
  acknowledged its write.
- ``ack_order_all`` does the same for every pair of entries on every
  lane. In each of four rounds, one for each lane, it fills all 16
  entries with inserts to empty buckets and holds their
  acknowledgements. Then, for each pair e and e + 1, the other lanes
  acknowledge e, the tested lane acknowledges e + 1, and 24 cycles later
  e.

All three runs pass on the RTL. On copies of the RTL, the lost reset of
``ready_q`` failed ``reset_ready`` and ``ack_order`` (``resp_ready is 1 in
a cycle that follows an edge with rst_n at 0``). Bit 0 of lane 3's entry
stuck at 0 in the comparison for entry 0 failed ``ack_order`` (``result of
update tag 33 (entry 0) offered on xres_out before lanes 1000 acknowledged
its write``). The same fault in the comparison for entry 14, which is the
one that the sign-off command draws, passes ``ack_order`` and fails
``ack_order_all`` at entry 14. For an odd entry the fault makes the
entry's own acknowledgement never match, and ``ack_order_all`` ends on its
watchdog. All 64 such faults, each lane and entry, failed
``ack_order_all`` in a build without the RTL's assertions. The runs pass on
the allocation mutant, as the argument above expects. The sign-off command runs
the bench as an extra bench of the engine (``signoff/hte_engine.toml``), so
it counts in the engine's coverage and mutants checks, but not in a release
run, which judges the top's testbench alone. With it the engine's mutant
check caught 29 of 30 and 20 of 20 (a run of its function checks with the
three runs), and the allocation mutant was the one survivor.
The release figures stay at 28 of 30 and 19 of 20.

Running
-------

``tests/run_bench.sh [BUILD_DIR] [TEST ...]`` builds the testbench with
Verilator (``--binary --timing``, from ``tb/files.f``, by default in
``build/bench``) and runs every test, or those named, with a summary line for
each. The twelve runs take about 12 s together on this machine, and the build
about three minutes. A run that is expected to fail stands in ``tb/pending``
with its reason and is counted as skipped. ``tools/bench4.sh TEST [SEED]``
runs one test in the four-state simulator, where the checks for unknown
values take effect.

The checkers were seen to fail on bad input. A corrupted or missing vector
file fails every run, and a copy of the top with one fault planted at a time
at its ports (a flipped result bit or status, a dropped or repeated result, a
stuck ``qry_ready``, a wrong read or write address, corrupted read or write
data, a false write error, a wrong hash row, ``rready`` low, a valid dropped
before its ready, a late ``arvalid``, a two-cycle ``cfg_ack``, a handshake
during reset, an AXI output moving off the ``clk_mem`` edge) failed the run
that exercises it, in 20 cases out of 20. The checks of ``scan_shift``, of the
full in-flight tables and of register accesses during a core reset failed in
the same way on copies of the RTL with one fault each: an extra
divided-clock pulse on leaving shift, a scan clock switch that never passes
``clk_scan``, a wrong age order for one in-flight entry, an update's value
written into the wrong entry, and a register hand-off that repeats the last
BASE or MATRIX write. The limit of 16 reads at once failed when set to 15.

Timing across the levels
------------------------

The layout flow times each level on its own, the top with the engine's
timing view. ``make check-flat`` times the top flat instead. It reads the
top's and the engine's final netlists and links ``hte_top``, so that each of
``u_engine0`` to ``u_engine3`` is built from the engine's own netlist. The
top's extracted parasitics are read for the top, and the engine's for each
instance (``read_spef -path``). Then the mode's constraints are read with
propagated clocks. ``scripts/flat_timing.tcl`` runs one session for each
mode and corner, four in all (``func`` and ``shift`` at SS and FF), one after
the other on four threads. Each session writes a dump to ``build/flat/``
with the slack, the clock arrival at every register and SRAM clock pin, and
every register pair between a divided clock and another clock. The pairs
are found by walking the timing graph back and forward from each register
of the divided clock. ``scripts/check_flat_timing.py`` judges the four dumps
against these targets and writes ``build/flat/hte_top_report.txt``.

====================  ===========================================  ==========
Target                Clocks                                       Limit
====================  ===========================================  ==========
Setup and hold        every timed path                             slack >= 0
Skew                  each of clk_core, clk_mem and clk_cfg in     100 ps
                      func, clk_scan in shift
Insertion delay       clk_core                                     600 ps
Insertion delay       clk_mem, clk_cfg                             700 ps
Crossing skew         clk_core with clk_mem, and with clk_cfg,     80 ps
                      either direction
Parasitics            every driver with loads                      annotated
====================  ===========================================  ==========

Skew and crossing skew compare the arrivals midway between early and late,
so the 5% derates do not count as skew. Insertion delay is the late arrival
from the clock port, derates included. The scan side of the clock switch
(``u_clocks.u_switch``) runs on clk_scan straight from its pin, ahead of the
switch, and passes data only among its own registers and to the core side's
synchronizer. Its registers are therefore listed apart from the skew of
clk_scan in shift. Each figure is judged at both corners, and the report
names the worst registers, pairs and paths. A dump that is missing,
unfinished or can't be parsed fails the check, and so does a clock without
registers or a clock pair without crossings. The check reads the final files
as they stand, so it runs after ``make final top-final``. ``make check-flat
FLAT_LEVEL=hte_engine`` times the engine alone with its own constraints.

``make check-flat-fails`` runs the evaluation on a committed dump
(``tests/cases/flat_timing_bad.txt``) with a skew of 120 ps on clk_cfg, an
insertion delay of 650 ps on clk_core and a crossing of 90 ps between
clk_mem and clk_core. It was seen to fail on exactly these three, and on the
same dump cut short.

Resets used as data
-------------------

A reset synchronizer (``hte_reset_sync``) asserts its output as soon as its
pin falls and releases it on a clock edge. That output may clear the
registers of its own clock domain and may gate an output port. A register
that takes it as data while this reset does not clear it samples a signal
that changes at any point of its cycle, so two registers that must agree can
load different values. ``make check-reset-data`` finds such registers in the
synthesized netlists of both levels with ``scripts/check_reset_data.py``.

The check reads the two netlists and the Liberty files of the cells and the
SRAM macros, which give the function of every output and the clock, data
and asynchronous pins of the flops, clock gates and macros. A net is
asserted asynchronously if it is the output of a flop whose asynchronous
clear or preset a reset pin drives (a synchronizer stage), or of a flop that
such a net clears in turn. The engine is checked on its own, with ``rst_n``
taken as the top's core synchronizer output and ``rst_async_n`` as the pin,
and the top then confirms that every engine gets exactly these two. A
register's clock domain is found by tracing its clock back through buffers,
inverters and clock gates.

========  =================================  =========================
Domain    Clock                              Own reset
========  =================================  =========================
clk_tree  output of ``u_clocks.u_switch``    ``u_clocks.u_core_reset``
clk_mem   output of ``u_clocks.u_mem_gate``  ``u_clocks.u_mem_reset``
clk_cfg   output of ``u_clocks.u_cfg_gate``  ``u_clocks.u_cfg_reset``
clk       engine port ``clk``                engine port ``rst_n``
========  =================================  =========================

The sampling pins are the data inputs of flops, the enable and test enable
of clock gates, the inputs that a macro samples and the engine inputs that
reach one of these. The check follows each of them back through the
combinational logic to register outputs and inputs. An asynchronously
asserted net in that cone is accepted only in the cases below, and every
other one is reported with the register, the pin, the net with its
synchronizer and the reason.

============  ================================================================
Case          Condition on the register
============  ================================================================
Same reset    It is cleared asynchronously by the net itself, or by the pin
              that asserts the net and runs on the net's clock (the next
              stage of a synchronizer).
Own reset     The net is the reset of its own domain, and with the net
              asserted and every other input unknown, three-valued
              evaluation gives the pin a constant value.
Synchronizer  It is a flop without asynchronous pins whose data input takes
              the net through buffers and inverters only, and whose output
              feeds nothing but the data input of one more such flop on the
              same clock.
============  ================================================================

The last case covers the copies of a reset that assert and release on a
clock edge, whether their first plain stage takes the pin or a stage that
the pin clears. The outputs of such copies are ordinary signals and may be
used anywhere. The check prints one line for each register and net, grouped
by instance, and ends with ``PASS reset data`` or ``FAIL reset data``. It
also fails on a missing file, a line it can't parse, an unknown cell, a cell
output without a function, a net without a driver, an unconnected input, a
combinational loop, and an asynchronous pin that no reset drives. Both
levels take about 20 s.

On commit 45fd163 the engine had no finding, and the top failed with 113
findings on 77 registers, all of them real, besides the excepted one below.

=================  ============================================  ==========================
Module             Registers                                     Net taken
=================  ============================================  ==========================
hte_channel_write  ``full``, ``wr_ready``                        ``core_reset_mem``,
                                                                 ``mem_rst_n``,
                                                                 ``mem_reset_core``
hte_channel_write  ``flush_count``, ``owed``, ``wack_valid``,    ``mem_reset_core``
                   ``wack_error``, ``write_error``
hte_channel_write  ``aw_valid``, ``w_valid``, ``open_count``,    ``core_reset_mem``,
                   ``drop_count``, the gate ``u_word_gate``      ``mem_reset_core``
hte_channel_write  ``b_valid``                                   ``core_reset_mem``
hte_channel_read   ``drop_count``, ``beat_valid``, ``rd_ready``  ``core_reset_mem``
hte_channel        ``read_flush``                                ``mem_reset_core``
hte_regs           ``ack``, ``pending``, ``cfg_rdata``           ``core_rst_n`` on clk_cfg
hte_regs           ``row``, ``row_data``, ``base_high``          ``core_rst_n``, which does
                                                                 not clear them
hte_regs           ``core_reset_flag``, ``mem_reset_flag``,      ``core_reset_cfg``,
                   ``stale``                                     ``mem_reset_cfg``
hte_clock_switch   the gate ``u_scan_gate``                      ``scan_on``
=================  ============================================  ==========================

The last one differs from the others, and the check excepts it by name,
with its reason printed beside it. ``scan_on`` is cleared asynchronously by
the scan side's synchronizer of ``rst_core_n``, so a core reset asserted
while ``clk_scan`` runs in scan mode can change the gate enable close to a
``clk_scan`` edge and shorten a pulse of the core tree. The clear is there so
that a ``clk_scan`` held still at power-up, high or low, cannot keep the core
clock off. In functional operation ``scan_on`` is already 0, so the clear
does not change the enable, and the integration notes (section Scan) keep
``rst_core_n`` high while ``scan_mode`` is 1. An exception that matches no
finding, where its register is in the netlist, fails the check.

After the RTL freeze's fifth change (Specification) the check passes on
both levels with that one exception.

The clocks bench (``tests/clocks/run.sh``, ``make check-clocks``) judges the
reset copies in simulation, in four states and in two. Each copy must
change only at an edge of its own clock, be asserted two edges of that clock
after the pin falls, also for a pulse shorter than a core cycle, and release
no earlier than the synchronizer of its source domain. On commit 45fd163 it
failed with ``core_reset_mem changed between clk_mem edges``, and the same
for the other three copies.

``make check-reset-data-fails`` runs the check on a hand-made netlist
(``tests/cases/reset_data_bad.v``) with the top's clocks and
synchronizers. Its one fault is a clk_mem register that takes the core
synchronizer's output, and the check must fail with exactly this finding::

    FAIL drop_count[0] (D on clk_mem): takes core_q1 (stages[1] of u_clocks.u_core_reset), the reset of clk_tree

Beside it stand the legal uses, which must pass: a register that its own
reset clears, a reset pin that gates an output, and a copy of a reset in
each of the two forms above. With the fault taken out, the same netlist
passed.

The check judges structure only. It does not judge timing, the recovery
and removal of a release, or how well a synchronizer resolves
metastability, and it takes any pair of plain flops that matches the last
case as a synchronizer. It reads the synthesized netlists, before the scan
chains are stitched. Where the three-valued evaluation can't show that a
reset clears a pin, the pin is reported, even if the logic would clear it.
