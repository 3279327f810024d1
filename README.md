Godwit-HTE
==========

Godwit-HTE is a hash-table lookup block for a SmartNIC in ASAP7 at
1.125 GHz (SS corner). Four engines each take a query stream, hash the key
with a programmable H3 hash and compare the four slots of a 64-byte bucket
read from their own HBM3E pseudo-channel, which holds a full replica of the
table. Inserts and deletes are serialized at the bucket's owner engine and
written into all four replicas. The block is hardened as an engine partition
(`hte_engine`, placed four times) and a top (`hte_top`) with the crossbar,
four AXI4 masters and 16 FIFO SRAMs.

![Routed top](doc/images/hte_top_final.png)

*The top's final layout (run t41): four engines in a row under the
crossbar band, the top's M7 straps and wires over them, and an SRAM group
under each engine, with its channel's AXI registers in the group's free
columns above their pins on the south edge. The placed top, without
wiring, is in `doc/images/hte_top_placed.png`.*

Status
------

Both levels are signed off by SIGNOFF PASS in the sign-off command's record
runs on commit 81f1925: the engine on the layout of run e10, which is
unchanged, and the top on that of run t41. These runs follow the RTL
freeze's fifth change, which gives every update one `BASE` and makes every
reset copy change only at a clock edge (specification, section RTL freeze).
The figures below come from those runs and from the own checks on the same
layouts (records t39 to t41 in `runs/`), unless a row of the table names
another run. The commits after 81f1925 change CI, the run records and the
documents only. Release 1.2 (`v1.2`, section Release) is the last release;
the release bars (`--release`) were not run on this state.

- `hte_engine`: SIGNOFF PASS in both modes (func and shift) at SS, TT and
  FF, with its outline goal met, 27 checks passed in the record run.
- `hte_top`: SIGNOFF PASS in both modes at SS, TT and FF, with its outline
  goal met (141,247 um2 against at most 141,300), 29 checks passed
  in the record run. Setup +33.1 ps at SS and hold +10.9 ps at FF in both
  modes (shift setup +77.5 ps), which keeps the margins of run t21
  (+23.0 and +9.3 ps).
- The floorplan check passes at both levels: utilization at the start of
  placement 51.89% at the engine and 51.60% at the top, against 52%.
