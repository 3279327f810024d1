Godwit-HTE interface
====================

Godwit-HTE is a hash-table lookup block with four engines. Engine ``e`` takes
queries on ``qry<e>``, returns results on ``res<e>`` and owns AXI4 channel
``axi<e>``, which holds a full replica of the table. This page gives what is
seen at the ports and in the registers, in enough detail to verify the block
from it. Sizes and timing budgets are in the specification.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  ======  ===========================================================
Port           Dir  Width   Function
=============  ===  ======  ===========================================================
clk_core       in   1       Core clock, 1.125 GHz (888.889 ps)
clk_scan       in   1       Scan shift clock, 100 MHz, used only when ``scan_mode`` is 1
rst_core_n     in   1       Core reset, active low, asserted asynchronously
rst_mem_n      in   1       AXI reset of all four channels, shared with the memory controller
rst_cfg_n      in   1       Register-port reset, active low
div_sync       in   1       Divider phase pulse, synchronous to ``clk_core``
scan_mode      in   1       1 in scan shift, 0 in functional operation
scan_en        in   1       Scan shift enable, 1 in scan shift
scan_in        in   16      Scan chain inputs, on ``clk_scan``
scan_out       out  16      Scan chain outputs, on ``clk_scan``
=============  ===  ======  ===========================================================

The block divides ``clk_core`` by 2 for its AXI ports (``clk_mem``,
562.5 MHz) and by 4 for its register port (``clk_cfg``, 281.25 MHz). Both
divided clocks rise on ``clk_core`` rising edges, so every port is timed
against a ``clk_core`` edge. The outside world learns their phase from
``div_sync``.

Query and result streams
~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  =========  ======================================
Port            Dir  Width  Clock      Function
==============  ===  =====  =========  ======================================
qry<e>_valid    in   1      clk_core   Query offered
qry<e>_data     in   131    clk_core   ``{op[2:0], tag[7:0], value[55:0], key[63:0]}``
qry<e>_ready    out  1      clk_core   Engine ``e`` takes the query
res<e>_valid    out  1      clk_core   Result offered
res<e>_data     out  130    clk_core   ``{status[1:0], tag[7:0], value[55:0], key[63:0]}``
res<e>_ready    in   1      clk_core   Host takes the result
==============  ===  =====  =========  ======================================

Both streams transfer on a rising edge of ``clk_core`` at which valid and
ready are both 1. A valid, once raised, stays raised with its data unchanged
until the transfer. ``qry<e>_ready`` comes straight from a register and does
not depend on ``qry<e>_valid``.

AXI4 masters
~~~~~~~~~~~~

Each channel ``e`` is an AXI4 master on ``clk_mem`` with 32-bit addresses and
512-bit data. Every transfer is a single beat of one 64-byte bucket, so the
optional signals are left out and take the values that the AXI4 protocol
gives them when absent (``AxLEN`` 0, ``AxSIZE`` 6, ``AxBURST`` INCR, all
``WSTRB`` bits set, ``WLAST`` 1, one ID, no user, cache or protection
attributes). The memory controller must tie those inputs at its side.

===================  ===  =====  ==============================================
Port                 Dir  Width  Function
===================  ===  =====  ==============================================
axi<e>_araddr        out  32     Read address, ``BASE + index * 64``
axi<e>_arvalid       out  1      Read address valid
axi<e>_arready       in   1      Read address ready
axi<e>_rdata         in   512    Read data, one bucket
axi<e>_rresp         in   2      Read response, bit 1 set for SLVERR or DECERR
axi<e>_rvalid        in   1      Read data valid
axi<e>_rready        out  1      Read data ready, held at 1 outside reset
axi<e>_awaddr        out  32     Write address
axi<e>_awvalid       out  1      Write address valid
axi<e>_awready       in   1      Write address ready
axi<e>_wdata         out  512    Write data, one bucket
axi<e>_wvalid        out  1      Write data valid
axi<e>_wready        in   1      Write data ready
axi<e>_bresp         in   2      Write response, bit 1 set for SLVERR or DECERR
axi<e>_bvalid        in   1      Write response valid
axi<e>_bready        out  1      Write response ready, held at 1 outside reset
===================  ===  =====  ==============================================

Reads and writes use one ID each, so the memory returns R beats in the order
of their AR requests and B responses in the order of their AW requests. The
block never issues more than 256 reads that have not returned. It makes no
assumption about the order of a read and a write to the same address. The
owner's read for an update never meets an outstanding write of its bucket,
except after a core reset (see `Resets`_). A search or a reserved op reads
its bucket on its own channel whether or not that channel's write of the
bucket has been answered, and the memory must then return the bucket whole,
either as it was before the write or as the write left it (see `Ordering and
visibility`_). AW and W of one write may be offered in either order, and the
block offers both in the same ``clk_mem`` cycle when it can.

