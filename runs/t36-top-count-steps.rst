t36: the write side's counts off the carry chain
================================================

Run t36 is t35's flow on the RTL of commit 2a41c4a, in which each channel's
write side forms both neighbours of its open-write and owed counts from the
count register and lets the late events only choose among them
(Specification, section RTL freeze, fourth change). The reason is t32 to
t35's worst end at sign-off, the memory reset into channel 3's
``drop_count`` through ``take`` and the open-write count's carry chain. The
engine views are e10's, the floorplan t35's. The run went to the end once;
its sign-off was not run, because t37 followed before it ended.

Before the layout:

- Synthesis of the write side alone, with an ideal clock: the memory
  reset's path to ``drop_count`` arrives at 561 ps instead of 647 ps, for
  2.8 um2 more a channel. The top's flat synthesis has 29,620 cells and
  1,420.2 um2 of logic, against t35's 30,055 and 1,443.2 um2.
- The old and new write side were proved equal by Yosys (``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct``): 1,151 of 1,151 equivalence
  cells proven, with the registers paired by name.
- The lockstep bench of the write side (``make bank-gates``) passed all five
  runs, and ``make bank-gates-fails`` failed all five with each of the two
  new faults ``open_steps_swapped`` and ``owed_steps_swapped``
  (Verification plan, section Clock-gated write banks).

=====================================  ==================  ==================
Figure (flow, SS setup, FF hold)       t35                 t36
=====================================  ==================  ==================
Placement, WNS                         +0.4 ps             -94.4 ps
Clock tree, WNS                        +1.3 ps             -31.3 ps
Global route, WNS before repair        -85.9 ps            -71.9 ps
Global route, WNS after repair         -41.8 ps            -1.7 ps
Global route, tracks over              1,152               1,376
Routed, setup and hold                 +9.4 ps, +11.4 ps   +13.4 ps, +9.9 ps
ECO, setup and hold                    +11.8 ps, +14.0 ps  +3.8 ps, +14.0 ps
Router violations                      0                   0
=====================================  ==================  ==================

The memory reset no longer appears among the worst ends at any stage. A new
one does: the configuration bus from the register file into engine 3's
halfway stage (``u_regs.row_data`` to ``u_regs.cfg_data_mid``), -94.4 ps at
placement and -31.3 ps after the tree. The placer put that halfway stage
beside engine 3's own stage at x = 403 um, 400 um from the register file by
the west edge, and the leg took 31 repeaters::

    endpoints slack_ps  depth  start -> end
    3         -94.4     31     u_regs.row_data[*] -> u_regs.cfg_data_mid[*]
    17        -33.1     13     u_engine0/xres_out_data[*] -> u_engine3/xres_in_data[*]

In t35 the same stage had stood between x = 270 and 404 um, with some of
the register file's row registers pulled east to x = 57 um. The halfway
stage is the placer's choice, and the new netlist moved it. Repair on the
global routes recovered the leg to -1.7 ps. The ECO stage's hold repair on
engine 0's query inputs then took setup from +13.4 to +3.8 ps, on
``qry0_data[17]`` into ``u_engine0/qry_data[17]``.

The global route ended 1,376 tracks over, none short, 1,344 of them in the
crossbar band over the middle of the row, where the bus registers stand, as
in t23 to t35. Run t37 places the configuration bus's halfway stages.
