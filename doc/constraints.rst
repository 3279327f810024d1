Timing constraints
==================

The block is timed at two levels, the engine partition ``hte_engine`` and the
top ``hte_top``, each in two modes, ``func`` and ``shift``. Each level and
mode has one SDC file in ``constraints/``, written in the library units of
ASAP7 (ps and fF). The flow reads small variants of the functional files,
described at the end. Every port budget counts from the mean clock arrival
at the registers, through ``at_mean_arrival`` of the sign-off helper, so a
budget stays the same before and after the clock tree is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Modes
   * - clk_core
     - port ``clk_core`` (engine: ``clk``)
     - 888.889
     - 25 / 8
     - func, and shift at the top
   * - clk_mem
     - output of ``u_clocks.u_mem_gate``
     - 1,777.778
     - 50 / 8
     - func
   * - clk_cfg
     - output of ``u_clocks.u_cfg_gate``
     - 3,555.556
     - 100 / 8
     - func
   * - clk_scan
     - port ``clk_scan`` (engine: ``clk``)
     - 10,000
     - 100 / 8
     - shift, and func at the top

The dividers are integrated clock gates behind the scan clock switch, so
``clk_mem`` and ``clk_cfg`` are generated clocks on the gates' ``GCLK`` pins,
with ``clk_core`` as their master. A gate passes one core pulse in two (in
four), so the generated clock rises on a core rising edge and falls on the
next core falling edge (``-edges {1 2 5}`` and ``{1 2 9}``). Paths between
``clk_core`` and its divided clocks are timed as ordinary synchronous paths.
There is no false path, clock group or multicycle path between them.

The netlist is flat, and synthesis joins the levels of an instance name with
a dot, so the SDC names these pins as ``u_clocks.u_mem_gate.u_cell/GCLK``.
The switch is built from two clock gates and an OR cell, and its select
registers drive only the gates' enable pins. The timer therefore traces the
divided clocks' latency through clock pins alone, and no combinational
generated clock is needed at the switch's output.

The channels' write banks sit behind clock gates of their own, two on
``clk_core`` and one on ``clk_mem`` in each channel. They are not generated
clocks: the timer carries ``clk_core`` and ``clk_mem`` through them, and
times each gate's enable and test enable as a clock gating check at the
gate's own clock pin. That pin sits high in the tree, about 190 ps ahead of
the bank's registers, so these single-cycle paths have less room than a
register's data would (Design review, rows V3 and V4).

Modes and case analysis
-----------------------

======  =========  =======  ==============================================
Mode    scan_mode  scan_en  Held by case analysis at the top
======  =========  =======  ==============================================
func    0          0        ``GCLK`` of the switch's scan gate at 0
shift   1          1        ``GCLK`` of the switch's core gate at 0
======  =========  =======  ==============================================

In ``func`` the switch passes ``clk_core`` to the whole tree. ``clk_scan``
still clocks the scan side of the switch (its reset synchronizer, select
synchronizer and state), so it is defined in ``func`` too, and stops at the
closed scan gate. In ``shift`` the tree runs on ``clk_scan``, and the divider
gates pass it through their test enable, so the AXI and register-port
registers shift on ``clk_scan`` as well. ``clk_core`` keeps running there for
the divider phase and the core side of the switch, and stops at the closed
core gate. The locked limits give ``clk_scan`` only for ``shift`` and
``clk_core`` only for ``func``, so ``signoff/hte_top.toml`` adds the same
period and uncertainty for the other mode.

The engine has one clock port. It is ``clk_core`` in ``func`` and
``clk_scan`` in ``shift``, and ``scan_en`` is its only case analysis.

Top port budgets
----------------

The outside delays are the specification's. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, clocks included.

=============================  =========  ==============  ===============
Ports                          Clock      Input (ps)      Output (ps)
=============================  =========  ==============  ===============
``qry*_valid``, ``qry*_data``  clk_core   400
``qry*_ready``                 clk_core                   355
``res*_valid``, ``res*_data``  clk_core                   400
``res*_ready``                 clk_core   400
``axi*``                       clk_mem    890             980
``cfg_*``                      clk_cfg    1,780           1,780
``div_sync``                   clk_core   400
``scan_in``, ``scan_out``      clk_scan   5,000 (shift)   5,000 (shift)
``scan_in``, ``scan_out``      clk_core   100 (func)      100 (func)
=============================  =========  ==============  ===============