Register port
~~~~~~~~~~~~~

===========  ===  =====  ========  ====================================
Port         Dir  Width  Clock     Function
===========  ===  =====  ========  ====================================
cfg_req      in   1      clk_cfg   Access requested
cfg_we       in   1      clk_cfg   1 for a write, 0 for a read
cfg_addr     in   16     clk_cfg   Byte address, bits 1:0 ignored
cfg_wdata    in   32     clk_cfg   Write data
cfg_ack      out  1      clk_cfg   Access done, for one cycle
cfg_rdata    out  32     clk_cfg   Read data, valid while ``cfg_ack`` is 1
===========  ===  =====  ========  ====================================

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it sees ``cfg_ack``. The block raises ``cfg_ack`` for
exactly one ``clk_cfg`` cycle when the access is complete. The access ends on
that edge, and the host may drop ``cfg_req`` or present the next access in the
following cycle. The block never raises ``cfg_ack`` while ``cfg_req`` is 0.
A write to a read-only address, and an access to an unmapped address, is
acknowledged and changes nothing. Unmapped addresses read as zero.

Data formats
------------

Query and result
~~~~~~~~~~~~~~~~

A query carries an operation, the host's tag, a value and a key. The tag is
chosen freely by the host and comes back unchanged in the query's result.
Results of one engine can leave in a different order from their queries, so
the host matches a result to its query by tag and key.

========  =======  ================================================
op        Name     Action
========  =======  ================================================
0         SEARCH   Return the value stored with the key
1         INSERT   Store the value with the key, replacing an older value
2         DELETE   Remove the key
3 to 7    (none)   Reserved, answered with ERROR
========  =======  ================================================

=======  =====  ==========================================================
status   Name   Meaning
=======  =====  ==========================================================
0        OK     Key found (SEARCH, DELETE) or value stored (INSERT)
1        MISS   Key not present (SEARCH, DELETE)
2        FULL   INSERT of a new key into a bucket with no empty slot
3        ERROR  Reserved op, AXI error response, or memory reset
=======  =====  ==========================================================

The result's ``key`` and ``tag`` always equal the query's. Its ``value``
depends on the operation and the outcome.

=========  =======  =================================================
op         status   value in the result
=========  =======  =================================================
SEARCH     OK       Value stored with the key
SEARCH     MISS     0
INSERT     OK       The query's value, now stored
INSERT     FULL     0
DELETE     OK       Value that was stored with the key
DELETE     MISS     0
any        ERROR    0
=========  =======  =================================================

Hash and bucket address
~~~~~~~~~~~~~~~~~~~~~~~

The bucket index is a 24-bit H3 hash of the key, as in *A High Throughput
Parallel Hash Table Accelerator on HBM-enabled FPGAs*, Section III-C. Row
``k`` of the 64 x 24 hash matrix is selected by key bit ``k``, and the index
is the XOR of the selected rows::

    index = XOR over k in 0..63 of (key[k] ? MATRIX[k] : 0)

For example, with ``MATRIX[k] = k + 1`` and ``key = 0x5``, the index is
``1 XOR 3 = 0x000002``.

The bucket's address is ``(BASE + index * 64) mod 2^32`` in every replica.
The engine that owns the bucket is ``index[1:0]``.

Bucket and slot
~~~~~~~~~~~~~~~

A bucket is 64 bytes and holds four 128-bit slots. Slot ``s`` occupies bits
``128*s + 127`` down to ``128*s`` of the AXI data word, and is laid out as
``{tag[7:0], value[55:0], key[63:0]}``. A slot's tag byte marks it as used.
A slot is empty when its tag is 0x00. An INSERT writes 0x01 into the tag of a
new slot, and other non-zero values are also read as used. Before traffic
the host writes every bucket of every replica, the same in all four. Slots
that the host preloads may carry any non-zero tag, and every other slot is
written as zero.

Operations on a bucket
~~~~~~~~~~~~~~~~~~~~~~

A slot matches when it is used and its key equals the query's key. Where
several slots match, the lowest-numbered one counts.

- SEARCH returns the value of the matching slot, or MISS.
- INSERT with a matching slot replaces that slot's value and keeps its tag.
  An INSERT of the value already stored returns OK, changes nothing and
  writes nothing. Without a matching slot INSERT writes the key and value
  into the lowest-numbered empty slot, or returns FULL with no write when
  there is none.
- DELETE with a matching slot writes the whole slot to zero and returns the
  old value. Otherwise it returns MISS with no write.

