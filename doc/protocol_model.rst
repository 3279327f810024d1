Owner update protocol models
============================

Every INSERT and DELETE is carried to the bucket's owner engine, which reads
the bucket from its own replica, modifies it, broadcasts it to the four
remote-update queues and answers the origin only after all four replicas have
acknowledged the write. The owner's in-flight table keeps one update of a
bucket in its read-modify-write at a time, because AXI does not order a read
behind a write. Two Murphi models check this protocol ahead of the RTL of
``hte_owner``. They live in ``model/`` and are run by ``model/run_models.sh``,
which needs rumur and gcc (the Debian package ``rumur`` provides the first).

.. code-block:: sh

   model/run_models.sh

The script translates each model with rumur, compiles the verifier with
``gcc -O2 -mcx16`` and runs it with two threads (one for the broken
variants, so that their traces are the shortest). It works in the folder
named by ``MODEL_BUILD_DIR``, or else in a new temporary folder, where the
logs with the counterexample traces stay, and it writes nothing into
``model/``. It sets the variant constants on a copy of the model, checks
that every correct model reports no error and that every broken variant
reports its own error, and exits with 1 otherwise. A time-out (280 s for
one run) or a missing tool is a failure.

Message model
-------------

``update_messages.m`` follows single messages between the origins, the
owner's table and compare stage, the owner's read channel, the four
remote-update queues and their replicas, and a search on any engine. A bucket
is a version number, and every update that changes it adds one. Reads of the
owner's replica return in order among themselves but take the replica's
contents at the moment they return, so a read may pass a write that is still
in a queue. Read and write error responses are chosen freely. A message that
reaches a state that does not expect it (read data, an acknowledgement or a
result) is an error.

The model checks the following.

=================  ============================================================
Property           Check
=================  ============================================================
Ownership          At most one update of a bucket between its read and its
                   release (invariant).
Data               Each update reads the bucket as the previous update of that
                   bucket left it, in the order of arrival at the owner. At
                   release every replica holds the bucket that the update
                   wrote. Each replica receives the writes of a bucket in order.
Order              A search issued on any engine after an update's result has
                   reached its origin sees that update's bucket or a later one.
Deadlock           Every state that still has work has a next step (rumur's
                   ``stuck`` mode, with an idle rule once every update is done).
Wake-up links      A waiting entry is linked to the live entry that holds the
                   previous update of its bucket (invariant).
=================  ============================================================

