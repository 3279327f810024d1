t27: the ECO stage times the AXI inputs early in shift
=====================================================

Run t26 kept the setup margin that t21 had, but sign-off still read hold
in shift at FF at +3.3 ps on an AXI input of channel 3, about 7 ps worse
than the ECO stage, with the same reference register. This run repeats
t26's ECO stage on the same routed database, and in shift the stage times
every AXI input as arriving 10 ps earlier than its budget, so that it
repairs those ends with that much in hand. Sign-off's budget is unchanged;
the stage is only more pessimistic.

=====================================  ==================  ==================
Figure                                 t26                 t27
=====================================  ==================  ==================
ECO passes, setup and hold at start    -13.1 / +6.1,       -13.1 / -3.9,
                                       10.3 / 10.2,        10.0 / 9.7,
                                       5.2 / 10.2 ps       28.3 / 9.6 ps
Hold buffers of the ECO                1                   703 (797 ends)
Final (flow), setup at SS              +33.0 ps            +39.4 ps
Final (flow), hold at FF, func/shift   +10.5 / +10.2 ps    +10.4 / +10.0 ps
Sign-off, setup at SS                  +29.2 ps            +33.0 ps
Sign-off, hold at FF, func             +9.4 ps             +9.2 ps
Sign-off, hold at FF, shift            +3.3 ps             +8.5 ps
Router violations after the ECO        0                   0
=====================================  ==================  ==================

The sign-off figures come from the command's ``slack`` check alone
(``--only slack``); no other check ran on this layout. The AXI inputs now
keep more than 9.3 ps of hold in shift. The worst shift end moved to a
query input, ``qry3_data[66]`` to ``u_engine3/qry_data[66]`` (+8.5 ps),
which the stage had not timed early, and the worst functional end is a
scan input in channel 2 (``u_channel2.high_q[196]``, +9.2 ps), 1 ps under
the stage's 10 ps margin. Both are under t21's +9.3 ps by less than a
picosecond and a half.

t27 is not part of release 1.1. The next run times every input that
shifts early and repairs hold to 11 ps.