An INSERT or DELETE that changes the bucket writes it into all four
replicas before its result leaves. One that returns MISS, FULL or ERROR
writes nothing.

Ordering and visibility
-----------------------

Searches are answered from the replica of the engine that took them. An
INSERT or DELETE (an update) is carried to the bucket's owner, which reads
the bucket from its own replica, modifies it and writes it into all four
replicas. The update's result leaves from the engine that took the query,
after all four writes have been acknowledged.

The outcome wherever requests meet on one bucket is as follows.

============================================  =========================================================
Case                                          Outcome
============================================  =========================================================
Two updates of one bucket                      The owner applies them one at a time, in the order in which
                                               they reach it. Each sees the bucket as the earlier left it.
                                               Between engines the order is free, and from one engine it
                                               is the order in which the engine took them.
A search issued after an update's result       Sees the updated bucket, on every engine.
A search issued before an update's result      Sees either the old or the new bucket.
A search and an update of one key together     The search sees the bucket before or after the update.
INSERT into a full bucket                      FULL, unless the key is already in the bucket, which is
                                               then updated.
Results of one engine                          Order is free. A search result can pass an older update's.
Configuration write during traffic             Queries taken at a ``clk_core`` edge after the one at
                                               which ``cfg_ack`` rises use the new value on every
                                               engine. Queries taken earlier may use either.
============================================  =========================================================

Changing a hash matrix row or ``BASE`` while the table holds keys makes
those keys unreachable. The block does not prevent it.

Every update reads and writes its bucket at one ``BASE``. A write to
``BASE`` therefore holds new updates back from their owners, waits until
every update already at an owner has sent its result to the engine that
took it, and only then changes ``BASE`` and raises ``cfg_ack``. Searches go
on meanwhile, and updates wait in their engines' update queues, so the host
must keep taking results while it waits for ``cfg_ack``. The wait is about
one update's time in flight (see `Throughput and the update rate`_).

Throughput and the update rate
------------------------------

Each engine issues at most one bucket read every two core cycles, which is
one read per ``clk_mem`` cycle on its channel. With searches only and the
memory answering at full rate, each engine sustains that rate.

Each owner holds at most 16 updates in flight. An update stays in flight
from its arrival at the owner until all four replicas have acknowledged its
write, which is a bucket read plus the slowest replica's write, about
700 core cycles at 300 ns of memory latency. One owner therefore completes
at most 16 updates in about 700 core cycles, and the block at most about
0.09 updates per core cycle. Above that rate updates wait in the update
queue of the engine that took them. A waiting update does not hold back the
searches taken after it. When that queue is full, the next update holds
``qry<e>_ready`` at 0 until there is room.

A stall of one channel's writes (``wready`` low) stops the updates of every
owner, because every update writes all four replicas. Searches continue
until the stalled channel's remote-update queue and then the owners' compare
stages fill. Once the channel recovers, every query gets exactly one result.

Errors
------

- A read answered with ``rresp[1]`` set makes a SEARCH return ERROR. An
  update whose read fails returns ERROR and writes nothing.
- A write answered with ``bresp[1]`` set makes the update's result ERROR and
  sets ``STATUS.STALE[e]`` for that replica. The other replicas keep the new
  bucket until the next update of that bucket that writes. That update starts
  from the owner's copy, so when the owner's own write failed it writes the
  owner's old bucket back into all four replicas.
- A reserved op returns ERROR after one bucket read on its own engine's
  channel.

Registers
---------

=========  =================  ======  ===============================================
Address    Name               Access  Content
=========  =================  ======  ===============================================
0x0000     ID                 RO      0x48540001
0x0004     STATUS             RW1C    Sticky flags, written 1 to clear
0x0008     BASE               RW      AXI address of bucket 0, bits 5:0 read as 0
0x0100     MATRIX[0]          WO      Hash matrix row 0, bits 23:0
...        ...                ...     ...
0x01FC     MATRIX[63]         WO      Hash matrix row 63, bits 23:0
=========  =================  ======  ===============================================

======  ==============  ==========================================================
Bit     STATUS field    Set when
======  ==============  ==========================================================
0       CORE_RESET      ``rst_core_n`` has been asserted. Updates in flight were
                        lost, so the replicas may differ.
1       MEM_RESET       ``rst_mem_n`` has been asserted.
7:4     STALE[3:0]      Replica ``e`` missed a write, through a write error on
                        channel ``e`` or a memory reset.
31:8,   (none)          Read as 0
3:2
======  ==============  ==========================================================

