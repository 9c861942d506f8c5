The kit's extra DRC rules
=========================

IHP allows no waiver, and the whole sign-off runs only the kit's main DRC
rules on a die of over 10,000 cells, as a release run does too. We ran the
main and the extra rules once on each level's closing GDS, with a second
sign-off configuration of each level that includes the same limits and
design description and sets ``extra_rules`` (``make -j 2 drc-extra-rules``
runs both). The runs read the GDS of layout run 12 and partition layout run
10 from their build folder; the release run's clean build gave the same
files, byte for byte (SHA-256 below).

=============  =====================  ======  ========  ===========  ===========================
Level          GDS (SHA-256, start)   Rules   Markers   Time         Verdict
=============  =====================  ======  ========  ===========  ===========================
write_buffer   1d554ab15dfc001f       862     0         86 min       PASS (drc, 3 of 3)
markab         b528b47678cd961c       n/a     n/a       stopped      not finished, out of memory
=============  =====================  ======  ========  ===========  ===========================

The whole sign-off of the release run ran 590 rules at each level and found
no marker. With the extra rules the partition's deck has 862 rules.

The top level's run did not finish. The extra rules run in six parts, each
over the whole die, beside the main decks, with three at a time. On this
machine's 48 GB the system stopped five of the run's KLayout processes for
lack of memory, at 18 to 45 GB each, and no part of the extra rules left a
report. The wells deck finished with no marker after 46 minutes. After 2
hours 37 minutes the run was stopped by hand, because its main front-end deck
held 28 GB while the release run's own decks of the top level were about to
start. So no marker of the extra rules is known for the top level: the check
was not made. The partitions inside the top level are covered by their own
run above, and what stays unchecked is the top level's own cells and wiring.
A machine with more memory, or the extra rules run one part at a time, would
let it finish.

Not checked
-----------

* Density. The kit's density rules apply after metal fill, which the block
  leaves to the chip.
* Inside the SRAMs, which every deck takes as the kit's black boxes.
