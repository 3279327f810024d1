t39: the top on the fifth RTL change
====================================

Run t39 lays out the top on the RTL freeze's fifth change (commit 111fb0b):
the hold of updates while ``BASE`` changes, in the register port and the
crossbar, and the reset copies that change only at a clock edge. The engine
is unchanged, so the top takes e10's views. The flow is t37's, with the
memory reset copy's last stage (``u_clocks.u_mem_reset_core.sampled[1]``)
in place of the old synchronizer's, and one more pattern for the scan
chains' last flops.

Synthesis gave 12,002 registers and 17,604 other cells, 35 and 58 more
than t37's netlist, and the equivalence check of the synthesized top read
EQUIVALENT.

=====================================  ==================  ==================
Figure (flow, SS setup, FF hold)       t37                 t39
=====================================  ==================  ==================
Placement, WNS and TNS                 -29.1 ps, -0.18 ns  -3.1 ps, -0.01 ns
Clock tree, WNS                        +39.6 ps            +37.2 ps
Global route, WNS before repair        -107.5 ps           -20.5 ps
Global route, WNS after repair         +13.6 ps            -9.6 ps
Global route, tracks over              1,195               1,318
Routed, setup and hold                 +48.6 ps, +3.4 ps   +17.5 ps, -4.2 ps
ECO, setup and hold                    +30.4 ps, +14.0 ps  +1.0 ps, +14.0 ps
Router violations                      0                   0
=====================================  ==================  ==================

The floorplan check failed on one item::

    FAIL hte_top scan chain last flops: ends on u_clocks.u_core_reset_cfg.sampled[0]$_DFF_P_

That flop is the first of the two that sample the core reset copy's
asynchronous stage, so it is a synchronizer's first stage and must not
drive ``scan_out``. The pattern added to ``scan_no_chain_end`` for it,
``*sampled\[0\]*``, lost its backslashes when Tcl split the list, and
``*sampled?0?*`` then missed the backslash that the database keeps in the
name. ``*sampled*0*`` matches both forms, and run t40 repeats t39 with it.

Sign-off's slack check on t39's final layout (``--only slack,electrical``)
passed the electrical check and failed setup at one end::

    FAIL  slack        47 of 48 items passed, 667 s
        fail setup/func/SS: -0.003205 ns (at least 0), qry0_data[89] to u_engine0/qry_data[89]; 1 of 31067 endpoints miss, by 0.003205 ns in all
    figures: period_ns=0.88889 setup_slack_ns=-0.003205 hold_slack_ns=0.005876

The path carries five hold buffers (130 ps) between the port and engine 0.
The routed top missed hold at 1,762 ends by up to 4.2 ps, engine 3's query
inputs the worst, and the ECO stage's first pass repaired them to its
14 ps margin with 1,783 buffers, which took setup from +17.5 ps to +1.0 ps
at engine 0's query inputs. Its later passes could not win that back.
t39 is not signed off.
