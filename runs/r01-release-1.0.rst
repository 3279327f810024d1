r01: the release run of 1.0
===========================

Run r01 makes no new layout. It rebuilds both levels from a clean checkout
of commit ed25c3b, with the specification's locked limits beside the
checkout, and runs the sign-off command on them twice at each level: once
to write the sign-off record (``runs/signoff.csv``) and once with the
release bars. The top's outline goal was known to be open before the run
(runs t16 to t20), so the release is cut with it open and the run records
the verdicts as the command printed them.

A first try of this run, on commit 6442ac8 (the same design inputs but for
the pending list's utilization figure, a Makefile note and documents), ended when its
machine was replaced during the top's release run. None of its results
are used here; every step below was run again.

Steps
-----

All steps ran in the same checkout and build folder on 2026-12-21, on 15
cores and 47 GB.

=====  ==========================================================  ==============  ===========
Step   Command                                                     Start, end      Beside it
=====  ==========================================================  ==============  ===========
1      ``make signoff SIGNOFF_FLAGS=--record``                     12:45 to 14:23  steps 2 to 4
2      ``make handoff``                                            14:14 to 14:27  step 1
3      ``make cell-tables cell-tables-fails``                      13:28 to 13:29  steps 1, 4
4      ``signoff run signoff/hte_engine.toml -j 6 --release``      13:28 to 13:57  step 1
       (``--out build/release/hte_engine``)
5      ``signoff run signoff/hte_top.toml -j 8 --release``         14:39 to 15:35  nothing
       (``--out build/release/hte_top``)
=====  ==========================================================  ==============  ===========

Step 1 built the engine to GDS in 3 minutes (12:45 to 12:47) and the top
in 16 (12:48 to 13:04), ran the sign-off command at each level with
``--record`` (the engine's from 12:48 to 13:17, beside the top's layout;
the top's from 13:17 to 14:20, once both had ended, since its ``levels``
check reads the engine's report), then the own checks. Steps 2 to 4 ran
beside the top's record run, which had 8 jobs; the engine's release run
had 6. The sign-off command writes the record only in a run without the
release bars, and compares with it in a release run; it refuses both in
one run. Steps 4 and 5 therefore ran the release runs
by hand, with the Makefile's command line and each its own ``--out``. The
README's Release section gives this order as the way to rebuild the
release.

The final DEFs' SHA-256 sums, as the layout steps printed them, for
comparison by later rebuilds:

- ``hte_engine/final.def``:
  ``1378571ea013f4a129c4750fb0e4cb5880be3d7c823873d918f4535b566c1ead``
- ``hte_top/final.def``:
  ``fddc3a5642512b3e04a9a2d5a4101ab1cecc565423232c56df42f500b33a2746``

The layouts of runs e07 and t21 were not kept on this machine, so the
DEFs were not compared with them; every figure of sign-off and of the own
checks below equals those runs'.

Verdicts
--------

As printed, in the order of the runs::

    SIGNOFF PASS hte_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hte_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL hte_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The counts include ``lock``, which is judged because the specification's
locked limits stood beside the checkout; where they are absent the check
is not applicable. ``record`` is not applicable in a run that writes the
record, and compares the figures in a release run.

The top's release run failed one check, ``goals``, on one item::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.5947e+05 (at most 1.413e+05) [open: 159,475 um2 ...]

The other goal, ``bench_read_interval_cycles`` (2, at most 2), passed. At
the release bars an open item counts as failed, which the record run,
without them, printed as open. This was the failure expected of the open
outline goal; no other release bar failed, so the run brought no new
finding. The 29 checks that passed are ``lock``, ``size``, ``structure``,
``placement``, ``design``, ``crossings``, ``grid``, ``bench``, ``rtl``,
``equiv``, ``parasitics``, ``electrical``, ``slack``, ``corners``,
``coverage``, ``macros``, ``gatesim``, ``power``, ``routing``, ``lvs``,
``ir``, ``mutants``, ``clocks``, ``exceptions``, ``constrained``, ``sdc``,
``drc``, ``levels`` and ``record`` (19 of 19 figures equal to the record).
The top's mutant check tried its survivors for equivalence in both runs
without being stopped: every mutant was caught.

Figures
-------

The sign-off figures equal those of runs e07 and t21, which had the same
layouts: the engine's setup +17.2 ps at SS and hold +5.7 ps at FF, skew
14.1 ps, IR drop 0.56%, 29.3 mW, mutants 28 of 30 and 19 of 20, coverage
100% and 100%; the top's setup +23.0 ps at SS and hold +9.3 ps at FF,
shift +86.8 ps and +9.3 ps, IR drop 1.08% (VDD) and 1.25% (VSS), 294.1 mW
on the workload at TT, mutants 30 of 30 and 20 of 20, coverage 99.8% and
99.7%, DRC with 0 judged markers on 325 of 1,624 windows (engine 40 of
196). The own checks in step 1 gave the flat figures of t21 (setup +23.2
ps, hold +9.4 ps; shift +85.5 ps and +9.4 ps; 30 checks, 0 failed), the
same skews, insertion delays and crossing skews, scan shift through every
chain of both levels, the four-state reset check, an SLVT share of 0% at
both levels, and a top utilization of 41.48% at the start of placement;
each check's failing case failed as it must.

The record runs wrote 17 figures a level to ``runs/signoff.csv``. The
engine's rows did not change (they were e07's). The top's rows had been
written by t14 and now hold t21's layout:

======================  ============  ============
Top figure              t14           r01 (t21)
======================  ============  ============
``setup_slack_ns``      0.014989      0.023018
``hold_slack_ns``       0.004204      0.009277
``power_mw``            293.273       294.069
``cell_area_um2``       12,756.8      12,981.8
``wire_length_um``      1.53076e+06   1.53588e+06
======================  ============  ============

Other results of the run
------------------------

- ``make handoff`` built every view of both levels and read each back;
  all passed (54 timing checks, 0 failed). The top's timing models agree
  with flat timing within 1.3 ps at its ``clk_core`` ports, as on t21.
- ``make cell-tables`` rebuilt the specification's per-unit tables of both
  levels and found them equal to the specification's;
  ``cell-tables-fails`` showed the comparison failing on a changed figure,
  an unparsed statement and a cell with no area.

What the run did not do or leaves open
--------------------------------------

- The top's outline goal and utilization are open (pending list), so the
  top is not signed off on them.
- The engine's mutant check left three mutants uncaught (28 of 30 and 19
  of 20, above the bars); the verification plan lists them (section
  Coverage and mutants) and no test catches them yet.
- In both engine runs the ``rtl`` check (the netlist against the RTL)
  noted that 170 of its 41,434 compare points rest on 20,000 random
  cycles rather than a full proof (``u_dispatch.search_q`` among them).
- DRC ran on the sample of windows that the command draws (engine 40 of
  196, top 325 of 1,624), and LVS traced metal and vias to the cells' pins,
  since ASAP7 has no LVS deck.
- CI was not run in this checkout; it ran on the release commit (README).
