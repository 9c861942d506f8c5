Layout runs
===========

Each row is one run of the layout flow from the netlist to GDS. Slack is in ns
at the slow corner for setup and at the fast corner for hold, read by the
sign-off command on extracted parasitics where a sign-off run followed, and
by the flow's last report otherwise (marked "flow"). TNS is the total of the
failing setup slacks. Overflow counts the gcell edges that hold more wires
than their full track capacity after the global-route stage's last route
(``markab_congestion.rst`` defines it and gives the edges over the adjusted
capacity too). DRC counts the router's markers, and "pass" means that the
sign-off KLayout deck ran and found none. Area is the standard-cell area
without fill, SRAMs or partitions.

===  ============  =============  ===========  ======  ===========  ========  =======  ===============
Run  Level         Stage reached  Setup slack  TNS     Hold slack   Overflow  DRC      Cell area (um2)
===  ============  =============  ===========  ======  ===========  ========  =======  ===============
1    write_buffer  GDS, sign-off  +1.404       0       +0.122       0         0, pass  566,450
1    markab        GDS, partial   +0.351       0       +0.033       0         0        805,780
2    write_buffer  GDS, sign-off  +1.039       0       +0.114       0         0, pass  577,268
2    markab        GDS, partial   +0.435 flow  0       +0.101 flow  0         0        n/a
3    write_buffer  GDS, sign-off  +1.291       0       +0.102       0         0, pass  572,949
3    markab        GDS, partial   +0.474 flow  0       +0.101 flow  0         0        n/a
4    markab        GDS, sign-off  -0.217       -0.418  +0.101 flow  0         0        n/a
5    markab        GDS, partial   +0.319       0       +0.063       0         0        n/a
6    markab        GDS, partial   +0.371       0       +0.055       0         0        n/a
7    markab        GDS, partial   +0.562       0       +0.008       0         0        n/a
8    markab        GDS, sign-off  +0.065       0       +0.075       0         0, pass  942,380
9    write_buffer  GDS, partial   +1.206       0       +0.059       0         0        572,024
9    markab        GDS, partial   +0.168       0       +0.093       0         0        941,231
10   write_buffer  GDS, sign-off  +1.206       0       +0.121       0         0, pass  572,385
10   markab        GDS, partial   +0.262       0       +0.091       3         0        935,755
11   markab        GDS, partial   +0.218       0       +0.079       2         0        937,089
12   markab        GDS, sign-off  +0.203       0       +0.079       0         0, pass  961,231
11   write_buffer  GDS, sign-off  +1.436       0       +0.124       0         0, pass  570,921
13   markab        GDS, sign-off  +0.192       0       +0.072       0         0, pass  969,739
===  ============  =============  ===========  ======  ===========  ========  =======  ===============

Run 1 of the top level was judged by a partial sign-off run (slack, clocks,
electrical and the layout checks, no decks). The whole run on run 2 of the
top level was stopped after 40 minutes, to make way for run 3, and wrote no
figures. Every check that had finished by then (slack, clocks, electrical,
routing, grid, antenna, placement, equivalence with the netlist and with the
RTL, crossings) passed, except the testbench on an older RTL. Run 2
added port buffers and a 15% margin on slew and load limits, and run 3 keeps
the SRAM capture registers in their pin channels. Run 3 took the RTL of
16:24 on the day of the runs. Its top-level sign-off was stopped after 20
minutes, when the electrical check had failed on one load (see
``markab_long_wires.rst``), and run 4 rebuilt the top level alone on run 3's
partition. Run 4's whole sign-off failed setup by 0.217 ns on two partition
inputs and found 15 link inputs without their port buffer. Run 5 is the
layout of the present scripts. It was judged by partial runs (slack,
electrical, and then the layout checks) because a whole run of the top level
takes over an hour.

The partition's layout has not changed since run 3. Its whole sign-off was
run again on the RTL whose assertions wait for a reset (commit 7537943) and
passed every check, the netlist runs included. Runs 6 to 8 of the top level
registered the partitions' request and grant inputs beside their pins and
lowered the spine's placement density (``partition_input_registers.rst``).
Run 8's whole sign-off passed every check at
both levels (``signoff_run8.rst``). Its top-level chains hold 1,145 and 1,146
flops, over the floorplan check's 1,100, because the copies added 681 flops
to eight chains.