Each bit is set within eight core cycles of its event (a reset pin falling,
or the B response with the error), unless a core reset begins in those
cycles, which can lose a write error. An event in a ``clk_cfg`` cycle of a
write of 1 to its bit leaves the bit set. While a reset is asserted, and for
up to three ``clk_cfg`` cycles after its pin rises, a write of 1 to its bits
may leave them set.

``MATRIX`` rows are write-only and read as zero. ``BASE`` and ``MATRIX`` have
no reset value. They keep their contents through every reset and are
undefined at power-up, so the host writes them before the first query.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
clock domain. From the moment a reset is asserted, the ports that it serves
neither offer nor accept a transfer: ``rst_core_n`` holds ``qry<e>_ready``
and ``res<e>_valid`` at 0, ``rst_mem_n`` holds ``arvalid``, ``rready``,
``awvalid``, ``wvalid`` and ``bready`` at 0, and ``rst_cfg_n`` holds
``cfg_ack`` at 0. This holds even before the divided clocks run.

A reset must be held for at least eight cycles of its own clock. At power-up
the resets of ``clk_mem`` and ``clk_cfg`` are held until eight cycles of
their clock after ``div_sync``, since those clocks only start then.

``div_sync`` is pulsed by the chip for one ``clk_core`` cycle while the
resets are held. If ``div_sync`` is 1 at ``clk_core`` rising edge ``n``,
``clk_mem`` and ``clk_cfg`` both rise at edge ``n + 2``. From then
``clk_mem`` rises at every second and ``clk_cfg`` at every fourth
``clk_core`` edge. Before the first ``div_sync`` the divided clocks may be
stopped or may run at any phase, since the phase registers have no reset,
but they never carry a shortened pulse and every port on them is held idle
by its reset. A later pulse at the same phase changes nothing, and one at
another phase must not be given during traffic.

What a reset of one domain alone does:

============  =====================================================================
Reset alone   Effect
============  =====================================================================
rst_core_n    Queries, results and updates in flight inside the block are lost, so
              ``STATUS.CORE_RESET`` is set. The AXI side keeps counting its
              outstanding reads and writes. Reads that reached the channel before
              the reset are still issued, and their R beats are among those
              dropped. After the reset the channel drops the R beats owed to the
              lost reads and takes no new read until they are drained. It drops the
              owed B responses as they arrive while new reads and writes go out. A
              B response that comes back during the reset or is dropped after it
              sets no ``STALE`` bit. Until the owed B responses have come back, an
              update's read may meet a write of a lost update to its bucket, and
              then starts from the bucket before or after that write.
              ``qry<e>_ready`` rises within four ``clk_core`` edges after
              ``rst_core_n`` rises, and the reads of the new queries wait for the
              drain. ``BASE``, ``MATRIX`` and ``STATUS`` are kept.
rst_mem_n     The channels are reset with the memory controller. A channel holds a
              read or a write from the edge at which the engine hands it over until
              the R beat or B response for it is taken. Every read and write that a
              channel holds when ``rst_mem_n`` falls, or takes during the reset or
              in the five core cycles after ``rst_mem_n`` rises, finishes with
              ERROR, and so does the search or update that it belongs to. Reads and
              writes answered before ``rst_mem_n`` falls finish as usual.
              ``STATUS.MEM_RESET`` and every ``STATUS.STALE`` bit are set.
              ``rready`` and ``bready`` rise within three ``clk_mem`` edges after
              ``rst_mem_n`` rises. New reads wait until the reset has ended and the
              channel has answered the reads it held, one every ``clk_mem`` cycle,
              so an engine stops taking queries once its queues are full. After the
              reset traffic resumes with no further action.
rst_cfg_n     The register port returns to idle, an access in progress is dropped
              without ``cfg_ack``, and ``STATUS`` is cleared. ``BASE``, ``MATRIX``
              and traffic are not affected.
============  =====================================================================

A register access that reaches ``BASE`` or ``MATRIX`` completes once the
core reset has ended. The one exception is an access that every engine had
already applied when ``rst_core_n`` fell: it may be acknowledged at the
first ``clk_core`` edge after the fall. Every access other than one to ``BASE`` or ``MATRIX``, unmapped
addresses included, answers during a core reset.

Scan shift
----------

In scan shift ``scan_mode`` and ``scan_en`` are 1 and every scan register is
clocked by ``clk_scan``. The sixteen chains run from ``scan_in[i]`` to
``scan_out[i]``. Chain ``i`` passes through engine ``i / 4`` and a share of
the top's registers. ``clk_core`` must keep running during scan shift, so the
divider phase survives it. After ``scan_mode`` returns to 0 the divided clocks
resume at the phase that ``div_sync`` set, with no shortened pulse.