Sizes: two origins, one owner, two buckets, two table entries, four replicas
(the owner's own and three others), remote-update queues of depth 2, two
updates from each origin and one search. Origins, buckets and the three
other replicas are symmetric, so rumur's symmetry reduction folds their
permutations.

It leaves out the crossbar's arbitration and two-beat timing (an update
reaches the owner's input register in one step), the cycle timing of the
table (that is the pipeline model's job), the travel time of an
acknowledgement (the write completes and its acknowledgement reaches the
owner in one step), the slot contents of a bucket, and every reset. Once a
write of a bucket has failed, its data and order are no longer checked,
because the replicas are then allowed to differ. The protocol must still
finish without deadlock or unexpected message.

Pipeline model
--------------

``owner_pipeline.m`` is the owner update unit register by register. One
firing of the rule ``core cycle`` is one core cycle, and its parameters are
the inputs of that cycle: a first beat arriving at the input register, the
read port taking the offered read, the compare stage finishing the oldest
read (with or without a broadcast) and the crossbar granting a result. The
model holds the input register (two requests), the in-flight table (state,
index, waiting-behind link, youngest flag, acknowledgement count), the
result queue, the reads in AXI order, the broadcasts in order and the
position of each acknowledgement lane. Within a cycle every decision is made
on the registered state, as the RTL will make it.

=================  ============================================================
Step in a cycle    Behaviour in the model
=================  ============================================================
Release            The lowest-numbered finished entry is released. It leaves
                   the set of live entries, its number is queued for the
                   result, and the entry waiting behind it starts its read
                   request in the same cycle.
Allocation         The request in the input register takes the lowest free
                   entry, including one whose result leaves in this cycle. It
                   is compared with the entries that stay live after this
                   cycle's release, and waits behind the youngest one of its
                   index, or requests its read.
Read request       The lowest-numbered requesting entry is offered to the read
                   port and becomes reading if it is taken. An entry allocated
                   or woken in a cycle is offered from the next cycle.
Compare done       Without a broadcast the entry is finished. With one it
                   starts counting acknowledgements.
Acknowledgements   Each lane acknowledges the broadcasts in order. The fourth
                   acknowledgement makes the entry finished, so it is released
                   in a later cycle.
Result             A grant sends the oldest queued result and frees its entry.
=================  ============================================================

The table acts on an acknowledgement only in the cycle after it arrives, so
the model takes acknowledgements between two cycle firings rather than as an
input of the cycle. This also allows an acknowledgement in the cycle of its
own done and two on one lane in a cycle, which the RTL never sees, and cuts
the cycle rule's input combinations from 576 to 36.

The model checks that no two live entries of one index are both past waiting,
that same-index updates are read in their order of arrival, that every waiter
is linked to the live entry holding the previous update of its index, that
each live index has exactly one youngest entry, that the result queue never
overflows, that done and every acknowledgement find their entry in the
expected state, and that no state is a deadlock (rumur's ``stuttering``
mode). Cover points confirm that the following are reached: a release and a
same-index arrival in one cycle (about 56,000 times), an arrival behind an
entry woken in the same cycle, an entry freed and allocated in one cycle, a
request waiting for a free entry, and two entries finished together.

Sizes: three entries, two indices, four acknowledgement lanes, an input
register of two requests and a result queue of three. After eight updates
have arrived and all have left, the model starts again from reset.

It leaves out data (the message model checks it), error responses (a failed
read behaves as a done without a broadcast), the read port's ``clk_mem``
phase (the read port may take or refuse in any cycle), the compare stage's
latency, the two beats of a result, and the exact timing of
``xreq_in_ready`` (the input register takes a first beat whenever it has
room, at most one every two cycles). Because arrivals are bounded, starvation
under endless traffic is not checked.

Findings
--------

Release and arrival in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case of design review finding R4. With ``COMPARE_RELEASED``
set, a new update is compared with every live entry, including the one
released in the same cycle. The shortest trace
needs two updates of index 0 (A and C) and ends in a deadlock.

=====  ==================================================  ===============================================
Cycle  Inputs                                              Table after the cycle
=====  ==================================================  ===============================================
0      first beat of A                                     A in the input register
1                                                          A in entry 0, requesting its read
2      read port takes A                                   entry 0 reading
3      compare stage finishes A without a write,           entry 0 finished, C in the input register
       first beat of C
4                                                          entry 0 released and its result queued, C in
                                                           entry 1 waiting behind entry 0
5      crossbar grants A's result                          entry 0 free, C still waiting behind entry 0
=====  ==================================================  ===============================================

From cycle 5 on, no input changes the state. The same happens when A is
released after its fourth acknowledgement, since the release path is the
same. With more traffic the stale link does further harm: once entry 0 is
allocated again, its next release wakes C as well as its own waiter, so C can
read while another update of its bucket is live. The rule that the new
update is compared only with entries that stay live removes both, and the
correct model passes with the case reached about 56,000 times.

Result queue
~~~~~~~~~~~~

With ``FREE_AT_RELEASE`` set, an entry is freed at its release and its
result is copied into a result queue as deep as the table. While the
crossbar gives no grant (the origin's result port is stalled by the host),
freed entries are allocated again and their results pile up. Four updates
that finish without a write overflow a queue of three in eleven cycles. A
16-deep queue overflows the same way, so "the result queue holds up to 16
results, so release never waits for the crossbar" does not hold. The correct
model keeps an entry allocated, but no longer live, until its result has
left, and the result queue holds entry numbers only. The result record then
stays in the entry where the compare stage stored it, which also saves a
second copy of 16 results.

Other broken variants
~~~~~~~~~~~~~~~~~~~~~

=======================  ====================================================  ========================================
Variant                  Change                                                Error found
=======================  ====================================================  ========================================
``EARLY_RESULT``         The result leaves at the owner's own acknowledgement  A search on another engine, issued after
                                                                               the result, reads the old bucket (seven
                                                                               steps, one update).
``EARLY_WAKE``           The waiter reads when the broadcast leaves            Two updates of one bucket are in their
                                                                               read-modify-write at once.
``NO_WAKE_ON_ERROR``     An update whose read failed is released without       The waiter is linked to a released
                         waking its waiter                                     entry. With that check off, four updates
                                                                               of one bucket deadlock with the table
                                                                               full of waiters.
``SPLIT_DONE``           The table learns of the broadcast by a message that   The owner's own acknowledgement arrives
                         can be overtaken                                      while the entry is not yet counting.
=======================  ====================================================  ========================================

Decisions
---------

The models had to settle these points, which the RTL must follow.

1. A waiter behind an update that failed (read error, write error) or that
   wrote nothing (MISS, FULL) is woken at that update's release like any
   other. It reads the bucket as it stands.
2. The table starts counting an update's acknowledgements no later than the
   cycle in which its broadcast's first beat is granted, so an
   acknowledgement never finds its entry still reading. The compare stage
   raises ``done_valid`` in that cycle at the latest. A replica write and its
   acknowledgement take many cycles, so this costs nothing.
3. At most one entry is released in a cycle, the lowest-numbered finished
   one. Several entries can finish in one cycle (the last acknowledgement on
   each lane and a done without a write), and the others are released in the
   following cycles.
4. An entry stays allocated until its result's last beat is granted. From
   its release it is no longer live, so no new update is compared with it or
   waits behind it.
5. The youngest entry of an index is marked by a flag, set when the entry is
   allocated and cleared when a newer entry links behind it.
6. A waiter is woken by the release of the entry it is linked to, taken from
   that cycle's release, and never by looking at the state of the linked
   entry, which may have been allocated again.
7. A write error leaves the replicas different. A later update of that
   bucket reads the owner's replica, so if the owner's own write failed, it
   starts from the old bucket and writes that into all four replicas.

Runs
----

Figures from ``MODEL_BUILD_DIR=/var/cache/godwit-hte/model model/run_models.sh``
with rumur 2025.02.02 and two threads. A time is that of the verifier run
alone, without translating and compiling (about 13 s for the message model).
The whole script took 2 min 36 s.

=======================================  ===========  ============  ======  ======================================
Run                                      States       Rules fired   Time    Result
=======================================  ===========  ============  ======  ======================================
messages                                 2,059,106    10,303,251    43 s    no error
messages_early_result                    301          645           0 s     search saw an older bucket
messages_early_wake                      70           110           0 s     ownership invariant
messages_no_wake_on_error                71           115           0 s     wake-up link invariant
messages_no_wake_on_error_deadlock       2,270        7,000         0 s     deadlock
messages_split_done                      58           84            0 s     unexpected acknowledgement
pipeline                                 389,333      2,098,504     17 s    no error
pipeline_compare_released                47           66            0 s     wake-up link invariant
pipeline_compare_released_deadlock       122          292           0 s     deadlock
pipeline_free_at_release                 19,260       72,523        1 s     result queue overflow
=======================================  ===========  ============  ======  ======================================

Cases for the testbench
-----------------------

Each counterexample above is a directed case of the top-level testbench,
placed in the run of the verification document named in the table. The
memory models must be able to delay any response, answer a read with the
store as it stands before an unanswered write, and inject SLVERR on R and B.
Without contention an update reaches the owner's input register three cycles
after its query is accepted, which lets a case place an arrival on a chosen
cycle.

=================================  ============  ============================================  ================================================
Case                               Run           Stimulus                                      Expected outcome
=================================  ============  ============================================  ================================================
``owner_release_meets_arrival``    visibility    Update A of bucket I, then update C of        C's result arrives and C sees the bucket that A
                                                 bucket I from another engine, its arrival     left. The owner keeps taking updates, no two
                                                 swept over the eight cycles around A's        updates of one bucket read at once, and the
                                                 release. Once with A a DELETE of a missing    watchdog does not fire.
                                                 key (released at done), once with A an
                                                 INSERT whose last B response the testbench
                                                 places. Then updates of other buckets of
                                                 the same owner, so that A's entry is used
                                                 again.
``owner_result_backlog``           update_heavy  ``res0_ready`` held at 0 while engine 0       Every query gets exactly one result once
                                                 sends 40 updates of different buckets owned   ``res0_ready`` returns to 1, none lost or
                                                 by engine 1, with engine 2 sending updates    doubled. The owner stops taking updates while
                                                 to engine 1 as well.                          its entries hold unsent results, and resumes
                                                                                               afterwards.
``update_result_then_search``      visibility    INSERT of key K on engine 0 (owner engine     The result comes after the last B. SEARCH K
                                                 1), with the B response of channel 3 held     returns OK with the new value on every engine.
                                                 for 2 us, then SEARCH K on all four engines
                                                 in the cycle after the result is taken.
``update_behind_update``           mixed         Two INSERTs of different keys into one        Both keys are in the bucket on all four
                                                 bucket, from two engines back to back, with   replicas, and a SEARCH of each on every engine
                                                 the owner channel's B held for 1 us.          returns OK.
``update_behind_failed_update``    axi_errors    Four updates of one bucket, the first one's   The first returns ERROR and the other three
                                                 read answered with SLVERR. Repeated with the  complete with OK in order. After the B error
                                                 first one's write answered with SLVERR on     ``STATUS.STALE`` is set for channel 2. Nothing
                                                 channel 2.                                    hangs.
``update_fast_acknowledgement``    mixed         A stream of INSERTs with the memory models    Every result is OK, and an assertion in the
                                                 set to their shortest latency, so that B      owner that an acknowledgement never meets an
                                                 follows the write in the next ``clk_mem``     entry that is not counting acknowledgements
                                                 cycle.                                        holds.
=================================  ============  ============================================  ================================================
