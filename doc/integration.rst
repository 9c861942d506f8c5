Markab-ECC integration notes
============================

Markab-ECC comes to the chip as one hard block, ``markab``, in IHP SG13G2. It
holds the top level's logic and its four return-buffer SRAMs in a spine
between two columns of partitions, and four placements of the hardened
partition ``write_buffer`` with four SRAMs each. The PHY abuts on the north
edge, the host and the scheduler connect on the south edge, and the fabric's
crossing bus enters at the west edge and leaves at the east edge, through
the channel between the partitions.

The ports and their behaviour are specified in the interface note (Markab-ECC
interface), and the floorplan and its derivation in the specification
(Markab-ECC specification, sections Floorplan and Sizes and margins). The
figures below come from the top level's layout run 13 with the partition's
layout run 11, which it contains, built from commit 720251f. A clean ``make
signoff`` of that commit (the sign-off run) signed off both levels and ran
the project's own checks on that layout, and ``make handoff`` then gathered
its views. Release 1.0 was built from the earlier layout, top-level run 12
with partition run 10 (run record Release 1.0), and predates the fixes at
the ports. Where a figure comes from elsewhere, its row says so.

Outline and layers
------------------

The block is placed R0, with its north edge against the PHY. Its outline was
frozen at RTL freeze.

============================  ===========================  =====================================
Item                          Figure                       Source
============================  ===========================  =====================================
die                           4,558.56 x 2,279.34 um       sign-off run
die area                      10.391 mm2                   sign-off run
core (rows)                   4,548.96 x 2,271.78 um       sign-off run
partition outline             1,637.28 x 1,092.42 um       sign-off run, partition
partition core                1,627.68 x 1,084.86 um       sign-off run, partition
channel between partitions    50 um                        floorplan check, layout run 13
============================  ===========================  =====================================

The block uses every metal layer of the kit, and it leaves none free above
it. The chip can route no signal over the block and must bring its supply to
the block's own TopMetal2 straps (Power).

==========  ==============================================================  ===================
Layer       Use in the block                                                Free over the block
==========  ==============================================================  ===================
Metal1      cell rails and pins                                             no
Metal2      signals, north and south signal pins                            no
Metal3      signals, west and east signal pins, crossing bus                no
Metal4      signals, north and south signal pins, SRAM supply pins          no
Metal5      signals, west and east pins, supply straps over the SRAMs       no
TopMetal1   top-level signals, supply straps of both levels                 no
TopMetal2   supply straps over the whole die, the block's supply pins       no
==========  ==============================================================  ===================

Sign-off found no signal wire above TopMetal1, and the top level routed
155,406 um of signal wire on TopMetal1. The top level's abstract (``make
handoff``) blocks every layer over the whole outline, so the chip must use
TopMetal2 over the block only to join our supply straps.

Pins
----

Every signal pin sits on the edge that the specification gives for its
interface, at the die boundary, as a 0.2 x 0.72 um shape. North and south
pins alternate between Metal2 and Metal4, west and east pins between Metal3
and Metal5. The clock pin ``clk`` is at the middle of the north edge, with
the DFI write pins to its west and the DFI read pins to its east. The
crossing bus enters and leaves at the height of the channel between the
partitions.

The tables below are generated. ``make pin-tables`` runs a script in OpenROAD
on the top level's final DEF and on the partition's LEF abstract, and writes
them into a file that this note includes. The script fails, and leaves the
tables as they were, when a port that it expects is missing, when a port
belongs to no interface, when a pin is off its interface's edge or layers,
when the interfaces along an edge are out of order, when ``clk`` is more than
2 um from the middle of its edge or when a partition is placed with its pins
away from the spine. ``make pin-tables-fails`` moves ``link_in_valid`` to the
east edge in a copy of the DEF and checks that the script reports it and
writes nothing. The present tables were made from the final DEF of layout
run 12 and the abstract of partition layout run 10. Layout run 13 and the
abstract of partition layout run 11 have every pin on the same layer at the
same position, so the tables hold for them too.

