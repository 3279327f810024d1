e10: the crossbar port registers under their pins, on an early branch
=====================================================================

In run e09 the engine's flow ended 19.7 ps short at SS on its crossbar
outputs (``xreq_out_data``, ``xres_out_data``, ``ack_out_*``, ``bc_out_*``).
Each of these ports comes from a register, through its inverter and the port
buffer, and its budget leaves 152.8 ps after the uncertainty, counted from
the reference register nearest the mean clock arrival. Two things took it.
The placer had pulled the 448 port registers towards their data, up to
123 um from their pins (49 um on average), so the worst path,
``u_update_queue.data_q[56]`` to ``xreq_out_data[56]``, needed 146.8 ps from
the clock pin. And the tree had balanced these registers onto the mean, so
with the late derate on the launching clock and the early one on the
reference, the launch came 33.2 ps after the reference's edge.

We fixed both at the cause, with the RTL, constraints, pins and outline of
e09:

- Placement puts every crossbar port register in the top 24 rows, as close
  to the mean x of its pins as the free sites allow, before global
  placement, and holds it there until repair may size it. They now stand
  at most 8.3 um from their pins (4.6 um on average).
- After the tree, the port registers move to a branch of their own: 12
  leaves of 37 or 38 registers in x order along the top rows, under three
  BUFx6f branch buffers that hang from the net feeding their old leaves'
  parents. The branch is lighter than the tree around it, so the registers
  launch 4.8 to 9.9 ps before the mean at SS (midway between early and
  late), where e09's came from 4.4 ps before to 4.9 ps after it.
- Every crossbar output keeps a BUFx4f at its pin, held from repair, setup
  repair aims 5 ps past zero, and the repairs go on past the reset arc that
  can't meet its flow-only bound (the repair hook in ``tools/``).

The early branch was tuned on the estimates right after the tree, then
routed. Its strength trades slack between the crossbar outputs and the
inputs that reach the same registers, and the flow's own figure at the
crossbar outputs stayed within 2 ps of zero in every variant:

=============================================  ===================  ======================  ==================
Variant (the registers at their pins in each)  Registers vs. mean   Flow, crossbar outputs  Sign-off, setup
=============================================  ===================  ======================  ==================
No branch                                      -1.1 to +3.0 ps      +0.5 ps                 +18.1 ps outputs,
                                                                                            +16.6 ps all
Six leaves on each of two branches             -5.7 to -0.4 ps      -1.5 ps                 +26.9 ps outputs,
                                                                                            +15.4 ps all
Four leaves on each of three (this run)        -9.9 to -4.8 ps      +1.4 ps                 +28.4 ps outputs,
                                                                                            +4.6 ps all
=============================================  ===================  ======================  ==================

Two other branches failed at the tree: new leaves under the old leaves'
own parents loaded these so much that the registers came up to 9 ps later
than before, and leaves of unequal count spread them over about 25 ps.
The first two rows were timed before the buffers at the crossbar pins and
the repair hook came in. The hook alone took the two-branch variant's
crossbar outputs from -1.5 to +0.6 ps in the flow.

=====================================================  ======================  ======================
Figure (flow)                                          e09                     e10
=====================================================  ======================  ======================
Die                                                    121.878 x 141.210 um    121.878 x 141.210 um
Die area                                               17,210.4 um2            17,210.4 um2
Utilization at placement entry, after placement        51.89%, 54.85%          51.89%, 54.88%
Port registers from their pins, mean and most          48.9 um, 123.1 um       4.6 um, 8.3 um
Port registers' clock from the mean, SS                -4.4 to +4.9 ps         -9.9 to -4.8 ps
Worst crossbar path, launch after the reference        33.2 ps                 23.9 ps
Placement, setup WNS at SS                             +4.6 ps                 +1.4 ps
Final, crossbar outputs, setup at SS                   -19.7 ps                +1.4 ps
Final, setup WNS and TNS at SS                         -19.7 ps, -0.49 ns      -6.5 ps, -0.01 ns
Final, reset arc to ``res_valid`` (bound 70 ps)        -10.2 ps                -6.5 ps
Final, setup WNS at FF                                 +27.7 ps                +28.5 ps
Final, hold WNS at SS and FF                           +19.2 ps, +6.6 ps       +17.4 ps, +7.1 ps
Cells, fill and taps aside                             59,535                  60,703
Cell area, fill and taps aside                         9,374.0 um2             9,540.1 um2
Router and antenna violations                          0 and 0                 0 and 0
=====================================================  ======================  ======================

