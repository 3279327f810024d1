r04: the release run of 1.2
===========================

Run r04 makes no new layout. It rebuilds both levels from a clean checkout
of commit d360d5c, with the specification's locked limits beside the
checkout, and runs the sign-off command on them twice at each level: once
to write the sign-off record (``runs/signoff.csv``) and once with the
release bars. The layouts are those of runs e10 and t37.

Steps
-----

All steps ran in the same checkout and build folder on 2026-12-22, on 15
cores and 47 GB, one after another where two sign-off runs of the top
would not fit in memory together.

=====  ==========================================================  ==============  ============
Step   Command                                                     Start, end      Beside it
=====  ==========================================================  ==============  ============
1      ``make signoff SIGNOFF_FLAGS=--record``                     01:53 to 03:07  steps 2, 3
2      ``make cell-tables cell-tables-fails``                      02:18 to 02:19  step 1
3      ``signoff run signoff/hte_engine.toml -j 6 --release``      03:04 to 03:25  step 1
       (``--out build/release/hte_engine``)
4      ``make handoff``, then ``make -k handoff``                  03:25 to 03:36  none
5      ``signoff run signoff/hte_top.toml -j 8 --release``         03:36 to 04:18  none
       (``--out build/release/hte_top``)
=====  ==========================================================  ==============  ============

Step 1 built the engine and the top to GDS (01:53 to 02:18), ran the
sign-off command at each level with ``--record`` (the engine's beside the
top's layout, the top's from 02:19 to 03:04 once both had ended, since its
``levels`` check reads the engine's report), then the own checks. Step 3
started once the top's record had been written, beside the end of step 1's
own checks, and step 5 ran alone.

Both final DEFs equal, byte for byte, those of the layout runs e10 and t37:

- ``hte_engine/final.def``: SHA-256 ``ab4fd0be72832181...``
- ``hte_top/final.def``: SHA-256 ``146bf61e973e6e73...``

Verdicts
--------

As printed, in the order of the runs::

    SIGNOFF PASS hte_engine: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hte_engine: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The counts include ``lock``, which is judged because the specification's
locked limits stood beside the checkout. ``record`` is not applicable in a
run that writes the record, and compares the figures in a release run. The
top's goals passed::

    PASS  goals        2 of 2 items passed
      die_area_um2: 1.4125e+05 (at most 1.413e+05)
      bench_read_interval_cycles: 2 (at most 2)

Figures
-------

========================================  ======================  ======================
Figure (sign-off)                         hte_engine (e10)        hte_top (t37)
========================================  ======================  ======================
Setup, worst at SS                        +4.6 ps                 +26.3 ps (func),
                                                                  +70.1 ps (shift)
Hold, worst at FF                         +8.9 ps                 +10.1 ps (func and
                                                                  shift)
Die area                                  17,210.4 um2            141,247.3 um2
Power (workload, TT)                      28.9 mW                 286.8 mW
IR drop                                   0.46%                   1.35%
Wire length                               438,171 um              1,692,089 um
Mutants, control mutants                  28/30, 19/20 (release   30/30, 19/20
                                          bars); 29/30, 20/20
                                          with the engine bench
Coverage, lines and branches              100%, 100%              99.8%, 99.7%
DRC windows drawn                         39 of 195               297 of 1,485
========================================  ======================  ======================

The top's worst setup end is the input ``qry0_data[17]`` into
``u_engine0/qry_data[17]``, and its worst hold end
``u_channel3.u_read.beat_data[487]`` into channel 3's response SRAM, in
both modes. Both keep t21's margins of +23.0 and +9.3 ps. The engine's
worst setup end is the input ``bc_out_grant`` into
``u_bucket_modify.bc_data_q[175]``, and its crossbar output ports read
+28.4 ps, over e07's +17.2 ps.

The top's control mutant that survives inverts bit 6 of the write side's
owed-count down step in channel 2 (``rtl/hte_channel_write.sv``, line 134),
new with the RTL freeze's fourth change. No run of the testbench has a
write owed at a memory reset (verification plan, section Coverage and
mutants).

Own checks
----------

- ``make check-flat``: 30 checks, 0 failed. Setup +37.7 ps at SS and hold
  +10.9 ps at FF in both modes (shift setup +70.0 ps), across the levels.
  Skew at SS: ``clk_core`` 89.7 ps, ``clk_mem`` 37.0 ps, ``clk_cfg``
  8.2 ps, ``clk_scan`` 89.7 ps. Latest register: ``clk_core`` 562.4 ps,
  ``clk_mem`` 553.1 ps, ``clk_cfg`` 531.8 ps. Crossing skew ``clk_core`` to
  ``clk_mem`` 56.7 ps over 32,149 pairs and to ``clk_cfg`` 17.4 ps, against
  80 ps. What bounds each::

      PASS hte_top func slow skew clk_core: 89.7 ps over 58305 registers (limit 100 ps)
          bounded by latest 525.6 ps  u_channel3.u_pending_high.u_macro/clk
          bounded by earliest 436.0 ps  u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/CLK
      PASS hte_top func slow crossing clk_core/clk_mem: 56.7 ps over 32149 register pairs (limit 80 ps)
          bounded by +56.7 ps  u_channel1.u_read.beat_data[420]$_DFF_P_/CLK -> u_channel1.u_response_high.u_macro/clk

  The earliest ``clk_core`` register is the memory reset's last
  synchronizer stage, which the flow clocks two tree stages early (runs
  t34 and t35). Trial run t38 shows what it costs.
- ``make check-final``: scan shift through all 16 chains (4,112 to 4,114
  flops each) and the engine's four, the four-state reset check (29
  control outputs known from reset) and the SLVT share (0% at both levels)
  passed.
- ``make check-floorplan``: every item passed at both levels, utilization
  at the start of placement among them::

      PASS hte_engine utilization at placement entry: 51.89% of 16647 um2 (target at most 52%)
      PASS hte_top utilization at placement entry: 51.57% of 68961 um2 (target at most 52%)

- ``make check-flat-fails`` and ``check-vt-fails`` showed the two checks
  failing on their bad inputs.
- ``make cell-tables``: both levels' tables equal the specification's;
  ``cell-tables-fails`` failed on a changed figure, an unparsed statement
  and a cell with no area.
- ``make handoff``: every view of both levels was built and read back, and
  every check passed: the layout read-backs (15 of 15 at each level) and
  the timing read-backs (51 of 51 at the engine, 54 of 54 at the top). The
  engine's read-back reads setup +12.5 ps at SS, where sign-off reads
  +4.6 ps at an input and +28.4 ps at the crossbar outputs (integration
  notes, section Hand-off views). The top's timing models agree with flat
  timing at its ``clk_core`` ports within 0.8 ps for setup and hold and
  3.0 ps for clock to output.

What the run did not do or leaves open
--------------------------------------

- The pending list is empty. No target of the requirements is open.
- The memory reset bench, which catches the top's surviving control
  mutant, came after this run's commit; a release run would not count it.
- In the engine's runs the ``rtl`` check noted that 170 of its 41,434
  compare points rest on 20,000 random cycles rather than a full proof.
- DRC ran on the sample of windows that the command draws, and LVS traced
  metal and vias to the cells' pins, since ASAP7 has no LVS deck. Power
  and IR drop take the SRAMs' stated power.
- CI was not run in this checkout; it ran on the release commit (README).
