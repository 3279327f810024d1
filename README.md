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

*The top's final layout (run t14, the layout of t12): four engines in a
row under the crossbar band, the top's M7 straps and wires over them, an
SRAM group under each engine and the AXI registers along the south edge.
The placed top, without wiring, is in `doc/images/hte_top_placed.png`.*

Status
------

The figures below come from commit 1273a5e, on which both levels' full
sign-off ran, and the runs that the table names (records in `runs/`).
Later commits change no input of those runs. The RTL is frozen at ab5352f;
one later change, f53c6bb, gates the engine's assertions in scan shift and
leaves the netlist as it was.

- Signed off: `hte_engine` (run e07; the full sign-off repeated on
  1273a5e with the same figures) and `hte_top` (run t14, the layout of
  t12): SIGNOFF PASS from the sign-off command at both levels, in both
  modes (func and shift) at SS, TT and FF, on the layouts that the
  committed flow builds. `runs/signoff.csv` holds both levels' figures.
- What sign-off leaves out, from its notes: DRC runs on a sample of
  windows (40 of 196 for the engine, 325 of 1,624 for the top); ASAP7 has
  no LVS deck, so LVS traces metal and vias to the cells' pins; the top is
  timed with the engines' Liberty views. The project's own flat timing
  covers the last point (below).
- Own checks on the final netlists of both levels pass (run t12, whose
  layout t14 is): flat timing across the levels in both modes at SS and
  FF, skew, insertion delay and crossing skew (`make check-flat`), scan
  shift through all 16 chains, the four-state reset check and the SLVT
  share (`make check-final`).
- Open (`signoff/pending`): the size against the planned cell counts, the
  locked cell limits that are twice the requirements' estimates, and the
  top's utilization (41.1% against 52%, set by its bands).
- Open without a row: the top's one surviving mutant, the `clk_mem`
  gate's test enable stuck at 0, still wants a test. It acts only in scan
  shift, where the bench holds the memory side in reset and no port moves
  with `clk_mem` (Verification plan, section Coverage and mutants).
- Weakness found by a probe: the raw reset path from `rst_core_n` through
  engine 3 to `res3_valid` meets by 24.5 ps in the flow and is sensitive to
  placement. In run t13 a change to the scan ports' budget moved the
  placement and that path missed by 58.2 ps, so the flow keeps the scan
  ports at 0 ns while sign-off judges them at 100 ps (the records of runs
  t13 and t14, and Timing constraints, section Top port budgets).

Targets and results
-------------------

| Target | Bound | Measured | Run |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +17.2 ps at SS, hold +5.7 ps at FF (sign-off) | e07 |
| Clock at SS, top | 888.9 ps, setup and hold | setup +15.0 ps at SS, hold +10.1 ps at FF; shift +85.8 ps and +4.2 ps (sign-off) | t14 |
| Flat timing across the levels | setup and hold in func and shift, SS and FF | setup +24.4 ps at SS, hold +9.4 ps at FF; shift +83.3 ps and +9.4 ps | t12, `check-flat` |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | bench `workload` |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7 | bench `latency` |
| Port budgets, uncertainty, drivers, loads | the specification's | met; `sdc` passes at both levels, the top's scan ports at 100 ps in functional mode | e07, t14 |
| Skew in each domain | 100 ps | engine 14.1 ps (sign-off); top `clk_core` 46.2 ps, `clk_mem` 26.1 ps, `clk_cfg` 3.9 ps, `clk_scan` 46.2 ps (SS) | e07, t12 |
| Insertion delay | 600 ps, 700 ps divided | engine 176 ps (sign-off, mean); top `clk_core` 531 ps, `clk_mem` 515 ps, `clk_cfg` 508 ps (SS) | e07, t12 |
| clk_core against a divided clock at crossing pairs | 80 ps | `clk_mem` 37.6 ps over 51,638 pairs, `clk_cfg` 16.8 ps (SS) | t12 |
| SLVT share | at most 25% | 0% at both levels (final) | e07, t12 |
| Utilization | 52% | engine 51.9% at placement, 56.9% routed; top 41.1% at placement | e01, e07, t03 |
| Channels between engines | at most 12 um | 10.73 to 10.87 um | t03 |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 34.2% of M6; top to M7 | e01, t05 |
| Static IR drop | 1% engine, 2% top | engine 0.56%; top 1.08% VDD, 1.25% VSS, with each engine at its own run's 29.3 mW | e07, t14 |
| DRC, LVS | clean | clean at both levels: DRC with 0 judged markers on the windows that sign-off draws (engine 40 of 196, top 325 of 1,624); LVS traced to the cells' pins | e07, t14 |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20; top 29 of 30 and 20 of 20 | e07, t14 |
| Coverage | 90% lines and branches | engine 100% and 100%; top 99.8% and 99.7% | e07, t14 |
| Cells | 26,000 an engine, 14,000 top, 118,000 in all | 51,734 an engine and 32,808 top synthesized; 59,277 an engine and 102,405 top placed | e01, e07, t12 |

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, the open tools OpenROAD, Yosys,
Verilator and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each runs.
`.ci/run` installs the system packages that the checks use. Its last run
here (commit 0aecad1, a clean clone, empty HOME) passed its 12 steps in
31 minutes on 15 cores, half again the 20 minutes aimed at: the top's
testbench, coverage and mutants take 14 of them and the engine's `--early`
run 6.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs, in Verilator |
| `make model` | the protocol models (needs the `rumur` package) |
| `make all` | both levels through global placement, with pictures and floorplan checks |
| `make final top-final` | both levels to GDS, with the engine's LEF and Liberty views |
| `make final-pictures readme-picture` | pictures of both levels' final layouts, and the README's pictures |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the own checks |
| `make check-flat check-final` | own checks on the final netlists: flat timing and clocks; scan shift, four-state reset and SLVT |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC at each corner), read back and checked; `HANDOFF_THREADS=N` sets the sessions' threads |
| `make handoff-fails` | each hand-off check shown failing on a broken copy of a view |
| `make check-scan check-vt check-reset-x-netlist` | own checks on the placed netlists |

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
