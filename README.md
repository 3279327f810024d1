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

*The top's final layout (run t21): four engines in a row under the
crossbar band, the top's M7 straps and wires over them, an SRAM group under
each engine and the AXI registers along the south edge. The placed top,
without wiring, is in `doc/images/hte_top_placed.png`.*

Status
------

Release 1.0 is cut with the top's outline open (section Release). The
figures below come from the release run r01 on commit ed25c3b, unless a
row of the table names another run and commit: a clean checkout with the
specification's locked limits beside it, rebuilt by `make signoff`, then the
sign-off command's record run and release run at each level on those
layouts (record in `runs/`). The layouts are those of runs e07 and t21,
whose figures r01 gave again. Later commits change documents, run records
and the sign-off record (`runs/signoff.csv`, renewed from r01's record
runs). The RTL is frozen at ab5352f.

- `hte_engine`: SIGNOFF PASS from the sign-off command, in both modes
  (func and shift) at SS, TT and FF, with its outline goal met. The record
  run passed 27 checks and the release run (`--release`) 28, the record
  check among them.
- `hte_top`: SIGNOFF OPEN from the record run: 28 checks pass, in both
  modes at SS, TT and FF, and the outline goal is open on the pending list
  (below). The release run gave SIGNOFF FAIL: 29 checks pass and `goals`
  fails on the outline goal alone. Only a SIGNOFF PASS is signed off, so
  the top is not, on that item.
- Check counts include `lock`, which is judged where the specification's
  locked limits stand beside the checkout (as in r01) and is not
  applicable where they are absent. `record` compares figures with
  `runs/signoff.csv` in a release run, and is not applicable in the run
  that writes it.
- What sign-off leaves out, from its notes: DRC runs on a sample of
  windows (40 of 196 for the engine, 325 of 1,624 for the top); ASAP7 has
  no LVS deck, so LVS traces metal and vias to the cells' pins; the top is
  timed with the engines' Liberty views, which the project's own flat
  timing covers (below); the SRAMs' timing views are typical only, so
  paths through them are estimates; the engine's comparison of its
  netlist with the RTL rests 170 of 41,434 compare points on 20,000
  random cycles rather than a proof.
- Own checks on the final netlists of both levels pass (r01): flat timing
  across the levels in both modes at SS and FF, skew, insertion delay and
  crossing skew (`make check-flat`), scan shift through all 16 chains, the
  four-state reset check and the SLVT share (`make check-final`), and the
  floorplan check.
- Open (`signoff/pending`): the top's outline goal (159,475 um2 against
  141,300) and its utilization (41.5% at the start of placement against
  52%). Five floorplans tried to shrink the top (runs t16 to t20). The
  four at the goal's outline missed on global routing or on timing after
  it, because the crossbar's east-west wires across the engine row need
  its 34.83 um band. Without the AXI band the top routed at 150,122 um2
  (t20) but missed setup by 41.8 ps at sign-off on the write
  acknowledgements, so the final top keeps the bands of t14 (Floorplan,
  section Utilization).
- Weaknesses: the write acknowledgements have no register between the
  crossbar and the engines, so their timing moves with the placement (they
  missed in t20). The AXI input registers keep 10,457 hold buffers, which
  the ports' 0 ns minimum delay against the clock's late arrival needs.
  Flat hold at FF is +9.4 ps and the sign-off's +9.3 ps. The engine's
  mutant check leaves three mutants uncaught (28 of 30 and 19 of 20, the
  counts of runs e06 and e07 too, above the bars), and no test has been
  written for them. By reasoning from the RTL (verification plan, section
  Coverage and mutants), one is equivalent under the two-beat link rule,
  one can be caught only by a test of the engine alone, and one, an
  acknowledgement of entry e + 1 counted for e, needs a test that has not
  been written.
