r02: the release run of 1.1
===========================

Run r02 makes no new layout. It rebuilds both levels from a clean checkout
of commit 7922843, with the specification's locked limits beside the
checkout, and runs the sign-off command on them twice at each level: once
to write the sign-off record (``runs/signoff.csv``) and once with the
release bars. The layouts are those of runs e09 and t25.

Steps
-----

All steps ran in the same checkout and build folder on 2026-12-21, on 15
cores and 47 GB.

=====  ==========================================================  ==============  ============
Step   Command                                                     Start, end      Beside it
=====  ==========================================================  ==============  ============
1      ``make signoff SIGNOFF_FLAGS=--record``                     18:03 to 19:21  steps 2 to 5
2      ``make cell-tables cell-tables-fails``                      18:10 to 18:11  step 1
3      ``signoff run signoff/hte_engine.toml -j 6 --release``      18:35 to 19:00  step 1
       (``--out build/release/hte_engine``)
4      ``make handoff``, then ``make -k handoff``                  19:06 to 19:16  steps 1, 5
5      ``signoff run signoff/hte_top.toml -j 8 --release``         19:15 to 20:03  steps 1, 4
       (``--out build/release/hte_top``)
=====  ==========================================================  ==============  ============

Step 1 built the engine to GDS in 2 minutes and the top in 20 (18:06 to
18:26), ran the sign-off command at each level with ``--record`` (the
engine's from 18:06 to 18:31, beside the top's layout; the top's from 18:33
to 19:15, once both had ended, since its ``levels`` check reads the
engine's report), then the own checks. The sign-off command writes the
record only in a run without the release bars and will not run both at
once, so steps 3 and 5 ran the release runs by hand, with the Makefile's
command line and each its own ``--out``. Step 5 started when the top's
record had been written, beside the end of step 1's own checks.

Both final DEFs equal, byte for byte, those of the layout runs in the
working checkout (e09 and t25):

- ``hte_engine/final.def``: SHA-256 ``8a7ea8b543af7848...``
- ``hte_top/final.def``: SHA-256 ``cf265710d1b70c3c...``

Verdicts
--------

As printed, in the order of the runs::

    SIGNOFF PASS hte_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The counts include ``lock``, which is judged because the specification's
locked limits stood beside the checkout. ``record`` is not applicable in a
run that writes the record, and compares the figures in a release run. The
top's outline goal passed::

    PASS  goals        2 of 2 items passed
      die_area_um2: 1.4125e+05 (at most 1.413e+05)
      bench_read_interval_cycles: 2 (at most 2)

Figures
-------

========================================  ======================  ======================
Figure (sign-off)                         hte_engine (e09)        hte_top (t25)
========================================  ======================  ======================
Setup, worst at SS                        +6.5 ps                 +20.2 ps
Hold, worst at FF                         +6.7 ps                 +9.4 ps (func), +3.3 ps
                                                                  (shift)
Die area                                  17,210.4 um2            141,247.3 um2
Power (workload, TT)                      28.7 mW                 292.7 mW
IR drop                                   0.39%                   1.27% VDD, 1.34% VSS
Wire length                               424,147 um              1,673,715 um
Mutants, control mutants                  28/30, 19/20 (release   30/30, 20/20
                                          bars); 29/30, 20/20
                                          with the engine bench
Coverage, lines and branches              100%, 100%              99.8%, 99.7%
DRC windows drawn                         39 of 195               297 of 1,485
========================================  ======================  ======================

The top's worst setup end is ``u_engine0/xres_out_data[46]`` to
``u_engine3/xres_in_data[46]``, an update result from engine 0 to engine
3, and its worst hold end is ``axi3_rdata[283]`` to
``u_channel3.u_read.beat_data[283]`` in shift at FF. The flow had read
these layouts at +28.2 ps and +10.1 ps: sign-off's extraction reads the
crossbar link 8 ps slower, and in shift it counts the AXI inputs' budgets
from another register near the mean arrival of ``clk_scan``
(``u_regs.cfg_row[6]``), 6.8 ps earlier than the one the flow chose.

Own checks
----------

- ``make check-flat``: 30 checks, 0 failed. Setup +29.1 ps at SS and hold
  +6.6 ps at FF in both modes, across the levels. Skew at SS: ``clk_core``
  90.8 ps, ``clk_mem`` 42.7 ps, ``clk_cfg`` 2.9 ps, ``clk_scan`` 90.8 ps.
  Latest register: ``clk_core`` 518.1 ps, ``clk_mem`` 518.0 ps,
  ``clk_cfg`` 480.1 ps. Crossing skew ``clk_core`` to ``clk_mem`` 77.8 ps
  over 51,508 pairs and to ``clk_cfg`` 14.3 ps, against 80 ps.
- ``make check-final``: scan shift through all 16 chains (4,112 to 4,114
  flops each) and the engine's four, the four-state reset check (29
  control outputs known from reset) and the SLVT share (0% at both levels)
  passed.
- ``make check-floorplan``: the engine's checks passed; the top's failed
  on one item, ``utilization at placement entry: 52.33% of 68961 um2
  (target at most 52%)``, which the pending list names. All its other
  items passed (pins, layers, halos, macro orientation, engine gaps of
  10.75 to 10.89 um, chains).
- ``make check-flat-fails`` and ``check-vt-fails`` showed the two checks
  failing on their bad inputs.
- ``make cell-tables``: both levels' tables equal the specification's;
  ``cell-tables-fails`` failed on a changed figure, an unparsed statement
  and a cell with no area.
- ``make handoff``: every view of both levels was built and read back. The
  layout read-backs passed at both levels. The top's timing read-backs
  passed (54 of 54), and its timing models agree with flat timing at its
  ``clk_core`` ports within 2.1 ps. The engine's failed one of 51::

      FAIL hte_engine_func_slow setup: WNS -10.0 ps, TNS -44.2 ps, 19 failing endpoints

  The hand-off constraints give the engine's port budgets from the mean
  clock arrival as a number, so the launching register's clock path gets
  the full derate and no common-path credit, where sign-off's budgets
  count from a register of the same tree. This reads the crossbar output
  ports about 16 ps worse than sign-off (+2.2 ps for e07's +17.2 ps in
  r01), and e09's +6.5 ps becomes -10.0 ps. It is a listed miss of this
  release.

What the run did not do or leaves open
--------------------------------------

- The top's utilization is open (pending list).
- The top's margins are under t21's: setup +20.2 ps against +23.0 ps, and
  hold in shift at FF +3.3 ps against +9.3 ps.
- The engine's hand-off timing check fails by 10.0 ps (above).
- The release commit adds these two items to the pending list as project
  rows, which no sign-off check reads; no other design input differs from
  commit 7922843.
- In the engine's runs the ``rtl`` check noted that 170 of its 41,434
  compare points rest on 20,000 random cycles rather than a full proof.
- The top's mutant check noted that its proof step, which replaces
  mutants proved equivalent, ended early (``yosys exited with -9``). Every
  mutant drawn, 30 and 20, was caught by the testbench, so none rested on
  a proof.
- DRC ran on the sample of windows that the command draws, and LVS traced
  metal and vias to the cells' pins, since ASAP7 has no LVS deck.
- CI was not run in this checkout; it ran on the release commit (README).
