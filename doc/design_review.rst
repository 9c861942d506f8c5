Design review
=============

The plan's review worked concrete cases through the plan, given only the
requirements and the plan, and reported the faults it could show. A second
review of the plan, after the first fixes, found six more cases, and a review
of the architecture changes made with the RTL found eight. Every fault is
fixed in the specification unless the table gives the reason for none. A test
named "bench run test=NAME" is a run of the top-level testbench.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Bank 0 offers full entry B. The fill of older partial entry A merges and A
       replaces B as candidate between offer and grant, so the scheduler writes
       B's row with A's data and A's address. Variants: the RMW flag changes
       before the grant, two grants to one bank two cycles apart, a merge into
       an entry whose drain reads the same SRAM row.
     - serious
     - Candidates are frozen from the cycle they leave the partition until
       granted, and nothing merges into them. The grant applies to what is on
       the port. The RTL asserts that SRAM ports A and B never address one row
       in one cycle.
     - bench run test=grants, test=twobank, the assertion in every run
   * - 2
     - Read R of burst X waits, then write W of X allocates E. E waited for R
       and R for E, and the in-order read queue stopped. A related case (beat 0
       of X, read of X, beat 1 of X) let beat 1 merge and be returned by the
       earlier read.
     - serious
     - All order is host acceptance order. A read waits only for the youngest
       entry of its burst at its lookup, a write only for the youngest unissued
       read at its allocation, and no write merges into an entry allocated
       before a read of its burst.
     - bench run test=ordering
   * - 3
     - Partial write W1 (E1), read, partial write W2 (E2) of one burst. E2's RMW
       read is issued before E1's write, and E2's fill overwrites W1's bytes
       with old data and valid check bits.
     - serious
     - An entry is offered for RMW or writing only when every older entry of
       its burst has been write-granted.
     - bench run test=ordering
   * - 4
     - With correction disabled, an RMW fill word with one flipped bit in a byte
       the host does not write is re-encoded at drain, and every later read of
       the burst is clean with a wrong byte.
     - serious
     - Fill data is always corrected. Correction enable applies to host read
       data only.
     - bench run test=rmw
   * - 5
     - The host writes a whole beat of a never-written burst. The RMW read
       returns random data, and words 0 and 1 are poisoned although every byte
       came from the host.
     - serious
     - A word is poisoned only if at least one of its bytes comes from the fill
       and its fill word is uncorrectable or an address fault.
     - bench run test=rmw
   * - 6
     - A read is granted, a reset clears the issue-order queue, and the read's
       data arrives afterwards. It pops an empty queue, and later reads are
       checked against the wrong address. A write grant for a pre-reset
       candidate makes the DRAM write a burst with no entry behind it.
     - serious
     - Read data with no read waiting is discarded and counted, a grant with
       nothing to grant is ignored and counted, and a write grant without a
       candidate drives a poison burst. The fixed quiet window of the plan was
       replaced by the ``sch_idle`` gate (second review, case 3).
     - bench run test=reset, test=grants
   * - 7
     - Return-buffer port B drove ``host_rsp_data`` over 1.3 to 1.5 mm with no
       capture register. B_CLK to B_DOUT with 5% OCV, the wire, two muxes and
       the setup left +0.24 to -0.01 ns before skew.
     - serious
     - Every SRAM output is captured in its pin channel, and the return-buffer
       SRAMs sit in the southern half of the spine.
     - the return buffer's port B path in the placed timing report
   * - 8
     - The partition outline was fixed before the depth. Depths 24 and 48 give
       about 50% and 56% utilization against the 52% that sizes the core.
     - serious
     - Synthesis at depth 32, depth chosen within 24 to 48, and only that
       netlist sizes the core and the die. Depth 32 came nearest the estimate
       and was kept. Reading the depth choice as logic added to reach a size
       was not accepted, because the specification allows depths of 24 to 48
       and every entry serves the buffer.
     - the trial synthesis run record
   * - 9
     - The folding option is changed with data in the DRAM, and every word
       written earlier reads back as an address fault.
     - minor
     - Folding can be written after reset until the first write beat, and is
       then locked until the next reset.
     - bench run test=config
   * - 10
     - Two flipped check bits, or some pairs of data bits, give a weight-2
       syndrome equal to an address column, which names an address bit that is
       not wrong.
     - minor
     - None possible with eight check bits. The specification states it, and
       address faults get the same status as uncorrectable words.
     - bench run test=faults
   * - 11
     - A fill and a host write beat to one partition need SRAM port A in the
       same cycle, and the host path cannot be stopped at once.
     - minor
     - A request queue in the partition with credits to the top. Fills have
       priority on port A, and a write beat waits in the queue while a fill is
       in the fill input register.
     - bench run test=rmw, test=random
   * - 12
     - The encoder folds bank[1:0], which differs between the four placements
       of one partition.
     - minor
     - The tag holds the full bank from the request, and the top drives a
       separate fill valid and grant to each partition, so no identity pins are
       needed.
     - bench run test=smoke, test=faults
   * - 13
     - A synchronous reset does not reach a control register whose clock is
       gated off.
     - minor
     - Only data registers are clock-gated. Valid bits, state, age and pointers
       are not.
     - bench run test=reset, the four-state simulation after reset
   * - 14
     - A poisoned word with one flipped bit can look single-bit and be
       corrected wrongly, because every even pattern lies one flip from some
       pair of columns.
     - minor
     - None possible. The specification gives the pattern and the code table
       lists the flips that alias it.
     - the code model's self-test, bench run test=rmw
   * - 15
     - If ``host_rsp_ready`` must pass a register before use, the response port
       either repeats a beat or halves its rate.
     - minor
     - A ready input may drive the enables of its own port's output registers.
     - bench run test=workload (read rate), test=link
   * - 16
     - A read grant in the cycle the scheduler takes the read had no defined
       meaning.
     - minor
     - A read taken in the same cycle counts before the grant.
     - bench run test=grants, test=random
   * - 17
     - The named top flop groups come to 5,700 to 6,300 flops, so four top
       chains would be 60 to 80% longer than the partition chains.
     - minor
     - Chains are balanced to about 1,000 flops. With the RTL's 8,453 top
       flops and 5,861 per partition that gave eight chains at the top and six
       per partition, 32 in all. The partitions' request, grant and fill
       registers later brought the top to 9,574 flops, which now has nine chains.
     - the scan shift simulation through every chain
   * - 18
     - The link stages sit about 1.5 mm from their pins, and about 2 ns of
       clock latency was charged against the east output budget.
     - minor
     - Not changed. Port budgets count from the mean clock arrival at the
       registers, so the distance costs only wire delay, about 0.5 ns of the
       3.2 to 3.55 ns left.
     - bench run test=link, the link port paths in the flat timing report
   * - 19
     - Shifting through a reset register that drives RESET_B would clear a
       partition in mid-shift.
     - minor
     - Reset is synchronous, and the flops' asynchronous reset pins are tied
       inactive.
     - the scan shift simulation through every chain

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With one set of address columns shared by all words, 27 columns in an
       8-bit space are dependent. A read from a row that differs in a few bits
       whose columns sum to zero gives a zero syndrome in every word and
       returns wrong data as clean.
     - serious
     - Each word has its own 27 address columns, chosen so that the stacked
       burst-address columns of the four words have rank 25. Every wrong burst
       address shows in at least one word.
     - bench run test=faults, the code model's self-test
   * - S2
     - Write W of burst X waits in the partition's request queue behind a fill.
       A read of X taken next is looked up at once, finds no entry and is
       issued before W's entry exists, so it returns old data.
     - serious
     - Write beats and read lookups pass through one in-order request queue
       per partition.
     - bench run test=ordering
   * - S3
     - The PHY returns data of a pre-reset read after the fixed quiet window of
       64 cycles, when a new read has been issued, and the stray data is taken
       as the new read's.
     - serious
     - The ``sch_idle`` input. After reset nothing is offered until the
       scheduler reports that it holds no command and the PHY owes no data.
     - bench run test=reset
   * - S4
     - A write granted just before reset left the DFI without data while the
       DRAM wrote the burst, and a grant during reset encoded poison for a
       cleared address rather than the one the scheduler wrote.
     - serious
     - The grant capture, the drain pipeline and the candidates' address
       fields are not reset. A granted drain completes, and a poison burst uses
       the address held on the port.
     - bench run test=reset
   * - S5
     - A read with address bits 31:30 set got no response, so the host waited
       for its tag and the response order had a hole.
     - serious
     - A rejected read returns two beats of zero data with status 11 in its
       place in the response order.
     - bench run test=config
   * - S6
     - Writes alternate between two banks. With one candidate per bank the
       replacement after a grant reaches the port later than the bank's next
       slot, and the write stream stays below 2.13 GB/s.
     - serious
     - Two frozen candidates per bank at the top, and the grant pin loads the
       candidate port register, so the second is on the port in the next
       cycle.
     - bench run test=twobank, test=workload

