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

![Placed top](doc/images/hte_top_placed.png)

*The top after placement (run t12): four engines in a row under the
crossbar band, an SRAM group under each engine and the AXI registers along
the south edge.*

Status
------

The figures below come from commit f53c6bb and the runs that the table
names (records in `runs/`). The RTL is frozen at ab5352f; one later
change, f53c6bb, gates the engine's assertions in scan shift and leaves the
netlist as it was.

- Signed off: `hte_engine`, run e07, which passed every check of the
  sign-off command (SIGNOFF PASS) on the layout that the committed flow
  builds, with the RTL before f53c6bb.
- Top: `hte_top` (run t12) has reached GDS. Its full sign-off was stopped
  after 100 minutes, before its verdict; every check that had ended passed
  (slack in both modes at all corners, 48 items; electrical with every port
  buffered; static IR drop; structure, equivalence and RTL; crossings;
  coverage; bench; LVS; the macros; routing) but the gate-level scan_shift
  run, which passes after f53c6bb (`--only design,gatesim`). DRC, the
  constraint audits and the mutants had not reported
  (`runs/t12-top-signoff.rst`).
- Own checks on the final netlists of both levels pass (run t12 with the
  engine of e07): flat timing across the levels in both modes at SS and FF,
  skew, insertion delay and crossing skew (`make check-flat`), scan shift
  through all 16 chains, the four-state reset check and the SLVT share
  (`make check-final`).
- Open (`signoff/pending`): the size against the planned cell counts, the
  locked cell limits that are twice the requirements' estimates, and the
  top's utilization (41.1% against 52%, set by its bands).
- Open without a row: the top's scan ports, whose functional budget of 0 ns
  the `sdc` check failed in an early run on a trial placement (t10). A
  layout with 100 ps (t13) missed the raw reset path and was not kept. The
  same item passes on the synthesized netlist that CI runs, and sign-off
  fails a pending row with nothing under it, so it is listed here and in
  the run records.

Targets and results
-------------------

| Target | Bound | Measured | Run |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +17.2 ps at SS, hold +5.7 ps at FF (sign-off) | e07 |
| Clock at SS, top | 888.9 ps, setup and hold | setup +15.0 ps at SS, hold +10.1 ps at FF; shift +85.8 ps and +4.2 ps (sign-off) | t12 |
| Flat timing across the levels | setup and hold in func and shift, SS and FF | setup +24.4 ps at SS, hold +9.4 ps at FF; shift +83.3 ps and +9.4 ps | t12, `check-flat` |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | bench `workload` |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7 | bench `latency` |
| Port budgets, uncertainty, drivers, loads | the specification's | met in the constraints; `sdc` passes on the engine; the top's scan ports have 0 ns in functional mode, which `sdc` fails | e07, t12, t13 |
| Skew in each domain | 100 ps | engine 14.1 ps (sign-off); top `clk_core` 46.2 ps, `clk_mem` 26.1 ps, `clk_cfg` 3.9 ps, `clk_scan` 46.2 ps (SS) | e07, t12 |
| Insertion delay | 600 ps, 700 ps divided | engine 176 ps (sign-off, mean); top `clk_core` 531 ps, `clk_mem` 515 ps, `clk_cfg` 508 ps (SS) | e07, t12 |
| clk_core against a divided clock at crossing pairs | 80 ps | `clk_mem` 37.6 ps over 51,638 pairs, `clk_cfg` 16.8 ps (SS) | t12 |
| SLVT share | at most 25% | 0% at both levels (final) | e07, t12 |
| Utilization | 52% | engine 51.9% at placement, 56.9% routed; top 41.1% at placement | e01, e07, t03 |
| Channels between engines | at most 12 um | 10.73 to 10.87 um | t03 |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 34.2% of M6; top to M7 | e01, t05 |
| Static IR drop | 1% engine, 2% top | engine 0.56%; top 0.80% VDD, 0.84% VSS | e07, t12 |
| DRC, LVS | clean | engine clean; top LVS passes, DRC not finished | e07, t12 |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20; top 29 of 30 and 20 of 20 | e07, signoff `mutants` on the top's RTL |
| Coverage | 90% lines and branches | engine 100% and 100%; top 99.8% and 99.7% | e07, t12 |
| Cells | 26,000 an engine, 14,000 top, 118,000 in all | 51,734 an engine and 32,808 top synthesized; 59,277 an engine and 102,405 top placed | e01, e07, t12 |

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, the open tools OpenROAD, Yosys,
Verilator and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each runs.
`.ci/run` installs the system packages that the checks use. A run takes
about 45 minutes on 15 cores, more than twice the 20 minutes aimed at: the
top's mutants and coverage take about 20 of them and the engine's `--early`
run 10.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs, in Verilator |
| `make model` | the protocol models (needs the `rumur` package) |
| `make all` | both levels through global placement, with pictures and floorplan checks |
| `make final top-final` | both levels to GDS, with the engine's LEF and Liberty views |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, and the own checks |
| `make check-flat check-final` | own checks on the final netlists: flat timing and clocks; scan shift, four-state reset and SLVT |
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