Every minimum delay is 0. Each scan chain ends on a functional register, so
``scan_out`` toggles in ``func`` too. Nothing outside uses the scan ports in
``func``, so we give both an outside delay of 100 ps there: they keep almost
the whole core cycle, no port is left untimed, and the budget stays above
0 ns, as sign-off's ``sdc`` check wants. The flow reads the same budgets.
In ``shift`` every functional port shifts with the chains, and we time it
like the scan pins, at 5,000 ps against ``clk_scan``.

The functional inputs keep a minimum delay of 0 in ``shift`` as well. For
scan shift the specification holds ``scan_mode`` and ``scan_en`` at 1, and
the integration notes keep ``rst_core_n`` high and ``clk_core`` running.
Nothing holds the functional inputs still, and the testbench's scan test
keeps the register port reading through the shift. Their hold checks at
the scan flops and at the engines' input pins therefore stay, even though
the flops take their scan input in ``shift``. These inputs need more hold
delay in ``shift`` than in ``func``. The tree is then driven through the
scan side of the clock switch, which reaches the tree's root about 25 ps
later than the core side at the fast corner, and the budget counts from the
mean over every register of ``clk_scan``, the divided branches included.
For example, ``qry2_data[88]`` into engine 2 met hold at FF by 7.7 ps in
``func`` and missed by 4.3 ps in ``shift`` while the back end repaired
``func`` alone. The back end now repairs hold in both modes (see Flow
variants).

Partition budgets
-----------------

Every engine port is registered inside the engine, so each path between the
levels runs from a register to a register within one core cycle, and the
budgets share that cycle between them. With the period ``P`` = 888.889 ps and
the setup uncertainty ``U`` = 25 ps, an engine port with delay ``D`` leaves
the engine ``P - U - D`` between the mean clock arrival and its pin. On a link
from one engine to another, the top keeps ``D_out + D_in - P + U`` between
the two pins.

.. list-table::
   :header-rows: 1

   * - Engine ports
     - Input (ps)
     - Output (ps)
     - Engine's share (ps)
     - Top's share (ps)
   * - ``qry_*``, ``res_*``
     - 500
     - 500
     - 364
     - 100 inside, 400 outside
   * - ``qry_ready``
     -
     - 455
     - 409
     - 100 inside, 355 outside
   * - ``rst_n``, ``mem_phase``, ``cfg_*``
     - 444.444
     -
     - 419
     - 444
   * - ``rd_*``, ``resp_*``, ``wr_*``, ``wack_*``
     - 444.444
     - 444.444
     - 419
     - 444
   * - ``xreq_*``, ``xres_*``, ``bc_*``, ``ack_*``
     - 533.333
     - 711.111
     - 331 at inputs, 153 at outputs
     - 381 between the pins of two engines
   * - ``scan_out`` in func
     -
     - 444.444
     - 419
     -
   * - every port but ``clk``, ``scan_en`` and ``rst_async_n``, in shift
     - 6,000
     - 6,000
     - 3,900
     - 1,000 inside, 5,000 outside

The query and result ports are wired straight through the top to its north
pins. Their engine budget is the top's pin budget plus 100 ps for the port
buffer and the wires across the crossbar band to the engine below, which is
about 25 um.

The reset, the divider phase and the hash matrix writes come from the west
end of the top to all four engines, and ``rst_n`` and the matrix write
enables fan out widely inside the engine, so each side keeps half the cycle.
The channel links run to the engine's own channel and SRAMs, directly below
it, so they are shared half and half as well. On the top's side that covers
the SRAM's clock-to-output delay of 218 ps with its 10% derate and about
84 um of wire through the SRAM band.

The crossbar links cross the engine row, up to about 480 um from one end to
the other, through the top's multiplexers and the combinational grant.
Every crossbar output comes straight from a register at the engine's port,
so the engine keeps only 153 ps for the clock-to-output delay and its output
buffer, and 331 ps at the inputs. The top is left 381 ps between the pins of
two engines, for example from ``xreq_out_data`` of engine 0 to
``xreq_in_data`` of engine 3.

In ``shift`` the top's scan pins have 5,000 ps outside, and the top keeps
1,000 ps for its own share of each chain, so every engine port gets
6,000 ps against ``clk_scan``.

