Flat timing of the closing layout
=================================

The project's flat timing check reads both levels' final netlists, the top
level flat and the partition as a module placed four times, with each level's
parasitics as sign-off extracted them in the release run, and the top
level's constraints behind the built tree. It ran at the slow and fast
corners in both modes, as part of ``make signoff``, and judged the paths
between registers, each partition's port budgets in all four placements and
the clock balance between the levels.

========================  =============  =============  ==============  ==============
Session                   Setup (ns)     Hold (ns)      Latest input    Most demanding
                          registers      registers      (ns, of 3.75)   output (ns)
========================  =============  =============  ==============  ==============
func, slow                +0.340         +0.311         3.497           3.257
func, fast                +4.634         +0.100         1.229           1.275
shift, slow (40 ns)       +32.840        +0.311         3.497           3.257
shift, fast (40 ns)       +37.134        +0.100         1.229           1.275
========================  =============  =============  ==============  ==============

In shift the budget is 40% of the 40 ns period, 16 ns. Paths to and from the
top level's own ports are reported but judged by the top level's sign-off,
which counts their delays from the mean of the top's registers alone.

Paths to the top level's ports
------------------------------

At func, slow the release run's check printed one top-level port path below
zero (``checks/flat_timing/func_slow/summary.txt`` in the build folder)::

   setup  worst slack   -0.013 ns,     1 failing endpoints, top ports (reported only)

The path runs from ``u_link_stage_east.out_data[97]`` to ``link_out_data[97]``,
the east output of the crossing bus. Its launch clock passes the stage's own
clock gate (``u_link_stage_east.u_out_gate``) and the four inverters of its
subtree and arrives at 2.413 ns. The data then crosses one ``sg13g2_buf_4``,
six ``sg13g2_buf_2`` repeaters of 0.32 to 0.49 ns each and the port buffer
(also ``sg13g2_buf_2``, 0.25 ns), and reaches the port at 5.707 ns. Both
checks time this arrival to the picosecond. They differ only in the register
that the 3.75 ns output delay counts from.

====================================  ==========================================  =========  =========  ========
Check                                 Reference register (clock pin)              Arrival    Credit     Slack
====================================  ==========================================  =========  =========  ========
flat timing check, func, slow         ``u_write_buffer_0/u_entry_table.``         2.086 ns   0.057 ns   -0.013
                                      ``g_entry[14].read_q[3]``, nearest the
                                      mean over the registers of both levels
                                      (2.196 ns), early arrival
top level's sign-off, func, slow      ``u_candidate_steering.g_arrive[1].``       2.360 ns   0          +0.203
                                      ``burst[8]``, nearest the mean over the
                                      top level's registers
====================================  ==========================================  =========  =========  ========

The flat check's reference is a partition register, reached through the
partition's clock pin delay and its own tree, with the early derate applied,
and the reconvergence credit covers the part of the tree that it shares with
the launch. Sign-off's reference is a top-level register, whose arrival is
0.274 ns later. Less the 0.057 ns credit, that is the 0.216 ns between the two
slacks. The specification counts a port budget from the mean clock arrival
at our registers, and the hand-off constraints, like sign-off, take the top
level's registers for the top level's ports, so the path passes the top's
budget with +0.203 ns. Seen from the flat check's reference it has no margin
left, because the launch register is clocked 0.17 ns after the top level's
mean (2.248 ns) behind its clock gate, and the wire to the east edge needs
seven repeaters. The repeaters are left as
they are in this release.

Paths across the boundary
-------------------------

The worst setup path between registers through each partition's inputs and
through its outputs at the slow corner, and the worst hold path at the fast
corner, from the check's boundary report (``boundary.rpt``). The boundary
report was added to the check after the release run, and this excerpt comes
from running the added script on the release run's netlists and parasitics.

.. code-block:: text

   func, slow, setup
   u_write_buffer_0  inputs     2.989  u_config_registers.flush_delay[0] to u_write_buffer_0/flush_delay[0]
   u_write_buffer_0  outputs    4.024  u_write_buffer_0/u_read_ring.rd_clear_count[4] to u_read_queue.clear_count[4]
   u_write_buffer_1  inputs     2.764  u_config_registers.flush_delay[6] to u_write_buffer_1/flush_delay[6]
   u_write_buffer_1  outputs    4.065  u_write_buffer_1/u_drain.drain_data[12] to u_drain_merge.g_retime[1].data[12]
   u_write_buffer_2  inputs     4.073  u_config_registers.flush_delay[5] to u_write_buffer_2/flush_delay[5]
   u_write_buffer_2  outputs    3.239  u_write_buffer_2/u_candidate.cand_valid to u_candidate_steering.arrive_valid[2]
   u_write_buffer_3  inputs     4.352  u_candidate_steering.gnt_rmw[3] to u_write_buffer_3/u_drain.grant_rmw
   u_write_buffer_3  outputs    3.400  u_write_buffer_3/u_candidate.cand_burst[0] to u_candidate_steering.g_arrive[3].burst[0]

   func, fast, hold
   u_write_buffer_0  inputs     0.247  u_host_intake.req_be[5] to u_write_buffer_0/u_request_queue.incoming[5]
   u_write_buffer_0  outputs    0.210  u_write_buffer_0/u_drain.drain_data[85] to u_drain_merge.g_retime[0].data[85]
   u_write_buffer_1  inputs     0.254  u_host_intake.req_be[21] to u_write_buffer_1/u_request_queue.incoming[5]
   u_write_buffer_1  outputs    0.276  u_write_buffer_1/u_candidate.cand_entry[5] to u_candidate_steering.g_arrive[1].entry[5]
   u_write_buffer_2  inputs     0.277  u_fill_broadcast.fill_data[337] to u_write_buffer_2/u_fill.input_data[81]
   u_write_buffer_2  outputs    0.216  u_write_buffer_2/u_drain.drain_data[123] to u_drain_merge.g_retime[2].data[123]
   u_write_buffer_3  inputs     0.229  u_fill_broadcast.fill_data[465] to u_write_buffer_3/u_fill.input_data[81]
   u_write_buffer_3  outputs    0.344  u_write_buffer_3/u_drain.drain_ecc[11] to u_drain_merge.g_retime[3].ecc[11]

Every boundary path has over 2.7 ns of setup slack. The tightest inputs
against the budget are the configuration registers' flush delay, which one
register per bit drives to all four partitions.

Clock balance
-------------

==================  ============  ============  ====================  ====================
Placement           Mean against  Mean against  Farthest port         Farthest port
                    top, slow     top, fast     register, slow        register, fast
==================  ============  ============  ====================  ====================
u_write_buffer_0    -0.068 ns     -0.007 ns     0.141 ns              0.042 ns
u_write_buffer_1    -0.049 ns     +0.011 ns     0.138 ns              0.030 ns
u_write_buffer_2    -0.113 ns     -0.027 ns     0.149 ns              0.050 ns
u_write_buffer_3    -0.062 ns     +0.005 ns     0.139 ns              0.042 ns
==================  ============  ============  ====================  ====================

The limit is 0.5 ns in mission mode. Before each partition's clock pin was
delayed to the top's mean (layout run 10), the partitions came 0.30 ns early
at the slow corner and two port registers stood 0.52 and 0.65 ns from the
mean.

Not run
-------

The typical corner. Crosstalk, which no check of the project or of sign-off
models.
