Release 1.0
===========

Release 1.0 was built from commit 395829a, on a clean clone of it with an
empty build folder, by one run of::

    make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_OPTIONS=--release
    make handoff THREADS=8

The first rebuilt both levels from the RTL to GDS (top-level layout run 12
with partition layout run 10), ran the sign-off command at both levels with
the release bars, then the project's own checks and both floorplan checks.
The second gathered the hand-off views.

The release run compares its figures with ``runs/signoff.csv`` and cannot
write it, so the record was written before it, by partial runs of the
recorded checks (``--only`` with ``--record``) on the same layout built in a
second folder. The release run's clean build reproduced that layout byte for
byte (final DEF and GDS of both levels), and its record check passed at both
levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS write_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS markab: 31 passed; not applicable: frozen, rebuilt, faults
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
   MANIFEST WRITTEN: 42 files in build/handoff/MANIFEST.tsv

Run times
---------

==============================================  ==========
Step                                            Time
==============================================  ==========
both levels from the RTL to GDS (8 threads)     16 min
partition sign-off, release bars (13 cores)     about 20 min
top-level sign-off, release bars (13 cores)     2 h 35 min
own checks and floorplan checks                 about 4 min
``make signoff`` in all                         3 h 12 min
``make handoff``                                1 min 20 s
==============================================  ==========

The top level's sign-off took longest in its DRC (9,297 s), its LVS (8,835 s)
and its mutants (8,184 s), which run side by side. The run started at 03:09
and ended at 06:21 on the day of the release, on a 15-core machine that also
ran the extra DRC rules of both levels until 04:18 (``extra_drc_rules.rst``)
and the project's CI once.

The figures of both levels are in ``signoff.csv`` and the README's targets
table. The top level passed setup by +0.203 ns and hold by +0.079 ns, the
partition by +1.206 ns and +0.121 ns; static IR drop was 0.097% at the top and
0.051% in the partition; the top level's mutants were caught 30 of 30 and 20
of 20, the partition's 27 of 30 and 20 of 20.

Hand-off
--------

``make handoff`` wrote 42 files into ``build/handoff``, each listed in
``MANIFEST.tsv`` with its SHA-256, size, generator, the commit (395829a, clean
tree) and the build folder. An excerpt:

.. code-block:: text

   file                  sha256 (start)     bytes        generator
   gds/markab.gds        b528b47678cd961c   124,127,110  make gds-markab
   lib/markab_slow.lib   5096d94596b30671   3,691,060    flow/handoff/views.tcl
   sdc/markab_func.sdc   4c64e077c3384ce3   524,367      flow/handoff/sdc.tcl
   spef/markab_slow.spef b7e45b463a8b4e14   113,825,623  flow/markab/final.tcl

The folders hold the assembled GDS (checked for four partitions and 20 SRAMs
with their contents), the LEF of both levels, Liberty of both levels at the
slow, typical and fast corners, the final netlists with scan, SPEF of both
levels at the three extraction corners, stand-alone SDC of both levels in both
modes and the flat timing reports at both corners in both modes. The
integration notes describe them.

Open items
----------

* The kit's extra DRC rules on the top level's GDS did not finish: their
  run ran out of memory on this 48 GB machine (``extra_drc_rules.rst``). The
  partition passed them. It stands in ``signoff/pending`` under its own key;
  the release run left the extra rules out by its own rule for designs of
  over 10,000 cells, so its verdict does not cover them.
* Nothing else is open. Weaknesses that stand without a failing check are
  listed in the run records: the crossing bus's port paths at +0.20 ns
  (``top_setup_paths.rst``), slews of up to 2.30 ns within the 2.51 ns limit
  on two read-mux gates (``electrical_and_budgets.rst``), three partition
  mutants that no top-level port can see (the testbench's README), and the
  placed cell count of 149,905 against the requirement's estimate of about
  86,000 (the README).
