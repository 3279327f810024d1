t11: the top with every fix of t10 and the engine of e06
========================================================

Run t11 is ``make top-final`` with the fixes of t10, the SRAM clocks on the
nearest leaf's input net, and the views of the engine that passed sign-off
in e06. Flat timing (``make check-flat``) now passed skew, insertion delay
and crossing skew: clk_core skew 54.7 ps and crossing skew 48.7 ps at SS.

One path missed on the flow's extraction::

    Endpoint: res3_valid (output port clocked by clk_core)
      381.1 v max_length44834/Y (BUFx12f_ASAP7_75t_L)
      506.7 v u_engine3/res_valid (hte_engine)
      537.2 v res3_valid (out)
      -48.3   slack (VIOLATED)

``rst_core_n`` enters at the west end and crosses the die to engine 3
through 13 repeaters (381 ps). The engine's arc from ``rst_async_n`` to
``res_valid`` had grown to 126 ps with e06's port buffers, and nothing
bounded it inside the engine but the functional 389 ps. The engine's flow
constraints now give its back end 70 ps for that arc (e07, t12).

=============================  ========
Figure (flow)                  t11
=============================  ========
Setup WNS, TNS at SS           -48.3 ps, -0.06 ns (2 ends)
Hold WNS at FF                 +8.4 ps
Port buffers                   2,717
=============================  ========

Sign-off was not run on t11.
