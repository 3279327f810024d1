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

*The top at global placement (run t03): four engines in a row under the
crossbar band, an SRAM group under each engine and the AXI registers along
the south edge.*

Status
------

Nothing is signed off yet. The figures below come from commit 7c94103 and
the runs that the table names (records in `runs/`).

- Closed: the specification, interface and review table; the protocol
  models; the full RTL of both levels with the remote-update queue depth set
  from the first synthesis; the self-checking testbench (twelve runs, all
  passing, `read_interval_cycles` 2.00); constraints of both levels in both
  modes; the flow of both levels to GDS; the engine's first full sign-off
  (run e04), whose slack, clocks, DRC, LVS, IR drop, coverage and mutant
  checks pass.
- Open: the engine's gate-level simulation, where 23 of 24 items pass
  once a testbench fault was fixed and the scan shift run on the final
  netlist still trips a crossbar assertion, its input port buffers and its
  record row (`signoff/pending`); the top's
  sign-off, whose first run on an earlier layout (t04) failed on slack,
  IR drop, structure and port buffers (`signoff/pending`); the size against
  the planned cell counts; the project's own checks of skew, insertion delay
  and crossing skew at the top, and flat timing across the levels, which
  are not written yet. The RTL is not frozen.

Targets and results
-------------------

| Target | Bound | Measured | Run |
|---|---|---|---|
| Clock at SS, engine | 888.9 ps, setup and hold | setup +16.5 ps at SS, hold +6.4 ps at FF (sign-off) | e04 |
| Clock at SS, top | 888.9 ps, setup and hold | setup +28.3 ps at SS, hold +8.3 ps at FF (flow, routed; not signed off) | t09 |
| Throughput | `read_interval_cycles` at most 2.0 | 2.00 | bench `workload` |
| Key to AR latency | at most 8 core cycles | search 3 or 4, update 6 or 7 | bench `latency` |
| Port budgets, uncertainty, drivers, loads | the specification's | met in the constraints; `sdc` passes on the engine | e04, `--early` |
| Skew in each domain | 100 ps | engine 11.5 ps; top `clk_core` 99.4 ps, `clk_mem` 104.7 ps, `clk_cfg` 74.0 ps (flow, with 5% derates) | e04, t09 |
| Insertion delay | 600 ps, 700 ps divided | engine 175 ps; top `clk_core` up to 513 ps, `clk_mem` up to 518 ps, `clk_cfg` up to 499 ps (flow) | e04, t09 |
| clk_core against a divided clock at crossing pairs | 80 ps | not measured yet | |
| SLVT share | at most 25% | 0% at both levels (placed) | e01, t03 |
| Utilization | 52% | engine 51.9% at placement, 56.2% routed; top 41.1% at placement | e01, e04, t03 |
| Channels between engines | at most 12 um | met (floorplan check) | t03 |
| Routing layers | engine M6 with a third of M6 left, top M7 | engine bands 34.2% of M6; top to M7 | e01, t05 |
| Static IR drop | 1% engine, 2% top | engine 0.49%; top 2.64% VDD and 3.64% VSS at the pending-request SRAMs | e04, t04 |
| DRC, LVS | clean | engine clean | e04 |
| Mutants | 26 of 30, 14 of 20 control | engine 28 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | signoff `mutants`, CI |
| Coverage | 90% lines and branches | 100% and 100% | e04 |
| Cells | 26,000 an engine, 14,000 top, 118,000 in all | 51,734 an engine and 32,808 top synthesized; 58,635 an engine and 96,651 top placed | e01, e04, t09 |

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, the open tools OpenROAD, Yosys,
Verilator and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and
the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each runs.
`.ci/run` installs the system packages that the checks use. A run takes
about 40 minutes on 15 cores, twice the 20 minutes aimed at: the top's
mutants take 16 of them and the engine's `--early` run 10.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, all runs, in Verilator |
| `make model` | the protocol models (needs the `rumur` package) |
| `make all` | both levels through global placement, with pictures and floorplan checks |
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
