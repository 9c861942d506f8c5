The kit's extra DRC rules
=========================

IHP allows no waiver, and the whole sign-off runs only the kit's main DRC
rules on a die of over 10,000 cells, as a release run does too. The main
and the extra rules run on each level's GDS with a second sign-off
configuration of each level, which includes the same limits and design
description and sets ``extra_rules`` (``make drc-extra-rules`` runs both, one
after the other). On the GDS of partition layout run 11 and top-level layout
run 13, the present layout, both passed: the partition's 862 rules in 36
minutes, and at the top level the command's fifth run, with one job, in
1 h 30 min at up to 7.5 GiB, 862 rules and no marker (the fifth run, below).
This is the first result of the extra rules at the top level. The four
earlier runs read older GDS files and gave none: on release 1.0's GDS, which
held the kit's standard cells and the SRAM's cells twice (section Each
cell's layout once), the third run's extra rules deck was stopped by the
kernel for lack of memory at 43.9 GiB, and on the fixed GDS of commit
7a77e43 the fourth run had not ended after 5 h 7 min and was stopped by its
process id. The kit's own DRC script in its hierarchical (deep) mode (``make
drc-kit-deep-markab``) stood in for the command until then. Its one finished
run, on release 1.0's GDS, gave 292 rules and 21,763 markers, every one of
them inside the 20 SRAM placements and none on the top level's or the
partition's own cells and wiring; the kit's SRAM checked alone by the same
script has no marker, and placed twice in a wrapper cell only 4 M2.c1
markers, so the doubled cells are the likely cause of the pSD markers. It has
not run on a later GDS.
The first six runs of the top level read the GDS of release 1.0 (top-level
layout run 12 with partition layout run 10), the next two the fixed GDS of
the same layout, and the last the GDS of layout run 13, each checked by
SHA-256.

=============  ==============================================  ================  ======  =======  ==========  ===========  ===============================================
Level          Check                                           GDS (SHA-256)     Rules   Markers  Time        Memory, GiB  Verdict
=============  ==============================================  ================  ======  =======  ==========  ===========  ===============================================
write_buffer   sign-off command, extra rules                   1d554ab15dfc001f  862     0        86 min      n/a          PASS (drc, 3 of 3)
markab         sign-off command, run 1, beside other runs      b528b47678cd961c  n/a     n/a      2 h 37 min  45 GB        stopped, out of memory
markab         sign-off command, run 2, alone, ``-j 1``        b528b47678cd961c  n/a     n/a      3 h 31 min  38.3         stopped, not finished
markab         sign-off command, run 3, alone, ``-j 1``        b528b47678cd961c  n/a     n/a      4 h 19 min  43.9         extra rules deck stopped by the kernel, out of memory
markab         kit's script, deep, main and extra rules        b528b47678cd961c  n/a     n/a      1 h 33 min  28.0         stopped, not finished
markab         kit's script, deep, extra rules (stands in)     b528b47678cd961c  20      0        1 h 10 min  4.7          stopped, not finished
markab         kit's script, deep, extra rules, run 2, alone   b528b47678cd961c  292     21,763   4 h 26 min  7.1          FAIL, all markers inside the SRAMs
markab         kit's script, deep, extra rules, run 3, alone   ecd2469d7e249d9f  n/a     n/a      over 3.5 h  5.5          ended with its session, not finished
markab         sign-off command, run 4, alone, ``-j 1``        ecd2469d7e249d9f  n/a     n/a      5 h 11 min  28.3         stopped, not finished
write_buffer   sign-off command, extra rules, layout run 11    b1a31bb23441581d  862     0        36 min      4.2          PASS (drc, 3 of 3)
markab         sign-off command, run 5, ``-j 1``               707b4f2a4846bdb3  862     0        1 h 30 min  7.5          PASS (drc, 3 of 3)
SRAM alone     kit's script, deep, extra rules                 kit's GDS         292     0        6 min       0.6          no marker
SRAM wrapped   kit's script, deep, two placements (m0, r0)     kit's GDS         292     4        8 min       n/a          M2.c1 only
=============  ==============================================  ================  ======  =======  ==========  ===========  ===============================================