- The fifth change's own checks fail on the RTL before it and pass on it:
  the bench of `BASE` writes during updates (`make base-switch`, an extra
  bench of the top), the netlist check of resets used as data (`make
  check-reset-data`) and the clocks bench's reset copy checks (`make
  check-clocks`). Each has its planted fault or bad case in CI.
- Check counts include `lock`, which is judged where the specification's
  locked limits stand beside the checkout and is not applicable where they
  are absent. `record` is not applicable in the run that writes
  `runs/signoff.csv`.
- What sign-off leaves out, from its notes: DRC runs on a sample of
  windows (39 of 195 for the engine, 297 of 1,485 for the top); ASAP7
  has no LVS deck, so LVS traces metal and vias to the cells' pins; the
  top is timed with the engines' Liberty views, which the project's own
  flat timing covers (below); the SRAMs' timing views are typical only, so
  paths through them are estimates, and so are power and IR drop, which
  take the SRAMs' stated power.
- Own checks on the final netlists of both levels: flat timing across the
  levels in both modes at SS and FF, skew, insertion delay and crossing
  skew (`make check-flat`, 30 of 30), scan shift through all 16 chains, the
  four-state reset check and the SLVT share (`make check-final`), the
  floorplan check and the reset data check pass. `make handoff` builds every
  hand-off view of both levels from the final databases and passes every
  read-back: the layout checks (15 of 15 at each level) and the timing
  checks (51 of 51 at the engine, 54 of 54 at the top, on t41).
- Open: nothing. The pending list (`signoff/pending`) is empty.
- Weaknesses:
  - A `BASE` write is acknowledged only once every update at an owner has
    sent its result, so the host must keep taking results while it waits
    for `cfg_ack`, which took up to 736 cycles in the bench.
  - The reset data check excepts one register by name: the clock switch's
    scan gate, whose enable the core reset clears at once by design, so
    that a stopped `clk_scan` cannot keep the core clock off. It matters
    only if `rst_core_n` falls while `scan_mode` is 1, which the integration
    notes rule out (verification plan, section Resets used as data).
  - The top's global route ends 1,254 tracks over (none short), nearly all
    in the two columns of the bus registers in the crossbar band; the
    router closes it with no violation (runs t40, t41).
  - The engine's setup margin at sign-off is +4.6 ps, at the input
    `bc_out_grant` into `u_bucket_modify.bc_data_q[175]`. Its crossbar
    output ports read +28.4 ps (run e10).
  - The `clk_core` skew is 90.8 ps of 100 at SS, bounded by the memory
    reset copy's last stage, which the flow clocks two tree stages early
    (runs t34, t35), and by channel 3's pending-request SRAM. The crossing
    skew to `clk_mem` is 66.9 ps of 80, between that stage and channel 2's
    open-write count (run t41; 56.7 ps on t37). Trial run t38 put the stage
    back on its own leaf on t37 and lost setup margin; the SRAMs' own
    branches and the bus registers' clock were not tried.
  - The top's mutant check catches 29 of 30 and 19 of 20 control mutants
    by the testbench alone. The two survivors are the write side's
    owed-count step, which matters only at a memory reset with writes owed,
    and the count of updates at an owner, which matters only while a
    `BASE` write waits. The memory reset bench and the `BASE` switch bench
    catch them, and count only outside release runs (30 of 30 and 20 of 20
    with them, run t41).
  - The engine's mutant check leaves three mutants uncaught by the top's
    testbench (28 of 30 and 19 of 20 at the release bars of r04). A bench
    of the engine alone catches two of them, and the third is equivalent
    under the two-beat link rule by reasoning, not by a proof. That bench
    counts only outside release runs, where the engine's check catches
    29 of 30 and 20 of 20.
  - Between the end of a scan shift and the core reset the engines take
    the shifted bucket from the broadcast bus into their remote-update
    queues. Only `rst_mem_n`, held through scan mode as the integration
    notes ask, keeps it off the AXI ports until the core reset clears the
    queues (bench `scan_broadcast`). That bench cannot catch a bus register
    left out of the core reset, since the core reset clears the queues
    behind it, so it was seen to fail on another planted fault (verification
    plan, section Scan shift in the middle of a broadcast).
  - The clock-gated write banks were not proved equal to release 1.1's
    multiplexed banks: that equivalence run ended undecided, and a lockstep
    bench on the RTL stands in (design review, row V7). The synthesized
    top is proved equal to its RTL.
  - The memory reset bench and the `BASE` switch bench check part of what
    the interface document gives, and judge the RTL with zero delays; the
    verification plan lists what each leaves out.
- The specification's per-unit cell tables are rebuilt by `make
  cell-tables`, which gave them on commit 111fb0b.

Targets and results
-------------------

Figures of sign-off and of the own checks come from the record runs on
commit 81f1925 (layouts e10 and t41) unless the Run column names another
run.

| Target | Bound | Measured | Run (commit) |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +4.6 ps at SS, hold +8.9 ps at FF (sign-off) | record run, layout e10 (81f1925) |
| Clock at SS, top | 888.9 ps, setup and hold; margins at least t21's +23.0 and +9.3 ps | setup +33.1 ps at SS, hold +10.9 ps at FF; shift +77.5 ps and +10.9 ps (sign-off); t21's margins kept | t41 (81f1925) |
| Flat timing across the levels | setup and hold in func and shift, SS and FF | setup +39.2 ps at SS, hold +10.9 ps at FF; shift +80.0 ps and +7.5 ps | t41, `check-flat` |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | t41, bench `workload` in sign-off |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7; the bench `latency` passes again in t41's sign-off | r04 (d360d5c) |
| Port budgets, uncertainty, drivers, loads | the specification's | met; `sdc` passes at both levels; the flow and sign-off read the same budgets | t41 |
| Skew in each domain | 100 ps | engine 20.3 ps (sign-off); top `clk_core` 90.8 ps, `clk_mem` 38.2 ps, `clk_cfg` 2.0 ps, `clk_scan` 90.9 ps (SS) | t41, `check-flat` |
| Insertion delay | 600 ps, 700 ps divided | engine 181 ps (sign-off, mean); top `clk_core` 539 ps, `clk_mem` 532 ps, `clk_cfg` 519 ps (SS) | t41, `check-flat` |
| clk_core against a divided clock at crossing pairs | 80 ps | `clk_mem` 66.9 ps over 32,159 pairs, `clk_cfg` 18.3 ps (SS) | t41, `check-flat` |
| SLVT share | at most 25% | 0% at both levels (final) | t41, `check-final` |
| Outline | engine at most 17,250 um2, top at most 141,300 um2 | engine 17,210.4 um2 (121.878 x 141.210 um); top 141,247 um2 (540.432 x 261.360 um); both met | t41 |
| Utilization | 52% | engine 51.89% at placement; top 51.60% at placement | t41, floorplan check |
| Channels between engines | at most 12 um | 10.75 to 10.89 um | t41, floorplan check |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 33.9% of M6 (16 bands); top to M7 | t41, floorplan check |
| Static IR drop | 1% engine, 2% top | engine 0.46%; top 1.35%, with each engine at its own run's 28.9 mW | t41 |
| DRC, LVS | clean | clean at both levels: DRC with 0 judged markers on the windows that sign-off draws (39 of 195 for the engine, 297 of 1,485 for the top); LVS traced to the cells' pins | t41 |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20 by the testbench alone (29 and 20 with the engine-alone bench); top 29 of 30 and 19 of 20 by the testbench alone (30 and 20 with the memory reset and `BASE` switch benches) | t41 |
| Coverage | 90% lines and branches | engine 100% and 100%; top 99.8% and 99.7% by the testbench alone (100% and 100% with the extra benches) | t41 |
| Power in the workload, TT | none set | engine 28.9 mW; top 288.1 mW with the engines (286.8 mW in release 1.2) | t41 |
| Cells | planned in the specification's size section (the requirements' 26,000 an engine, 14,000 top and 118,000 in all gave way to it) | 51,734 an engine and 29,693 top synthesized; 60,703 an engine and 90,284 top placed; by unit in `make cell-tables`, by kind in run t40 | t41 |

Release
-------

Release 1.2 is the commit tagged `v1.2`. Its design inputs are
those of commit d360d5c, on which release run r04 was made (record
`runs/r04-release-1.2.rst`). The commits after it up to 45fd163 add the
memory reset bench (an extra bench of the top, which a release run does
not count), the trial run t38's record and documents. From 111fb0b on, the
RTL freeze's fifth change, its checks and the top's new layout (runs t39 to
t41) follow, which are signed off by record runs only (section Status).
Each level's release verdict for release 1.2, as the sign-off command
printed it:

    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Signed off: both levels, by SIGNOFF PASS at the release bars,
  `hte_engine` with 28 checks and `hte_top` with 30: lock, size,
  structure, placement, design, crossings, grid, bench, rtl, equiv,
  parasitics, electrical, slack, corners, coverage, macros, gatesim, power,
  routing, lvs, ir, mutants, clocks, exceptions, constrained, sdc, drc,
  levels, goals (the outline, 141,247 um2 against at most 141,300, and the
  read interval) and record.
- Open: nothing. The pending list is empty, and the targets that release
  1.1 left open are met: the top's utilization (51.57% against 52%), the
  engine's crossbar output ports in its own flow and hand-off views, and
  the top's margins (t21's +23.0 and +9.3 ps).
- Releases 1.0 (commit f5b42a5) and 1.1 (commit f7206af) are tagged `v1.0`
  and `v1.1`; neither was rebuilt for this release.
- Rebuild: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
  builds both levels to GDS, writes each level's figures to
  `runs/signoff.csv` and runs the own checks; then `signoff run
  signoff/hte_engine.toml --release --out build/release/hte_engine` and
  `signoff run signoff/hte_top.toml --release --out build/release/hte_top`
  apply the release bars (the sign-off command compares with the record in
  a release run and will not write it there). A sign-off run of the top
  needs up to about 40 GB at its mutant check, so it should not share the
  machine with a layout run. `make handoff` builds and checks the hand-off
  views, and `make cell-tables` the specification's per-unit tables.
- Tools: the sign-off command `signoff`, the open tools and the team's
  synthesis, layout, simulation and equivalence tools under Building and
  testing; `tools/README.rst` gives their versions and the step each runs.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, the open tools OpenROAD, Yosys,
Verilator and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each runs.
`.ci/run` installs the system packages that the checks use.
`scripts/ci.sh` runs its independent steps side by side: both levels'
function checks, the small checks in a row, and the engine's flow
followed by its early run beside the top's synthesis, equivalence, reset
data check and early run. Its last run here (commit d3737b2, a clean clone,
empty HOME) passed its 24 steps in 1,064 s on 15 cores (17 min 51 s with
the package install), with nothing beside it. In that run the top's
function step counted the memory reset and `BASE` switch benches, as a run
without the release bars does: 30 of 30 and 20 of 20 mutants, and 100% of
lines and branches.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs, in Verilator |
| `make model` | the protocol models (needs the `rumur` package) |
| `make all` | both levels through global placement, with pictures and floorplan checks |
| `make final top-final` | both levels to GDS, with the engine's LEF and Liberty views |
| `make final-pictures readme-picture` | pictures of both levels' final layouts, and the README's pictures |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` (section Release) |
| `make check-flat check-final` | own checks on the final netlists: flat timing and clocks; scan shift, four-state reset and SLVT |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC at each corner), read back and checked; `HANDOFF_THREADS=N` sets the sessions' threads |
| `make handoff-fails` | each hand-off check shown failing on a broken copy of a view |
| `make check-scan check-vt check-reset-x-netlist` | own checks on the placed netlists |
| `make scan-broadcast` | the bench that shifts the scan chains in the middle of a broadcast, on the RTL, then checks the block after the resets |
| `make scan-broadcast-fails` | that bench failing on a copy of the RTL with a planted fault (`SCAN_FAULT=NAME` picks one of `tests/scan_broadcast/plant_fault.sh`) |
| `make bank-gates` | the bench that runs the channel write side's gated banks in lockstep with release 1.1's enable multiplexers, on the RTL, in two and four states |
| `make bank-gates-fails` | that bench failing on a copy of the RTL with a planted fault in the write side (`BANK_FAULT=NAME` picks one of `tests/bank_gates/plant_fault.sh`) |
| `make memory-reset` | the bench that resets the memory side while every channel owes writes an acknowledgement, on the RTL, then checks the traffic after it |
| `make memory-reset-fails` | that bench failing on a copy of the RTL with a planted fault in the flush of owed writes (`RESET_FAULT=NAME` picks one of `tests/memory_reset/plant_fault.sh`) |
| `make base-switch` | the bench that writes `BASE` while updates are between their read and their writes, on the RTL |
| `make base-switch-fails` | that bench failing on a copy of the RTL with a planted fault in the hold of updates (`SWITCH_FAULT=NAME` picks one of `tests/base_switch/plant_fault.sh`) |
| `make check-reset-data` | the synthesized netlists of both levels searched for registers that take an asynchronously asserted reset as data |
| `make check-reset-data-fails` | that check failing on a hand-made bad netlist (`tests/cases/reset_data_bad.v`) |
| `make check-clocks` | the clocks and resets module alone, in four and two states, with the reset copies' timing |
| `make count-cells` | the routed top's cells by kind, with repeaters by bus and hold buffers by endpoint (`CELLS_RUN=NAME` titles the table) |
| `make cell-tables` | the specification's per-unit cell tables rebuilt from synthesis with modules apart and compared with the specification (`UPDATE=1` writes them); `make cell-tables-fails` shows the comparison failing |

Documents
---------

- `doc/specification.rst`: the design, clocks, sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/microarchitecture.rst`: modules and the links between the levels
- `doc/floorplan.rst`: outlines, bands, pins and the power grid
- `doc/constraints.rst`: port budgets and timing exceptions
- `doc/verification.rst`: the test plan
- `doc/protocol_model.rst`: the model-checked update protocol
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the table of runs and their records
