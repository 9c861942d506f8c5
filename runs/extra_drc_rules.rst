The kit's extra DRC rules
=========================

IHP allows no waiver, and the whole sign-off runs only the kit's main DRC
rules on a die of over 10,000 cells, as a release run does too. We ran the
main and the extra rules once on each level's release GDS with a second
sign-off configuration of each level, which includes the same limits and
design description and sets ``extra_rules`` (``make drc-extra-rules`` runs
both, one after the other). At the partition this passed. At the top level neither the
sign-off command, in two runs, nor the kit's own DRC script in its
hierarchical mode (``make drc-kit-deep-markab``), in one, finished the extra
rules, so they are still unchecked there. Every run read the GDS of release
1.0 (top-level layout run 12 with partition layout run 10), checked by
SHA-256.

=============  ===================================  ================  ======  =======  ==============  ===========  ==============================
Level          Check                                GDS (SHA-256)     Rules   Markers  Time            Peak memory  Verdict
=============  ===================================  ================  ======  =======  ==============  ===========  ==============================
write_buffer   sign-off command, extra rules        1d554ab15dfc001f  862     0        86 min          n/a          PASS (drc, 3 of 3)
markab         sign-off command, beside other runs  b528b47678cd961c  n/a     n/a      2 h 37 min      45 GB        stopped, out of memory
markab         sign-off command, alone, ``-j 1``    b528b47678cd961c  n/a     n/a      3 h 31 min      39.2 GB      stopped, not finished
markab         kit's script, deep mode, alone       b528b47678cd961c  n/a     n/a      1 h 33 min      28.6 GB      stopped, not finished
=============  ===================================  ================  ======  =======  ==============  ===========  ==============================

Peak memory is the largest KLayout process, sampled once a minute.

The sign-off command at the top level
-------------------------------------

The first run went side by side with the partition's run and the release
build. Its extra rules run in six parts beside the main decks, three at a
time. The system stopped five of its KLayout processes for lack of memory,
at 18 to 45 GB each, and no part of the extra rules left a report. The wells
deck finished with no marker after 46 minutes, and the run was stopped by
hand after 2 hours 37 minutes.

The second run had the machine to itself (15 cores, 47 GB) and the fewest
jobs. The GDS came from a clean clone of the release commit, rebuilt in 13
minutes at 8 threads and equal to the release's file. Its parts ran one
after another:

==============================================  ===========  ===========  =======================
Part                                            Start        Time         Peak memory
==============================================  ===========  ===========  =======================
GDS held to the database, checked copy written  13:09        55 min       5.3 GB (the command)
wells deck (deep, nwell and nbulay tables)      14:04        40 min       4.8 GB, no marker
extra rules deck (flat, one thread)             14:44        1 h 56 min   39.2 GB, stopped
main rules decks (tiled), front end first       not started
==============================================  ===========  ===========  =======================

The extra rules deck writes nothing to its log until it ends, so its
progress is not known. Its memory rose fast at first (19 GB after ten
minutes), then by about 0.13 GB a minute: 25.0 GB at 15:03, 31.7 GB at 15:51
and 39.2 GB at 16:30, with the whole machine at 42.7 GB. We stopped the run
by its process id at 16:40, 3 hours 31 minutes after its start and 3 hours
44 minutes into the session, two hours before the sixth hour that was its
limit, so that the kit's script below could run alone in the same session.
At its rate the deck would have reached the machine's memory in about an
hour, and the main decks, which took 2 hours 35 minutes of the release run
with 13 jobs, were still to come at one job. So this run did not show
whether the command can end on this design on this machine: it was stopped
by us, not for lack of memory. A session ends at eight hours and any stop
ends the run, so a run that is to end needs the whole six hours alone.

The kit's script in deep mode
-----------------------------

The kit's ``run_drc.py`` runs the same main and extra rule decks as the
command, but in KLayout's hierarchical (deep) mode, so the partition's
layout is taken once for its four placements and each standard cell once.
``make drc-kit-deep-markab`` runs it on the release GDS with four parts at a
time and three threads each, the extra rules deck first, without the density
rules. Its summary (``scripts/drc_summary.py``) counts the rules and markers
in the result database, and fails on any marker, on a part that the kit's
script logged as crashed, on a nonzero status with no marker, and on any
rule that the failing case listed and the top level's run did not.

The run started at 16:41, alone on the machine, and was stopped by its
process id at 18:15, after 1 hour 33 minutes, so that the session's work
could land before its sixth hour. Its extra rules deck had run the whole
time at one core and at most 3.8 GB, and writes nothing to its log until it
ends, so its progress is not known and it left no result. Of the main
rules' 37 tables, 11 had finished (activ, cont, contbar, gatpoly, latchup,
npnsubstratetie, nwell, psd, pwellblock, schottkydiode, thickgateox), with
37 rules and no marker. Two of the three other places were held
throughout by the Activ and GatPoly filler tables, which the kit runs in
tiles over the whole die although the layout has no filler shapes. The
GatPoly one grew to 28.6 GB, with the machine at 43.4 GB. The summary of the
stopped run fails, as it must (status 137 is the part that we stopped)::

   markab: 37 rules in 11 result databases, 0 markers
   FAIL markab: a part of the run crashed: ... | ERROR   | nbulay generated an exception: ... returned non-zero exit status 137.

A next run of either check should start first thing in a session and have
the machine to itself for the whole six hours. Whether either one ends
within that time is not known.

The failing case, two Metal1 squares 0.10 um apart
(``tests/cases/drc_metal1_spacing.py``), gave::

   spacing_case: 862 rules in 1 result databases, 1 markers
   FAIL spacing_case: rule M1.b, 1 markers (5.16. M1.b: Min. Metal1 space or notch: 0.18μm.)

and CI runs it (``make drc-kit-deep-fails``). The summary's other checks
were seen to fail once by hand, on a copy of that database with three rules
taken out and on a log line of a crashed part::

   FAIL lesser: 3 rules of build/kit_drc/spacing_case were not run, for example Sdiod.b, Sdiod.c, Sdiod.d
   FAIL lesser: a part of the run crashed: ERROR sg13g2_maximal generated an exception: ...

What the stand-in leaves out
----------------------------

Against the command's run, the stand-in

* does not hold the GDS to the database, which the command does first. The
  release run's DRC item made that comparison on the same GDS and passed.
* reads the GDS as streamed, where the command checks a copy of its own.
* runs the main rules in deep mode, where the command runs them flat in
  tiles, and the extra rules in deep mode, where the command runs them flat.
  Both modes run the same rule decks. The release run passed the main rules
  in the command's way, so only the extra rules rest on the stand-in alone.
* is not the sign-off command, and its result is not a sign-off verdict.

Not checked
-----------

* Density. The kit's density rules apply after metal fill, which the block
  leaves to the chip.
* Inside the SRAMs, which every deck takes as the kit's black boxes.
