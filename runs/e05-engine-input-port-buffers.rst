e05: buffers at the engine's inputs
===================================

Sign-off of e04 failed the electrical check on the engine's inputs::

    fail port_buffers: 90 ports meet logic with no buffer or pad between:
    ack_in_valid[0], ack_in_valid[1], ack_in_valid[2], ack_in_valid[3], bc_in_data[143] and 85 more

These ports feed gates directly, such as the ``AND2`` that qualifies each
acknowledgement and the ``AO32`` multiplexers that steer a broadcast bit into
the four remote-update queue entries. We tried three ways of putting a
``BUFx4`` at them before the clock tree, each kept from removal with
``set_dont_touch``, and judged each at the clock stage:

1. A buffer at the pin in front of every load of every input that reached
   anything but a buffer (794 ports).
2. The same, for the 248 inputs that reached logic at placement.
3. A buffer in front of the logic loads alone, placed by the tool, with
   registers and the repair's buffers left on the port's net (248 ports).

===============================  ======  =========  =========  =========
Figure (ps, SS, clock stage)     e04     1          2          3
===============================  ======  =========  =========  =========
Setup WNS                        -13.5   -20.9      -20.0      -14.8
Setup TNS                        -79     -28,412    -29,354    -10,378
Failing setup ends               29      2,475      2,422      2,056
Hold WNS, FF                     +7.3    +2.9       +2.3       +10.0
===============================  ======  =========  =========  =========

The first way was routed too and still ended 10.5 ps short with 214
failing ends on the flow's extraction, against 1.8 ps and one end in e04.
At the clock stage the worst ends are the remote-update queue's ``high_q``
registers behind the broadcast inputs, which have 533 ps outside the engine
and then pass a multiplexer into one of four entries. The buffer's 15 to
20 ps does not fit there.

None of the three was kept, and the flow is back at e04. The miss stays in
``signoff/pending``. A cure needs room in the broadcast input budget or a
register at each of these inputs in the RTL. Sign-off was not run on these
databases.