Review of the architecture changes
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The PHY swaps the w0 and w1 lanes at burst 0x379F. With per-word address
       columns all four syndromes are zero, and wrong data reads back with
       status 00. A cycle swap (0x2370) and both swaps (0x2F9C) do the same.
     - serious
     - None in the design. No column set found keeps rank 25 and catches both
       swaps on every burst, and a shared set misses one wrong row pair in
       128. The specification no longer claims that a misplaced word names a
       beat bit, and states the residual with its rates.
     - bench run test=faults (lane swap read back clean at 0x379F, reported
       at other addresses)
   * - A2
     - An ignored grant in the cycle a candidate lands on an empty port. Read
       from the port in G+1, the poison used the new candidate's address, and
       the taken check could drain that candidate to the old address.
     - serious
     - The grant capture registers take the port's valid, rmw, entry and
       address at the edge that ends G, and the taken check, poison burst and
       drain use only that copy.
     - bench run test=grants
   * - A3
     - Writes alternate banks 0 and 4. With a scheduler that registers its
       inputs and banks picking in alternate cycles, one bank needed nine
       cycles per slot, which gave 10/11 of the full write rate.
     - serious
     - Each bank has its own round robin and picks in the cycle after a grant
       frees it, and the turn only breaks ties. r = 7 for every bank, and the
       derivation now counts the scheduler's register.
     - bench run test=twobank
   * - A4
     - A stale grant after reset poisoned the address of a post-reset partial
       write whose candidate had loaded the port while the ``sch_idle`` gate
       was closed.
     - serious
     - ``host_req_ready`` stays low until ``sch_idle`` has been sampled high,
       so no new candidate reaches a port that a pre-reset grant may name.
     - bench run test=reset (stale grant and a post-reset partial write to
       the same bank)
   * - A5
     - 8,453 top flops over eight chains were given as 1,060 to 1,061 per
       chain.
     - minor
     - Corrected to 1,056 to 1,057.
     - the placed scan chain report
   * - A6
     - A poisoned entry is drained and freed, and a full write reuses it with
       the old poison bits.
     - minor
     - Allocation clears the entry's poison bits, as the RTL already did.
     - bench run test=random, test=rmw (entry reuse after a poisoned drain)
   * - A7
     - ``host_req_ready`` and ``link_in_ready`` were still high in E+1, and a
       transfer taken then was lost to the reset.
     - minor
     - Both were masked by the top's reset register, a stated exception to
       outputs starting at a register. ``host_req_ready`` still is. The
       crossing bus is now outside the block's reset (row A12), so
       ``link_in_ready`` comes from its register alone. The valid outputs to the
       scheduler are not masked, because a take or grant in E+1 belongs to
       the dropped traffic.
     - bench run test=reset
   * - A8
     - The crossing-bus stages break "every input ends at a register next to
       its pin", and the cycle in which the drain samples CONTROL[1] was read
       as G+2 or G+3.
     - minor
     - The stages are a stated exception. The drain forms the address part in
       G+2 with the top's CONTROL[1] of G+1, in both documents.
     - specification text

