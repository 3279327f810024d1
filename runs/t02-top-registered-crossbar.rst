t02: the top with a registered crossbar
=======================================

The crossbar of t01 decided its grants in the same cycle as the transfer.
In t02 every arbiter decides from register outputs and holds the grant in a
register, the broadcast bus has a register after its multiplexer, and the
configuration bus, ``BASE`` and ``mem_phase`` reach the far engines and
channels through registers. The broadcast and grant paths of t01 are gone::

    endpoints slack_ps  depth  start -> end
    2         -306.9    41     u_regs.row_data[*] -> u_regs.cfg_data[*]
    2         -146.5    30     u_clocks.u_core_reset.stages[*] -> u_regs.cfg_valid[*]
    1         -85.4     15     rst_core_n -> res3_valid
    1         -49.2     15     rst_core_n -> qry3_ready
    1         -21.5     18     u_engine0/xreq_out_data[*] -> u_engine3/xreq_in_data[*]
    2         -18.9     20     u_engine3/bc_in_ready -> u_crossbar.u_bc_arbiter.after_last[*]
    4         -7.3      14     u_engine0/xres_out_data[*] -> u_engine3/xres_in_data[*]

The per-engine copy of the configuration bus was placed beside engine 3,
450 um from the register file, and one core cycle does not cross the die
with its repeaters. Its reset came from the west end too. The next run puts
the copy in two stages, halfway and beside the engine, and drops the reset
from the copies, which follow ``row_valid`` and are flushed by any reset.

The raw ``rst_core_n`` gates ``res3_valid`` and ``qry3_ready`` at engine 3,
450 um from its pin at the west edge, and the bound (one core cycle less the
400 ps output budget) is 85 ps short. That net needs a faster route (M7 at
the top) and stays open until routing.

==========================  ==========  ==========
Figure                      t01         t02
==========================  ==========  ==========
Placed WNS                  -453.0 ps   -306.9 ps
Placed TNS                  -311.2 ns   -0.71 ns
Failing endpoint groups     677 lines   19 lines
Buffers after repair        36,345      37,765
==========================  ==========  ==========

The buffer count hardly moved, so most repeaters serve the long buses (AXI,
crossbar, response and write data) rather than failing paths. The engines'
views come from a placed database, so the figures are estimates.
