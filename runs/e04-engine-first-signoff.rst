e04: engine to GDS and its first full sign-off
==============================================

The engine ran from its placement through every back-end stage: the clock
tree of e02 with its repair at both corners, global routing, repair on the
global routes, fill, detailed routing, the final database, the GDS and the
views. Global routing needed three extra rounds and ended with no overflow.
Detailed routing ended clean after six rounds, and there were no antenna
violations.

On the flow's own extraction one crossbar output still missed by 1.8 ps,
the path of e02. The flow's latencies and skew below include the 5% derates
without pessimism removal, and sign-off's are the midpoints of the early
and late arrivals. Sign-off's extraction read the whole engine 16.5 ps inside
setup at SS, and hold met by 6.4 ps at FF.

=====================================  =============  ==============
Figure                                 Flow           Sign-off
=====================================  =============  ==============
Setup WNS, SS                          -1.8 ps        +16.5 ps
Setup TNS, SS                          -1.8 ps        0
Setup WNS, FF                          +63.5 ps       +70.3 ps
Hold WNS, SS                           +21.3 ps       +17.5 ps
Hold WNS, FF                           +8.7 ps        +6.4 ps
Clock latency, SS                      153 to 195 ps  175 ps (mean)
Clock latency, FF                      88 to 116 ps   102 ps (mean)
Clock skew                             42.5 ps        11.5 ps
Port register skew from the mean                      5.7 ps
Clock pin slew, TT                                    26.1 ps
Global route overflow                  0
Router violations, antennas            0, 0           routing passed
Cells without fill and taps            58,635
Cell area                              9,290 um2      9,290.4 um2
Utilization                            56.2%
Power (workload, TT)                                  29.0 mW
=====================================  =============  ==============

The sign-off ended in FAIL, with 23 checks passed, lvs, drc, routing, grid,
ir, slack and clocks among them. These failed:

- ``gatesim``, all 22 runs, on the synthesized netlist as well as the final
  one. Updates never write (``writes 0 0 0 0``) and buckets read back with
  wrong contents, for example ``ERROR replica 0 bucket 0007fa80 holds
  7fe01b7e...``. Since the synthesized netlist fails the same way, the
  layout is not the cause. Equivalence passed with a free power-up state,
  so the netlist matches the RTL only up to its initial register contents,
  and the RTL is likely to depend on a register that nothing resets. This
  is left to the RTL.
- ``electrical:port_buffers``: 90 inputs, such as ``ack_in_valid[0]`` and
  ``bc_in_data[143]``, reach logic with no buffer between. The buffers
  cost more setup than these inputs have (e05), so this stays open.
- ``sdc:input_delay/func``: the functional constraints give ``scan_in`` a
  budget of 444 ps, and no ``[[timing.port]]`` of the sign-off
  configuration named ``scan_in``. The configuration now names it, which
  no sign-off run has checked yet.
- ``record``: ``runs/signoff.csv`` has no row for the engine yet.

The run took 60 minutes with four jobs. DRC ran on 40 of 196 windows, as
sign-off does at this size, and typical clock-pin slew was judged by the
``clocks`` check, not by the flow.
