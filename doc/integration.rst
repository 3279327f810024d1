Integration notes
=================

Godwit-HTE is delivered as the hardened top ``hte_top``, with the engine
partition ``hte_engine`` placed four times inside it. The chip instantiates
the top sixteen times, one for every four HBM3E pseudo-channels. This page
lists what the chip must provide and what it can rely on.

Clocks
------

``clk_core`` comes from the chip PLL at 1.125 GHz. The block makes
``clk_mem`` and ``clk_cfg`` itself, so the chip supplies no divided clock.
Both divided clocks rise on ``clk_core`` rising edges, and the chip learns
their phase through ``div_sync``.

- Pulse ``div_sync`` for one ``clk_core`` cycle while the resets are held.
  Both divided clocks rise two ``clk_core`` edges after the edge that samples
  it. Before the first pulse their phase is undefined.
- Drive the AXI ports and the register port from registers clocked on the
  same phase, which the chip's quarter-rate management fabric already has.
- Hold ``scan_mode`` at each value for at least four ``clk_scan`` cycles, and
  keep ``clk_scan`` low or running when it is not used.
- Keep ``rst_core_n`` high during scan shift. The core reset also clears the
  scan side of the clock switch, so while it is held no clock reaches the
  scan registers.
- Keep ``clk_core`` running during scan shift. The divider phase lives in
  registers that run on ``clk_core`` and are not on the chains, and it is
  lost if ``clk_core`` stops.

Resets
------

The three resets may be asserted at any time and are released synchronously
inside the block. ``rst_mem_n`` is the AXI reset of all four channels and must
be the same reset that the memory controller sees on those channels. A reset
of one domain alone keeps the others running, with the effects given in the
interface document, "Resets".

AXI
---

Every transfer is one beat of 64 bytes. The optional AXI4 signals are absent,
so the controller ties ``ARLEN``, ``ARSIZE``, ``ARBURST``, ``AWLEN``,
``AWSIZE``, ``AWBURST``, ``WSTRB`` and ``WLAST`` to the values that the
protocol gives them when absent, and uses one ID for reads and one for
writes. The controller must return reads in order. The table must be cleared
to zero in all four replicas before traffic starts.

Scan
----

The block has sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` passes through engine ``i / 4``. Scan shift needs ``scan_mode = 1`` and
``scan_en = 1`` and a running ``clk_core``.

Physical
--------

The top routes to M7 and the engines to M6. Over each engine the top uses a
third of the M6 tracks for the crossbar and the AXI buses. The static drop
limit of 3% is shared as 1% inside an engine and 2% in the top, so the chip's
own grid must hold its drop to the block's supply pins within the chip's
budget on top of these.
