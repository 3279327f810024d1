t26: the ECO stage aimed at sign-off's margins
==============================================

Release run r02 signed off t25's layout, but under the margins of run t21:
setup +20.2 ps at SS against +23.0 ps, and hold +3.3 ps at FF in shift
against +9.3 ps, where the flow had read +28.2 ps and +10.1 ps. This run
repeats t25's ECO stage on the same routed database with two changes:

- The stage aims at 40 ps of setup and repeats while the extracted wires
  give less than 33 ps, since sign-off read the worst crossbar link 8 ps
  slower than the stage.
- The stage times the typical corner as well, so that the port budgets
  count from the register that is nearest the mean arrival over SS, TT
  and FF, as sign-off finds it.

=====================================  ==================  ==================
Figure                                 t25                 t26
=====================================  ==================  ==================
ECO passes, setup at their start       -13.1, 12.3, 24.6   -13.1, 10.3, 5.2
Final (flow), setup at SS              +28.2 ps            +33.0 ps
Final (flow), hold at FF, func/shift   +10.5 / +10.1 ps    +10.5 / +10.2 ps
Sign-off, setup at SS                  +20.2 ps            +29.2 ps
Sign-off, hold at FF                   +3.3 ps (shift)     +3.3 ps (shift)
=====================================  ==================  ==================

The sign-off figures of t26 come from the command's ``slack`` check alone
(``--only slack``); no other check ran on this layout. Setup now keeps more
than t21's margin. Hold in shift did not move: the worst end is still an
AXI input of channel 3 (``axi3_rdata[283]``), which the stage reads about
7 ps better than sign-off. The typical corner was not the cause. A session
on t26's database chose ``u_regs.cfg_row[7]`` as shift's reference
register, next to sign-off's ``u_regs.cfg_row[6]``, with nearly the same
arrival, so the difference lies in the path's own timing, not in its
budget's reference. This was not found in the time of this run.

The second pass took setup from 10.3 ps to 5.2 ps on extracted wires
before the third closed it, so repairs that aim further on estimated wires
do not converge monotonically on the routed top.

t26 is not part of release 1.1, which is t25's layout. Its flow changes
stand in the ECO stage's settings after the release, with those of t27 to t29.
