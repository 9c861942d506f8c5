Global-route congestion of the top level
========================================

The top level routes with no gcell edge over its full track capacity, but
the global router finds ten thousand edges over the capacity that the layer
adjustments leave (Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15). We
drew those edges over the floorplan of layout run 12, the closing layout,
and traced the nets that the congestion report lists for them, to see where
the spine is crowded and by which buses.

.. image:: markab_congestion.png
   :width: 900

The picture is drawn by ``make congestion-markab`` from the congestion report
of the global-route stage and the final DEF, and the same run prints the
region table below. Each square is a 7.2 um gcell with a horizontal or a
vertical edge over the adjusted capacity, coloured by the tracks over (the
worse of the two directions). The SRAMs are numbered from the south, so
``g_sram[0]`` is the southernmost.

Figures
-------

The global-route stage routes twice, in full after placement and
incrementally after the routed repair, and the second route writes the
congestion report again over the first. We report congestion as two
figures, in the run table and in every run record:

* **Overflow** is the number of gcell edges that hold more wires than their
  full track capacity, before any adjustment, after the stage's last global
  route. It is read from the router's warning at the end of the incremental
  route, which counts the edges with more wires than free tracks. The
  summary line of the full route gives the same figure where it says that
  every edge over the adjusted capacity still has free tracks.
* **Edges over adjusted capacity** is the number of gcell edges whose wires
  exceed the capacity left after the layer adjustments, with the tracks by
  which they exceed it, as the summary line of the full route gives them.
  This is the figure of the record of the partition input registers, so runs
  6 to 8 compare.

The logs of runs 6 and 7 are kept only in part, so their overflow comes from
the full route's summary line.

=========================================  ======  ======  ======  ======  ======  ======  ======
Top level                                  Run 6   Run 7   Run 8   Run 9   Run 10  Run 11  Run 12
=========================================  ======  ======  ======  ======  ======  ======  ======
overflow (edges over full capacity)        0       0       0       0       3       2       0
edges over adjusted capacity, full route   8,949   9,341   7,205   6,705   7,198   7,253   10,035
tracks over adjusted capacity, full route  16,586  18,321  11,856  10,195  11,890  12,152  18,003
edges over adjusted capacity, last route   n/a     n/a     n/a     7,541   n/a     n/a     11,583
=========================================  ======  ======  ======  ======  ======  ======  ======

Runs 10 and 11 left three and two edges with more wires than free tracks
after the incremental route, near (2,045, 461) um at the north-east corner
of ``g_sram[3]``, and their detailed routes still ended with no marker. In
run 12 each partition's fill register has a copy beside its pins
(``electrical_and_budgets.rst``), so the fill data crosses the spine four
times instead of once as a tree, and the edges over the adjusted capacity
grew by 40%. No edge is over its full capacity, and the detailed route of
run 12 ended with no marker.

The last row comes from the incremental route's summary line, where it gives
one. The congestion report that the incremental route writes is the one
drawn, and it counts a gcell edge once for all its layers: 7,034 edges for
run 8 and 9,864 for run 12 (3,462 horizontal, 6,402 vertical, 22,202 tracks
over). An edge is listed when any of its layers is over, so some appear with
a total usage at or below their total capacity (976 in run 8).

Where the spine is crowded
--------------------------

Nearly all the congestion lies in the spine south of the channels, round
the stack of return-buffer SRAMs, and in the west channel. The north of the
spine, with the drain merge, read decoder and issue queue, is almost clear,
and no edge over a partition is listed.

The SRAMs block Metal1 to Metal4. East-west wiring at the height of the
stack must pass through the pin channels between the SRAMs, where the
capture registers also sit, or on Metal5 over the SRAMs between its straps.
North-south wiring passes beside the stack or crosses it on TopMetal1, which
keeps one track per gcell edge after its adjustment and the straps. The worst
edges, 13 and 14 tracks over, are vertical and lie in the spine east and west
of the stack, where the request, grant and fill copies turn toward the
partitions' pins.

The west channel carries the crossing bus. Stage 1's registers were placed
along the channel rather than in the spine, so the channel holds the 136-bit
input, the stage's local wiring and its outputs on the way east. Stage 2
sits in the middle of the spine, and the east channel carries only its
outputs.

The buses in the table are the shares of the nets that the report lists for
a region's edges, a net counted once for each edge. A net is named by the
partition pin, top port or register that it reaches through buffers,
inverters and delay cells:

* request copies: the host intake's head registers, the four request
  registers per partition and their ``req_*`` pins,
* candidates and grants: the candidate steering, with the partitions'
  ``cand_*`` and ``gnt_*`` pins,
* read data: the read decoder's output, the return buffer's SRAM ports and
  slots, and the response port,
* fill broadcast and drain beats: the fill copies, the partitions'
  ``fill_*`` and ``drain_*`` pins, with the drain merge,
* crossing bus: the ``link_*`` ports and both link stages.

=====================================  =====  =====  ======  =====  =================================================
Region, run 12                         Horiz  Vert   Tracks  Worst  Buses through it
=====================================  =====  =====  ======  =====  =================================================
spine east of the SRAMs                241    1,564  6,160   14     read-address queue 19%, request copies 18%,
                                                                    candidates and grants 16%, fill 15%
between ``g_sram[0]`` and ``[1]``      823    135    3,564   11     candidates and grants 32%, read data 29%,
                                                                    request copies 24%
spine between the SRAMs and channels   463    1,060  3,448   13     request copies 17%, fill 14%, drain beats 13%,
                                                                    read-address queue 12%
over the SRAMs                         19     2,429  2,456   2      read data 51%, candidates and grants 12%
west channel                           947    42     2,357   8      crossing bus 93%
between ``g_sram[2]`` and ``[3]``      419    113    1,644   12     read data 39%, drain beats 12%,
                                                                    candidates and grants 12%
spine west of the SRAMs                76     680    1,385   13     read data 25%, request copies 24%, fill 15%
spine north of the channels            34     297    420     6      request copies 26%, fill 21%
between ``g_sram[1]`` and ``[2]``      150    51     408     7      read data 30%, candidates and grants 19%
east channel                           283    0      322     3      crossing bus 100%
spine south of the SRAMs               7      31     38      1      request copies 37%, read data 33%
=====================================  =====  =====  ======  =====  =================================================

In short, the spine east of the stack is the most crowded region, with the
read-address queue's offers to the south edge, the request and grant copies
and the fill copies for the two east partitions. The pin channel between
``g_sram[0]`` and ``g_sram[1]`` carries the candidates, grants and request
copies between the south edge and the partitions beside the return buffer's
own data.

Not checked
-----------

* Edges per layer. The report gives only the direction, so the layers in the
  table are inferred from the layer directions and the SRAM obstructions. A
  count per layer needs a global route that writes one, which was not run.
* The full route's own report, which the incremental route overwrites. Its
  edges are known only from its summary line, and runs 6, 7, 9, 10 and 11
  left no report that was drawn.
* Nets renamed or removed after global route. The nets are looked up in the
  final DEF, and every net of the report was found there.
* Nets between gates without hierarchical names are counted as unnamed
  logic (4.5% of all listed nets), and the scan enable tree as scan.
* Detours in the detailed route. Run 12 finished with no router DRC markers,
  but the wire lengths through the crowded regions were not compared with
  the straight distances.
* The partition's congestion.
