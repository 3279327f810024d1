e03: output registers moved to their ports
==========================================

The failing ends of e02 were all crossbar outputs whose registers sit far
from the north edge. We tried moving every register that launched an output
path with less than 40 ps of ideal-clock slack next to its pin before the
tree was built, 231 registers in all, and let legalization and repair do the
rest.

It made the clock stage much worse::

    ports: 231 registers moved to their output ports
    ack_out_error (output)                339.71  382.89  -43.18 (VIOLATED)
    bc_out_data[156] (output)             339.71  380.63  -40.92 (VIOLATED)
    u_bucket_modify.bc_data_q[169]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  999.16 1034.50  -35.34 (VIOLATED)

Most of these registers also drive the engine's own logic, so their output
net now ran both to the pin and back into the core, and the slow output
edge cost the port path more than the shorter wire saved. Their inputs come
from the bucket modify and queue logic in the middle of the engine, which
is a full cycle of logic already, so those paths failed too. Placement had
put the registers where both sides balance. The move was taken out of the
flow.

==========================  =========  ======================
Figure (ps, SS)             e02 clock  e03 clock, regs moved
==========================  =========  ======================
Setup WNS                   -13.5      -43.2
Setup TNS                   -79.3      -6,591.3
Failing setup ends          29         412
Hold WNS, FF                +7.3       +9.1
==========================  =========  ======================

The lasting cure is in the RTL: an output register that serves the port
alone can sit at the edge, while a copy serves the internal loads. Routing
and sign-off were not run on this database.
