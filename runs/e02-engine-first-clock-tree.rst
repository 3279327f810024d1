e02: first clock tree and global route of the engine
====================================================

This run took the placed engine of e01 through the new clock and route
stages. The tree was built from ``BUFx12f`` cells with clock wires estimated
as M5, a skew bound of 40 ps and a sink slew of 60 ps. The constraints were
then read again with the tree built, so that the port delays count from the
mean arrival, and setup and hold were repaired at the slow and fast corners
with a hold margin of 10 ps.

The tree came out even, and the port paths of the crossbar paid for it::

    [INFO CTS-0901]  Latency 189.5 - 197.6 ps, skew 8.1 ps, largest slew at a register 35.2 ps, wire 15051 um
    ack_out_entry[0] (output)             338.90  352.45  -13.55 (VIOLATED)
    bc_in_ready (output)                  338.90  348.09   -9.19 (VIOLATED)
    bc_out_data[15] (output)              338.90  343.52   -4.61 (VIOLATED)

Every failing endpoint was an output to the crossbar. Those ports have
711 ps outside the engine, which leaves 177.8 ps inside, 152.8 ps after the
setup uncertainty. ``u_remote_queue.ack_entry_q[0]`` sits 100 um from its
north pin because its output also feeds the queue's own logic, and it is
clocked 15 ps after the register that the port delays refer to. The tree's
5% derate costs another 11 ps once the common part is taken off. At
placement, on ideal clocks, the same paths met by 16.5 ps.

We tried letting the repair spend more area on each picosecond
(``set_opt_config -area_per_period 20``). The repair timed worse in full and
was taken back, and the run ended with more failing ends, so the setting was
dropped. Global routing of that database then passed without overflow after three extra
rounds (the tightest gcell at 97%). The fill step stopped on
``DPL-0050 No fillers found for LVTN``, because the rows hold LVT cells and
the list named only RVT fillers. The list now has both flavours.

==============================  ===========  ==================  ===============
Figure (ps, SS unless named)    clock stage  area_per_period 20  its global route
==============================  ===========  ==================  ===============
Setup WNS                       -13.5        -13.5               -17.9
Setup TNS                       -79.3        -231.0              -224.8
Failing setup ends              29           73                  63
Hold WNS, SS                    +10.2        +11.2               +19.2
Hold WNS, FF                    +7.3         +2.8                +3.8
Hold buffers added              1,608        1,693               471 more
Overflow                        not routed   not routed          0
==============================  ===========  ==================  ===============

Detailed routing, extraction and sign-off were not reached in this run.
