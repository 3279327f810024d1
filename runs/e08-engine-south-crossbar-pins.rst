e08: the engine with its crossbar pins on the south edge
========================================================

The top's floorplans of runs t16 to t18 take the crossbar out of its band
north of the engines and run it under them, so the engine's crossbar pins
(``xreq_*``, ``xres_*``, ``bc_*``, ``ack_*``) moved from its north edge to
its south edge, beside the channel pins. Only the query and result streams
stay on the north edge. This run closed the engine with that pin plan. It
was built in a clone of the repository and has not landed, because no top
that needed it routed with timing met.

The first build with the pins moved and nothing else changed missed by
27.1 ps (flow, final, SS). The pin placer had put ``rst_async_n`` at
y = 101 um on the west edge, 105 um of wire from ``qry_ready`` and
``res_valid``, and that reset arc was the worst end, so repair stopped
early and left the crossbar outputs on small cells. The crossbar port
registers also sat 60 to 93 um from their new pins, pulled towards their
data. Four changes closed it:

- ``rst_async_n`` at the north end of the west edge, and ``qry_ready`` and
  ``res_valid`` at the west end of the north edge, each within 3 um of the
  corner keep-out;
- the 448 registers that drive crossbar outputs, with their inverters, held
  in a 10 um region along the south edge after the first placement, and the
  south port buffers in the same region once the tree stands;
- in the flow's constraints only, before the tree, 25 ps less for the
  crossbar inputs and 40 ps less for its outputs, which is what the tree's
  derates and the port buffers take later;
- synthesis reads the full budgets, so the netlist is e07's (a first try
  that let synthesis see the tighter budgets grew the engine to 131.274 x
  131.490 um, past the outline goal of 17,250 um2).

===============================  ==================  ==================  ==================
Figure (flow, final)             e07                 e08, pins moved     e08, closed
===============================  ==================  ==================  ==================
Outline                          131.112 x 131.220   131.112 x 131.220   131.112 x 131.220
Setup WNS, SS                    -5.8 ps             -27.1 ps            +1.7 ps
Setup TNS, SS                    -0.05 ns            -1.90 ns            0
Hold WNS, FF                     +4.6 ps             +0.6 ps             -2.4 ps (1 end)
Cells, fill and taps aside       59,277              60,205              60,322
===============================  ==================  ==================  ==================

Sign-off's timing checks alone (``--only slack,electrical``) on the closed
build gave setup +20.9 ps at SS and one hold miss in shift at FF, -2.0 ps
from ``scan_in[3]`` through its port buffer to the scan input of
``u_hash.data_q[4]``. The flow repairs hold in the merged functional mode
and does not see the shift mode's budgets. A routed-database ECO for it was
being written when the top's floorplans were given up.

No full sign-off, equivalence check or bench ran on this engine.