Memory is the resident size of the largest KLayout process, sampled once a
minute, in GiB (the kernel's figure where it stopped the process). The first
run's figure was read in another way and is given as recorded then.

The sign-off command at the top level
-------------------------------------

The first run (2026-12-21, until 06:30) went side by side with the
partition's run and the release build. Its extra rules run in six parts
beside the main decks, three at a time. The system stopped five of its
KLayout processes for lack of memory, at 18 to 45 GB each, and no part of
the extra rules left a report. The wells deck finished with no marker after
46 minutes, and the run was stopped by its process id after 2 hours 37 minutes.

The second run (2026-12-21, 13:09) and the third (2026-12-21, 18:35) each had the machine to itself (15 cores, 47.2
GiB), with the fewest jobs::

   signoff run signoff/markab_extra_rules.toml --only drc -j 1 -D build=build --out build/signoff/markab_extra_rules_s6

The GDS came from a clean clone of the release commit, rebuilt in 13 minutes
at 8 threads and equal to the release's file. The parts run one after
another:

==============================================  ================================  ==========================================
Part                                            Run 2: start, time, memory        Run 3: start, time, memory
==============================================  ================================  ==========================================
GDS held to the database, checked copy written  13:09, 55 min, 5.2 (the command)  18:35, 50 min, 4.5 (the command)
wells deck (deep, nwell and nbulay tables)      14:04, 39 min, 4.7, no marker     19:25, 39 min, 4.7, no marker
extra rules deck (flat, one thread)             14:44, 1 h 56 min, 38.3, stopped  20:04, 2 h 48 min, 43.9, out of memory
main rules decks (tiled), front end first       not started                       22:53, 1 min, 0.6, stopped
==============================================  ================================  ==========================================

The extra rules deck writes nothing to its log until it ends, so its
progress is not known. In both runs its memory rose fast at first (18.7 and
15.8 GiB ten minutes after it started), then by about 0.14 GiB a minute. The
second run was stopped by its process id after 3 hours 31 minutes, at 38.3 GiB, to leave
the session's time to the kit's script. The third run was started first in
its session and left alone: the deck grew to 25.8 GiB at 20:36, 34.1 GiB at
21:36 and 43.8 GiB at 22:51, with the whole machine at 48,289 of 48,330 MiB,
and the kernel stopped it at about 22:52, after 2 hours 48 minutes::

   Out of memory: Killed process 4083 (klayout.bin) total-vm:48830680kB, anon-rss:46022116kB, ...

The command then started the main rules' front-end deck. Its extra rules
part had ended without a report, and the main rules had passed on this GDS
in the release run, so the command was stopped by its process id at 22:54,
4 hours 19 minutes after its start (status 143), and started the kit's
script.

The fourth run (2026-12-22, 13:18) read the fixed GDS (section Each cell's
layout once), rebuilt from a clean clone of commit 7a77e43 on a new machine
of the same kind (15 cores, 47.2 GiB). It was the first run in its session,
alone on the machine, with one job and its own output folder::

   signoff run signoff/markab_extra_rules.toml --only drc -j 1 -D build=build --out build/signoff/markab_extra_rules_s9

==============================================  ==========================================
Part                                            Run 4: start, time, memory
==============================================  ==========================================
GDS held to the database, checked copy written  13:18, 4 min
extra rules deck (flat, one thread)             13:22, 5 h 7 min, 28.3, stopped
wells deck (deep, nwell and nbulay tables)      not started
main rules decks (tiled)                        not started
==============================================  ==========================================

The command held this GDS to the database in 4 minutes, against 50 in the
third run, and started the extra rules deck before the wells deck. The deck
ran on one core throughout. Its memory rose to 12 GiB in its first ten
minutes, and then rose by about 2.5 GiB an hour, where the third run's rose by
8 (15.5 GiB at 13:52, 21.3 at 15:22, 24.2 at 16:22, 28.3 at 17:22, 26.8 at
18:22). The whole machine used at most 31.0 GiB. It had not ended, and had
written no report, when it was stopped by its process id at 18:29, 5 h 11 min
after the command's start, so that the session's work could land before its
sixth hour. With the doubled cells gone the deck did not run out of memory in
that time, but at its rate it would pass 40 GiB after about five more hours,
and a working session here ends after eight. Its end is not known.

The fifth run (2026-12-23, 04:52) read the GDS of layout run 13, from the
clean build of commit d94d801 that the whole sign-off had just judged (its
SHA-256 begins 707b4f2a4846bdb3). The machine was a newer one of the same
kind (15 cores, 47 GiB), on which the whole sign-off of both levels took 28
minutes. The partition's extra rules run went beside it for its first 13
minutes, and nothing else heavy::

   signoff run signoff/markab_extra_rules.toml --only drc -j 1 -D build=build --out build/signoff/markab_extra_rules

==============================================  ==========================================
Part                                            Run 5: start, time, memory
==============================================  ==========================================
GDS held to the database, checked copy written  04:52, 3 min
extra rules deck (flat, one thread)             04:56, 1 h 6 min (3,979 s), 6.4
wells deck (deep, nwell and nbulay tables)      06:02, 9 min, 1.5
main rules decks (tiled), back and front        06:11, 11 min, 2.3
==============================================  ==========================================

The command ended at 06:22 after 1 h 29 min 33 s (``/usr/bin/time``, largest
process 7,831,592 kB), with::

   PASS  drc          3 of 3 items passed, 5371 s
           note: black boxes, not checked inside: write_buffer (passed in .../signoff/write_buffer/report.json)

and the deck item ``ran 862 KLayout rules``, ``drc_violations`` 0. The deck's
memory stayed between 4 and 6.4 GiB, where the fourth run's had reached 12
GiB in ten minutes, and the deck ended after 1 h 6 min, where the fourth
run's had not ended after 5 h 7 min.

The extra rules deck itself wrote two M4.d markers (Metal4 area under 0.144
um2), at (1,636.3, 156.5) um and (2,922.1, 651.9) um. Both lie inside a
partition, 0.8 um from its spine edge, on a Metal4 piece of the partition's
own routing between a Via3 and a Via4. The command checks a copy of the top
level in which each partition is a black box with a band of its layout at
its edge, and in that copy the two pieces have lost the pads of their vias
and measure 0.136 and 0.104 um2. In the assembled GDS, and in the
partition's own GDS, each piece with its via pads is 0.1449 um2, and the
partition passed the same rules on its own GDS. The command leaves markers
inside a black box out of its count, so its verdict has no marker.

While these markers were read, one more fault of the merge showed. The top
level's GDS held the shapes of 16 via cells (``VIA_Via3_XY`` and others)
twice, because the partition's GDS defines via cells of the same names as
the top level's, with the same layout, and the merge adds them up. The
duplicate shapes fall on each other, so no rule saw them, and the GDS check
compared only the kit's cells. Commit 720251f gives the partition's via cells
names of their own in the copy that ``scripts/gds_block.py`` writes for the
merge, and the GDS check fails on a cell outside the libraries that holds a
shape twice (``port_fixes.rst``). The new GDS (SHA-256 411387844bd15bfb)
equals the one of this run on all 40 layers after flattening, and the whole
sign-off passed on it. The extra rules have not run on it.

The kit's script in deep mode
-----------------------------

The kit's ``run_drc.py`` runs the same extra rules deck as the command
(``sg13g2_maximal.drc``), but in KLayout's hierarchical (deep) mode, so the
partition's layout is taken once for its four placements and each standard
cell once. ``make drc-kit-deep-markab`` runs it on the top level's GDS with
the main rules' front-end, back-end, off-grid and angle tables and density
switched off. The script then runs the extra rules deck beside its
forbidden-layer and pin tables, two parts at a time with 8 threads each: 292
rules. Its summary (``scripts/drc_summary.py``) counts the rules and markers
in the result databases, and fails on any marker, on a part that the kit's
script logged as crashed, on a nonzero status with no marker, and on any
rule that the failing case listed and the top level's run did not.

Its first run started at 22:54 on 2026-12-21, alone on the machine, as soon
as the command's third run was stopped, and was stopped by its process id at
00:04, after 1
hour 10 minutes (``/usr/bin/time``: 1:10:05, largest process 4,883,072 kB),
so that the session's work could land before its sixth hour. The
forbidden-layer and pin tables finished in 3 min 23 s and 3 min 43 s, with
20 rules and no marker. The extra rules deck ran the whole time on about one
core, although 8 threads were set, at up to 4.7 GiB; it writes nothing to
its log until it ends, so its progress is not known, and it left no result.
The summary of the stopped run fails, as it must::

   markab: 20 rules in 2 result databases, 0 markers
   FAIL markab: a part of the run crashed: ... | ERROR   | sg13g2_maximal generated an exception: ...

Memory does not bound this check, time does, so its second run started
first in its session (2026-12-22, 00:23), alone on the machine, and was left
to end. It ended at 04:49 with status 1 (``/usr/bin/time``: 4:25:52, 132%
of one core, largest process 7,450,152 kB, 7.1 GiB; the whole machine at
most 6.6 GiB in use by the minute samples). The forbidden-layer and pin
tables took 2 min 22 s each, and the extra rules deck the rest, on about
one core throughout. Its summary::

   markab: 292 rules in 1 result databases, 21763 markers
   FAIL markab: rule M2.c1, 3 markers (Min. Metal2 endcap enclosure of Via1 ...) = 0.05)
   FAIL markab: rule pSD.d, 5120 markers (Min. pSD space to unrelated N+Activ in PWell = 0.18)
   FAIL markab: rule pSD.d1, 16640 markers (Min. pSD space to N+Activ in NWell = 0.03)

