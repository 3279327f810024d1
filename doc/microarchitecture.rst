Godwit-HTE microarchitecture
============================

The block is built as two levels. ``hte_engine`` is a hardened partition
placed four times, and ``hte_top`` holds the four engines, the crossbar, the
four AXI channels with their FIFO SRAMs, the register port and the clocks.
This page fixes the modules, the partition's ports and the rules of every
link between the levels. The behaviour seen at the block's own ports is in
the interface document.

Modules
-------

=====================  ==========  ==================================================
Module                 Level       Work
=====================  ==========  ==================================================
hte_pkg                both        Widths, op and status codes
hte_engine             engine      Partition top, query to result
hte_owner              engine      Owner update unit with the 16-entry in-flight table
hte_top                top         Top level
hte_clocks             top         Phase counter, dividers, scan clock switch, reset synchronizers
hte_regs               top         Register port and configuration bus
hte_crossbar           top         Update request and result switches, broadcast bus, write acknowledgements
hte_channel            top         AXI4 master, response and pending-request FIFOs, read credits
hte_sram_*             top         Wrappers of the FIFO SRAM macros
hte_clock_gate         top         Wrapper of the integrated clock gate cell
hte_sync               both        Wrapper of a two-register synchronizer
=====================  ==========  ==================================================

Other modules may be added below these, one module per file.

Clocks and phase inside the block
---------------------------------

Every register of the engines, the crossbar, the channels' core side and the
FIFO SRAMs runs on ``clk_core``. The AXI registers of each channel run on
``clk_mem`` and the register file on ``clk_cfg``. Paths between ``clk_core``
and the divided clocks are single-cycle synchronous paths.

``mem_phase`` is a ``clk_core`` register output of ``hte_clocks`` that is 1 in
every core cycle that ends on a ``clk_mem`` rising edge. It follows the
dividers from the first ``div_sync`` on and has no reset, so a core reset does
not interrupt it. Engine 0 and channel 0 take it straight from ``hte_clocks``.
A path from there to the east end of the block takes most of a core cycle, so
engines 1 to 3 and their channels take ``mem_phase`` delayed by two registers,
the second one placed beside them. The delayed copy equals ``mem_phase``
because ``mem_phase`` repeats every two cycles. It differs only for two cycles
after a ``div_sync`` that moves the phase, which must not be given during
traffic. Each engine and channel takes its own registered copy where it needs
one, which is then 1 in the cycles that do not end on a ``clk_mem`` edge.

The engine gets two resets. ``rst_n`` is the core reset after its
synchronizer and is used as a synchronous reset. ``rst_async_n`` is the core
reset as it stands at the pin, and is used only to gate the handshake outputs
``qry_ready`` and ``res_valid``.

In the top, each reset synchronizer's output resets only the registers of
its own domain, and the raw pins gate only the ports. Logic of another
domain, and logic that a reset does not clear, sees a reset through a copy
(``hte_reset_carry``) whose first stages are cleared by the pin and whose
last two sample them. A copy therefore changes only at an edge of its clock,
and asserts two edges after the pin falls. There are four copies:
``core_reset_mem`` on ``clk_mem`` for the channels' AXI side,
``mem_reset_core`` on the core tree for the channels' core side, and
``core_reset_cfg`` and ``mem_reset_cfg`` on the core tree for the register
port. The memory reset's copies have five stages, so they release after the
memory domain's own synchronizer, which takes up to four core edges.

Two-beat links
--------------

Buckets and crossbar messages cross between the levels in two beats on
consecutive core cycles. The first beat carries ``first = 1``. A bucket's
first beat is its low half, bits 255 to 0.

On a point-to-point link (response, replica write, update request and result
at their receiving end, broadcast at each queue) the receiver drives a
registered ``ready``. The sender may present a first beat in cycle ``t`` only
if ``ready`` was 1 in cycle ``t - 1``, and presents the second beat in cycle
``t + 1`` without condition. ``ready`` is 1 only while the receiver can take
two more whole transfers beyond those whose first beat it has already
received.

