t12: the top with the engine of e07, sign-off with slack passing
================================================================

Run t12 is ``make top-final`` with the engine of e07 and every fix of t10
and t11: shift mode in the clock and route stages, the denser grid with the
SRAMs' own straps, the SRAM clocks on the nearest leaf's input net and the
ports on their own nets. The raw reset path to engine 3 now meets::

    Endpoint: res3_valid (output port clocked by clk_core)
      464.4   data arrival time
       24.5   slack (MET)

=================================  ============  ============
Figure                             t09 (flow)    t12 (flow)
=================================  ============  ============
Setup WNS at SS                    +28.3 ps      +24.5 ps
Hold WNS at SS, FF                 +30.1, +8.3   +25.1, +10.4
Setup WNS at FF                    +213.6 ps     +195.8 ps
Shift setup, hold at SS            not timed     +150.3, +14.8 (clock stage)
Global route overflow              291 tracks    7 tracks over the adjusted capacity
Router violations                  0             0
Port buffers                       none          2,717
Cells, fill and taps aside         96,651        102,405
=================================  ============  ============

Flat timing of both levels' final netlists with their parasitics
(``make check-flat``) passed all 30 items::

    PASS hte_top func slow setup: WNS 24.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS hte_top func fast hold: WNS 9.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS hte_top func slow skew clk_core: 46.2 ps over 58020 registers (limit 100 ps)
    PASS hte_top func slow insertion clk_core: 531.2 ps at the latest register (limit 600 ps)
    PASS hte_top func slow crossing clk_core/clk_mem: 37.6 ps over 51638 register pairs (limit 80 ps)
    PASS hte_top shift slow skew clk_scan: 46.2 ps over 65559 registers (limit 100 ps)

The scan shift check passed on the final netlists (16 chains, the longest
4,096 flops, and the four engine chains of 3,368), as did the four-state
reset check and the SLVT share (0%).

Sign-off
--------

A full ``signoff run`` with four jobs (``--record``) was started at 16:02
beside the engine's. When this record was written, 98 minutes in, these
checks had ended::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  routing      5 of 5 items passed
    FAIL  gatesim      23 of 24 items passed
            fail final/test=scan_shift: ... hte_inflight_table.sv:203:
            Assertion failed in hte_tb.dut.u_u_engine0.u_owner.u_table

lock, size, design, placement, grid, parasitics, corners and power passed
too. The run was stopped after 100 minutes so that CI's function checks
could run on the last commit. By then DRC had read 71 of its windows, the
constraint audits (``sdc``, ``constrained``, ``exceptions``, ``clocks``) had
ended without a printed result, and the mutants had not ended, so this run
has no verdict and wrote no record rows.

=================================  =============
Figure (sign-off)                  t12
=================================  =============
Setup WNS, func SS                 +15.0 ps
Hold WNS, func SS, FF              +26.2, +10.1 ps
Setup WNS, func FF                 +186.8 ps
Setup WNS, shift SS                +85.8 ps
Hold WNS, shift FF                 +4.2 ps
IR drop VDD, VSS                   0.80%, 0.84%
=================================  =============

The gate-level failure is the engine's side of the crossbar fault of e04:
in the top's gate-level run the engines are RTL, and the top's shifted
crossbar registers drive acknowledgements into them before the core reset
that follows the shift. The engine's assertions now wait for a reset after
shift too (f53c6bb), and ``signoff run --only design,gatesim`` on t12 then
passed 14 of 14 and 24 of 24.

The ``sdc`` check failed the scan ports' functional budgets of 0 ns in an
early run on a trial placement (t10); it passes on the synthesized netlist,
which CI runs. A layout with 100 ps (t13) was not kept.

Run t14 signed this layout off (SIGNOFF PASS), with the scan ports at
100 ps in the sign-off constraints alone and the flow's constraints keeping
0 ns, so that the layout stayed byte for byte the same.
