t10: the top with shift repair and a denser grid (trial layouts)
================================================================

The top's first sign-off (t04) failed on slack in shift, on static IR drop
and on the netlist's structure. Run t10 is a series of trial layouts of the
top, each a full ``make top-final`` on the engine's routed views of e06's
first version, judged by sign-off's slack, IR, structure, equivalence, RTL
and electrical checks.

The engine's views from a placed engine were tried first and dropped. Their
clock pin has the whole unbuffered clock net, 6,063 fF, and the top's tree
then grew 179 levels deep and stopped after 35,035 hold buffers (RSZ-0060).

Causes and fixes
----------------

- ``div_sync`` into ``u_clocks.cfg_phase`` in shift (-411.7 ps): the phase
  registers take their scan input there and ``div_sync`` stays low while
  ``rst_core_n`` is high, so the path is bounded to one scan cycle like the
  resets.
- Hold at the functional inputs in shift (-7.5 ps at FF, 62 ends such as
  ``qry2_data[88]`` into engine 2): in shift the ports count from the mean
  arrival of clk_scan, and the scan side of the switch reaches its OR cell
  27 ps after the core side. The clock and route stages now load the shift
  constraints as a second mode, so repair sees both. This cost about 1,650
  more hold buffers.
- Static drop (2.64% VDD, 3.64% VSS): a 256x32 SRAM is 8.36 um wide and
  got one M5 strap of each net from the grid builder. Each SRAM now has M5
  pairs every 2.16 um, and the core's M5 and M7 pitches are halved.
- Structure: the first trial failed with 2,147 loops and 2,209 fighting
  drivers, all at the port buffers, where the buffer's logic side kept the
  port's net name. The port now keeps its own net.
- Constant and unread ports and the engines' scan inputs got ``[[allow]]``
  and ``[[inserted]]`` entries.

=============================  ========  =============  ========
Figure                         trial 1   trial 2        trial 3
=============================  ========  =============  ========
Setup WNS, func SS             +6.5 ps   +6.2 ps        +31.9 ps
Hold WNS, func FF              +7.7 ps   +9.5 ps        +9.9 ps
Setup WNS, shift SS            +73.1 ps  +86.9 ps       +117.1 ps
Hold WNS, shift FF             -7.5 ps   +9.5 ps        +8.5 ps
IR drop VDD, VSS               not run   1.78%, 1.59%       0.78%, 0.79%
Structure                      failed    passed         passed
=============================  ========  =============  ========

Trial 3 (the committed grid) had 97,772 cells and no router violations.
Sign-off's whole-run audits of the constraints (``sdc``, ``constrained``,
``exceptions``) were stopped unfinished after 44 and 54 minutes; the early
run on the placed DEF passed ``exceptions`` and ``constrained`` and failed
``sdc`` on the scan ports' functional budgets of 0 ns, which it wants above
0. DRC and LVS were not run on the trials.

Flat timing of trial 2 with the engine's netlist (``make check-flat``) read
the SRAM clocks of channel 0's response memories about 120 ps ahead of the
registers, 104.2 ps of crossing skew against 80 ps. Their clock buffers
hung on a tap at level 5 of the tree, where the others hung at level 8 or 9. The SRAMs now share the input net
of the nearest leaf buffer (t11).
