A burst's DFI cycles split by a reset
=====================================

The read decoder counts the two DFI cycles of a burst with one register,
``half``, which reset clears. With that clear removed
(``rtl/read_decoder.sv`` line 83, ``half <= 1'b0`` taken out) every test of
CI still passed. The sign-off's bench runs are two-state and start ``half`` at
0, and no run held a reset between the two cycles of a burst, so the register
was 0 at every reset.

We added a directed case to ``+test=reset``. Four reads are sent, and when
the PHY model drives the first DFI cycle of the first burst it holds the
second one back. A one-cycle reset starts while the DFI port register holds
the first cycle, so the decoder has taken it. The second cycle follows the
reset, when no command waits for it. Eight bursts are then written and read
back, and every read must return its data with status 00. The interface note
now states that the second cycle of a burst split by a reset is discarded and
that the data of a command issued after the reset starts with words 0 and 1.
No RTL was changed.

Results
-------

The fault was applied by hand to a copy of the RTL, and ``+test=reset`` was
run on both (seed 1, Verilator). The main branch gave ``BENCH PASS``, the
copy with the fault ``BENCH FAIL`` with 83 errors, the first of them::

    ERROR cycle 1971: read of burst 10ed56f, half 0: got status 10 data b477bebc80c44c4ca6cebea3a199ea09, expected status 00 data 43a1f2397e54ef515d8d18bb61e7b2cf

With the fault, the first DFI cycle after the reset is decoded as words 2 and
3. The reads after the reset return status 10 and wrong data, and the
counters and the error log hold events that the bench does not expect. The
case also failed with the fault at seeds 2 to 6, and passed without it. In
the simulator's four-state run of ``+test=reset`` the fault shows already
from power-on, because ``half`` stays unknown (``a control output is
unknown`` in cycle 83).

A partial sign-off run of the function checks (lock, design, bench, coverage,
mutants) at both levels passed with the new case: mutants 100% and 100% at
the top level, 90% and 100% at the partition, with the three known partition
survivors. All twelve bench runs pass and took 17.6 s of processor time.

One ``make signoff THREADS=8 SIGNOFF_JOBS=13`` from a clean checkout of
commit ec6d649, which holds the new case, then took 24 min 16 s. It gave
SIGNOFF PASS at both levels (30 and 31 checks, the record check included),
with the netlist runs 24 of 24 at both levels, and the project's own checks
and both floorplan checks passed. It rebuilt the GDS of both levels byte for
byte as the run of commit 720251f (top level 411387844bd15bfb, partition
b1a31bb23441581d, SHA-256), and its slack, coverage and mutant figures equal
that run's.

.. code-block:: text

   SIGNOFF PASS write_buffer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS markab: 31 passed; not applicable: frozen, rebuilt, faults