The worst crossbar path of the flow now launches from the new branch::

    185.4 ^ clkbuf_port_leaf_9/Y (BUFx12f_ASAP7_75t_L)
    187.1 ^ u_bucket_modify.bc_data_q[174]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    256.0 v u_bucket_modify.bc_data_q[174]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    288.6 ^ _051994_/Y (INVx1_ASAP7_75t_L)
    320.4 ^ port_buffer_120/Y (BUFx4f_ASAP7_75t_L)
    321.3 ^ bc_out_data[174] (out)
    322.7   data required time
      1.4   slack (MET)

The flow's only misses are the reset arcs from ``rst_async_n`` to
``res_valid`` (-6.5 ps) and ``qry_ready`` (-5.8 ps). Their 70 ps bound is
the flow's own, for the top's path from ``rst_core_n`` (Timing
constraints, section Exceptions), and sign-off times them on the
functional bound. The arc is a port buffer, an AND2x4 and a port buffer
across 32 to 42 um, and no repair brought it under 75 ps.

.. image:: images/e10-placed.png

*The placed engine (``make pictures``, a third of the full size), with the
top's reserved M6 bands. The port registers fill the top rows under the
north pins.*

Sign-off
--------

The engine's full sign-off ran on this layout (``make signoff-engine``, six
jobs, 25 minutes). It passed 27 checks and failed ``record`` alone, on the
wire length, which a changed layout is expected to fail until the
release's record run renews the rows::

    PASS  slack        30 of 30 items passed
    FAIL  record       18 of 19 items passed
      fail wire_length_um: 4.3817e+05, recorded as 4.2415e+05 (within 8.48e+03)
    SIGNOFF FAIL hte_engine (not signed off): 27 passed; failed: record;
      not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================================  ============  ============
Figure (sign-off)                      e09           e10
=====================================  ============  ============
Setup at the crossbar outputs, SS      +6.5 ps       +28.4 ps
Setup WNS, SS                          +6.5 ps       +4.6 ps
Setup WNS, FF                          +68.1 ps      +88.1 ps
Hold WNS, SS                           +20.2 ps      +20.8 ps
Hold WNS, FF                           +6.7 ps       +8.9 ps
Port register skew from the mean, SS   5.9 ps        11.2 ps
Clock skew                             12.3 ps       20.3 ps
IR drop                                0.39%         0.46%
Power (workload, TT)                   28.7 mW       28.9 mW
Wire length                            424,147 um    438,171 um
Utilization, routed                    56.7%         57.7%
=====================================  ============  ============

The crossbar outputs now have 28.4 ps (``bc_out_data[174]``), over e07's
17.2 ps. The worst setup end of the engine moved to an input, from
``bc_out_grant`` to ``u_bucket_modify.bc_data_q[175]``, at +4.6 ps. The
grant selects what the broadcast registers load, so it ends at the same
registers that launch ``bc_out_data``, and the early branch took from it
the time that it gave the outputs: sign-off launches the input from its
reference register's late edge, under the old tree, and captures it at the
early branch, with no common path credited. Without the branch it had more
than 16.6 ps. A branch that brings the broadcast registers less far ahead
of the mean than the request and result registers would share that time
better. The mutant check caught 29 of 30 and 20 of 20 with the engine-alone
bench, and coverage stayed at 100% of lines and branches.

Hand-off read-back
------------------

``make build/handoff/hte_engine_timing_check.txt`` passes 51 of 51 checks
on this layout, where r02 failed setup in ``func`` at SS by 10.0 ps at 19
ends. Its worst setup at SS is +12.5 ps at ``bc_out_data[174]``, 15.9 ps
under sign-off's there, and its hold at FF is +10.9 ps. It reads the
inputs better than sign-off, +19.5 ps on ``bc_out_grant`` to
``u_bucket_modify.bc_data_q[175]`` (Integration notes, section Hand-off
views).

Not done
--------

- The top was not rebuilt. It still reads e09's views, and its flat
  timing, scan and reset checks on the final netlists (``make check-flat``,
  ``make check-final``) have not run with this engine.
- CI was not run on these commits.