Positions are pin centres in um from the die's lower left corner, along x on
the north and south edges and along y on the west and east edges. Pins are
listed west to east on the north and south edges and north to south on the
west and east edges. A step is the distance between neighbouring pins of an
interface, and the layer pitch the distance between neighbours on one
layer. The partition's positions are in the abstract's own frame, placed R0.

.. include:: pins.rst

Power
-----

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 V at the slow
corner). Its supply pins are the horizontal TopMetal2 straps of the top
level's grid (Top-level supply pins above), 5 um wide at an 80 um pitch, with
the VSS and VDD straps of a pair 10 um apart between centres. They run
across the whole core, 4.8 um short of the west and east die edges. The chip
must join every strap. Since no layer lies above TopMetal2, the chip's grid
can join them only on TopMetal2 itself, at the west and east ends of the
straps. One more VDD piece of 1,630 um lies at y = 10 um, between the south
die edge and ``u_write_buffer_0``.

Below TopMetal2 the top level has Metal1 rails and 4 um TopMetal1 straps at an
80 um pitch in the spine and channels, and Metal5 straps over its SRAMs. Each
partition's TopMetal1 straps are its supply pins, joined to the top's
TopMetal2 where the two cross.

=============================================  ==================  ===========================================
Figure                                         Value               Source
=============================================  ==================  ===========================================
block power, workload, typical corner          117.1 mW            sign-off run (estimate)
of which the four partitions                   4 x 14.68 mW        sign-off run, partition
leakage, top level without partitions          0.014 mW            sign-off run
clock tree, top level without partitions       9.91 mW             sign-off run
workload energy, 33,240 ns                     3,891.6 nJ          sign-off run (estimate)
IR drop, top level, VDD                        0.109% (1.30 mV)    sign-off run (estimate)
IR drop, top level, VSS                        0.080% (0.96 mV)    sign-off run (estimate)
IR drop, partition, VDD                        0.035% (0.42 mV)    sign-off run, partition
IR drop, partition, VSS                        0.029% (0.35 mV)    sign-off run, partition
=============================================  ==================  ===========================================

The power figure comes from the testbench's sustained workload (bench run
test=workload) at one 128-bit beat per cycle in each direction. Its activity
was recorded without cell delays, so glitch power is left out. The top
level counts each partition at the 14.68 mW of the partition's own run, so
the total is an estimate. At 1.2 V it is about 98 mA.

The specification's static IR-drop limit of 3% per rail is split between our
levels, because their drops add. The top level has 1.5%, from its TopMetal2
pins to the partition supply pins, and each partition has 1.5% inside it.
Both levels were measured with an ideal supply at their supply pins. The top
level's analysis takes the partitions' power from their own run, so its
figure is an estimate as well. Together the two levels use 0.144% of the 3%.

The drop in the chip's grid up to our straps, and along each strap from the
point where the chip feeds it, comes on top of these figures. The
specification's split leaves no share of the 3% to the chip. If the chip
holds the whole path from its supply to our cells to 3% per rail, its share
is what our levels leave, 2.86% on the present figures, and the chip's
budget must state it.

Clock
-----

There is one clock, ``clk``, at 133.33 MHz (7.5 ns) in mission mode and
25 MHz (40 ns) in scan shift, with nothing asynchronous and no divided clock
at any port. Its pin is at the middle of the north edge. The top level's tree
drives the top's registers, the return-buffer SRAMs and the four partition
clock pins, which are balanced against the partitions' own insertion delay.

Every port budget counts from the mean clock arrival at our registers, not
from the ``clk`` pin. The chip's tree must therefore balance its registers at
our ports against the arrival at our ``clk`` pin plus the insertion delay
below. Skew between a neighbour's register and our mean arrival counts
against the neighbour's share of the budget. Note that our tree's delay
changes by a factor of 2.4 between the slow and fast corners, which the
chip's own tree will not match exactly.

=========================================================  ========  ========  ========  ===============================
Insertion delay, ``clk`` pin to registers (mean)           Slow      Typical   Fast      Source
=========================================================  ========  ========  ========  ===============================
top level's registers                                      2.118 ns  1.339 ns  0.899 ns  sign-off run, clocks check
all registers of both levels                               2.060 ns  n/a       0.884 ns  sign-off run, flat timing
partition registers, from the partition's own ``clk`` pin  1.334 ns  0.835 ns  0.560 ns  sign-off run, partition
=========================================================  ========  ========  ========  ===============================

