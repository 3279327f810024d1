t01: first placement of the top
===============================

The top was placed at 577.4 x 276.2 um with the four engines as placed
abstracts of e01, and missed setup by 453 ps. Every failing path crosses the
die between engine pins through the crossbar::

    endpoints slack_ps  depth  start -> end
    240       -453.0    26     u_engine3/bc_in_ready -> u_engine0/bc_in_data[*]
    16        -445.4    24     u_engine0/bc_out_data[*] -> u_engine0/bc_in_data[*]
    1         -232.7    21     u_engine3/xreq_out_first -> u_engine3/xreq_out_grant
    1         -228.1    19     u_engine0/xres_out_dest[*] -> u_engine0/xres_out_grant
    1         -170.3    35     u_regs.cfg_row[*] -> u_engine3/cfg_row[*]
    1         -84.6     14     rst_core_n -> res3_valid

The broadcast arbiter waited for all four engines' ``bc_in_ready``, and its
grant then steered 256 bits to all four engines, so one cycle held two
crossings of the die and the arbitration. Most cells on these paths are
repeaters, so no placement of this outline closes them. The plan allows a
crossbar pipeline register, and the update latency had two core edges to
spare. The crossbar was changed to decide its grants from registers, with
one more register on the broadcast bus, and the configuration bus gets a
register stage near each engine.

=====================  =================
Figure                 t01
=====================  =================
Outline                577.4 x 276.2 um
Utilization at entry   41.1%
Placed WNS, TNS        -453.0 ps, -311.2 ns
Buffers after repair   36,345
Routing estimate       busiest 5% at 1.15 of the horizontal target
=====================  =================

The repair buffers (36,345) come from the failing crossbar paths, and the
count is not a size figure of the design. The engines' views come from a
placed database, so the figures are estimates.