The markers were placed against the 20 placements of the kit's SRAM
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) in the same GDS, by a script outside
the project that read the result database with KLayout's Python module:

=========  =======  ==========================================================================
Rule       Markers  Where
=========  =======  ==========================================================================
pSD.d      5,120    inside the SRAMs, 256 in each of the 20, on one row across the macro's
                    width (y = 30.23 um in the macro's own coordinates), reported in the top cell
pSD.d1     16,640   inside the SRAMs, 832 in each of the 20, on three rows (y = 36.23, 36.84
                    and 45.58 um in the macro's coordinates), reported in the top cell
M2.c1      3        in the SRAM's row decoder cell (``RM_IHPSG13_2P_ROWDEC6``, two of its
                    placement variants), reported once in that cell
=========  =======  ==========================================================================

No marker lies outside an SRAM, so the top level's own cells and wiring, and
the partition's, have no marker against the 292 rules. The markers are the
same in every placement, at the top level and in the partitions alike.

``make drc-kit-deep-sram`` runs the same script on the kit's SRAM GDS alone
(run: no marker, 5 min 58 s, 0.6 GiB) and on a wrapper cell that places it
twice, mirrored about the x axis and as drawn, as the layout places it
(``tests/cases/drc_sram_wrapper.py``; 4 markers, all M2.c1, 7 min 35 s; this
part ran with the same commands before it went into the target). The
M2.c1 markers therefore come with the macro wherever it is placed in a cell
above it, and are the kit's. The pSD.d and pSD.d1 markers do not: neither the
macro alone nor its placement and orientation make them, so they come from
the layout around or over the SRAM in this GDS, or from the SRAM's cell as
the GDS merge wrote it.

A second script outside the project then counted the shapes on each layer of
each cell under the SRAM in the top level's GDS and in the kit's SRAM GDS: of
944 such counts, 819 differ, in 165 of the SRAM's cells, and every one read
is twice the kit's. The top level's GDS holds the SRAM's shapes twice. The
top level's merge reads the kit's SRAM GDS and also the partition's GDS,
which holds the same SRAM cells already, and the shapes of both land in one
cell of each name; the partition's own GDS reads the SRAM once. Doubled
shapes are the likely cause of the pSD markers, but that is not shown until
the check runs on a GDS without them. The fix is in the flow scripts: the top
level's merge must read each cell's layout once, and the GDS check must
compare the SRAM's cells with the kit's so that it fails on a doubled cell.
The top level's GDS then changes, so the sign-off runs again, and this check
runs again on the new GDS, alone.

An earlier form of the target (2026-12-21, 16:41 to 18:15) ran the main
rules' 37 tables beside the extra rules deck, four parts at a time with
three threads each. It was stopped after 1 hour 33 minutes, so that the
session's work could land. Its extra rules deck had run the whole time at
one core and at most 3.8 GiB and left no result; 11 of the 37 tables had
finished (activ, cont, contbar, gatpoly, latchup, npnsubstratetie, nwell,
psd, pwellblock, schottkydiode, thickgateox), with 37 rules and no marker.
Two of its four places were held throughout by the Activ and GatPoly filler
tables, which the kit runs in tiles over the whole die although the layout
has no filler shapes, the GatPoly one at up to 28.0 GiB. The main rules are
the sign-off command's own and passed in the release run on the same GDS,
which is why the target now leaves them out.

The failing case, one Metal1 square of 0.2 um by 0.2 um, 0.04 um2 against
the extra rules' minimum area of 0.09 um2 (``tests/cases/drc_metal1_area.py``),
gave::

   area_case: 292 rules in 1 result databases, 1 markers
   FAIL area_case: rule M1.d, 1 markers (Min. Metal1 area (µm²) = 0.09)

and CI runs it (``make drc-kit-deep-fails``, 10 seconds). The summary's other
checks were seen to fail once, on a copy of that database with three
rules and the marker taken out, and on a log line of a crashed part::

   lesser: 289 rules in 1 result databases, 0 markers
   FAIL lesser: 3 rules of build/kit_drc/area_case were not run, for example forbidden.baspoly, forbidden.biwind, forbidden.pemwind
   FAIL area_case: a part of the run crashed: x | ERROR   | sg13g2_maximal generated an exception: ...

Each cell's layout once
-----------------------

The GDS merge adds up the shapes of every file that holds a cell of a given
name. The top level's merge read the kit's standard-cell GDS, the SRAM's GDS
and the partition's GDS, and the partition's GDS holds the standard cells and
the SRAM that it places, so every kit cell that both levels use came out
with its shapes twice, and every cell under the SRAM with its children
placed twice. The partition's own GDS reads each library once and was right.

The fix is in the flow scripts (commit f20eb4d):

* ``scripts/gds_block.py`` writes a copy of the partition's GDS for the top
  level's merge, with every cell that the kit's cell or SRAM GDS defines
  left empty, after it has held each such cell to the library's layout
  (shapes per layer, and children). It fails if one differs, so that no
  layout of the partition can be lost. The top level's merge reads this copy.
* The GDS check of the hand-off (``scripts/check_gds.py check``) takes the
  kit's cell and SRAM GDS as libraries, and fails on any placed cell whose
  shapes or children differ from the library's cell of that name.

Both were seen to fail on a bad input. On release 1.0's top-level GDS the
check gave 224 faults, one for each cell of the kit that the top level
places, for example::

   FAIL sg13g2_inv_1 differs from its layout in .../sg13g2_stdcell.gds: layer 1/0: 8 shapes, library 4; ...

and ``gds_block.py`` failed on that GDS too, since it holds the doubled cells.
``make gds-library-fails`` (in CI, 3 s) builds a block of two of the kit's
cells, once as drawn and once with one cell's shapes doubled, and both
scripts must pass the first and fail the second. ``make check-handoff-fails``
also checks a copy of the top level's GDS with ``sg13g2_inv_1`` doubled.

The DEF of both levels is unchanged, and so is the partition's GDS. The new
top-level GDS is 123,130,412 bytes against release 1.0's 124,127,110, and
passes the GDS check with every placed cell equal to the kit's::

   .../sg13g2_stdcell.gds: 59 cells equal to the library's
   .../RM_IHPSG13_2P_256x32_c2_bm_bist.gds: 169 cells equal to the library's
   GDS CHECK PASSED: build/markab/final/markab.gds

Of the same 228 cells, release 1.0's GDS had 4 equal, which is where its 224
faults come from. A clean clone of commit 7a77e43 on a new machine rebuilt
both levels to GDS in 4 min 28 s at 8 threads (2026-12-22, 13:10), with these
SHA-256 sums::

   ecd2469d7e249d9f8cb34e53a2dda62967a0199c04fa22082cc437c12f363615  markab.gds
   1d554ab15dfc001f60416d3af63455904f32cd004267c1eecf38d70dadd86d20  write_buffer.gds

The stand-in's third run read the fixed GDS, alone on the machine
(2026-12-22, from 06:15). Its forbidden-layer and pin tables finished in its
first minutes, and its extra rules deck was still running at 09:45, at 5.5 GiB
on one core, when its session ended and stopped it. It left no result.

What the stand-in leaves out
----------------------------

Against the command's run, the stand-in

* does not hold the GDS to the database, which the command does first. The
  release run's DRC item made that comparison on the same GDS and passed.
* reads the GDS as streamed, where the command checks a copy of its own.
* runs the extra rules in deep mode, where the command runs them flat. Both
  modes run the same deck.
* does not run the main rules. The release run of the sign-off command
  passed them (590 rules, flat, in tiles) on the same GDS.
* is not the sign-off command, and its result is not a sign-off verdict.

Not checked
-----------

* Density. The kit's density rules apply after metal fill, which the block
  leaves to the chip.
* Inside the SRAMs, the sign-off command's decks take the kit's macros as
  black boxes. The kit's script reads their layout, which is where its
  markers are.
