e07: the engine's raw reset arc bounded for the top
===================================================

With a buffer at every engine port (e06), the engine's arc from
``rst_async_n`` to ``res_valid`` grew to 126 ps at SS, and the top missed
``rst_core_n`` to ``res3_valid`` by 48.3 ps (t11). Nothing inside the engine
bounded that arc but the functional 389 ps, so repair never acted on it.
The engine's flow constraints now give it 70 ps once the tree stands. The
sign-off constraints are unchanged.

===================================  ============  ============
Figure (flow, final)                 e06           e07
===================================  ============  ============
``rst_async_n`` to ``res_valid``     126 ps        75.5 ps
Setup WNS, SS                        -0.9 ps       -5.8 ps (24 ends)
Setup WNS, FF                        +64.3 ps      +28.8 ps
Hold WNS, FF                         +9.4 ps       +4.6 ps
Cells, fill and taps aside           58,934        59,277
===================================  ============  ============

The reset arc itself stays 5.5 ps over its 70 ps in the flow, and the
crossbar outputs (``xres_out_data``) lost up to 5.8 ps to the extra repair.
The same flow rebuilt from a clean folder gave the same final DEF.

Sign-off
--------

The full sign-off of e07 passed every check (SIGNOFF PASS, 26 checks, 65
minutes with four jobs beside the top's sign-off), and ``--record`` renewed
the engine's rows in ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS hte_engine: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record

=====================================  ============  ============
Figure (sign-off)                      e06           e07
=====================================  ============  ============
Setup WNS, SS                          +14.4 ps      +17.2 ps
Setup WNS, FF                          +72.3 ps      +70.7 ps
Hold WNS, SS                           +16.0 ps      +12.1 ps
Hold WNS, FF                           +7.8 ps       +5.7 ps
Clock skew                             14.1 ps       14.1 ps
Port register skew from the mean       7.9 ps        7.4 ps
IR drop                                0.49%         0.56%
Power (workload, TT)                   29.3 mW       29.3 mW
Mutants, control mutants               28/30, 19/20  28/30, 19/20
=====================================  ============  ============

DRC ran on 40 of the 196 windows, as sign-off does at this size.

The full sign-off was repeated on commit 1273a5e, after the RTL change
f53c6bb (simulation only) and with the same layout, rebuilt from
synthesis byte for byte: SIGNOFF PASS, 26 checks, and ``--record`` wrote
the same 17 figures.
