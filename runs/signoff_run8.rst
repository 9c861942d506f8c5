Sign-off of layout run 8
========================

Both levels were run whole with ``--record``: the partition (layout
unchanged since run 3) on the RTL of commit 7537943 and later, which differs
from the partition's earlier runs only in its assertions, and the top level
on layout run 8 (commit 756d752). The partition took 15 minutes on 8 cores,
and the top level 141 minutes on 12, most of it in DRC and LVS. The
partition's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  crossings    2 of 2 items passed, 77 s
    PASS  routing      6 of 6 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  grid         7 of 7 items passed, 579 s
    PASS  macros       7 of 7 items passed, 581 s
    PASS  bench        15 of 15 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 602 s
    PASS  parasitics   3 of 3 items passed, 607 s
    PASS  corners      12 of 12 items passed, 608 s
    PASS  electrical   19 of 19 items passed, 608 s
    PASS  slack        30 of 30 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 608 s
    PASS  power        3 of 3 items passed, 618 s
    PASS  lvs          10 of 10 items passed, 672 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  exceptions   3 of 3 items passed, 830 s
    PASS  constrained  19 of 19 items passed, 832 s
    PASS  clocks       10 of 10 items passed, 832 s
    PASS  sdc          20 of 20 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  drc          3 of 3 items passed, 958 s
    SIGNOFF PASS write_buffer: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top level's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 253 s
    PASS  bench        15 of 15 items passed, 639 s
    PASS  crossings    2 of 2 items passed, 964 s
    PASS  parasitics   3 of 3 items passed, 1066 s
    PASS  electrical   19 of 19 items passed, 1069 s
    PASS  slack        36 of 36 items passed, 1082 s
    PASS  corners      12 of 12 items passed, 1085 s
    PASS  equiv        6 of 6 items passed, 1088 s
    PASS  macros       11 of 11 items passed, 1103 s
    PASS  coverage     3 of 3 items passed, 1175 s
    PASS  rtl          6 of 6 items passed, 1213 s
    PASS  exceptions   3 of 3 items passed, 2212 s
    PASS  constrained  19 of 19 items passed, 2214 s
    PASS  clocks       10 of 10 items passed, 2214 s
    PASS  gatesim      24 of 24 items passed, 2222 s
    PASS  sdc          20 of 20 items passed, 2223 s
    PASS  routing      6 of 6 items passed, 2840 s
    PASS  power        3 of 3 items passed, 3897 s
    PASS  mutants      2 of 2 items passed, 7557 s
    PASS  ir           2 of 2 items passed, 7579 s
    PASS  lvs          11 of 11 items passed, 8008 s
    PASS  drc          3 of 3 items passed, 8468 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS markab: 30 passed; not applicable: frozen, rebuilt, faults, record

Lines from the top level's report:

==========================  ===================================================================
Item                        Result
==========================  ===================================================================
setup, slow corner          +0.065 ns, ``u_host_intake.head_be[4]`` to the skid register's clock gate
hold, fast corner           +0.075 ns
worst load                  296.4 fF of 300 fF, ``u_config_registers.read_data[28]``
port register skew          0.180 ns of 0.5 ns at the slow corner, 1,640 port registers
IR drop                     0.096% (VDD) and 0.091% (VSS) of the top's 1.5%, the partition 0.050%
DRC                         590 rules of the kit's deck, no marker, extra rules not run
LVS                         no fault, partition and SRAMs checked at their edges
mutants                     30 of 30, 18 of 20 in control logic
coverage                    99.9% lines, 99.4% branches
==========================  ===================================================================

The kit's extra DRC rules and the density rules were not run at either
level (``[decks] extra_rules = false``; the command leaves them out of a
release run above 10,000 cells). The stricter antenna deck of the machine
notes ran on the top level's GDS for 42 minutes and reported no item in its
31 rule categories. It was not tried on a layout with a known antenna fault.
