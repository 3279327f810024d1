t21: the final top, with a fixed reset chain and early SRAM clock branches
==========================================================================

Run t21 is t14's floorplan (four bands, the AXI band kept) with the three
flow changes of this session: a fixed repeater chain for the raw core
reset, early clock branches for the response SRAMs, and the sign-off's
port budgets for the scan ports in the flow as well. It was built by
``make signoff`` from a clean checkout of commit 51d491a, with the engine
of run e07, which the same run rebuilt byte for byte and signed off again.

Reset chain
-----------

The place stage puts down a BUFx12f beside the ``rst_core_n`` pin and one
west of each engine's reset pin, in the channels between the engines, fixes
them and keeps them from repair; the route stage keeps their nets on M6
and M7. The synchronizers at the west end hang on a buffer of their own.
The path through engine 3 to ``res3_valid`` no longer depends on the
placer, so the flow's constraints now give the scan ports the same 100 ps
outside that sign-off gives them, which in t13 had moved the placement and
broken this path.

================================  ==========  ==========
``rst_core_n`` to ``res3_valid``  t14         t21
================================  ==========  ==========
placed                            -12.7 ps    -14.0 ps
clock tree                        +17.8 ps    +72.3 ps
final (flow)                      +24.5 ps    +120.7 ps
================================  ==========  ==========

Placement reads -14 ps because its estimate takes the chain's 142 um legs
at the average layer's resistance. The same figure came out on two
different placements, which shows that the path no longer moves with the
placer.

SRAM clock branches
-------------------

Before repair, the response SRAMs' inputs missed hold by 30 to 72 ps at FF
on t14's placement, and took four in five of the SRAM band's hold buffers.
Setup at those inputs had 202 ps or more. The clock stage now gives each
SRAM whose inputs miss hold a branch of its own: a buffer beside a tree
buffer within 100 um and one beside the SRAM's clock pin. Of up to five
taps tried, it keeps the one that brings the clock furthest forward at FF
while staying at most 60 ps ahead of the leaf at SS, which keeps the SRAMs
inside the 100 ps skew of ``clk_core`` and the 80 ps limit at their
crossings with ``clk_mem``. The AXI input registers' hold buffers stay:
their need comes from the ports' 0 ns minimum delay against the clock's
late arrival, and moving their clock earlier would hand the same need to
the SRAM inputs that they write.

=================================  ========  ========
Cells by kind (``count-cells``)    t14       t21
=================================  ========  ========
hold buffers                       27,479    22,994
of them at SRAM inputs             9,859     4,199
of them at AXI input registers     10,050    10,457
of them at scan inputs             5,282     5,608
setup repeaters (rebuffer)         29,692    29,869
wire-length and slew repeaters     7,011     7,062
port buffers                       2,730     2,702
clock tree                         645       620
cells placed, taps and fill aside  102,405   97,950
=================================  ========  ========

Flow figures
------------

================================  ==================  ==================
Figure (flow)                     t14                 t21
================================  ==================  ==================
Placement, WNS and TNS at SS      -12.7 ps, -0.01 ns  -42.2 ps, -2.22 ns
Clock tree, WNS and TNS at SS     +17.8 ps, 0         -15.0 ps, -0.03 ns
Global route, overflow            7 tracks            533 tracks, none short
Repair on global routes           -1.8 ps             -3.8 ps, -0.01 ns
Final, setup at SS                +24.5 ps            +23.2 ps
Final, hold at FF                 +10.4 ps            +9.6 ps
Router and antenna violations     0 and 0             0 and 0
================================  ==================  ==================

The scan ports' new budgets moved the placement, which started with the
crossbar's results between engines 0 and 3 and the register port's
configuration stages 30 to 42 ps short. These closed by the final
database, and the worst ends on the way were shift paths that the flow
times on the core clock (``scan_en`` to the channel registers, engine 3's
scan output to the register port), which sign-off times in shift at
100 MHz. The same flow had been run once before in a clone, on the same
inputs, and gave the same figures at every stage.

Sign-off
--------

``make signoff`` ran from a clean checkout of 51d491a: the engine's flow
and sign-off beside the top's flow, then the top's sign-off and the own
checks. The engine gave SIGNOFF PASS with 27 checks, its outline goal
among them, on the same final DEF as e07. The top gave::

    PASS  slack        48 of 48 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        1 of 2 items passed
            fail die_area_um2: 1.5947e+05 (at most 1.413e+05) [open: ...]
    SIGNOFF OPEN hte_top (not signed off): 28 passed; open: goals;
      not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ====================  ====================
Figure (sign-off)                      t14                   t21
=====================================  ====================  ====================
Setup, func, SS                        +15.0 ps              +23.0 ps
Hold, func, FF                         +10.1 ps              +9.3 ps
Setup and hold, shift, SS and FF       +85.8 ps, +4.2 ps     +86.8 ps, +9.3 ps
IR drop, VDD and VSS                   1.08%, 1.25%          1.08%, 1.25%
Mutants, control mutants               29 of 30, 20 of 20    30 of 30, 20 of 20
Coverage, lines and branches           99.8%, 99.7%          99.8%, 99.7%
Power (workload, TT)                   293.3 mW              294.1 mW
DRC                                    0 judged, 325 of      0 judged, 325 of
                                       1,624 windows         1,624 windows
Cells placed, taps and fill aside      102,405               97,930
=====================================  ====================  ====================

The own checks of the same run passed: flat timing (setup +23.2 ps at SS
and hold +9.4 ps at FF in func, +85.5 ps and +9.4 ps in shift), skew
(``clk_core`` 70.2 ps, ``clk_mem`` 25.4 ps, ``clk_cfg`` 0.9 ps, ``clk_scan``
63.9 ps at SS), insertion delay (511 ps at the latest ``clk_core``
register), the crossing skew (``clk_mem`` 54.1 ps over 51,612 pairs,
``clk_cfg`` 17.8 ps), scan shift through all 16 chains, the four-state
reset check, the SLVT share and the floorplan check. ``clk_core``'s skew
grew from 46.2 ps (t12) to 70.2 ps and the ``clk_mem`` crossing from 37.6
ps to 54.1 ps, because the early SRAM branches make the response SRAMs the
tree's earliest sinks. Both stay inside their 100 ps and 80 ps.

The mutant check notes that its equivalence proof of survivors was killed
(exit -9, memory, while the engine's release run shared the machine). With
every mutant caught, it had none to prove. The top's outline
goal stays open, with its cause in the pending list. The release bars were
not run on the top for that reason, and the engine's release run on 77a8ad2
(the same engine inputs) gave SIGNOFF PASS.