On the crossbar, a sender holds ``valid``, ``first``, the destination and the
data in its output register until the top returns ``grant`` for that beat.
The top decides every grant at the end of a cycle from register outputs
only (the senders' ``valid``, ``first`` and destination, and the
destinations' ``ready``) and holds it in a register, so ``grant`` is 1 in
cycle ``t`` when the beat on the wires in cycle ``t`` is taken. A first beat is
granted only to a sender that shows a first beat, and only while the
destination's ``ready`` is 1. The granted first beat locks the destination to
that sender for the next cycle, in which its second beat is granted without
condition. A sender shows its next message in the cycle after its second
beat, so it can be granted at most one message in three cycles. The top
arbitrates each destination round-robin over its senders. An update request
or result reaches the destination's input register at the end of the cycle
in which it was granted. The broadcast bus adds one register stage in the top
after its multiplexers, so a broadcast beat reaches the four queues one cycle
later.

Partition ports
---------------

Query and result
~~~~~~~~~~~~~~~~

``qry_*`` and ``res_*`` are the top's ``qry<e>_*`` and ``res<e>_*`` ports,
wired straight through the top.

Hash matrix
~~~~~~~~~~~

``cfg_valid`` is 1 for one core cycle for every matrix row write, with the row
number in ``cfg_row`` and its 24 bits in ``cfg_data``. The matrix registers in
the engine have no reset. The bus leaves the register file at the west end and
passes through one register stage beside each engine, since one core cycle is
too short to cross the block and reach the matrix. An engine writes the row
two core edges after the register beside it loads ``cfg_valid``, and
``cfg_ack`` rises no earlier than four core edges after that load, so at least
two edges after every engine has written the row. ``BASE`` reaches each
channel through a ``clk_mem`` copy beside it, which loads long before the
write is acknowledged.

A ``BASE`` write must not change the address under an update that has read
its bucket and not yet written it. The register port raises ``update_hold``
as the write arrives, and the crossbar, two registers later, closes the
update request switch to every owner. The crossbar counts the updates at
each owner, from the first beat of a request to the grant of the first beat
of its result, which the owner sends only after its last write has been
acknowledged. Once the hold has closed the switch for a cycle and every
count is zero, ``updates_idle`` returns to the register port through two
registers. The port issues the write when it sees the flag and the hold is
at least seven edges old, since an older flag can still belong to the last
``BASE`` write, and acknowledges it like a matrix row. Held updates wait in
the update queues of the engines that took them, and searches are not held.

Read port
~~~~~~~~~

The engine hands a read to the channel in its read-port register
(``rd_valid``, ``rd_context``), and ``rd_ready`` is a ``clk_mem`` register of
the channel. The engine loads a read only at the end of a core cycle that
begins on a ``clk_mem`` edge and in which ``rd_ready`` is 1, and the channel
takes it at the next ``clk_mem`` edge. The register is therefore stable
through the cycle that ends on that edge, and ``rd_valid`` is 1 only in
cycles in which ``mem_phase`` is 1, so the channel takes each read exactly
once. That edge loads the AR register and writes the pending-request FIFO
together. The channel holds ``rd_ready`` at 0 while it drains stale R beats
after a core reset. The engine also counts its reads that have not returned
and never has more than 256.

``rd_context`` is the 160-bit read context stored in the pending-request FIFO:

=========  =========  ==================================================
Bits       Field      Content
=========  =========  ==================================================
159:157    op         Query op
156:149    tag        Query tag
148:93     value      Query value
92:29      key        Query key
28:5       index      Bucket index
4          update     1 for a read issued by the owner update unit
3:0        entry      In-flight table entry of the update, 0 for a search
=========  =========  ==================================================

Response
~~~~~~~~

The channel returns each bucket on ``resp_*`` as a two-beat point-to-point
link, in the order of the reads. ``resp_context`` and ``resp_error`` are valid
with both beats. ``resp_error`` is 1 when the read was answered with
``rresp[1]`` set, or was flushed by a memory reset.

Replica write and its acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remote-update queue writes a bucket into the engine's own replica on
``wr_*``, a two-beat point-to-point link, with ``wr_index`` valid in both
beats. The channel answers every write, in order, with a one-cycle
``wack_valid`` and ``wack_error``. ``wack_error`` is 1 for ``bresp[1]`` set or
a write flushed by a memory reset. Writes issued before a core reset get no
answer.

The channel collects the two beats in a buffer on ``clk_core`` and moves the
whole bucket at a ``clk_mem`` edge into the AW and W registers. Each of the
three banks (low half with the index, high half, AW and W) loads whole, so
each is clocked through a clock gate enabled by its load condition rather
than holding its value through a multiplexer on every bit. The gates pass
the clock in scan shift, like the dividers.

Crossbar links
~~~~~~~~~~~~~~

=====================  ========  ====================================================
Link                   Beats     Payload
=====================  ========  ====================================================
xreq (update request)  2 x 78    ``{op[2:0], index[23:0], tag[7:0], value[55:0], key[63:0]}``
                                 (155 bits), bits 154 to 77 in the first beat and
                                 ``{1'b0, bits 76 to 0}`` in the second
xres (update result)   2 x 65    Result record, bits 129 to 65 first
bc (broadcast)         2 x 256   Bucket halves, with ``index`` and ``entry`` in both beats
=====================  ========  ====================================================

``xreq_out_dest`` is ``index[1:0]``. The top adds the source engine as
``xreq_in_origin`` and ``bc_in_owner``. ``xres_out_dest`` is the origin of the
update. The broadcast is one shared bus. Its arbiter grants a first beat only
when all four ``bc_in_ready`` are 1, and the bus delivers both beats to all
four engines at once.

The bus has a multiplexer and a register on each side of the engine row, the
west one fed by engines 0 and 1 and the east one by engines 2 and 3. A side's
multiplexer gives zeros while the grant is on the other side, and the OR of
the two registers drives ``bc_in_owner``, ``bc_in_index``, ``bc_in_entry``
and ``bc_in_data`` of all four engines. This is the same function, cycle by
cycle, as one multiplexer and one register, because the OR of the two
multiplexers is the one multiplexer and the OR moves across the register.
The arbiter, ``bc_in_valid`` and ``bc_in_first`` are unchanged. What changes
is the wiring: a bucket crosses the middle of the row once, from its own
side's register, where one multiplexer on one side drew the far engines'
buckets across to it and sent the bus back across to the far engines
(section Crossbar band of the floorplan). The bus registers have no reset,
as the one register had none. Their contents are read only with
``bc_in_valid``. Scan shift loads that register too, so after a shift the
core reset clears it, and from then on no engine takes a shifted bucket.

The write acknowledgements need no arbitration. Each engine's
``ack_out_valid``, ``ack_out_entry`` and ``ack_out_error`` are wired to lane
``r`` (``r`` being that engine) of ``ack_in_*`` of the engine named by
``ack_out_owner``, and to no other, through one register in the top.

Owner update unit
-----------------

``hte_owner`` receives update requests, holds them in the in-flight table,
issues their reads, collects the write acknowledgements and sends each
update's result back to its origin.

===================  ===  =====================================================
Port                 Dir  Function
===================  ===  =====================================================
xreq_in_*            in   Update requests from the crossbar, through the engine
xreq_in_ready        out  Room for two more requests
rd_request_valid     out  A table entry wants its bucket read
rd_request_context   out  Its 160-bit read context, with ``update`` = 1
rd_request_taken     in   The read port takes the request this cycle
done_valid           in   The compare stage has finished an update
done_entry           in   Its table entry
done_result          in   Its 130-bit result
done_written         in   1 if the bucket was broadcast to the four replicas
ack_in_*             in   Write acknowledgements, one lane for each replica
xres_out_*           out  Update results to the origin
xres_out_grant       in   From the crossbar
===================  ===  =====================================================

Rules of the in-flight table:

1. A request is allocated a free entry in the cycle after its first beat is
   in the owner's input register. ``xreq_in_ready`` counts the input register
   as one place, so a request never waits there for an entry.
2. The new request's index is compared with every entry that stays live
   after this cycle's release. If one of them has the same index, the new
   entry waits behind the youngest such entry. Each live index has exactly
   one entry marked youngest, set at allocation and cleared when a newer
   entry links behind it. Without a match the entry offers its read from the
   next cycle.
3. An entry requests its read once. Ready entries are offered oldest first.
4. ``done_valid`` comes no later than the cycle in which the broadcast's first
   beat is granted, so every acknowledgement finds its entry counting. After
   ``done_valid`` with ``done_written`` = 0, or after the fourth
   acknowledgement, the entry is released in the following cycle. An
   acknowledgement with the error bit makes the result ERROR.
5. A waiter is woken by the release of the entry it is linked to, whatever
   that update's outcome, and offers its read from the second cycle after
   the release.
6. A released entry is no longer live but stays allocated, with its fields,
   until the first beat of its result is granted. The released entries
   waiting for the crossbar are the result queue, served oldest first, so the
   queue can never overflow.

These rules were model-checked before the unit was written (see the protocol
model document).

Remote-update queue
-------------------

The queue holds ``REMOTE_DEPTH`` buckets with their index, owner and entry.
It writes them into the engine's replica in arrival order. For every write it
issues it remembers the owner and entry, in order, and on each ``wack_valid``
it sends ``ack_out_*`` to that owner. At most 64 writes can be outstanding,
because each of the four owners has 16 entries.

Latency budget
--------------

The acceptance of a query to ``arvalid`` at the pin takes at most eight core
cycles when nothing else waits, counted from the ``clk_core`` edge at which
``qry<e>_valid`` and ``qry<e>_ready`` are both 1 to the first edge after which
``axi<e>_arvalid`` is 1. A search takes one cycle each for the query
register, the hash and the read-port register, plus one cycle when it reaches
the read port on the wrong phase. An update crosses the crossbar from the hash
stage's output register and is checked against the in-flight table in the
cycle after it reaches the owner's input register.
