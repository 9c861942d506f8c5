Loads, slews and partition budgets
==================================

Sign-off of layout run 8 passed the top level's limits with its worst load at
296.4 of 300 fF (``u_config_registers.read_data[28]``), and flat timing put
the fill data 0.12 ns inside the partitions' input budget of 3.75 ns. Both
were narrow for reasons that the flow had hidden from itself.

Load
----

The register drove its read-data wire into the response mux with no buffer.
The flow had read that wire at about 265 fF: the nominal extraction without
the slow corner's 1.12 times the capacitance. The repairs after routing fix
slew and load only where a limit is broken, and the margin of a quarter
applies to the repairs on estimated wires, which had read the unrouted wire
shorter still. With the flow extracting as sign-off does
(``flow_signoff_correlation.rst``), the repair after routing sees the same
load as sign-off and keeps 5% of each limit in hand. In run 12 the register
is no longer among the worst, and the worst load is 278 fF.

Fill data
---------

One register per fill bit drove all four partitions, two of them across the
die, and its wire ended at 3.63 ns in run 8. With the corrected extraction
two more things showed. The flow's repairs had worked to a setup margin of
0.5 ns on optimistic wires, and the partitions' registers were clocked 0.3 ns
before the top's (run 10), because the tree builder balanced each partition's
clock pin by the latest insertion delay of its view, not the mean. Flat
timing of run 10 had the fill data at 3.92 ns, and of run 11, after the
clock pins were delayed to the top's mean (commit 56cc2c3), at 3.79 to
3.82 ns. Each partition now has its own fill register, loaded only for its
own fills and placed beside its pins like the request and grant registers
(commit 53b786b), and in run 12 no fill pin is among the latest inputs.

Worst pins after the fix
------------------------

Layout run 12 at the slow corner, on sign-off's parasitics (partial sign-off
runs of slack and electrical, and the same parasitics in the flow's timer for
the lists).

=====================================================  ==========  =========
Top level, pin                                         Value       Limit
=====================================================  ==========  =========
slew ``_23972_/A``                                     2.297 ns    2.507 ns
slew ``_23971_/Y``                                     2.295 ns    2.507 ns
slew ``_23979_/A``                                     2.259 ns    2.507 ns
slew ``_23978_/Y``                                     2.257 ns    2.507 ns
slew ``remap31814/A``                                  2.253 ns    2.507 ns
load ``u_return_buffer.beat_data[46]/Q``               278 fF      300 fF
load ``u_return_buffer.g_sram[0]...B_DOUT[10]``        41 fF       64 fF
load ``u_error_log.read_word[16]/Q``                   276 fF      300 fF
load ``u_return_buffer.g_sram[0]...B_DOUT[6]``         38 fF       64 fF
load ``_24130_/Y``                                     271 fF      300 fF
fanout, five drivers (``_16012_/Y`` and others)        8           8
=====================================================  ==========  =========

=====================================================  ==========  =========
Partition, pin                                         Value       Limit
=====================================================  ==========  =========
slew ``u_data_store.g_sram[1]...A_DIN[6]``             0.301 ns    0.595 ns
slew ``u_data_store.g_sram[3]...B_ADDR[2]``            0.301 ns    0.595 ns
slew ``u_data_store.g_sram[2]...B_ADDR[2]``            0.301 ns    0.595 ns
slew ``u_data_store.g_sram[3]...A_ADDR[5]``            0.295 ns    0.595 ns
slew ``u_data_store.g_sram[2]...A_ADDR[5]``            0.295 ns    0.595 ns
load ``rebuffer10725/X``                               246 fF      300 fF
load ``u_data_store.g_sram[1]...B_DOUT[0]``            9 fF        64 fF
load ``u_data_store.g_sram[1]...B_DOUT[1]``            9 fF        64 fF
load ``u_data_store.g_sram[1]...B_DOUT[31]``           8 fF        64 fF
load ``u_data_store.g_sram[0]...B_DOUT[3]``            8 fF        64 fF
fanout, five drivers (``_13100_/Y`` and others)        8           8
=====================================================  ==========  =========

The top level's five worst slews are two and-or gates of the response and
configuration read mux (``sg13g2_a22oi_1``) that drive about a millimetre of
wire in the south of the spine. They are within the library's limit and are
timed with their slew. A routed limit margin of 10% that would have sized
them was tried and stopped, because it more than doubled the detailed route's
time. The fanout limit of 8 is met exactly by drivers that the repair split
at the limit.

Tightest partition budgets
--------------------------

Flat timing of run 12 at the slow corner, against 3.75 ns from each
partition's mean clock arrival, in all four placements. The summary gives the
latest input and the most demanding output of each placement.

====================  ====================  =========  =========
Placement             Pin                   Direction  Time (ns)
====================  ====================  =========  =========
``u_write_buffer_1``  ``cfg_flush_delay``   input      3.497
``u_write_buffer_2``  ``cand_valid``        output     3.257
``u_write_buffer_0``  ``cfg_flush_delay``   input      3.219
``u_write_buffer_3``  ``cand_valid``        output     2.567
``u_write_buffer_0``  ``rd_clear_count``    output     2.194
====================  ====================  =========  =========

The latest input is now the flush delay of the configuration registers, one
register for all four partitions as the fill was, 0.25 ns inside the budget.
The partitions' registers come 0.05 to 0.11 ns before the top's mean, and
the farthest partition port register 0.15 ns from the mean (limit 0.5 ns).

Not checked
-----------

The lists come from the slow corner alone; sign-off's electrical check read
every corner and passed. Hold budgets appear only as the earliest input of
each placement in the flat timing summaries.
