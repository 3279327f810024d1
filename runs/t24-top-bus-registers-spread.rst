t24: the bus registers spread over the band's height
====================================================

Run t23's global route was over only where its two bus registers stood,
packed into blocks 14 um wide and 8 um high beside the acknowledgement
registers. This run tried the opposite: each bus register takes a third of
the sites of a block 18 um wide, 15 um high (57 rows), on the same sides of
the middle. Everything else is t23's.

=====================================  =============================  =============================
Figure                                 t23                            t24
=====================================  =============================  =============================
Clock tree, WNS at SS                  +27.3 ps                       -61.6 ps
Global route                           1,532 tracks over, none short  2,112 tracks over, none short
Global route, WNS and TNS at SS        -63.0 ps, -0.96 ns             -94.6 ps, -1.70 ns
Global route, hold WNS at FF           +1.0 ps                        -2.0 ps
=====================================  =============================  =============================

================  ==========  ======  ===========
Band              Direction   t23     t24
================  ==========  ======  ===========
SRAMs             east-west   11      19
crossbar          east-west   1,475   2,088
other                         46      5
================  ==========  ======  ===========

.. image:: images/t24-congestion.png

The overflow spread over the wider blocks and grew. Spread over most of the
band's height, the registers' cells and pins leave the wires that pass the
middle less room than the packed blocks, which leave the upper two thirds
of the band to them. The clock tree stage missed by 61.6 ps, on the
crossbar's update results from engine 0 to engine 3, whose repeaters had to
find room among the spread registers.

The run was stopped after its global route. The top keeps t23's packed
blocks.
