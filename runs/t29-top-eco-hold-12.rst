t29: the ECO stage with hold repaired to 12 ps
==============================================

Run t28 came within 0.2 ps of t21's hold margin at sign-off, on a
broadcast beat into the west bus register that the ECO stage read 2 ps
better. This run repeats t28's ECO stage on the same routed database with
hold repaired to 12 ps instead of 11 ps.

=====================================  ==================  ==================
Figure                                 t28                 t29
=====================================  ==================  ==================
ECO passes, setup and hold at start    -13.1 / -3.9,       -13.1 / -3.9,
                                       6.7 / 10.0,         9.5 / 11.6,
                                       7.4 / 11.0 ps       24.7 / 12.1 ps
Hold buffers of the ECO                1,176               1,306
Final (flow), setup at SS              +29.3 ps            +25.6 ps
Final (flow), hold at FF, func/shift   +11.2 / +11.0 ps    +12.1 / +12.0 ps
Sign-off, setup at SS                  +26.9 ps            +23.4 ps
Sign-off, hold at FF                   +9.1 ps             +11.9 ps
Router violations after the ECO        0                   0
=====================================  ==================  ==================

The sign-off figures come from the command's ``slack`` check alone
(``--only slack``), in both modes at SS, TT and FF. On this layout the top
keeps t21's margins, setup +23.4 ps against +23.0 ps and hold +11.9 ps
against +9.3 ps, the setup margin by only 0.4 ps. No other sign-off check
ran on it, so it is not signed off, and it is not part of release 1.1,
which is t25's layout with +20.2 ps and +3.3 ps. A release on it needs
the whole release run of the section Release in the README.
