t25: the top at its outline goal, routed and repaired by ECO
============================================================

Run t25 is t23's layout with two flow changes for the margins that t21
kept at sign-off (setup +23.0 ps, hold +9.3 ps):

- Hold is repaired on global routes with a margin of 13 ps instead of
  10 ps, since t23's routed top ended 2 ps under the margin aimed at.
- A new ECO stage times the routed database on extracted wires, repairs
  setup to 30 ps and hold to 10 ps at the ends that miss it, legalizes,
  puts the fill back and lets the router wire only what changed, for up to
  three passes.

The floorplan, placement and clock tree are t23's, and gave the same
figures.

=====================================  ==================================
Outline                                540.432 x 261.360 um
Die area                               141,247 um2
Utilization at the start of placement  52.33% of 68,961 um2
Placement, WNS at SS                   +3.4 ps
Clock tree, WNS at SS                  +27.3 ps
Global route                           1,532 tracks over, none short
After repair on global routes          -19.9 ps at SS, hold +13.0 ps at FF
Routed (extracted), setup and hold     -13.1 ps at SS, +6.1 ps at FF (shift)
After the ECO (extracted)              +28.2 ps at SS, +10.5 ps at FF,
                                       +10.1 ps at FF in shift
Router and antenna violations          0 and 0
Cells, fill and taps aside             94,908
=====================================  ==================================

The larger hold margin put more hold buffers in before routing and took
14.6 ps of setup on global routes, which the ECO gave back. Its three
passes, from the stage's log::

    eco: pass 1 starts at setup -13.1 ps, hold 6.1 ps
    eco: pass 1, routing call 1 left 0 violations
    eco: pass 2 starts at setup 12.3 ps, hold 10.1 ps
    eco: pass 2, routing call 1 left 0 violations
    eco: pass 3 starts at setup 24.6 ps, hold 10.1 ps
    eco: pass 3, routing call 1 left 0 violations

Each pass resized about 30 cells on the update links and results between
engines 0 and 3. The routed wires of a resized net differ from the
repair's estimate, so the first pass, which aimed at +30 ps, ended at
+12.3 ps on extracted wires, and the next two closed the rest.

A first version of the stage timed the functional mode alone. Its final
database met +30.2 ps and +10.6 ps in the flow, but sign-off's slack check
on it failed hold in shift at FF by 1.2 ps, on two AXI inputs of channel 3
(``axi3_rdata[281]`` to ``u_channel3.u_read.beat_data[281]``). Shift's port
budgets count from the register nearest the mean arrival of ``clk_scan``,
and the stage had found that register on estimated wires, so it saw this
path 10.6 ps better than sign-off. The stage now times both modes and reads
their constraints again after each extraction, and then started from
+6.1 ps of hold in shift.

Two first tries of the ECO stage failed on the routed database. Left to
keep hold slack in hand at every end, the hold repair added 5,347 buffers
on t23's layout and 4,544 on this one, for one end under its margin, and
the router left 63 violations after 13 rounds, which extraction refused.
The repair now works only at the ends that miss the margin
(``-hold_missed_only``), and took one buffer here.

The routed top's cells by kind (``make count-cells``) against t14's:

=================================  ========  ========
Kind                               t14       t25
=================================  ========  ========
hold buffers                       27,479    19,397
of them at SRAM inputs             9,859     5,948
of them at AXI input registers     10,050    4,627
of them at scan inputs             5,282     5,630
cells placed, taps and fill aside  102,405   94,902
=================================  ========  ========

With the AXI registers beside their pins in the free columns, their hold
buffers fell by half.
