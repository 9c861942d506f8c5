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
except the first, which is sign-off's.

The whole sign-off of the last column (run 4) then failed on two paths from
the host intake to the far partitions, and on 15 link inputs whose port
buffers setup repair had taken out::

    fail setup/func/slow_1p08V_125C: -0.217 ns (at least 0), u_host_intake.req_wdata[6]$_DFF_P_/Q
         to u_write_buffer_2/req_wdata[6]; 2 of 18846 endpoints miss, by 0.4179 ns in all
    fail port_buffers: 15 ports meet logic with no buffer or pad between: link_in_data[104], ...

    u_host_intake.req_wdata[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   134.9 fF   0.946 ns
    rebuffer14677/X (sg13g2_buf_1)                             192.6 fF   1.120 ns
    rebuffer14674/X (sg13g2_buf_1)                             216.2 fF   1.346 ns

Each write data bit runs from one intake register to all four partitions,
across the die, and placement's timing repair had strung the smallest
buffer on it, with stages of over a nanosecond that the flow read about
0.45 ns faster than sign-off. Setup repair now aims at 0.5 ns, keeps the port
buffers (``-skip_buffer_removal``), and the top level leaves
``sg13g2_buf_1`` out. An aim of 0.5 ns with the port buffers kept, but the
small buffer still in use, left -0.074 ns on ``req_burst[11]`` and one slew
1 ps over its limit.

==============================  ==========  ============  ============
Top level, sign-off             run 4       aim 0.5 ns,   no buf_1
                                            buffers kept  (run 5)
==============================  ==========  ============  ============
setup slack (ns)                -0.217      -0.074        +0.319
hold slack (ns)                 n/a         +0.026        +0.063
port buffers                    15 missing  pass          pass
slew and load                   pass        1 pin, 1 ps   pass
==============================  ==========  ============  ============

The middle and last columns were judged by partial runs (slack and
electrical only).
