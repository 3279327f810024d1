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

*The top's final layout (run t25): four engines in a row under the
crossbar band, the top's M7 straps and wires over them, and an SRAM group
under each engine, with its channel's AXI registers in the group's free
columns above their pins on the south edge. The placed top, without
wiring, is in `doc/images/hte_top_placed.png`.*

Status
------

Release 1.1 signs off both levels (section Release). The figures below
come from the release run r02 on commit 7922843, unless a row of the table
names another run: a clean checkout with the specification's locked limits
beside it, rebuilt by `make signoff`, then the sign-off command's record
run and release run at each level on those layouts (record in `runs/`).
The layouts are those of runs e09 and t25, which r02 rebuilt byte for
byte. Later commits change documents and the sign-off record
(`runs/signoff.csv`, renewed from r02's record runs), and after the
release the ECO stage's settings (runs t26 to t29), whose layouts are not
released. The RTL changed
after its freeze once for the outline, in commit c118a81 (specification,
section RTL freeze).

- `hte_engine`: SIGNOFF PASS in both modes (func and shift) at SS, TT and
  FF, with its outline goal met. The record run passed 27 checks and the
  release run (`--release`) 28, the record check among them.
- `hte_top`: SIGNOFF PASS in both modes at SS, TT and FF, with its outline
  goal met (141,247 um2 against at most 141,300). The record run passed 29
  checks and the release run 30, the record check among them. Its
  margins are under those of run t21, which the outline's plan aimed to keep: setup +20.2 ps at SS
  against +23.0 ps, and hold +3.3 ps at FF in shift against +9.3 ps (func
  +9.4 ps).
- Check counts include `lock`, which is judged where the specification's
  locked limits stand beside the checkout (as in r02) and is not
  applicable where they are absent. `record` compares figures with
  `runs/signoff.csv` in a release run, and is not applicable in the run
  that writes it.
- What sign-off leaves out, from its notes: DRC runs on a sample of
  windows (39 of 195 for the engine, 297 of 1,485 for the top); ASAP7
  has no LVS deck, so LVS traces metal and vias to the cells' pins; the top is timed with the engines' Liberty
  views, which the project's own flat timing covers (below); the SRAMs'
  timing views are typical only, so paths through them are estimates; the
  engine's comparison of its netlist with the RTL rests 170 of 41,434
  compare points on 20,000 random cycles rather than a proof.
- Own checks on the final netlists of both levels (r02): flat timing
  across the levels in both modes at SS and FF, skew, insertion delay and crossing skew (`make
  check-flat`), scan shift through all 16 chains, the four-state reset
  check and the SLVT share (`make check-final`) pass. The floorplan check
  passes at the engine and fails at the top on its utilization alone
  (below).
- Open (`signoff/pending`), three project rows that no sign-off check
  reads:
  - the top's utilization, 52.33% at the start of placement against 52%.
    At the outline goal of 141,300 um2, which the top meets at
    141,247 um2, the top's cells and SRAMs with their taps cannot come to
    52%, which would need about 141,750 um2. The outline goal binds, and
    the floorplan check fails on this item alone (Floorplan, section
    Utilization);
  - the top's margins, under t21's as above, because the flow reads the
    worst crossbar link and the worst inputs' hold better than sign-off
    does. After the release, the ECO stage aims further (runs t26 to t29),
    and on t29's layout sign-off's slack check reads setup +23.4 ps and
    hold +11.9 ps, t21's margins. That layout had no other sign-off check
    and is not released;
  - the engine's hand-off timing read-back (Weaknesses).
- How the outline was reached: the crossbar's broadcast has a bus register
  on each side of the engine row, so it crosses the busiest cut once; the
  engine is 1.16 times as tall as wide at the same area; the AXI band is
  gone, with the AXI pins and registers in the SRAM band's free columns;
  the crossbar's acknowledgement and bus registers are placed by script at
  the middle of the row; and an ECO stage on the routed database closes
  the last picoseconds (runs e09, t22 to t25; Floorplan, section
  Utilization).
- Weaknesses:
  - The top's global route ends 1,532 tracks over (none short), three
    times t21's 533, in the two columns of the bus registers; the router
    closes it with no violation.
  - The engine's setup margin at sign-off is 6.5 ps, where e07 had
    17.2 ps: the taller engine's crossbar output ports launch later against
    the mean clock arrival.
  - The engine's mutant check leaves three mutants uncaught by the top's
    testbench (28 of 30 and 19 of 20 at the release bars). A bench of the
    engine alone catches two of them, and the third is equivalent under the
    two-beat link rule by reasoning, not by a proof (verification plan,
    section Coverage and mutants). That bench counts only outside release
    runs, where the engine's check catches 29 of 30 and 20 of 20.
  - Between the end of a scan shift and the core reset the engines take
    the shifted bucket from the broadcast bus into their remote-update
    queues, where it can leave complete entries that wait for the reset.
    Only `rst_mem_n`, held through scan mode as the integration notes ask,
    keeps them off the AXI ports until the core reset clears the queues
    (bench `scan_broadcast`, verification plan, section Scan shift in the
    middle of a broadcast).
  - The engine's hand-off views time at -10.0 ps setup at SS in `make
    handoff` (19 crossbar output ports), because the hand-off constraints
    give the port budgets from the mean clock arrival as a number and
    lose sign-off's common-path credit; sign-off reads +6.5 ps. The top's
    hand-off views pass, so `make handoff` fails on this check alone.
  - The clock skew of `clk_core` is 90.8 ps and its crossing skew with
    `clk_mem` 77.8 ps, against 100 and 80 ps (flat timing at SS).
- The specification's per-unit cell tables are rebuilt by `make
  cell-tables`, which gave them figure for figure on r02's checkout.
- Hand-off views: `make handoff` builds and reads back every view of both
  levels from the final databases. On r02's the top's passed every check,
  with its timing models within 2.1 ps of flat timing at its `clk_core`
  ports, and the engine's failed its setup read-back at SS (Weaknesses).

Targets and results
-------------------

Figures of sign-off and of the own checks come from release run r02 on
commit 7922843 unless the Run column names another; e09 and t25 name the
layouts that r02 rebuilt.

| Target | Bound | Measured | Run (commit) |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +6.5 ps at SS, hold +6.7 ps at FF (sign-off) | r02 (7922843), layout e09 |
| Clock at SS, top | 888.9 ps, setup and hold; margins at least t21's +23.0 and +9.3 ps | setup +20.2 ps at SS, hold +9.4 ps at FF; shift +49.5 ps and +3.3 ps (sign-off); under t21's margins | r02 (7922843), layout t25 |
| Flat timing across the levels | setup and hold in func and shift, SS and FF | setup +29.1 ps at SS, hold +6.6 ps at FF; shift +48.6 ps and +6.6 ps | r02 (7922843), `check-flat` |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | r02 (7922843), bench `workload` in sign-off |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7 | r02 (7922843), bench `latency` in sign-off |
| Port budgets, uncertainty, drivers, loads | the specification's | met; `sdc` passes at both levels; the flow and sign-off read the same budgets | r02 (7922843) |
| Skew in each domain | 100 ps | engine 12.3 ps (sign-off); top `clk_core` 90.8 ps, `clk_mem` 42.7 ps, `clk_cfg` 2.9 ps, `clk_scan` 90.8 ps (SS) | r02 (7922843) |
| Insertion delay | 600 ps, 700 ps divided | engine 181 ps (sign-off, mean); top `clk_core` 518 ps, `clk_mem` 518 ps, `clk_cfg` 480 ps (SS) | r02 (7922843) |
| clk_core against a divided clock at crossing pairs | 80 ps | `clk_mem` 77.8 ps over 51,508 pairs, `clk_cfg` 14.3 ps (SS) | r02 (7922843) |
| SLVT share | at most 25% | 0% at both levels (final) | r02 (7922843) |
| Outline | engine at most 17,250 um2, top at most 141,300 um2 | engine 17,210.4 um2 (121.878 x 141.210 um); top 141,247 um2 (540.432 x 261.360 um); both met | r02 (7922843) |
| Utilization | 52% | engine 51.9% at placement, 56.7% routed; top 52.33% at placement, pending | r02 (7922843) |
| Channels between engines | at most 12 um | 10.75 to 10.89 um | r02 (7922843) |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 33.9% of M6 (16 bands); top to M7 | r02 (7922843), floorplan check |
| Static IR drop | 1% engine, 2% top | engine 0.39%; top 1.27% VDD, 1.34% VSS, with each engine at its own run's 28.7 mW | r02 (7922843) |
| DRC, LVS | clean | clean at both levels: DRC with 0 judged markers on the windows that sign-off draws (39 of 195 for the engine, 297 of 1,485 for the top); LVS traced to the cells' pins | r02 (7922843) |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20 at the release bars (29 and 20 with the engine-alone bench); top 30 of 30 and 20 of 20 | r02 (7922843) |
| Coverage | 90% lines and branches | engine 100% and 100%; top 99.8% and 99.7% | r02 (7922843) |
| Cells | planned in the specification's size section (the requirements' 26,000 an engine, 14,000 top and 118,000 in all gave way to it) | 51,734 an engine and 34,430 top synthesized; 59,535 an engine and 94,908 top placed; by unit in `make cell-tables`, by kind in run t25 | r02 (7922843) |

Release
-------

Release 1.1 is commit f7206af, tagged `v1.1`. Its design inputs are those
of commit 7922843, on which release run r02 was made (record
`runs/r02-release-1.1.rst`); the commits after it add documents, the run's
record and the renewed `runs/signoff.csv`. Each level's release verdict, as
the sign-off command printed it:

    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Signed off: both levels, by SIGNOFF PASS at the release bars,
  `hte_engine` with 28 checks and `hte_top` with 30: lock, size,
  structure, placement, design, crossings, grid, bench, rtl, equiv,
  parasitics, electrical, slack, corners, coverage, macros, gatesim, power,
  routing, lvs, ir, mutants, clocks, exceptions, constrained, sdc, drc,
  levels, goals (the outline, 141,247 um2 against at most 141,300, and the
  read interval) and record.
- Open, the three project rows of the pending list, which the sign-off
  command does not judge (Status): the top's utilization, 52.33% at the
  start of placement against 52%, which the outline goal leaves no room
  for and on which the project's floorplan check fails; the top's margins,
  setup +20.2 ps and shift hold +3.3 ps against t21's +23.0 and +9.3 ps;
  and the engine's hand-off timing read-back, -10.0 ps at SS.
- Release 1.0 (commit f5b42a5, tag `v1.0`) stays buildable from its tag,
  with its outline of 159,475 um2.
- Rebuild: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
  builds both levels to GDS, writes each level's figures to
  `runs/signoff.csv` and runs the own checks; then `signoff run
  signoff/hte_engine.toml --release --out build/release/hte_engine` and
  `signoff run signoff/hte_top.toml --release --out build/release/hte_top`
  apply the release bars (the sign-off command compares with the record in
  a release run and will not write it there). `make handoff` builds and
  checks the hand-off views, and `make cell-tables` the specification's
  per-unit tables.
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
followed by its early run beside the top's synthesis and early run. Its
last run here (commit f7206af, release 1.1, a clean clone, empty HOME)
passed its 13 steps in 10 minutes on 15 cores, with nothing beside it.
The two steps of the scan broadcast bench (`scan_broadcast` and
`scan_broadcast_fails`) came later and passed on their own on a clean
clone with an empty HOME (commit 2d1eb2d), in 21 s each, and so did the
two steps of the bank gates bench (`bank_gates` and `bank_gates_fails`,
commit 33cd303), in 6 and 5 s.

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
| `make bank-gates` | the bench that runs the channel write side's gated banks in lockstep with its release 1.1 enable multiplexers, on the RTL, in two and four states |
| `make bank-gates-fails` | that bench failing on a copy of the RTL with a planted fault in the write side (`BANK_FAULT=NAME` picks one of `tests/bank_gates/plant_fault.sh`) |
| `make memory-reset` | the bench that resets the memory side while every channel owes writes an acknowledgement, on the RTL, then checks the traffic after it |
| `make memory-reset-fails` | that bench failing on a copy of the RTL with a planted fault in the flush of owed writes (`RESET_FAULT=NAME` picks one of `tests/memory_reset/plant_fault.sh`) |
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
