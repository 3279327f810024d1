t28: every shifting input timed early, hold repaired to 11 ps
=============================================================

Run t27 left two ends under t21's hold margin of 9.3 ps at sign-off, a
query input in shift (+8.5 ps) and a scan input in the functional mode
(+9.2 ps). This run repeats the ECO stage on the same routed database,
timing every input that shifts (``qry*``, ``res*``, ``axi*``, ``cfg_*`` and
``scan_in``) 10 ps early in shift, and repairing hold to 11 ps instead of
10 ps.

=====================================  ==================  ==================
Figure                                 t27                 t28
=====================================  ==================  ==================
ECO passes, setup and hold at start    -13.1 / -3.9,       -13.1 / -3.9,
                                       10.0 / 9.7,         6.7 / 10.0,
                                       28.3 / 9.6 ps       7.4 / 11.0 ps
Hold buffers of the ECO                703                 1,176
Final (flow), setup at SS              +39.4 ps            +29.3 ps
Final (flow), hold at FF, func/shift   +10.4 / +10.0 ps    +11.2 / +11.0 ps
Sign-off, setup at SS                  +33.0 ps            +26.9 ps
Sign-off, hold at FF, func             +9.2 ps             +9.1 ps
Sign-off, hold at FF, shift            +8.5 ps             +9.1 ps
Router violations after the ECO        0                   0
=====================================  ==================  ==================

The sign-off figures come from the command's ``slack`` check alone. Setup
keeps more than t21's 23.0 ps, and hold comes to within 0.2 ps of its
9.3 ps. The worst hold end is now the same in both modes, a broadcast
beat from engine 1 into the west bus register
(``u_engine1/bc_out_data[180]`` to ``u_crossbar.bc_west_q[180]``,
+9.1 ps), which the stage read at 11.2 ps. Across t25 to t28 sign-off
read the top's worst hold ends 1 to 7 ps worse than the stage, and the
worst setup end 2 to 8 ps worse, in ways that a margin covers but that
were not traced to their cause in this session.

t28 is not part of release 1.1.
