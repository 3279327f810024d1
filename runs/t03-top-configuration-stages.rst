t03: the top with the configuration bus in two stages
=====================================================

t02 missed by 307 ps where one register stage carried the configuration bus
from the register file at the west end to engine 3. In t03 the bus runs in
two stages without reset, and the top places within 43 ps of the period::

    endpoints slack_ps  depth  start -> end
    1         -42.7     14     rst_core_n -> res3_valid
    3         -15.3     29     u_regs.row_data[*] -> u_regs.cfg_data_mid[*]

==========================  ==========  ==========
Figure                      t02         t03
==========================  ==========  ==========
Placed WNS                  -306.9 ps   -42.7 ps
Placed TNS                  -0.71 ns    -0.07 ns
Buffers after repair        37,765      34,975
==========================  ==========  ==========

The worst path is the raw core reset, which gates ``res3_valid`` at engine 3,
450 um from its pin, within one core cycle less the 400 ps output budget.
It is left to routing on M7. The engines' views come from a placed database,
so the figures are estimates. The clock tree, routing and hold were not run
at the top.