===============================================================  ===================  ========  ===================  ===============================
Skew at port registers                                           Slow                 Typical   Fast                 Source
===============================================================  ===================  ========  ===================  ===============================
top level, 1,645 port registers, farthest from the mean          0.143 ns             0.092 ns  0.068 ns             sign-off run, clocks check
partition, 545 port registers, farthest from the mean            0.098 ns             0.049 ns  0.028 ns             sign-off run, partition
partition means against the top's, four placements               -0.109 to -0.051 ns  n/a       -0.041 to -0.003 ns  sign-off run, flat timing
partition port registers, farthest from the partition's mean     0.184 to 0.243 ns    n/a       0.069 to 0.095 ns    sign-off run, flat timing
===============================================================  ===================  ========  ===================  ===============================

Each partition's clock pin is delayed by buffers until the partition's mean
register arrival, which the partition's views step records, meets the top
level's mean, because the tree builder balances a block's clock pin by the
latest insertion delay of its timing view.

Sign-off's limit for the skew at port registers is 0.5 ns in mission mode.
The flat check holds each partition's mean within 0.5 ns of the top's mean
in mission mode and 1.2 ns in shift, and the registers on the paths through
the partition's pins within the same limit of the partition's mean.

The clock slew at the top level's registers is at most 137.79 ps at the
typical corner (sign-off run, at ``u_config_registers.read_data[8]``), which
leaves 12 ps to the limit of 150 ps. Release 1.0 had at most 80 ps. The
register is on the leaf net ``clknet_leaf_179_clk``, where one
``sg13g2_buf_8`` drives eight read registers of the configuration registers
and the error log in two rows 180 um apart. The net has 968 um of wire,
because its route goes round congested gcells near y = 612 um in the spine.
The global router also dropped the non-default rule of 285 clock nets to
relieve congestion.

Our constraints set each budget against the register whose clock arrival is
nearest the mean, through a helper of the sign-off command that the SDC
files source. A chip flow that reads them without that helper must give the
same reference, or add the insertion delay above to its own clock at our
ports.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is a south-edge input
with the 3.4 ns budget of its edge and is registered at its pin, so the
chip's reset synchronizer must release it on a ``clk`` edge. The block does
not stretch a reset. ``rst_n`` may be low for a single cycle, and at power-on
it must be low for at least 16 cycles with every input defined and
``sch_wgnt_valid`` low.

E is the first cycle in which ``rst_n`` is low at the pin, R the first in
which it is high again, and S the first cycle from R+1 on in which
``sch_idle`` is high. The interface note (section Reset) gives the full rules.

=================  ============================================================================
Cycle              At the ports
=================  ============================================================================
E+1                ``host_req_ready`` low
E+2                ``host_rsp_valid``, ``sch_wr_valid``, ``sch_rd_valid`` low
R+7 or S+3         ``host_req_ready`` high, whichever is later
=================  ============================================================================

A write granted before E still drives its burst on the DFI seven and eight
cycles after its grant. A grant in E or E+1 drives a burst whose data is not
specified, encoded with the folding setting of before the reset, and a grant
from E+2 until the first candidate after reset drives a poison burst for the
address held on the scheduler port. Until ``host_req_ready`` rises the block takes no host request and offers no write
candidate or read to the scheduler.

``sch_idle`` must be high only when the scheduler holds no taken command and
the PHY owes no read data. The block waits for it after every reset, so a
scheduler that never raises it keeps the host port closed.

A reset of ``markab`` does nothing to the crossing bus. Its two stages are
not reset by ``rst_n``, and ``link_in_ready`` depends only on their
occupancy, so every transfer that the bus has taken leaves once, in order,
whatever ``rst_n`` does. After power-on and after scan shift the stages hold
unknown contents. The fabric must then hold ``link_in_valid`` low and
``link_out_ready`` high for at least four consecutive cycles, and
``link_out_valid``, ``link_out_data`` and ``link_in_ready`` have no meaning
before the end of those cycles. The power-on reset, which is at least 16
cycles long, is the usual place for them.

