Partition clock tree
====================

The first tree of the partition was built with a leaf cluster of 8 (the cells'
fanout limit), a cluster diameter of 60 um, 200 um between buffers and a skew
bound of 150 ps. It came out three times as large as the sink count asks for,
3,202 buffers in up to 25 levels, most of them driving two or three loads
(the log lines are in the tools folder's log excerpts).

A latency of 2.2 ns inside the partition would have to be matched by the top
level's own tree, so we looked for the setting that split the clusters. The
diameter and the buffer distance were taken out and the builder left to choose
both, with the cluster size and the skew bound kept. The same placement then
gave a tree of eight levels, with 470 of its leaf buffers driving eight
registers.

A trial with a leaf slew of 250 ps gave more buffers (1,325) and a later
tree, so the builder's own slew aim stayed.

=======================  ==================  ==================
Slow corner, placement   diameter 60 um,     builder's choice
                         distance 200 um
=======================  ==================  ==================
clock buffers            3,202               1,062
levels                   20 to 25            7 to 8
latency (ns)             2.06 to 2.23        1.20 to 1.38
skew (ps)                172                 187
=======================  ==================  ==================

In the flow (both corners loaded, repair after the tree) the tree has 1,045
buffers and a latency of 1.30 to 1.48 ns. Sign-off's clocks check passed on
the routed partition. The settings are in the partition's settings, section
CLOCK TREE.
