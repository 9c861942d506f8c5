Placed cells by class
=====================

The release layout places 149,905 cells: 45,549 at the top level and 26,089
in each of the four partition placements. The requirement estimates about
86,000 (18,000 a partition and 14,000 at the top). We counted each level's
final DEF of the release build (top-level layout run 12, partition layout run
10) by class with ``make cell-classes``, which runs
``scripts/cell_classes.py`` with the kit's LEF and typical Liberty, and added
each class's share of the release run's workload power from sign-off's power
report by instance. The figures below are that target's output. The whole
design column is the top level plus four times the partition.

=================================  ========  =========  ========  ===========  ===========
Class                              Top       Partition  Whole     Whole        Whole power
                                   level     (each)     design    power (mW)   share
=================================  ========  =========  ========  ===========  ===========
Synthesized logic                  12,165    11,390     57,725    3.929        3.3%
Scan flip-flops                    9,574     5,861      33,018    58.760       49.1%
Clock gates                        248       112        696       1.520        1.3%
Clock tree buffers and inverters   2,432     1,514      8,488     27.070       22.6%
Repair buffers and repeaters       15,054    3,705      29,874    16.859       14.1%
Hold delay cells                   675       138        1,227     0.907        0.8%
Hold buffers                       152       1,190      4,912     0.214        0.2%
Port buffers                       684       539        2,840     0.864        0.7%
Tie cells                          2,319     1,639      8,875     0            0
Antenna diodes                     2,246     1         2,250     0            0
Tap cells                          0         0          0         0            0
Total placed                       45,549    26,089     149,905   110.119      92.1%
SRAMs (apart)                      4         4          20        9.486        7.9%
Fill cells (apart)                 141,748   67,168     410,420   0            0
=================================  ========  =========  ========  ===========  ===========

Power shares are of the sign-off total of 119.606 mW (typical corner, the
testbench's sustained workload). Clock tree plus clock gates equals
sign-off's clock power at each level (9.798 mW at the top, 4.698 mW in a
partition), and the scan flip-flops equal its sequential power. The top
level's report gives the partition instances 0 W, so their power comes from
the partition's own report. The kit has no tap cell and the layout uses no
decap cell.

How classes were decided
------------------------

* Masters decide fill (the Liberty's ``is_filler_cell``), antenna diodes (LEF
  class ``CORE ANTENNACELL``), clock gates (``clock_gating_integrated_cell``),
  scan flip-flops (``test_cell``) and tie cells (a constant output and no
  input).
* Buffers and inverters are told apart by the names that the layout steps
  give them, for example ``clkbuf_*`` for the tree, ``rebuffer*`` and
  ``max_length*`` for repair, ``hold*`` for hold and ``input*`` and
  ``output*`` for the port buffers. The four buffers ahead of the partitions'
  clock pins count with the tree.
* Every delay cell counts as a hold delay cell, because hold repair both adds
  them and resizes repair and port buffers into them. At the top, 250 delay
  cells carry an ``output`` name and 138 an ``input`` name, so the port
  buffer row is smaller than the number of buffered ports.
* Gates named ``remap*`` or ``clone*`` come from timing repair and count with
  repair (581 at the top, 80 in a partition).
* A cell that no rule above takes counts as synthesized logic only if its
  name is in the level's synthesized netlist. A cell that fits no rule, or
  whose master is in no LEF or Liberty, stops the script. The failing case
  ``tests/cases/cell_classes_unknown_master.def`` holds two such masters, and
  ``make cell-classes-fails`` passes only when the script names both and
  writes no table. CI runs it.

Where the cells came from
-------------------------

Synthesized logic, scan flip-flops and clock gates come to 91,439 cells,
close to the 93,345 synthesized cells that the README gives without buffers
and ties. Layout added 58,466 cells, and four classes account for most of
them.

* Repair buffers, 29,874, half of them at the top level. At the top,
  ``rebuffer`` cells of setup repair (8,014) and ``max_length`` repeaters
  (4,631) dominate. The spine and the crossing bus run over the 4.56 mm die
  with hundreds of wires each, and the east stage's output to
  ``link_out_data`` alone crosses seven buffers. The 15% margin on the
  slew and load limits (``markab_long_wires.rst``) and the kit's fanout
  limit of 8 add the ``load_slew`` (661), ``max_cap`` (110) and ``fanout``
  (1,131) buffers. These buffers draw 14.9 mW, a quarter of the top level's
  own power.
* Tie cells, 8,875. Every scan flip-flop of the kit has a reset pin, so each
  flip-flop without a reset needs a tie, and the placement step shares one
  tie among neighbouring pins up to the fanout limit.
* Clock tree cells, 8,488, because the fanout limit of 8 also binds the tree's
  leaves. The tree and the clock gates draw 24% of the design's power.
* Hold cells, 6,139. In each partition, 594 of the 1,328 hold cells sit ahead
  of the request queue and fill registers, whose inputs come from top-level
  registers beside the pins with little wire, and about 420 on scan shift
  paths between neighbouring flip-flops. At the top, 358 sit on the buffer
  chains behind input ports with a minimum input delay of 0 ns (host write
  data 128, DFI read data 111, crossing bus 44), and 250 output port buffers
  were resized to delay cells for the output hold checks at a minimum output
  delay of 0 ns.
* Antenna diodes, 2,250, nearly all at the top level: the layout places one
  beside each partition input and each gate that drives a partition pin,
  because the partition's abstract carries no antenna values.

The top level grew most against its estimate, from 14,000 to 45,549 placed
cells. Its synthesized logic is already 23,862 cells (the return buffer's
slots, the per-partition request, grant and fill registers and the two
crossing-bus stages), and its repair buffers alone outnumber the estimate.
The partitions are close to theirs: 18,678 synthesized against 18,000.

Not done
--------

The count was made on the release layout only. Which of the repair buffers
could be removed by a better spine floorplan or by relaxing the limit
margins was not tried.
