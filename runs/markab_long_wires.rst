Loads on the top level's long wires
===================================

Every timing and layout check of the top level passed on run 3, but one pin
was over its load limit in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer18543/X 302.6 fF (at most 300)

The pin is a ``sg13g2_buf_1`` that placement's timing repair put on a return
buffer data bit, and it drives a single gate 552 um away at the response port.
Repair of slew and load kept 15% of each limit in hand, which covers the 1.12
times capacitance of sign-off's slow extraction, but the wire's routed load
came out above the estimate as well. We raised the margin to 25% at the top
level and added a second repair of limits after the timing repair at global
route. The next layout, checked on its own extraction before sign-off, had a
worse pin, a buffer that the load repair itself had placed::

    max_cap22887/X                          0.30    0.29    0.01 (MET)

It drove 1.1 mm of spine wire, whose extracted load was about 30% over the
global route's estimate. Load repair now also cuts every wire longer than
500 um at placement and global route, so that no estimate decides whether a
small buffer can drive it. The second repair of limits was taken out again,
because it strung ``buf_1`` cells on the east link output after timing repair
had finished, and cut that path's slack to +0.098 ns in the flow's report. As
sign-off had read the top level 0.08 ns below the flow, timing repair now aims
at 0.2 ns of setup slack at the top level.

==============================  ==========  ============  ============  ============
Top level, flow's last report   run 3       margin 25%,   wire length   setup aim
                                            second        500 um, one   0.2 ns
                                            repair        repair
==============================  ==========  ============  ============  ============
worst load over limit at 1.12   302.6 fF    325 fF        none          none
setup slack (ns)                +0.474      +0.466        +0.107        +0.229
hold slack (ns)                 +0.101      +0.135        +0.100        +0.101
==============================  ==========  ============  ============  ============

The loads at 1.12 times are the flow's nominal extraction scaled by hand,
except the first, which is sign-off's. The last column is the layout of the
final top-level sign-off run.
