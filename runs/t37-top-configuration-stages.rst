t37: the configuration bus's halfway stages placed
==================================================

Run t37 is t36 with one change in placement (commit 0d6862a): the halfway
stages of the configuration bus for engines 2 and 3 are placed by script in
the channel one engine to the west of their engine, at the height of the
engine's configuration pins (``flow/hte_top/config_stages.tcl``)::

    placed registers: 31 of configuration copy 2 placed from (137.28, 137.29), 6.0 um wide, 8 rows
    placed registers: 31 of configuration copy 3 placed from (269.98, 137.29), 6.0 um wide, 8 rows

Each leg then crosses about one engine pitch: from the register file at
x = 8 um to x = 140 or 273 um, and from there to the engine's stage beside
its pins at x = 275 or 407 um. Synthesis and the floorplan are t36's.

=====================================  ==================  ==================
Figure (flow, SS setup, FF hold)       t36                 t37
=====================================  ==================  ==================
Placement, WNS and TNS                 -94.4 ps, -0.40 ns  -29.1 ps, -0.18 ns
Clock tree, WNS                        -31.3 ps            +39.6 ps
Global route, WNS before repair        -71.9 ps            -107.5 ps
Global route, WNS after repair         -1.7 ps             +13.6 ps
Routed, setup and hold                 +13.4 ps, +9.9 ps   +48.6 ps, +3.4 ps
ECO, setup and hold                    +3.8 ps, +14.0 ps   +30.4 ps, +14.0 ps
Router violations                      0                   0
=====================================  ==================  ==================

Placement
---------

.. image:: images/t37-placed.png

The worst ends at placement are the long legs of the row, each within
30 ps, which the tree and repair on the global routes closed::

    endpoints slack_ps  depth  start -> end
    1         -29.1     15     u_engine0/xreq_out_data[*] -> u_engine3/xreq_in_data[*]
    1         -25.3     19     u_regs.row_data[*] -> u_regs.cfg_data_mid[*]
    1         -24.8     9      u_clocks.u_core_reset.stages[*] -> u_engine3/rst_n
    1         -23.8     13     u_engine0/xres_out_data[*] -> u_engine0/xres_in_data[*]
    5         -23.4     12     u_engine0/xres_out_data[*] -> u_engine3/xres_in_data[*]

Global route
------------

=========  ===========  ======  ======  ======
Band       Direction    t35     t36     t37
=========  ===========  ======  ======  ======
SRAMs      east-west    10      23      16
SRAMs      north-south  5       1       2
engines    east-west    0       8       3
crossbar   east-west    1,105   1,314   1,143
crossbar   north-south  32      30      31
all                     1,152   1,376   1,195
=========  ===========  ======  ======  ======

.. image:: images/t37-congestion.png

Tracks over by band (``scripts/congestion_map.py`` on the global route's
congestion report, bands as y ranges: SRAMs 0 to 91.58 um, engines to
232.79 um, crossbar above). None is short of tracks. The overflow stands
in two columns of the crossbar band over the middle of the row, where the
west and east bus registers are packed, as in t23 to t36: each bus
register's 285 or 286 cells take their nets' pins into a block 14 um wide,
and every net of the broadcast and of the acknowledgements passes beside
them. The router closed it with no violation, as in every run since t23.
Routing went ahead with this overflow because t23 and t24 showed that
spreading the registers raised it, and timing was met after repair.

ECO and sign-off
----------------

The ECO stage's three passes repaired hold to its 14 ps margin and left
setup at +30.4 ps in the flow, with every router call clean. The worst
setup ends are engine 0's query inputs and ``res_ready``, from the chip's
ports through the top.

Sign-off's slack check on the final layout (``--only slack``), both modes at
SS, TT and FF::

    PASS  slack        48 of 48 items passed, 328 s
    figures: period_ns=0.88889 setup_slack_ns=0.026337 hold_slack_ns=0.010058

=====================  ==============  ==============
Sign-off               func            shift
=====================  ==============  ==============
Setup at SS            +26.3 ps        +70.1 ps
Hold at FF             +10.1 ps        +10.1 ps
=====================  ==============  ==============

The worst setup end is ``qry0_data[17]`` into ``u_engine0/qry_data[17]``, and
the worst hold end ``u_channel3.u_read.beat_data[487]`` into the response
SRAM's write data. Both keep t21's margins of +23.0 and +9.3 ps. The
memory reset's path, t35's worst end, no longer binds. This is the layout
of release 1.2.