The engine's budgets are its own limits, in ``signoff/hte_engine.toml``.

Exceptions
----------

Each exception has its reason written right above it in the SDC. There is no
multicycle path and no false path inside one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - both
     - The test controls are static in each mode.
   * - ``set_case_analysis 0`` at ``GCLK`` of the switch's scan gate
     - func
     - The switch's scan side stays closed.
   * - ``set_case_analysis 0`` at ``GCLK`` of the switch's core gate
     - shift
     - The switch's core side stays closed.
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_core_n`` (888.889 ps), ``rst_mem_n`` (1,777.778 ps) and
       ``rst_cfg_n`` (3,555.556 ps)
     - func
     - A reset is asserted at any time, and its assertion must reach the
       synchronizers and the handshake gates within one cycle of its domain.
       Its release is timed by the synchronizers.
   * - ``set_max_delay -ignore_clock_latency 10000`` and
       ``set_false_path -hold`` from the three resets at the top and from
       ``rst_async_n`` at the engine
     - shift
     - The resets stay inactive through shift, so they are only bounded to
       one scan cycle, which leaves room for the outputs' scan budget.
   * - ``set_max_delay -ignore_clock_latency 888.889`` and
       ``set_false_path -hold`` between clk_core and clk_scan
     - both
     - The two sides of the scan clock switch pass their busy flags through
       two-register synchronizers. In shift the phase registers also feed the
       divider gates, which the test enable holds open.
   * - ``set_max_delay -ignore_clock_latency 10000`` from ``div_sync`` to
       clk_scan
     - shift
     - ``div_sync`` is pulsed only while the resets are held, and
       ``rst_core_n`` stays high through shift, so it stays at 0 there. On the
       switched tree it reaches only the phase copies (``mem_phase`` and
       ``cfg_phase``), which take their scan input in shift. Its budget
       counts from the mean arrival of clk_core, about 490 ps at SS, so the
       core-cycle bound above left the path 411 ps short (run t04). The
       hold check is covered by the false path between the clocks.
   * - Engine: ``set_max_delay -ignore_clock_latency 888.889`` and
       ``set_false_path -hold`` from ``rst_async_n``
     - func
     - ``rst_async_n`` is the core reset as it stands at the pin, and only
       gates ``qry_ready`` and ``res_valid``.

A bound on an output port counts its output delay, so the assertion of
``rst_core_n`` has 888.889 - 355 = 534 ps to reach ``qry0_ready`` through
the engine, and the engine keeps 434 ps of that between ``rst_async_n`` and
``qry_ready``. For engine 3 at the east end, the wire from the west pin takes
about 380 ps of the 489 ps that ``res3_valid`` has, and with the port buffers
the engine's own 126 ps left the top 48 ps short (run t11). The engine's flow
constraints therefore give its back end 70 ps from ``rst_async_n`` to
``res_valid`` and ``qry_ready`` once the tree stands. Sign-off judges the
engine on the functional bound and the top on the whole path.

At the top the raw reset runs to the engines through a chain of strong
buffers that the place stage puts down before placement: one beside the
pin, and one just west of each engine's reset pin, in the west strip for
engine 0 and in the channels between the engines for the others. The chain is fixed and kept from repair, so the path's delay no
longer moves with the placement, as it did in run t13. The synchronizers
at the west end have a buffer of their own beside the pin.

Derates
-------

Cells and nets take 5% early and late. The FIFO SRAMs have one timing view
for every corner, so their cells take 10%.

Flow variants
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Differs from the functional file
   * - ``hte_engine_flow.sdc``, ``hte_top_flow.sdc``
     - ``scan_en`` is left free, so that the shift paths between scan flops
       get hold repair
   * - ``hte_engine_views.sdc``
     - No input drivers, which the abstract would count into every arc of the
       engine's timing views

Each variant sources its functional file, so the budgets are written once.

The top's clock tree and routing stages load ``hte_top_shift.sdc`` as a
second mode beside ``hte_top_flow.sdc``, so that hold is repaired in shift
too. The mean clock arrival is then found over the registers of both modes,
and in shift it would count ``div_sync`` from a register that only ``func``
clocks from clk_core. These stages therefore time ``div_sync`` in the
functional mode alone, where it takes the same paths on clk_core.