Review of the partition input registers
---------------------------------------

The assertion enable of the partition, the request and grant registers per
partition and their placement at the pins were reviewed against the
specification and the RTL before and after the change. The review compared
every partition input and every top output cycle by cycle in all twelve
bench runs on both versions and found them equal, with ``req_*`` differing
only while ``req_valid`` is low. It found one fault, in the specification.
It also noted that the fill broadcast (``fill_*``), which then left one
register for all four partitions, arrived 3.63 ns after the mean clock in
layout run 8, 0.12 ns inside the budget, and that the placement step would
move a copy that ended a top scan chain, which no run has shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A9
     - The write grant pins now drive the bank mux and the taken check into
       grant registers up to about 2 mm away, which breaks "every input ends
       at a register next to its pin", and the specification gave the long
       wire the whole cycle where a grant has 3.9 ns after its 3.4 ns input
       delay.
     - minor
     - The grant registers are a stated exception with their 3.9 ns, and the
       text gives each kind of copy its own time.
     - top-level sign-off of layout run 8 (setup in ``func`` with the 3.4 ns
       input delay)

Review of the late timing changes
---------------------------------

Two changes made for timing were reviewed against the specification, the
interface note and the RTL. The host intake now takes the dispatch decision
from a register of its own that holds the OR of the byte enables
(``head_has_bytes``), and the top has a ninth scan chain. The fill output
register of the fill broadcast is split into a copy per partition, and copy p
is loaded only for fills to partition p. We worked these cases through them
cycle by cycle:

* ``head_has_bytes`` is clocked by the head register's gated clock with the
  same skid select, so every edge that loads ``head_be`` loads the OR of the
  same source. ``head_valid`` is set only by such a load and is cleared by
  reset, so ``forward_write`` sees ``head_has_bytes`` equal to ``|head_be`` in
  every cycle with ``head_valid`` high. This holds with the skid in use,
  after a one-cycle reset and for a request in the first cycle after reset.
  Scan shift can leave the two unequal with ``head_valid`` set, as it can
  any two registers, and a reset clears ``head_valid``.
