e06: engine with port buffers, second full sign-off
===================================================

Sign-off of e04 failed the engine's inputs for meeting logic with no buffer
(e05). The clock stage now puts a ``BUFx4f`` at every switching port whose
net meets anything but a buffer, right after the tree, when the port delays
are taken from the tree's mean arrival and before setup and hold repair. The
nets at the ports are set dont-touch, so repair may size these buffers but
never removes them. Each port keeps its own net and the buffer takes the
cells onto a new one, so the netlist and the SPEF name the port nets alike.

A first try buffered the inputs alone. Sign-off then failed on ten ports,
among them the outputs ``qry_ready``, ``rd_ready`` and ``bc_out_grant``,
which logic drives, and ``bc_in_first`` and ``bc_in_valid``, whose buffers
repair had removed. Buffering every port and holding the port nets passed::

    clock: 1654 port buffers
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed

=====================================  =============  ==============
Figure (sign-off unless noted)         e04            e06
=====================================  =============  ==============
Setup WNS, SS (flow)                   -1.8 ps        -0.9 ps
Setup WNS, SS                          +16.5 ps       +14.4 ps
Setup WNS, FF                          +70.3 ps       +72.3 ps
Hold WNS, SS                           +17.5 ps       +16.0 ps
Hold WNS, FF                           +6.4 ps        +7.8 ps
Clock latency, SS (mean)               175 ps         175 ps
Clock skew                             11.5 ps        14.1 ps
Port register skew from the mean       5.7 ps         7.9 ps
Placed cells (with taps)               58,635         59,720
Cell area                              9,290 um2      9,415 um2
Utilization (routed)                   56.2%          57.0%
IR drop                                0.49%          0.49%
Power (workload, TT)                   29.0 mW        29.3 mW
Port buffers                           90 bare        passed
=====================================  =============  ==============

The full run ended in FAIL with 25 checks passed, only because two pending
rows had nothing left to fail under them: ``gatesim`` passed all 25 items,
the scan shift run included, once the crossbar's assertions were judged
from a core reset on (doc/verification.rst, scan shift), and ``record``
wrote the first rows of ``runs/signoff.csv``. Both rows are removed from
``signoff/pending``. Mutants: 28 of 30 and 19 of 20 control mutants caught.
DRC ran on 40 of the 196 windows, as sign-off does at this size.

The layout repeats exactly at four threads: the same flow on the same
inputs gave the DEF of this run twice, and the flow without port buffers
gave e04's figures again.
