Fixes at the ports
==================

Six faults could be shown at the top level's ports with legal input, and
each broke a rule of the interface note or the specification. The RTL
changes are commits f2d5797 and a720593, the testbench checks commits
086633e, 1f14475 and d94d801. Both levels were then laid out again (partition
layout run 11, top-level layout run 13) and signed off in one ``make
signoff`` from a clean checkout of commit d94d801, and once more from one of
commit 720251f, after a fix of the GDS merge that the kit's extra DRC rules
brought to light (section The GDS merge's via cells).

Causes and fixes
----------------

* A FLUSH_DELAY change waited for the old tick period. The partition's flush
  tick timer was reloaded only when it reached zero, so the period of the old
  value ran to its end first: 64 cycles for a value of 0, whose period wrapped
  to 63, and for 253 to 255. The timer is now loaded with the new period
  whenever it is above it, and a value of 0 gives a tick every cycle.
* A grant in the first cycle of a reset loaded a candidate that was never
  offered into the port fields. The load enables of the port register and of
  the second slot were not gated by the top's reset register, so in E+1 the
  candidate behind moved onto the port while the valid bits cleared, and a
  stale grant later poisoned that burst. Both enables, and the read port's,
  are now gated.
* A wrong-row RMW fill merged clean words of another burst as good data. The
  fill broadcast made every word bad only for an address fault (class 3),
  while a difference of several address bits mostly gives uncorrectable words
  (class 2). Any uncorrectable word or address fault now makes all four fill
  words bad.
* A poison burst after a reset was encoded with folding on in a system that
  runs with folding off, because the poison pipeline took CONTROL[1] as it was
  in G+1, after reset had set it. Each bank's port register now keeps
  CONTROL[1] of the cycle in which its candidate was offered, and the poison
  burst uses that value.
* The same cause reached the partitions' drains. The review of the fixes
  (Design review, section Review of the port fixes, row A11) showed a write
  granted in E+1 drain under the reset value of CONTROL[1], so a poisoned
  word whose address syndrome equals the poison pattern reached the DRAM as a
  clean word. The drains now take CONTROL[1] from a top register that holds
  its value while the top is in reset.
* A reset of ``markab`` dropped crossing-bus transfers that the bus had
  taken, because both stages' valid bits were cleared by the top's reset
  register and ``link_in_ready`` was masked only from E+1. The stages are now
  outside the block's reset, and empty at power-on in four cycles with
  ``link_in_valid`` low and ``link_out_ready`` high, a rule that the interface
  note gives the fabric.

A comment on the partitions' scan chains was corrected too (9+6p to 14+6p).

Testbench checks
----------------

Each new check was run on the RTL before its fix and failed, and passes on
the fixed RTL (seed 1, Verilator):

==========================  ===========  ====================================================================
Fault                       Run          Failure before the fix
==========================  ===========  ====================================================================
FLUSH_DELAY 0 to 1          rmw          ``no RMW candidate on bank 3 by cycle 69, expected one within 14 cycles``
grant in E+1                reset        ``address fields of bank 3 changed to burst 06b61df while it offered no candidate``
wrong-row fill              rmw          ``word 2 was clean in the fill and has syndrome 00, expected poison 0f``
stale grant, folding off    reset        ``poisoned burst 0d19702 with word 0 syndrome 00 under folding off, expected 0f``
drain granted in E+1        reset        ``word 0 on the DFI has syndrome 00 under folding off, expected the poison pattern 0f``
read port through a reset   reset        ``read port fields changed to burst 1786e53 while no read was offered``
crossing bus at a reset     reset        ``link_out carries the transfer taken in cycle 1347, expected first the 1 taken from cycle 1339 on``
==========================  ===========  ====================================================================

The bench's power-on now follows the crossing bus's rule, and its checks of
the bus closing and emptying at a reset are gone. The random runs play a
different sequence, because ``link_in_ready`` now rises at once after a
reset and the link driver's random draws shift.

With the first of these checks, a partial sign-off run of the function
checks at both levels left new mutant survivors: at the top level bank 5's
stored CONTROL[1] stuck at 0, a read-ring slot's grant compare in partition 3
and a flush age bit of entry 17 in partition 1; in the partition a read-ring
tag bit of slot 30 and ``flush_now`` stuck at 0. Each now has a check that
fails with the mutant applied by hand: a grant with nothing to grant on every
bank with folding on and off, reads waiting on entries 16 to 23 in every read
slot, the flush floor timed from each burst's own write on every entry, all
32 reads of the recorded-read sweep taken before their writes, and a partial
write offered within 10 cycles with FLUSH_DELAY at 0. The bench's twelve runs
took 15.0 s of processor time before the changes and about 18 s after (one
run of each in Verilator; single runs vary by up to 10%).

Layout and sign-off
-------------------

A first build of the fixed RTL was judged by partial sign-off runs (slack,
electrical and clocks, then every check but the decks and the function
checks, the netlist runs, and the partition's whole run) while the
testbench checks were written. Then one run on a clean clone of commit
d94d801 with an empty build folder::

    make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_OPTIONS=--record

rebuilt both levels from the RTL to GDS, ran the sign-off command at both
levels, which wrote its figures to ``signoff.csv``, then the project's own
checks and both floorplan checks. It took 27 min 46 s on the 15-core
machine, with the top level's DRC (902 s), LVS (722 s) and mutants (513 s)
the longest checks, and reproduced the first build's final DEF and GDS of
both levels byte for byte (top-level GDS 707b4f2a4846bdb3, partition GDS
b1a31bb23441581d, SHA-256). ``make cell-classes`` and ``make handoff`` then
ran on the same build. No release was made, so the hand-off manifest names
the commit with the recorded figures as local changes.

.. code-block:: text

   SIGNOFF PASS write_buffer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS markab: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN CHECK PASSED: 33 chains, 64 bits through each
   X CHECK PASSED: 12 control outputs known in 212 cycles
   FLAT TIMING PASSED (func, slow)
   FLAT TIMING PASSED (func, fast)
   FLAT TIMING PASSED (shift, slow)
   FLAT TIMING PASSED (shift, fast)
   CLOCK BALANCE PASSED (func, slow)
   FLOORPLAN CHECK PASSED
   FLOORPLAN CHECK PASSED
   GDS CHECK PASSED: build/handoff/gds/markab.gds

The record is not applicable in a run that writes it. The four-state reset
check passed on the RTL and on the routed netlists, with the crossing bus
emptied by its power-on rule.

=========================================  ===============  ===============
Figure                                     Release 1.0      Sign-off run
=========================================  ===============  ===============
top setup, slow corner                     +0.203 ns        +0.192 ns
top hold, fast corner                      +0.079 ns        +0.072 ns
partition setup, slow corner               +1.206 ns        +1.436 ns
partition hold, fast corner                +0.121 ns        +0.124 ns
flat setup, registers                      +0.340 ns        +0.236 ns
flat setup, top ports (reported only)      -0.013 ns        +0.012 ns
flat hold, registers                       +0.100 ns        +0.100 ns
latest partition input (budget 3.75 ns)    3.50 ns          3.39 ns
most demanding partition output            3.26 ns          3.41 ns
skew at port registers, top / partition    0.142 / 0.087    0.143 / 0.098 ns
clock slew at registers, top, typical      80 ps            137.8 ps
top-level flops / chain length             9,574 / 1,064    9,584 / 1,065
placed cells, top / partition              45,549 / 26,089  46,220 / 26,116
cell area, top / partition (um2)           961,231 /        969,739 /
                                           572,385          570,921
wire length, top / partition (mm)          7,152 / 2,404    7,305 / 2,278
power, block (estimate) / partition        119.6 / 15.35    117.1 / 14.68 mW
IR drop, top / partition                   0.097 / 0.051%   0.109 / 0.035%
gcell edges over adjusted capacity, top    10,035 / 11,583  12,957 / 12,464
(full route / last route)
overflow (edges over full capacity)        0                0
mutants, top / partition                   30+20 / 27+20    30+20 / 27+20
=========================================  ===============  ===============

The ten new flops change the top level's netlist little (23,890 synthesized
cells against 23,862), but synthesis renames and reorders its cells, and the
placement of both levels changed with it. The partition's wire length fell
by 5% and its setup slack rose by 0.23 ns. At the top level the global route
found 29% more gcell edges over their adjusted capacity in its full route,
still with none over its full capacity, and the detailed route of both
levels ended with no marker. The worst top-level setup path is now a
crossing-bus input (``link_in_data[100]`` to the west stage, +0.192 ns) and
the worst hold path a host request input (``host_req_be[5]`` to the
intake's skid register, +0.072 ns).

The clock slew at the top level's registers rose from 80 ps to 137.8 ps at
the typical corner, against the clocks check's limit of 150 ps. The worst
pin is ``u_config_registers.read_data[8]``, on the leaf net
``clknet_leaf_179_clk``: a ``sg13g2_buf_8`` that drives eight read registers
of the configuration registers and the error log, placed in two rows 180 um
apart, through 968 um of wire. The route goes round the congested gcells
near y = 612 um in the spine, where the global router also dropped the
clock nets' non-default rule on 285 nets to ease congestion (``GRT-0273``).
We have not changed the flow for it: the check passes, and a fix belongs
with the spine's congestion, which the congestion record describes.

The GDS merge's via cells
-------------------------

While the extra rules' markers were read (``extra_drc_rules.rst``), the
top-level GDS was found to hold the shapes of 16 via cells twice. The
partition's GDS defines via cells with the names and layout of the top
level's own, and the merge adds up the shapes of every file that holds a
cell. Commit 720251f renames every cell below the partition's top that no
library defines, in the copy of the partition's GDS that the merge reads, and
the hand-off's GDS check now fails on any cell outside the libraries that
holds a shape twice on a layer. On the GDS of commit d94d801 it fails::

   FAIL VIA_Via3_XY holds 1 shape twice on layer 50/0
   GDS CHECK FAILED: 16 faults in .../markab.gds

``make check-handoff-fails`` doubles ``VIA_Via3_XY`` in a copy of the GDS and
requires the same fault. The new top-level GDS (SHA-256 411387844bd15bfb)
equals the old one on all 40 layers after flattening (the XOR of each layer
is empty). A second ``make signoff`` from a clean checkout of commit
720251f, this time without ``--record``, took 21 min 53 s and reproduced
both levels' final DEF and the partition's GDS byte for byte::

   SIGNOFF PASS write_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS markab: 31 passed; not applicable: frozen, rebuilt, faults

Its record check passed against the figures of the first run, every one of
which it repeated. The project's own checks and both floorplan checks passed
as before, and ``make handoff`` on its build passed the GDS check with no
cell holding a shape twice. The README and the integration notes give this
run.

Not run
-------

* No release was built from this layout. ``make handoff`` ran on the build,
  and its GDS check passed.

The kit's extra DRC rules ran after the first sign-off run on the same
GDS, by the sign-off command, and passed at both levels (862 rules, no
marker): the partition in 36 minutes, and for the first time the top level,
in 1 h 30 min with one job at up to 7.5 GiB (``extra_drc_rules.rst``). They
did not run again on the GDS of commit 720251f, whose geometry is the same.
