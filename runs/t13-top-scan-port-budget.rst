t13: a functional budget for the top's scan ports
=================================================

Sign-off's ``sdc`` check wants every port's budget above 0 ns, and the top's
functional constraints give ``scan_in`` and ``scan_out`` 0 ns each way (an
early run on t10's placement read ``[0, 0] ns as written at SS (max above
0)``). Run t13 is t12 with both set to 100 ps, which keeps almost the whole
cycle inside, since nothing outside uses these ports in functional mode.

The change reaches placement, because the flow's constraints source the
functional ones, and the new placement missed on the flow's extraction:

=================================  ========  ========
Figure (flow)                      t12       t13
=================================  ========  ========
Setup WNS at SS                    +24.5 ps  -58.2 ps
Failing ends at SS                 0         13
Hold WNS at FF                     +10.4 ps  +10.2 ps
``rst_core_n`` to ``res3_valid``   +24.5 ps  -58.2 ps
=================================  ========  ========

The worst ends are the raw reset path to engine 3's outputs (-58.2 ps and
-13.5 ps), a pending-request SRAM's enable in channel 1 (-40.7 ps) and
broadcast data from engine 0 into engine 3 (-26.3 ps). None of them touches
a scan port, so the budget itself costs nothing, and the miss shows how
little margin the reset path across the die has against a change of
placement. t13 was not kept: the scan ports stay at 0 ns, and the ``sdc``
item stays open in ``signoff/pending`` until a layout with the budget
closes. Sign-off was not run on t13.