Runs 9 to 12 were built in folders named s3 to s6, the names that some
commit messages use. They took the flow's extraction as sign-off makes it
(``flow_signoff_correlation.rst``): run 9 with the technology's via
resistance and scaled capacitance, run 10 with the hold repair on the fast
corner's capacitance, run 11 with the partitions' clock pins delayed to the
top's mean arrival, and run 12 with a fill register per partition
(``electrical_and_budgets.rst``) and nine top-level scan chains. Runs 11 and
12 reuse run 10's partition, which a clean build reproduces to the byte. Runs
9 to 11 were judged by partial sign-off runs (slack and electrical) and the
project's flat timing check, which failed the partitions' fill input budget
on runs 10 and 11. Run 12 is the closing layout: the whole sign-off of both
levels ran on it from a clean checkout (``release_1_0.rst``).

Partition run 11 and top-level run 13 took the fixes at the ports
(``port_fixes.rst``). A build of the fixed RTL was judged first by partial
sign-off runs, and one ``make signoff`` from a clean checkout of commit
d94d801 then rebuilt both levels and reproduced its final DEF and GDS byte
for byte. The whole sign-off of both levels ran on that build, and again on
a clean checkout of commit 720251f, whose GDS merge no longer doubles the
partition's via cells and whose DEF of both levels is the same. A third
clean run, of commit ec6d649 with one more testbench case, rebuilt the same
GDS and passed (``reset_split_burst.rst``).

Records
-------

- ``port_fixes.rst``: six faults at the ports and their fixes, the
  testbench checks that show them, and the layout and sign-off of runs 11
  and 13.
- ``reset_split_burst.rst``: the testbench case for a burst whose two DFI
  cycles are split by a reset, and its failure with the decoder's half
  register kept through the reset.
- ``release_1_0.rst``: the closing run, one ``make signoff`` from a clean
  checkout with the release bars, and the hand-off views of release 1.0.
- ``flow_signoff_correlation.rst``: why the flow read timing better than
  sign-off, the extraction that now agrees, and the margins set from the
  residual.
- ``top_setup_paths.rst``: the twenty worst setup paths of runs 8 and 12 by
  cause, and the byte-enable register beside the dispatch logic.
- ``electrical_and_budgets.rst``: the load and slew limits, the fill input
  budget, the partitions' clock pins, and the worst pins and budgets of
  run 12.
- ``markab_congestion.rst``: the congestion figures of runs 6 to 12, the
  top level's congestion picture and the buses through the crowded spine.
- ``extra_drc_rules.rst``: the kit's main and extra DRC rules on the GDS of
  both levels, the sign-off command's five runs at the top level (the third
  stopped by the kernel for lack of memory, the fourth on the fixed GDS not
  finished, the fifth on layout run 13 passed), the kit's script in deep
  mode that stood in for it, with its finished run's markers inside the
  SRAMs, and the fix of the top level's GDS merge, which had written the
  kit's cells twice.
- ``flat_timing_closing.rst``: flat timing of the closing layout, with the
  worst paths across the partition boundary and the top level's port paths.
- ``placed_cells_by_class.rst``: the release layout's placed cells, area and
  power by class, and where the cells beyond the estimate came from.

- ``signoff_run8.rst``: the verdict lines of both levels' whole sign-off on
  layout run 8, and the main figures of the top level's report.
- ``partition_input_registers.rst``: the request and grant registers per
  partition that met the input budget in flat timing, and the placement
  density that cleared the top level's load and slew misses.

- ``write_buffer_clock_tree.rst``: the partition's clock tree, and why the
  builder chooses its own cluster diameter and buffer distance.
- ``scan_enable_in_layout.rst``: how the layout buffers and times the scan
  enable, which both sign-off modes hold constant.
- ``write_buffer_first_signoff.rst``: the first sign-off of both levels, and
  the port buffers and limit margins that followed.
- ``capture_registers_in_channels.rst``: how the SRAM capture registers are
  kept in the pin channels, after a fence overflowed the channel mouths.
- ``markab_long_wires.rst``: the load limit on the top level's long wires,
  and the wire length and setup aim that followed.
- ``trial_synthesis.rst``: the trial synthesis that chose the write-buffer
  depth.

Pictures
--------

``markab_floorplan.png`` and ``write_buffer_floorplan.png`` show the module
groups of the top level and the partition over their macros, and
``write_buffer_layout.png`` and ``markab_layout.png`` the routed layouts, all
of partition run 11 and top-level run 13 (``make picture-write_buffer
picture-markab``). ``markab_congestion.png`` shows the top level's
global-route congestion of run 12 (``make congestion-markab``).
