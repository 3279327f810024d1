t30: the clock-gated write banks, and the test enables built by location
========================================================================

Run t30 is the first layout of the top with the channels' write banks on
clock gates (Specification, section Area recovery in the top), on the
engine views of e09 and t29's flow. The floorplan is t25's. It was judged
at placement and after the clock tree, and taken to the end once.

The change did what it was planned for. The flat synthesis lost 4,363
cells and 503 um2, and the floorplan check reads 51.61% at the start of
placement, where t25 read 52.33%::

    PASS hte_top utilization at placement entry: 51.61% of 68961 um2 (target at most 52%)

The equivalence check proved the synthesized top equal to its RTL
(``EQUIVALENT``, 20 boxes compared at their pins). A one-off run of the same
check with release 1.1's RTL as the reference against the new netlist ended
undecided after 1,248 s (exit 2, no relation between the registers found),
so the lockstep bench of ``tests/bank_gates`` stands in for it.

Placement
---------

With the stock repair the placement missed by far more than t25's. Repair
left ``scan_en`` as chains of up to 33 buffers into channel 3, and drove the
gates' test enable to channel 3's word gate through 257 um of wire at a slew
of 460 ps. Both nets reach every part of the row from its west end, and
the gate's clock arrives about 190 ps before the registers' (review row V3),
so both are now built by location (``flow/hte_top/test_enables.tcl``): a
buffer beside each group of loads, fed from spines and backbones of
repeaters at most 60 um apart. The steps that led there:

=====  ===========================================  ===========  ===========  ============================
Try    Nets of ``scan_en`` and the test enable      Placement    Clock tree   Worst end after the tree
                                                    WNS, TNS     WNS
=====  ===========================================  ===========  ===========  ============================
a      left to repair                               -207.7 ps,   -191.2 ps    ``scan_en``, channel 3
                                                    -79.0 ns
b      built before the timing-driven placement,    +0.4 ps, 0   -56.0 ps     ``scan_en``: three repeaters
       buffers kept, nets free                                                of placement between each
                                                                              two of ours
c      as b, nets kept from the start               -189.7 ps,   -124.9 ps    crossbar links, memory
                                                    -14.4 ns                  reset
d      built after the timing-driven placement      -85.1 ps,    -99.1 ps     core reset into engine 0
       from nets without its buffers, three bands   -0.3 ns
       of backbones, all kept
=====  ===========================================  ===========  ===========  ============================

Try c shows how much the timing-driven placement leans on its own buffers:
with the trees' nets closed to it from the start, it placed the crossbar
links worse. Try d leaves it free and rebuilds the two nets after it. The
``scan_en`` path to channel 3 then runs through 16 buffers, and neither net
is among the worst ends at placement or after the tree.

Try d went on to the end. Global routing ended 1,280 tracks over, none
short (t25: 1,532), and the router left no violations. After the ECO stage
the flow read -58.6 ps at SS on the synchronized core reset into engine 0,
which hung on repair's tree of the whole core reset, 18 stages from its
synchronizer, against the 172 ps that the engine's reset tree takes behind
its pin. Run t31 gives that reset a fixed chain.

Not run on t30: sign-off, the flat timing check and the hand-off views.