* The enable of copy p's clock gate is the next value of ``fill_valid[p]``
  without its reset term. Every edge that sets ``fill_valid[p]`` therefore
  loads copy p with what the single register loaded. Half 0 goes out with
  the ``hold_partition`` of half 0 and half 1 with that of half 1, for
  ``fill_valid`` and for the copy alike, so a half always reaches the copy of
  the partition whose ``fill_valid`` is raised.
* The partition reads ``fill_half``, ``fill_entry``, ``fill_data`` and
  ``fill_bad`` only through its fill input register. That register loads in
  every cycle, but its contents go on only when the registered ``fill_valid``
  opens the merge register's gate, and the entry table and port A take the
  merge register only with ``merge_valid``. The two partition assertions
  read port A and the grant, never a fill field in a cycle without a fill.
* A fill in the cycle in which the top enters reset can still load a copy
  while ``fill_valid`` is held low, as the single register could, and no
  partition reads it. A fill right after reset loads its copy at the same
  edge as its ``fill_valid``. Scan shift opens every copy's gate through
  ``scan_en``, as before.

The partitions therefore see the same fill in every cycle in which they read
one, and no functional fault was found. All twelve bench runs pass with both
changes. Two mutants show that the bench notices a fault in either change:

* with copy p's gate taking the partition from ``decoded_target`` instead of
  ``hold_partition``, run rmw stops with host requests not taken after
  20,000 cycles,
* with ``head_has_bytes`` loaded from the port alone, ignoring the skid, the
  random runs with seeds 1 and 2 read back data that differs from the writes
  taken before the read.

We did not compare the partition inputs of the two versions cycle by cycle,
and no synthesis, equivalence, scan or flat timing run has been made on the
changes. The review found one fault, in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A10
     - The integration notes give the latest partition input of the flat
       timing check as 3.626 ns (``fill_entry[2]`` of ``u_write_buffer_1``),
       and the README's table of targets gives 3.63 ns against 3.75 ns. The
       specification now gives the single fill register 3.79 to 3.82 ns with
       the flow's corrected extraction, over the budget. An integrator reading
       the notes would take the partition input budget as met with 0.12 ns to
       spare, and no flat run on the fill copies has been made.
     - minor
     - The notes and the README give the 3.626 ns as the figure of the
       earlier extraction, state the miss of the single fill register, and
       show the input budget as unconfirmed until a flat run on the copies.
     - flat timing check of the next top-level layout run

Review of the port fixes
------------------------

Five changes at the ports were reviewed against the specification, the
interface note and the RTL: the flush tick cut to a new FLUSH_DELAY, the
candidate and read port fields held while the top is in reset, every fill
word bad when any word is uncorrectable, the CONTROL[1] of a poison burst
stored with its candidate, and the crossing bus outside the block's reset.
The review worked each change cycle by cycle in a scratch testbench on the
RTL before and after: FLUSH_DELAY changes from 0 and from 255 to 1 with the
beat 1 to 81 cycles later, grants in E, E+1, E+2 and later, fills with every
mix of word classes, a bank whose port was never loaded, and the crossing
bus with traffic in every cycle across resets of one and five cycles, with
and without back-pressure. It ran the four-state reset check on the RTL,
which passed. It found one serious fault, of the same kind as the poison
fix, and three faults in the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A11
     - Folding off, a partial write whose RMW fill is uncorrectable, so word
       0 is poisoned, and an address syndrome of 0x0F in word 0. The write
       candidate is granted in E+1 of a one-cycle reset. The partition's
       drain took the top's CONTROL[1] of G+1, which reset had set to 1, and
       word 0 reached the DRAM with check bits that read clean with folding
       off.
     - serious
     - The partitions' drains take CONTROL[1] from a top register that is
       not reset and holds its value while the top's reset register is low.
     - bench run test=reset
   * - A12
     - The crossing bus is now outside the block's reset, and row A7 still
       said that ``link_in_ready`` is masked by the reset register.
     - minor
     - Row A7 amended. The stages' power-on rule is in the interface note.
     - bench run test=link, test=reset; four-state reset check
   * - A13
     - The specification said that reset reaches every valid bit, which the
       crossing bus's no longer are.
     - minor
     - The crossing bus is named as the exception.
     - specification text
   * - A14
     - The new flops (the stored CONTROL[1] of eight banks and of the grant
       capture, and the drains' copy) change the top's flop count and chain
       lengths given in the specification.
     - minor
     - The figures are taken from the new layout run.
     - floorplan check, scan shift check
