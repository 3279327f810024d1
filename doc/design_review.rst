Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. A second review of the plan
added cases S1 to S4, and a review of the top's floorplan without the AXI band (run t20) added
T1 to T10. Run t21 kept the AXI band, so T4 to T6 and T10 concern a
floorplan that was built and then left. A review of the crossbar's two bus
registers and the top's outline at its goal (runs t22 and after), by a
reviewer with no part in the change, added U1 to U8. A review of the
clock gates on the channels' write banks (runs t30 and after), again by a
reviewer with no part in the change, added V1 to V10. Each row gives the failing case, its severity, the fix
now in the specification (or the reason for none) and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``)
unless another script is named. Rows covered by a layout run name that
run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pending-FIFO write came one core cycle before the AR edge, so an
       update that reached the read port on the wrong phase put ``arvalid`` on
       the pin 9 cycles after acceptance.
     - serious
     - The read-port register loads at the end of a core cycle that does not
       end on a ``clk_mem`` edge. The following ``clk_mem`` edge loads the AR
       register and writes the pending-request FIFO together. A search takes
       3 or 4 core edges and an update at most 8.
     - ``latency``: an assertion on every query kind at both ``clk_mem``
       phases
   * - R2
     - 16 in-flight entries allow about 0.09 updates per core cycle for the
       block. At a higher update share the tables fill and an in-order
       dispatch held every search behind the waiting update.
     - serious
     - An update queue at dispatch lets searches pass a waiting update. The
       interface document states the update-rate bound, and the sustained
       workload keeps its update share within it.
     - ``workload`` (``read_interval_cycles``) and ``update_heavy``
   * - R3
     - The owner answered before the other replicas had the new bucket, so a
       search issued after the result missed the new key on another engine.
     - serious
     - Every remote-update queue returns its write acknowledgement to the
       owner, which releases the entry and sends the result after all four.
     - ``visibility``: every search issued after an update's result, on any
       engine, sees the new bucket
   * - R4
     - The release of entry A (index I) and the arrival of update C (index I)
       in one cycle chained C behind A, which was gone, so C was never woken.
     - serious
     - A new update is compared only with entries that stay live after this
       cycle's release.
     - Protocol model of the owner pipeline (counterexample with the
       comparison against all entries), and ``visibility``, which streams
       updates of one bucket from all four engines
   * - R5
     - A write stall on one channel fills its remote-update queue, then every
       owner's compare stage stops at its next update, and all searches stop.
     - moderate
     - None to the structure. The remote-update queue covers short stalls,
       and the interface document states the coupling.
     - ``write_stall``: ``wready`` low for 1 us on one channel in mid-traffic
   * - R6
     - About 170 reads were in flight at a core reset. Their R beats were
       paired with new requests, an update wrote a stale bucket into all
       replicas, and the response FIFO overflowed.
     - serious
     - Outstanding-read and -write counters on the ``clk_mem`` side survive a
       core reset. The channel drops exactly that many stale beats and gives
       no read credits until drained. ``STATUS.CORE_RESET`` reports that the
       replicas may differ.
     - ``core_reset``, with a query in the first cycle after the reset ends
   * - R7
     - A memory reset alone either broke the pairing of AW and W or left
       contexts and in-flight entries waiting forever.
     - serious
     - ``rst_mem_n`` is the channels' AXI reset. The core side flushes every
       waiting read and write with an error, which releases the entries, and
       sets the stale flags.
     - ``mem_reset``, with an access in the first cycle after the reset ends
   * - R8
     - Handshakes were live or unknown as a reset began, and the dividers
       might never start.
     - serious
     - Every handshake output is gated by the asynchronously asserted reset
       of its domain. The phase counter is loaded only by ``div_sync`` and no
       domain's reset clears it.
     - Four-state clocks test (``tests/clocks``) and ``core_reset``,
       ``mem_reset``, ``cfg_reset`` with a transfer offered as each reset
       asserts
   * - R9
     - The phase counter was on a scan chain, so leaving shift lost the
       ``div_sync`` phase, and a plain root mux produced a 44 ps pulse.
     - serious
     - The phase counter, start flag and gate enables run on ``clk_core``
       ahead of the glitch-free scan clock switch and stay off the chains.
     - Four-state clocks test: entry to and exit from shift, both divided
       clocks rise on the selected edge with no runt pulse; ``scan_shift``,
       which checks the phase from the ports after shift
   * - R10
     - AXI error responses had no path. A failed read was modified and
       written into three good replicas, and a failed write was never
       reported.
     - serious
     - A read error reaches the compare stage with its bucket. A search
       returns ERROR and an update writes nothing. A write error makes the
       result ERROR and sets ``STATUS.STALE`` for that replica.
     - ``axi_errors``
   * - R11
     - Full-width crossbar links needed about 1,790 horizontal wires at the
       middle cut, more than the north band could hold.
     - serious
     - Update requests and results cross in two beats, index first, which
       leaves about 1,270 wires.
     - Floorplan document's cut count, and global-route congestion of the
       top
   * - R12
     - The outline was narrower than its own engine row.
     - serious
     - The outline is derived from the bands and the 52% rule from the first
       synthesis counts.
     - Floorplan check script in CI on the placed top
   * - R13
     - Hold repair at 2,848 SRAM inputs was not budgeted, up to 14,000 cells.
     - moderate
     - SRAM clock pins may run up to 60 ps early, within the 80 ps crossing
       limit, and the remaining hold cells are budgeted in the top's area.
     - Run t12, whose layout t14 signed off. The final top holds 27,479
       hold buffers for both modes and every endpoint, 20,223 after the
       clock stage and 7,256 more from routing, against the 14,000 that this
       row feared at the SRAM inputs alone. All
       the top's own cells, these included, take 12,757 um2 (sign-off's
       cell area, t14) in a core of 155,806 um2 whose size the engines and
       the bands set. The SRAMs' worst hold slack at FF in the flow is
       +14.8 ps. Flat timing (``make check-flat``) measured a crossing skew
       of 37.6 ps between ``clk_core`` and ``clk_mem`` over 51,638 register
       pairs, and 16.8 ps with ``clk_cfg``, against 80 ps. Sign-off's hold
       WNS at FF is +10.1 ps (t14).
   * - S1
     - An RRESP error had no storage between the AXI port and the compare
       stage, because both FIFO words are full.
     - serious
     - A 256 x 1 register array in each channel holds the error bit, written
       and read with the response FIFO's pointers.
     - ``axi_errors``
   * - S2
     - After a core reset alone the hash matrix could be cleared, and a matrix
       write during the core reset could be acknowledged and lost.
     - serious
     - ``MATRIX`` and ``BASE`` have no reset and are kept through every
       reset. An access to them is not acknowledged while the core reset
       holds.
     - ``core_reset`` (stored keys are still found after the reset) and
       ``cfg_reset``
   * - S3
     - Leaving scan shift, the divider gates' test enable fell while the
       switch still passed ``clk_scan``, so enables changing on ``clk_core``
       edges could cut a runt pulse.
     - serious
     - The gates' test enable follows the switch's synchronized selects and
       changes only while the switch has both clocks stopped.
     - Four-state clocks test, exit from shift, and ``scan_shift``
   * - S4
     - The top's drop analysis seemed to leave out the four engines' current.
     - moderate
     - None needed. The sign-off command adds each hardened block's own
       workload power at its instances in the top's drop analysis, and the
       limit is shared as 1% in the engine and 2% in the top.
     - Run t14. With the engine's own sign-off report in place, each
       engine counts with its run's 29.3 mW, and the drop is 1.08% on VDD
       and 1.25% on VSS against 2%. The first run of t14, which met no
       engine report, read 0.84%, so the engines count only when their
       report is present.
   * - T1
     - The crossbar band is sized to the cut's 1,508 wires with 2 tracks to
       spare (621 over the engines and 889 in the band), while the placed top
       of run 1 had 1,673 nets across that cut.
     - serious
     - None to the band. A net crosses the cut once only if its route does,
       and the band's size is judged by global routing, which the floorplan
       document now says in place of the repeated-segment argument.
     - Runs t14, t20 and t21, whose global routes of this band converged
       with no edge short of tracks.
   * - T2
     - Each destination switch must tell each source across the cut whether
       it won, so the requests and results need 8 grant wires each, not 4:
       1,516 wires against the 1,510 tracks counted.
     - moderate
     - The floorplan document gives the recount. The script still sizes the
       band from 1,508 wires, and the band keeps its 34.83 um for the reason
       of T1.
     - Runs t20 and t21, global route.
   * - T3
     - The configuration bus to engines 2 and 3, the scan chains out and
       back, ``scan_en``, the resets, ``mem_phase`` and the clock trunks
       also cross the cut, about 50 wires that no band is sized for.
     - moderate
     - They are left to the router, which can take them over the SRAMs on
       M6 and up the channels between engines. The raw core reset has its
       own fixed chain on M6 and M7.
     - Run t21's global route and sign-off's routing check.
   * - T4
     - AXI pins on every M7 track sit 0.032 um apart at the die edge, inside
       M7's end-of-line keep-out of 0.03225 um to the side.
     - moderate
     - None. The router found no violation at these pins in run t20, whose
       layout was not kept; the final top places its AXI pins on every
       second track.
     - Run t20 (router), and t21, which does not have the case.
   * - T5
     - Pins are shared among a group's free columns by width, so the response
       channel gets 228 pins while the R data bus alone has 516, and 288 R
       wires still cross an SRAM on M6.
     - minor
     - None. M6 over the SRAMs has about 1,180 free tracks, and t20's global
       route converged. The final top keeps the AXI band and its pins under
       the whole column.
     - Run t20's global route.
   * - T6
     - The free-column rule is undefined west of engine 0 and east of engine
       3, and the pins of group 3's east column run to 2.16 um from the die
       corner.
     - minor
     - None needed for the final top, which keeps the AXI band. In t20 the
       end columns ran to the die edge and the placer kept 2 um from each
       corner; a group has 1,462 slots even without its outer interval,
       against 1,102 pins.
     - ``check_floorplan.py``: pins by edge and layer (t20, t21).
   * - T7
     - The utilization at the goal's outline with taps is 52.3%, not 52.2%,
       and the document still counted the removed AXI band among the bands
       that do not fit.
     - minor
     - Text corrected: the crossbar band, the 5.4 um channel and the AXI band
       need 56.43 um where 52% leaves 24.88 um.
     - Floorplan document, Utilization.
   * - T8
     - Reserving half of the engine's M6 instead of a third, with a 2.16 um
       channel, would give a 23.49 um crossbar band and 141,703 um2, 0.3%
       over the goal.
     - minor
     - Not taken: it halves the engine's own M6 and closes the engine again,
       and it still misses the goal. The pending row names it.
     - ``signoff/pending``.
   * - T9
     - The M5 straps take about 10% of M5 outside the engines, with the
       SRAMs' own pairs, not 6%.
     - minor
     - Text corrected in the floorplan document.
     - Floorplan document, Power grid.
   * - T10
     - The IR table predates the move of the AXI registers into the SRAM
       band, whose channels were the worst places.
     - minor
     - Sign-off measures the drop on the final layout, with each engine at
       its own run's power.
     - Run t21's sign-off (``ir``).
   * - U1
     - With a bus register on each side ORed together, two buckets granted
       at once, or the beats of one bucket split across the sides, would
       mix on the bus.
     - none
     - The arbiter's grant is one-hot and held for both beats, and the side
       without the grant loads zeros, so the OR carries only the granted
       beat. An assertion now checks that one side at most is granted; it
       fired on a copy of the crossbar that granted two sources at once.
     - ``update_heavy``, ``visibility``, ``mixed``; assertions
       ``one_bucket_granted`` and ``granted_bucket_shown``.
   * - U2
     - The ready rule (room for two more whole transfers) might have leaned
       on the single bus register.
     - none
     - The depth from grant to the queue's count is unchanged: grant in
       cycle t + 1, ``bc_in_valid`` in t + 2, ``ready`` counts the bucket
       in t + 3.
     - ``update_heavy``, ``write_stall``.
   * - U3
     - The microarchitecture document said that a scan shift clears the
       bus, but ``bc_in_valid`` is itself shifted. No test shifts in the
       middle of a broadcast, because ``scan_shift`` lets the traffic drain
       first.
     - minor
     - Text corrected: the core reset after a shift clears the bus. The
       engines still take the shifted bucket before that reset. The
       memory reset held through scan mode keeps it off the AXI ports, and
       the core reset clears it from the remote-update queues.
     - Bench ``scan_broadcast`` (``tests/scan_broadcast/run.sh``, ``make
       scan-broadcast``): eight shifts in two runs, each begun with a
       bucket in a bus register, four on each side, then every result,
       read and write after the resets checked. It fails on remote-update
       queues that keep their complete bits through the core reset
       (``make scan-broadcast-fails``).
   * - U4
     - The second bus register might change the latency from key to AR,
       the read interval or the update rate.
     - none
     - The broadcast follows the owner's AR register, keeps one register
       stage and carries one bucket every two core cycles.
     - ``latency``, ``workload`` (read interval 2.00).
   * - U5
     - At the outline goal of 141,300 um2 the top's cells with their taps
       are 52.33% of the core outside the engines, over the 52% limit.
     - serious
     - No layout change can meet both: the top needs 141,900 um2 for 52%,
       and the second bus register adds 287 flops. The outline goal binds,
       and the utilization stays in the pending list with its figure.
     - ``check_floorplan.py`` (fails on this item alone); ``signoff/pending``.
   * - U6
     - The SRAM pairs of group 0 stood 12.961 um apart, 1 nm over the
       12.96 um channel, because the placer moves a macro to its grid.
     - moderate
     - The east SRAM of each pair is asked for a channel 10 nm narrower.
     - ``check_floorplan.py``: macro orientation SRAMs (run t23).
   * - U7
     - Nothing kept each bus register on its own side of the middle. They
       spread over 180 um across it, and 142 of their nets crossed it
       (run t22), where the band's wires were already short.
     - moderate
     - Both registers are placed by script just west and east of the middle,
       beside the acknowledgement registers.
     - Runs t23 and after: global route by band.
   * - U8
     - The write-acknowledgement registers, now fixed at the middle of the
       row, might still be too far from the end engines.
     - none
     - No leg is longer than half the row, against the full row of t20.
     - Sign-off setup, ``func``, SS.
   * - V1
     - The AW and W gate's enable mixes ``clk_core`` and ``clk_mem`` state,
       and its latch might hold a value other than the one that the old
       multiplexer saw at the same ``clk_mem`` edge.
     - none
     - The latch is open while ``clk_mem`` is low and closes at its rising
       edge. Changes launched between ``clk_mem`` edges settle within one
       core cycle, as ``take_now`` already assumes. Changes launched at the
       edge arrive after the latch has closed. The gate therefore holds what
       the old register input saw at each edge.
     - ``write_stall``, ``mem_reset``, ``workload``; sign-off setup, ``func``.
   * - V2
     - The first beat after a reset or after leaving shift might meet a
       latch that holds a stale enable, or let an extra edge through.
     - none
     - No reset reaches the test enable. On leaving shift it falls while
       ``clk_tree`` and ``clk_mem`` are low and the latches are open, and on
       entering shift it rises after the core gate has closed. Only a test
       enable that arrives late could let one extra edge into a bank, whose
       content is arbitrary after shift anyway (V4).
     - ``scan_shift``, ``core_reset``, ``mem_reset``, ``cfg_reset``;
       ``make scan-broadcast``.
   * - V3
     - The gate's clock sits high in the tree, about 190 ps ahead of the
       ``clk_mem`` registers, so its enable must arrive earlier than a
       register's data would. Synthesis and placement use ideal clocks and
       do not see this.
     - minor
     - A true single-cycle path, which the constraints time as a clock
       gating check on ``clk_mem`` and sign-off judges. No exception is
       needed.
     - Sign-off setup, ``func``, SS.
   * - V4
     - The test enable now crosses the whole row from the clock switch to
       twelve gates with early clocks, a single-cycle path in ``func``.
       After the clock tree of the first placement it missed by 70 ps at
       channel 3.
     - moderate
     - A repeater chain by location carries it along the row, kept from
       repair (Specification, section Clocks and modes).
     - Runs t30 and t31; sign-off setup, ``func``, SS.
   * - V5
     - The gated banks' flops might leave the scan chains or stop shifting.
     - none
     - In shift every bank flop is a scan flop clocked through its gate's
       test enable and stitched into a chain.
     - ``tests/scan/run.sh --level hte_top`` on the placed netlist;
       ``scan_shift``.
   * - V6
     - A gated clock from a continuous assignment might race the registers
       on the parent clock in simulation.
     - none
     - A gated edge comes before any nonblocking update, and the latch is
       closed while the clock is high, so both simulators agree with the old
       design.
     - The top-level testbench (12 of 12 in Verilator).
   * - V7
     - The equivalence check proves the synthesized top equal to the new
       RTL, but nothing proved the new RTL equal to the old one.
     - minor
     - A one-off equivalence run of the old RTL against the new netlist
       ended undecided (no relation between the registers found in
       1,248 s). A lockstep bench now runs the write side beside its
       release 1.1 version on the same inputs and compares every output and
       bank.
     - ``make bank-gates`` (``tests/bank_gates``), seen to fail on a low
       gate enabled by ``wr_valid`` alone.
   * - V8
     - The test enable is unknown for the first core cycles after power-up.
     - none
     - As for the divider gates. The banks have no reset and are not read
       before they are loaded.
     - ``tests/reset_x/run.sh`` on the RTL and the netlist.
   * - V9
     - A reset asserted just before a ``clk_mem`` edge while ``take`` is 1
       can leave ``aw_valid`` and ``w_valid`` disagreeing. This predates the
       clock gates, which make the AW and W load all or nothing.
     - major
     - The same cause reached the open-write and drop counts, the core
       side's owed answers and the register port, and a disagreement there
       loses data or hangs a port. Every reset that such logic reads is a
       copy that changes only at a clock edge (Specification, section RTL
       freeze, fifth change).
     - ``make check-reset-data`` on the synthesized netlists, which fails
       on the RTL before the change.
   * - V10
     - The specification and the shift constraints named only the divider
       gates as passing ``clk_scan``.
     - minor
     - Both name the bank gates too.
     - Specification, section Clocks and modes.
