Trial synthesis and the write-buffer depth
==========================================

The partition was synthesized at the planned depth of 32 entries and, with the
same script and constraints, at 24 and 28, to choose ``WRITE_BUFFER_DEPTH``
before the outline is sized. The top level was synthesized once, with the
four partitions as black boxes. All runs use the slow corner (1.08 V, 125 C)
and the flow's synthesis settings (registers kept, same polarity, technology
LEF for wire estimates).

======================  ==========  ==========  ==========
Figure                  depth 24    depth 28    depth 32
======================  ==========  ==========  ==========
partition cells         16,252      16,955      18,315
cell area (um2)         755,036     778,079     805,275
of which SRAM (um2)     385,067     385,067     385,067
======================  ==========  ==========  ==========

The cell counts include the four SRAM macros. One step of four entries moves
the partition by about 350 to 680 cells, mostly entry state and the tag
compare. Depth 32 comes nearest the estimate of 18,000 cells (315 over,
against 1,045 under at depth 28), so the depth stays at 32. Throughput does
not depend on the depth in this range, because a burst leaves the buffer
within a few cycles of filling when the scheduler grants at full rate.

The partition holds 5,861 registers, against about 3,500 in the plan's
estimate. The difference is the read ring (32 slots of 33 bits), the
request queue (about 860 flops) and the pipeline registers of the lookup,
fill and drain. The placed core therefore comes out larger than the plan's
1,490 x 990 um (see the specification, section Sizes and margins).

The top level has 22,956 cells with 8,481 registers, against the plan's
estimate of 14,000. The plan's list leaves out the issue-order queue (32
entries of 35 bits), the decoder, fill-hold and fill output registers (about
1,900 flops together), and the error log, which takes about 2,600 cells
because up to three records can arrive in one cycle. Both levels stay under
the specification's 1.5 times the planned cells (54,000 and 42,000).
