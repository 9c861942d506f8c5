Top-level setup and hold paths
==============================

Sign-off of layout run 8 passed the top level with +0.065 ns of setup and
+0.075 ns of hold. We read the twenty worst setup paths and the worst hold
paths of that run and of run 12, grouped them by cause, and fixed the causes
that the design or the flow could change.

Run 8
-----

================================================  ======  ==================  ===============================================
Group                                             Paths   Slack (ns)          Cause
================================================  ======  ==================  ===============================================
``head_be`` to the skid gate, ``req_valid``,      3       +0.065 to +0.371    the dispatch decision took ``|head_be`` after
``credit``                                                                    the wire to the request copies
crossing bus input to stage 1                     15      +0.293 to +0.379    4.1 ns input budget over the west channel
``link_out_ready`` to stage 2's clock gate        1       +0.330              4.1 ns input budget over the east channel
``sch_wgnt_rmw`` to a partition's grant register  1       +0.333              3.4 ns input budget from the south edge
================================================  ======  ==================  ===============================================

The worst path ran from ``u_host_intake.head_be[4]``, whose clock comes
0.65 ns late behind the head register's clock gate, through five buffers of
100 to 300 fF each toward the request copies at the partitions' pins, and
back through the decode of ``forward_write`` into the enable of the skid
register's clock gate. A clock gate's enable is due before the clock reaches
the gate, and that gate sits at the head of its own subtree, so its clock
came 0.55 ns before a register's would, while the launching register's came
0.65 ns late. The OR of the byte enables is
now a register of its own beside the dispatch logic (``head_has_bytes``,
commit 84c5432), loaded with the head register from the same source, so the
decision no longer waits for the wire to the copies. In run 12 the skid gate's
enable has +0.480 ns and ``req_valid`` and ``credit`` left the twenty worst.
The flow also read this path 0.54 ns better than sign-off
(``flow_signoff_correlation.rst``), so its repair had not worked on it.

The worst hold path, ``u_read_queue.next_burst[18]`` to ``sch_rd_row[12]``
(+0.075 ns at the fast corner), has no logic between the two registers and
its capture clock comes 0.18 ns after the launch clock, each behind its own
clock gate. Skew is the cause, but 0.18 ns lies within the tree's bound of
0.15 ns plus routing. The flow had read it at +0.111 ns, above its hold margin
of 0.1 ns, and so had not padded it. With the flow reading hold at the fast
corner's capacitance, the path is repaired like any other, and it is no
longer among the worst in run 12.

Run 12
------

================================================  ======  ==================  ===============================================
Group                                             Paths   Slack (ns)          Cause
================================================  ======  ==================  ===============================================
stage 2 of the crossing bus to ``link_out_*``     10      +0.203 to +0.354    3.75 ns output budget over the east channel
crossing bus input to stage 1                     9       +0.204 to +0.351    4.1 ns input budget over the west channel
return-buffer SRAM to its capture register        1       +0.340              SRAM read time (5.25 to 5.5 ns)
================================================  ======  ==================  ===============================================

Nineteen of the twenty worst paths now belong to the crossing bus. Each
crosses a 50 um channel, about 1.6 mm long, between the edge of the die and
a stage register at the side of the spine, within what the fabric's budget
leaves (3.4 ns after the input delay, 3.75 ns before the output delay). The
specification places the stages at the sides of the spine so that neither
the channels nor the partitions hold registers. The paths meet with
+0.2 ns, and we did not move the stages.

The worst hold paths of run 12 are the DFI read data inputs into the read
decoder's registers (+0.079 ns at the fast corner), with no logic behind the
port buffer and the PHY's minimum input delay of 0 ns.

Before and after
----------------

============================  ===========  ===========
Top level, sign-off           Run 8        Run 12
============================  ===========  ===========
worst setup, slow corner      +0.065 ns    +0.203 ns
skid gate enable              +0.065 ns    +0.480 ns
worst hold, fast corner       +0.075 ns    +0.079 ns
============================  ===========  ===========

Run 12's figures come from partial sign-off runs (slack and electrical) of
the closing layout.