Scan
----

The block has full scan with 33 chains, nine at the top level and six in
each partition. The chains share ``scan_en`` and have their own
``scan_in[32:0]`` and ``scan_out[32:0]``, all on the south edge, with chain
numbers as the interface note gives them. Chains are stitched by location
after placement, so their order is in the final netlist and in no separate
file.

==========================  ==========================  ================================
Chains                      Flops per chain             Source
==========================  ==========================  ================================
6 in each partition         976 to 977 (5,861 in all)   floorplan check, layout run 13
9 at the top level          1,064 to 1,065 (9,584)      floorplan check, layout run 13
==========================  ==========================  ================================

Shift runs at 25 MHz in the ``shift`` mode, where ``scan_en`` is held high
and every port has 40% of the 40 ns period (16 ns) as input and output delay.
Sign-off met shift setup by 20.2 ns at the slow corner and hold by
0.072 ns at the fast corner (sign-off run). The scan shift check shifted 64
bits through each of the 33 chains of layout run 13 in the simulator and
passed (sign-off run).

Both sign-off modes hold ``scan_en`` constant, so no path from it is timed
there. The layout gives it a buffer tree to every scan flop and clock gate
and times it from a zero input delay over five mission-mode periods
(37.5 ns), which stands for one shift period. The chip must therefore drive
``scan_en`` from a register on ``clk`` and change it at least one shift period
before the first clock edge that relies on the new value. ``scan_en`` is
also the test enable of the clock gates, which are open throughout shift.
The flops' asynchronous reset pins are tied inactive, so shift never clears
a chain.

Port budgets
------------

A budget is the outside part of the 7.5 ns cycle, counted from the mean
clock arrival at our registers, as input or output delay with a minimum of 0.
For an input, the neighbour's clock to output, its wire and its clock skew
against our mean arrival must fit in the budget. For an output, the wire,
the neighbour's setup and its skew must fit. Every input of the block ends
at a register next to its pin and every output starts at one, except that
``host_req_ready`` is also gated by the reset register and the crossing-bus
stages sit in the spine. The ports were signed off with an ``sg13g2_buf_4``
driving every input and 10 fF on every output, so a weaker driver or a
heavier load takes time from the neighbour's share.

==========================  ======  ==========================================================  ======  ======
Neighbour                   Edge    Ports                                                       Input   Output
==========================  ======  ==========================================================  ======  ======
PHY (DFI)                   north   ``dfi_rddata_*`` in, ``dfi_wrdata_*`` out                   2.7 ns  2.7 ns
host                        south   ``host_req_*`` and ``host_rsp_ready`` in,                   3.4 ns  3.4 ns
                                    ``host_req_ready`` and ``host_rsp_*`` out
scheduler                   south   ``sch_wgnt_*``, ``sch_rd_ready``, ``sch_rgnt_valid``,       3.4 ns  3.4 ns
                                    ``sch_idle`` in, others out
reset and scan              south   ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out    3.4 ns  3.4 ns
fabric, crossing bus in     west    ``link_in_valid``, ``link_in_data`` in,                     4.1 ns  3.75 ns
                                    ``link_in_ready`` out
fabric, crossing bus out    east    ``link_out_ready`` in, ``link_out_valid``,                  4.1 ns  3.75 ns
                                    ``link_out_data`` out
==========================  ======  ==========================================================  ======  ======

Sign-off met every budget at all three corners (sign-off run). The
narrowest port paths are the crossing bus's, ``link_in_data[100]`` with
+0.192 ns of setup slack and ``link_out_data[111]`` with +0.250 ns at the slow
corner. The narrowest hold is at the host request inputs, +0.072 ns at the
fast corner (``host_req_be[5]``), and the DFI read inputs follow at
+0.079 ns (``dfi_rddata_w0[18]``). The narrowest hold at an output is
``sch_wr_row[47]``, +0.181 ns at the fast corner. In shift every port has
16 ns.

