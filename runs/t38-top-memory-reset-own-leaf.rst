t38: the memory reset's synchronizer back on its own leaf (trial)
=================================================================

Run t38 tries one plan for the clock skew on t37's placement. Since run
t34 the clock stage has taken the memory reset's last synchronizer stage
(``u_clocks.u_mem_reset_core.stages[4]``) one tree stage early, and the ECO
stage one more, to give its path into channel 3's write counters time. On
t37 that stage is the earliest ``clk_core`` register, and it bounds the
skew::

    PASS hte_top func slow skew clk_core: 89.7 ps over 58305 registers (limit 100 ps)
        bounded by latest 525.6 ps  u_channel3.u_pending_high.u_macro/clk
        bounded by earliest 436.0 ps  u_clocks.u_mem_reset_core.stages[4]$_DFF_PN0_/CLK

The write side's counts of t36 took that path off the carry chain, and on
t37 its ends (``drop_count``) meet by about 100 ps in the flow. The trial's
flow (commit 532dc94, kept in the history of the main branch but not in its
tree) builds the tree and the ECO stage without the two early clocks.
Synthesis, floorplan and placement are t37's.

=====================================  ==================  ==================
Figure                                 t37                 t38
=====================================  ==================  ==================
Clock tree, setup at SS, hold at FF    +39.6 ps, +10.0 ps  +40.8 ps, +9.9 ps
Global route, setup after repair       +13.6 ps            -25.1 ps
Global route, tracks over              1,195               1,160
Routed, setup and hold                 +48.6 ps, +3.4 ps   +2.5 ps, +7.1 ps
ECO, setup and hold                    +30.4 ps, +14.0 ps  +31.4 ps, +14.0 ps
Router violations                      0                   0
=====================================  ==================  ==================

After repair on the global routes one end missed, the core reset into
``res3_valid`` (-25.1 ps), which the router's wires and the ECO stage's
repair closed. The memory reset's ends stay about 100 ps clear.

Flat timing across the levels (``make check-flat``), at SS:

=====================================  ==================  ==================
Figure                                 t37                 t38
=====================================  ==================  ==================
Setup, hold (func)                     +37.7 ps, +20.5 ps  +33.7 ps, +22.7 ps
Hold at FF                             +10.9 ps            +10.9 ps
``clk_core`` skew                      89.7 ps             74.4 ps
``clk_mem`` skew                       37.0 ps             24.0 ps
Crossing ``clk_core`` to ``clk_mem``   56.7 ps             48.8 ps
Latest ``clk_core`` register           562.4 ps            564.7 ps
=====================================  ==================  ==================

Without the early stage the ``clk_core`` skew is bounded by two FIFO SRAMs,
channel 3's pending-request SRAM (latest, 527.9 ps) and channel 1's
response SRAM (earliest, 453.4 ps), whose clocks come from branches of
their own, and the crossing skew by the first of them against a
response-context register of its channel::

    PASS hte_top func slow skew clk_core: 74.4 ps over 58305 registers (limit 100 ps)
        bounded by latest 527.9 ps  u_channel3.u_pending_high.u_macro/clk
        bounded by earliest 453.4 ps  u_channel1.u_response_high.u_macro/clk
    PASS hte_top func slow crossing clk_core/clk_mem: 48.8 ps over 32149 register pairs (limit 80 ps)
        bounded by +48.8 ps  u_channel3.u_pending_high.u_macro/clk -> u_channel3.resp_context[158]$_DFF_P_/CLK

Sign-off's slack check on t38's final layout (``--only slack``), both modes
at SS, TT and FF::

    PASS  slack        48 of 48 items passed, 344 s
    figures: period_ns=0.88889 setup_slack_ns=0.022539 hold_slack_ns=0.010215

=====================  ==============  ==============
Sign-off               t37             t38
=====================  ==============  ==============
Setup at SS, func      +26.3 ps        +22.5 ps
Setup at SS, shift     +70.1 ps        +76.9 ps
Hold at FF, both       +10.1 ps        +10.2 ps
=====================  ==============  ==============

The plan wins 15.3 ps on the 100 ps skew limit and 7.9 ps on the 80 ps
crossing limit. Sign-off's worst setup end moves to the crossbar link from
engine 0 to engine 3 (``u_engine0/xres_out_data[52]`` to
``u_engine3/xres_in_data[52]``), at +22.5 ps, 0.5 ps under t21's +23.0 ps,
where the flow had read +33.1 ps. Sign-off's extraction reads the crossbar
links slower than the flow, as in release 1.1 (8 ps on t25), and on t38 the
ECO stage's repairs left that link with less room than on t37. t38 therefore
does not keep the margins that release 1.2 must keep, and it is not
released. Its skew figures show what the memory reset's early clock costs
now that the write side's counts have made it unneeded, and the next
layout of the top should drop it together with a fix for the crossbar
link's margin.
