t40: the top on the fifth RTL change, with the chain ends kept off the copies
===========================================================================

Run t40 repeats t39 with one change in the flow (commit ac1305c): the
pattern ``*sampled*0*`` keeps the scan chains' last flop off the first
sampling stage of every reset copy. The chains end elsewhere and the
floorplan check passes every item, with 51.60% utilization at the start of
placement::

    PASS hte_top scan chain last flops: no chain ends on a synchronizer's first stage
    PASS hte_top utilization at placement entry: 51.60% of 68961 um2 (target at most 52%)

The different chains gave a different placement, and the ECO stage found
the routed top close to t37's rather than t39's.

=====================================  ==================  ==================
Figure (flow, SS setup, FF hold)       t39                 t40
=====================================  ==================  ==================
Placement, WNS                         -3.1 ps             -107.8 ps
Clock tree, WNS                        +37.2 ps            +28.2 ps
Global route, WNS before repair        -20.5 ps            -80.0 ps
Global route, WNS after repair         -9.6 ps             +2.5 ps
Global route, tracks over              1,318               1,254
Routed, setup and hold                 +17.5 ps, -4.2 ps   +47.9 ps, +1.8 ps
ECO, setup and hold                    +1.0 ps, +14.0 ps   +47.6 ps, +14.0 ps
Final, setup and hold                  +13.0 ps, +14.0 ps  +27.5 ps, +14.0 ps
Router violations                      0                   0
=====================================  ==================  ==================

The placement's worst ends are ``scan_en`` into channel 3, before the flow
builds the scan enable's tree, and the global route's are crossbar links,
which repair closed. The global route overflows in the crossbar band's
bus-register columns as in t37 (1,194 of the 1,254 tracks).

.. image:: images/t40-placed.png

.. image:: images/t40-congestion.png

Flat timing across the levels (``make check-flat``) passed its 30 checks:
setup +39.1 ps at SS and hold +10.9 ps at FF in ``func``, shift +80.0 ps and
+6.3 ps. The ``clk_core`` skew is 90.0 ps of 100 at SS, between the memory
reset copy's last stage, which the flow clocks two tree stages early
(410.8 ps), and channel 3's pending-request SRAM (500.8 ps). The crossing
skew to ``clk_mem`` is 67.1 ps of 80, between the same stage and channel
2's open-write count, against 56.7 ps on t37.

Sign-off's record run on t40 passed 20 checks before it was stopped,
slack among them (48 of 48), and failed ``electrical`` on one pin::

    FAIL  electrical   11 of 13 items passed, 916 s
        fail slew/func/SS: 1 pins over; worst load_slew124751/A 0.3201 ns (at most 0.32)

The net runs from the crossbar's acknowledgement register
``u_crossbar.ack_in_valid[15]``, a scan flop of the smallest drive, to a
slew repeater, and the flow's own extraction kept it under the limit. The
run was stopped during its DRC, since the repair of that pin redoes the
layout's last stages, and run t41 adds that repair to the ECO stage.