What each neighbour must meet:

* The PHY abuts on the north edge, so its DFI pins must line up with ours and
  its own flop, short wire and clock skew must fit in 2.7 ns each way. The
  block drives a granted write burst on ``dfi_wrdata_*`` seven and eight
  cycles after the scheduler's grant (bench run test=workload measured 7
  cycles to the first beat against the limit of 8), which the PHY's write
  latency must accept.
* The host and the scheduler connect on the south edge with 3.4 ns each way.
  The scheduler must register our outputs at its inputs, because the block's
  throughput of one beat per cycle assumes it (Markab-ECC specification,
  section Throughput).
* The fabric drives ``link_in_*`` at the west edge within 4.1 ns and takes
  ``link_out_*`` at the east edge within 3.75 ns. The two register stages
  are ours, the west one in the channel about 1.2 mm from the west edge and
  the east one in the spine about 2 mm from the east edge. Every transfer
  leaves exactly two cycles after it entered (bench run test=workload, 2
  cycles minimum and maximum). Each stage's ready comes from a register, so
  no combinational path crosses the block. The bus uses no partition
  feedthrough. It keeps its contents through a reset of ``markab`` and needs
  the fabric's power-on condition given in section Reset.

Partition abstract for reuse
----------------------------

The partition is a hard macro of its own, with a LEF abstract and Liberty
timing views at the slow, typical and fast corners made from its final
database (partition layout run 11). Its pins are on the east edge of the
abstract, on Metal3 and Metal5, from north to south in the order drain,
fill, candidates and grant, lookups, writes, configuration and scan, with
``clk`` at the middle (Partition abstract signal pins by interface above).
A placement R0 or MY keeps that north-to-south order and turns the pins
east or west, and our top level places the west column R0 and the east
column MY so that the pins face the spine.

Every partition port has an input or output delay of 3.75 ns maximum and 0
minimum against the partition's mean clock arrival, in every placement, and
16 ns in shift. The parent's share is a register beside the pin, its wire
and the skew between the two levels. In our top level the flat timing check
found the latest input at 3.392 ns (``u_write_buffer_0``,
``cfg_flush_delay[3]``) and the most demanding output at 3.410 ns
(``u_write_buffer_0``, ``reset_done``), both at the slow corner. The
request, grant and fill inputs each come from a register of the parent's,
one per partition, placed beside the partition's pins. The configuration
inputs (``cfg_*``) come from one register per bit for all four partitions
and are the latest inputs of three placements. In ``u_write_buffer_2`` a
grant input is the latest (``gnt_burst[22]``, 2.176 ns). A parent that
places the partition elsewhere must hold the configuration inputs to the
budget too.
The top level's own sign-off times the partitions through their Liberty
views, and the flat check covers the paths across both levels with their
extracted parasitics. In the sign-off run the least setup slack at a
partition input is +2.882 ns at the slow corner, on ``cfg_flush_delay[3]`` of
``u_write_buffer_0``, and at a partition output +3.131 ns, on
``rd_clear_count[1]`` of ``u_write_buffer_0``.

The abstract blocks Metal1 to Metal5 over the whole outline (Partition
abstract blockages above). TopMetal1 carries only the vertical supply
straps, which are the partition's pins, so a parent may route TopMetal1
between them and run its TopMetal2 grid across. Our top level also keeps
standard cells 4 um clear of each partition's outline.

Hand-off views
--------------

``make handoff``, after ``make signoff`` in the same build folder, gathers the
views into ``build/handoff`` with a manifest (``MANIFEST.tsv``) that gives each
file's SHA-256, the script that wrote it and the commit it was built from.

=========================  ==================================================================
Folder                     Contents
=========================  ==================================================================
``gds``                    ``markab.gds`` with the partitions, SRAMs and cells merged, and the
                           check that every partition and SRAM has its contents
``lef``                    abstracts of ``markab`` and ``write_buffer``
``lib``                    Liberty of both levels at the slow, typical and fast corners, each
                           written in a session of its own