- The specification's per-unit cell tables are rebuilt by `make
  cell-tables`, which gave them figure for figure on r01's checkout (run
  t15 made them).
- Hand-off views: `make handoff` builds and reads back every view of both
  levels from the final databases, and passed on r01's (the top's timing
  models agree with flat timing within 1.3 ps at its `clk_core` ports).

Targets and results
-------------------

Figures of sign-off and of the own checks come from release run r01 on
commit ed25c3b unless the Run column names another; e07 and t21 name the
layouts that r01 rebuilt.

| Target | Bound | Measured | Run (commit) |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +17.2 ps at SS, hold +5.7 ps at FF (sign-off) | r01 (ed25c3b), layout e07 |
| Clock at SS, top | 888.9 ps, setup and hold | setup +23.0 ps at SS, hold +9.3 ps at FF; shift +86.8 ps and +9.3 ps (sign-off) | r01 (ed25c3b), layout t21 |
| Flat timing across the levels | setup and hold in func and shift, SS and FF | setup +23.2 ps at SS, hold +9.4 ps at FF; shift +85.5 ps and +9.4 ps | r01 (ed25c3b), `check-flat` |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | r01 (ed25c3b), bench `workload` in sign-off |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7 | r01 (ed25c3b), bench `latency` in sign-off |
| Port budgets, uncertainty, drivers, loads | the specification's | met; `sdc` passes at both levels; the flow and sign-off read the same budgets | r01 (ed25c3b) |
| Skew in each domain | 100 ps | engine 14.1 ps (sign-off); top `clk_core` 70.2 ps, `clk_mem` 25.4 ps, `clk_cfg` 0.9 ps, `clk_scan` 63.9 ps (SS) | r01 (ed25c3b) |
| Insertion delay | 600 ps, 700 ps divided | engine 176 ps (sign-off, mean); top `clk_core` 511 ps, `clk_mem` 506 ps, `clk_cfg` 497 ps (SS) | r01 (ed25c3b) |
| clk_core against a divided clock at crossing pairs | 80 ps | `clk_mem` 54.1 ps over 51,612 pairs, `clk_cfg` 17.8 ps (SS) | r01 (ed25c3b) |
| SLVT share | at most 25% | 0% at both levels (final) | r01 (ed25c3b) |
| Outline | engine at most 17,250 um2, top at most 141,300 um2 | engine 17,204.5 um2 (met); top 159,475 um2, pending | r01 (ed25c3b) |
| Utilization | 52% | engine 51.9% at placement, 56.9% routed; top 41.5% at placement, pending | r01 (ed25c3b); routed engine e07 (ea59aa1) |
| Channels between engines | at most 12 um | 10.73 to 10.87 um | r01 (ed25c3b) |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 34.2% of M6; top to M7 | r01 (ed25c3b), floorplan check; bands e01 |
| Static IR drop | 1% engine, 2% top | engine 0.56%; top 1.08% VDD, 1.25% VSS, with each engine at its own run's 29.3 mW | r01 (ed25c3b) |
| DRC, LVS | clean | clean at both levels: DRC with 0 judged markers on the windows that sign-off draws (engine 40 of 196, top 325 of 1,624); LVS traced to the cells' pins | r01 (ed25c3b) |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | r01 (ed25c3b) |
| Coverage | 90% lines and branches | engine 100% and 100%; top 99.8% and 99.7% | r01 (ed25c3b) |
| Cells | planned in the specification's size section (the requirements' 26,000 an engine, 14,000 top and 118,000 in all gave way to it) | 51,734 an engine and 34,165 top synthesized; 59,277 an engine and 97,950 top placed; by unit in `make cell-tables`, by kind in run t15 | r01 (ed25c3b); t15 (afd649c's layout); placed counts e07, t21 (51d491a) |

Release
-------

Release 1.0 is commit f5b42a5, tagged `v1.0`. Its design inputs are
those of commit ed25c3b, on which release run r01 was made (record
`runs/r01-release-1.0.rst`); the release commit adds this section, the
run's record and the renewed `runs/signoff.csv`, and the commit after it
only the CI result below. Each level's release
verdict, as the sign-off command printed it:

    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hte_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

- Signed off: `hte_engine`, by SIGNOFF PASS at the release bars (28
  checks). Of the top's checks, these 29 pass at the release bars: lock,
  size, structure, placement, design, crossings, grid, bench, rtl, equiv,
  parasitics, electrical, slack, corners, coverage, macros, gatesim,
  power, routing, lvs, ir, mutants, clocks, exceptions, constrained, sdc,
  drc, levels and record. The check `goals` fails on the outline goal
  (`die_area_um2`, 159,475 um2 against at most 141,300); its other goal,
  the read interval, passes. No other release bar failed.
- Open, and not signed off: the top's outline goal, 159,475 um2 against
  at most 141,300 um2, and its utilization, 41.5% at the start of
  placement against 52%. The best routed attempt was t20, at 150,122 um2
  without the AXI band, which missed setup by 41.8 ps at sign-off on the
  write acknowledgements. The cause is written down: the crossbar's
  east-west wires across the engine row need its 34.83 um band, which the
  goal's outline leaves no room for beside the engine row, the SRAMs and
  the AXI band (Floorplan, section Utilization). The top is not signed off
  on these items. A later change of the crossbar's links is meant to reach
  the outline; it is not part of 1.0.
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
last run here (commit f5b42a5, release 1.0, a clean clone, empty HOME)
passed its 13 steps in 9 minutes on 15 cores, with nothing beside it.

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
