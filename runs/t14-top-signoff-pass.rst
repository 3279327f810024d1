t14: the top signed off on t12's layout
========================================

Run t14 is t12's layout judged by the committed sign-off constraints, in
which the top's scan ports have an outside delay of 100 ps in functional
mode in place of 0 ns (sign-off's ``sdc`` check wants every budget above
0 ns). The flow's constraints keep 0 ns on these two ports: t13 showed that
any change to the constraints moves the timing-driven placement, and a moved
placement missed the raw reset path to engine 3. Rebuilt from synthesis with
the new constraints (``make top-final``), every DEF of the top, its final
netlist and its SPEF came out byte for byte the same as t12's, so t12's flow
figures and its own checks (``make check-flat``, ``make check-final``) stand
for t14 unchanged.

The sign-off configuration also sets ``patience = 3``: on t12 the constraint
audit, which walks each of the top's 11,000 ports before and after the
exceptions, had not ended after the default 60 minutes. It took about
80 minutes here.

Sign-off
--------

``signoff run signoff/hte_top.toml -j 8 --record`` ran twice on commit
1273a5e; later commits up to this record's change no input of it.

The first run (19:35 to 21:08) passed every check but ``levels``, which
found no run of the engine's own that had judged its GDS. The engine's full
sign-off at the same commit had started 25 minutes before and emptied its
report folder, so the top's run met no report there. The engine's run then
ended with SIGNOFF PASS (26 checks, the same figures as e07), and
``--only levels`` on the top passed at once.

The second run (21:12 to 22:58), with the engine's report in place::

    PASS  slack        48 of 48 items passed
    PASS  sdc          21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
            hte_engine: build/signoff/hte_engine/report.json says PASS
    SIGNOFF PASS hte_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

With the engine's report found, each engine counts with the 29.3 mW of its
own run, so the top's power and IR drop are higher than in the first run
(176.1 mW and 0.84% there); the figures below are the second run's.

=================================  =============
Figure (sign-off)                  t14
=================================  =============
Setup WNS, func SS, TT, FF         +15.0, +125.0, +186.8 ps
Hold WNS, func SS, TT, FF          +26.2, +17.5, +10.1 ps
Setup WNS, shift SS                +85.8 ps
Hold WNS, shift FF                 +4.2 ps
Port register skew from the mean   16.8 ps (clk_core, SS; at most 44.4)
Clock slew                         26.3 ps (at most 60)
IR drop VDD, VSS                   1.08%, 1.25% (at most 2%)
DRC                                0 judged markers on 325 of 1,624 windows
Mutants, control mutants           29 of 30, 20 of 20
Coverage, lines and branches       99.8%, 99.7%
Power (workload, TT)               293.3 mW, 264.5 mW of it the engines and SRAMs
=================================  =============

What these checks leave out, as their notes say:

- DRC ran on 325 of the die's 1,624 windows, which sign-off draws at this
  size; 155,433 markers in 16 rules that stock blocks break too are not
  judged. The other windows were not checked.
- LVS traced the GDS's metal and vias to the cells' pins: ASAP7 has no LVS
  deck, no device was extracted, the SRAMs are their LEF pins and the engine
  is traced to its pins, not inside.
- Slack times the engines by their Liberty views; paths inside an engine are
  left to the engine's own sign-off and to the project's flat timing.
- Mutants: the one survivor, the ``clk_mem`` gate's test enable stuck at 0,
  acts only in scan shift. In both runs sign-off did not try the survivor
  for equivalence: the synthesis for that proof was killed (exit -9).
- Power and IR drop are estimates: the SRAMs count only with what their
  Liberty states, and the activity comes from a run without cell delays.
- The equivalence and RTL checks compared with ``scan_en``, ``scan_mode``
  and the engines' scan inputs at 0, and left the 16 ``scan_out`` bits out;
  scan shift is checked by the project's own flush through all 16 chains.