``verilog``                final netlists of both levels with scan, without fill cells
``spef``                   both levels at the three extraction corners
``sdc``                    both levels in both modes, written by the timer, standing alone
``flat_timing``            the flat timing reports of both modes at the slow and fast corners
=========================  ==================================================================

Two points need care in the chip's tools:

* The slow and fast SPEF files are the nominal extraction with the
  capacitance unit set to 1.12 and 0.88 pF, as sign-off extracts the corners.
  A reader that takes only 1, 10 or 100 as the unit must scale the values
  instead.
* The hand-off SDC counts port delays from a register clock pin of our own
  (``-reference_pin``), so the receiving timer must support that option. It
  was written at the slow corner on the slow parasitics, and its reference
  is the register of that level nearest the mean clock arrival over the
  level's own registers. In the hand-off of the sign-off run these are
  ``u_host_intake.req_be[22]`` for ``markab`` and
  ``u_entry_table.g_entry[2].be_q[30]`` for ``write_buffer``.
  The partitions' registers do not count in the top level's mean. Sign-off
  chooses its reference the same way at each corner on its own extraction,
  so its register can differ (``u_return_buffer.g_slot[80].tag[4]`` at the
  slow corner in the sign-off run). The project's flat timing check instead
  counts the top level's port delays from the register nearest the mean over
  both levels (``u_drain_merge.dfi_wrdata_p0[13]`` at the slow corner and a
  partition register at the fast corner in the sign-off run). At the slow
  corner its port paths read about 0.24 ns worse than sign-off's, for
  example ``link_out_data[111]`` at +0.012 ns against +0.250 ns. The run
  record Flat timing of the closing layout, section Paths to the top level's
  ports, works through such a difference on release 1.0's layout. The
  project SDC files compute their reference through a helper of the
  sign-off command and cannot be read without it.

What the block does not provide
-------------------------------

* Memory test. The BIST ports of all 20 SRAMs are tied off inside the SRAM
  wrapper, and scan covers flops only, so the SRAM arrays have no test
  access.
* Metal fill and density. The rows hold standard-cell fillers only, no metal
  fill was inserted, and density rules were not checked at either level.
  The chip's fill and density check must cover the block.
* The kit's DRC rules. In the sign-off run the kit's main rules passed on
  both levels with no marker (590 rules), and the top level's LVS passed,
  comparing 187,738 instances, 45,525 nets and 1,202 ports. In runs of
  their own on the GDS of layout run 11 and layout run 13, the main and
  extra rules passed with no marker at both levels (862 rules), by the
  sign-off command (run record of the extra rules). The sign-off command's
  decks take the SRAMs as black boxes, and the top level's DRC and LVS take
  the partitions as black boxes at their pins and edge, with each partition
  checked in its own sign-off. The kit's own DRC script, which reads the
  SRAMs' layout, has not run on this GDS.
* The GDS of commit d94d801 held the shapes of 16 via cells twice, because
  the partition's GDS has via cells of the same names and layout as the top
  level's, and the merge adds them up. The merge now renames the partition's
  own cells, and the hand-off's GDS check fails on any cell outside the
  libraries that holds a shape twice. The extra DRC rules ran on the GDS of
  d94d801, whose every layer equals the present GDS's.
* Release 1.0's top-level GDS held every shape of the kit's standard cells
  and of the SRAM's cells twice, because its merge read them directly and
  again inside the partition's GDS. Do not merge that GDS into the chip.
  The merge now reads each of the kit's cells once. The hand-off's GDS check
  fails on any cell whose shapes or children differ from the kit's, and it
  passed on the GDS of the sign-off run.
* Test patterns. No ATPG was run, so there is no fault coverage figure and
  no scan description file. The scan shift check shows only that every chain
  shifts.
* Crosstalk and electromigration. No crosstalk analysis was run, and the
  grid's currents were reported but not checked against electromigration
  limits.
* Flat timing at the typical corner. The flat check ran at the slow and fast
  corners only, while each level's own sign-off covered all three.
* Power with gate delays. The workload's activity comes from a simulation
  without cell delays, so glitch power is left out, and the top level
  counts each partition with the power of the partition's own run.
