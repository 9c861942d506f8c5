Markab-ECC interface
====================

Markab-ECC carries host write data to the LPDDR2 PHY and read data back, with
eight check bits on every 64-bit word that also cover the word's DRAM address.
The host sees a request port and a response port. The controller's command
scheduler sees write candidates, read requests and grants, and the PHY sees a
1:2 DFI with sideband check bits. A crossing bus of another cluster passes
through the block in two register stages.

This note gives what is seen at the ports and configuration registers. The
address map, the code and the internal rules are in the specification.

Cycles
------

There is one clock, ``clk``, 7.5 ns in mission mode (``func``) and 40 ns in
scan shift (``shift``). Cycle n is the clock period that ends with rising edge
n. A signal is "in cycle n" when it is driven during that period and sampled at
edge n. A transfer on a valid/ready port happens in every cycle in which valid
and ready are both high.

Every input ends at a register next to its pin and every output starts at one,
so no output depends on an input of the same cycle. A ready or grant input may
drive the enables of its own port's output registers. There are two
exceptions, both given in the specification (section Port registers):

* ``host_req_ready`` is masked by the reset register at the ``rst_n`` pin,
  so it is low from cycle E+1 of a reset (section Reset).
* The crossing-bus stage registers sit in the spine, about 1.5 mm from the
  ``link_in_*`` and ``link_out_*`` pins.

Top-level ports
---------------

The budget is the external part of the 7.5 ns cycle (input or output delay,
maximum, minimum 0) in ``func``. In ``shift`` every port has 40% of the 40 ns
period.

DFI, north edge, 2.7 ns
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ==========================================================
Name                   Width  Dir  Meaning
=====================  =====  ===  ==========================================================
dfi_wrdata_en_p0       1      out  write data valid, phase 0 (high in G+7 and G+8 of each write grant)
dfi_wrdata_en_p1       1      out  write data valid, phase 1, always equal to phase 0
dfi_wrdata_p0          64     out  word 0 in the first cycle of a burst, word 2 in the second
dfi_wrdata_p1          64     out  word 1 in the first cycle, word 3 in the second
dfi_wrdata_ecc_p0      8      out  check bits of the phase 0 word
dfi_wrdata_ecc_p1      8      out  check bits of the phase 1 word
dfi_rddata_valid_w0    1      in   read data valid, word 0 lane
dfi_rddata_valid_w1    1      in   read data valid, word 1 lane
dfi_rddata_w0          64     in   word 0 in the first cycle of a burst, word 2 in the second
dfi_rddata_w1          64     in   word 1 in the first cycle, word 3 in the second
dfi_rddata_ecc_w0      8      in   check bits of the w0 word
dfi_rddata_ecc_w1      8      in   check bits of the w1 word
=====================  =====  ===  ==========================================================

Host, south edge, 3.4 ns
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ==========================================================
Name                   Width  Dir  Meaning
=====================  =====  ===  ==========================================================
host_req_valid         1      in   request valid
host_req_ready         1      out  request ready, from a register
host_req_op            2      in   operation (table below)
host_req_addr          32     in   byte address, or register index for configuration
host_req_wdata         128    in   write beat, or register value in [31:0]
host_req_be            16     in   byte enables, bit i enables wdata[8i+7:8i]
host_req_tag           8      in   returned with the response, any value
host_rsp_valid         1      out  response beat valid
host_rsp_ready         1      in   response beat taken
host_rsp_tag           8      out  tag of the request
host_rsp_data          128    out  read half (words 2h and 2h+1), or register value in [31:0]
host_rsp_status        2      out  status (table below)
host_rsp_last          1      out  last beat of the response
=====================  =====  ===  ==========================================================

Scheduler, south edge, 3.4 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ==========================================================
Name                   Width  Dir  Meaning
=====================  =====  ===  ==========================================================
sch_wr_valid           8      out  bank b holds a write candidate (bit b)
sch_wr_rmw             8      out  candidate of bank b needs a read-modify-write read
sch_wr_urgent          8      out  candidate of bank b should be granted soon (a hint)
sch_wr_rank            8      out  rank of bank b's candidate
sch_wr_row             120    out  row of bank b's candidate in [15b+14:15b]
sch_wr_col             48     out  burst column of bank b's candidate in [6b+5:6b]
sch_wgnt_valid         1      in   write-type grant
sch_wgnt_bank          3      in   bank of the grant
sch_wgnt_rmw           1      in   1 for a read-modify-write read, 0 for a write
sch_rd_valid           1      out  read request valid
sch_rd_ready           1      in   read request taken by the scheduler
sch_rd_rank            1      out  rank of the read
sch_rd_bank            3      out  bank of the read
sch_rd_row             15     out  row of the read
sch_rd_col             6      out  burst column of the read
sch_rgnt_valid         1      in   read grant (issue of the oldest taken read)
sch_idle               1      in   scheduler holds nothing unissued and the PHY owes no read data
=====================  =====  ===  ==========================================================

The DRAM column of a burst is ``{col, 3'b000}``.

Crossing bus, 4.1 ns in and 3.75 ns out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ====  ====================================================
Name                   Width  Dir  Edge  Meaning
=====================  =====  ===  ====  ====================================================
link_in_valid          1      in   west  transfer valid
link_in_data           136    in   west  payload
link_in_ready          1      out  west  stage 1 can take a transfer, from a register
link_out_valid         1      out  east  transfer valid
link_out_data          136    out  east  payload
link_out_ready         1      in   east  the fabric takes the transfer
=====================  =====  ===  ====  ====================================================

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===  ============  ======  ======================================
Name                   Width  Dir  Edge          Budget  Meaning
=====================  =====  ===  ============  ======  ======================================
clk                    1      in   north centre          the only clock
rst_n                  1      in   south         3.4 ns  reset, active low, synchronous
scan_en                1      in   south         3.4 ns  scan shift enable, also test enable of the clock gates
scan_in                33     in   south         3.4 ns  chain inputs
scan_out               33     out  south         3.4 ns  chain outputs
=====================  =====  ===  ============  ======  ======================================

Chains 0 to 8 are the top's, and chains 9+6p to 14+6p are those of partition
p. In the RTL the scan outputs are driven low, because the flow stitches the
chains.

Host requests
-------------

A request is taken in a cycle in which ``host_req_valid`` and ``host_req_ready``
are both high. The host may change or withdraw a request that has not been
taken. ``host_req_ready`` can be low in any cycle, because the block stalls the
port whenever a buffer or queue behind it is full.

==  ====================  ==========================================================
Op  Name                  Effect
==  ====================  ==========================================================
00  write beat            bytes of ``wdata`` with ``be`` set are written to half addr[4] of the burst, no response
01  burst read            two response beats with the burst's 32 bytes, addr[4:0] ignored
10  configuration write   ``wdata[31:0]`` to register addr[7:2], no response
11  configuration read    one response beat with the register in ``data[31:0]``
==  ====================  ==========================================================

A write beat with ``be`` zero is taken and is not forwarded to the write
buffer, so it changes no data. A write beat or read with addr[31:30] not zero
is rejected, whatever its byte enables. It is not forwarded, it is counted in
COUNT_REJECTED and it is logged with class 4. A rejected read still gets its
two beats (below). Both kinds of write beat, with zero enables or rejected,
still lock CONTROL[1]. Configuration operations ignore addr[31:8] and ``be``,
and are never rejected.

The host sees one ordering rule. A read returns the bytes of every write beat
taken before it and of none taken after it, in the order in which the port took
them. Bytes that no write beat has set since the DRAM was powered hold what the
DRAM holds, because the block does not initialize the DRAM.

A configuration read holds every later request at the intake until its
response beat has been taken. The port takes at most two more requests in that
time and then holds ``host_req_ready`` low. Note that a configuration read
whose beat the host does not take therefore stops the request port.

Host responses
--------------

Responses come in the order in which the port took the reads and
configuration reads, rejected reads included. A beat stays on the port with its
payload unchanged until ``host_rsp_ready`` is high. While ``host_rsp_ready``
stays high the beats follow at one per cycle. After a cycle L in which it was
low, the port may show idle cycles in L+2 to L+4, also between the two beats of
one read.

===================  =====  ======  ======  ==================
Request              Beats  Status  Last    Data
===================  =====  ======  ======  ==================
burst read           2      00-10   second  half 0, then half 1
rejected read        2      11      second  zero
configuration read   1      00      first   register in [31:0], zero above
===================  =====  ======  ======  ==================

Half h carries word 2h in ``data[63:0]`` and word 2h+1 in ``data[127:64]``. The
status is the same on both beats of a read and is the worst over its four
words.

======  ===============  ====================================================================
Status  Name             Meaning
======  ===============  ====================================================================
00      clean            every word clean
01      corrected        at least one single-bit word, corrected, and no worse word
10      uncorrectable    a word uncorrectable or an address fault, or a single-bit word while correction is disabled
11      rejected         the read had addr[31:30] not zero
======  ===============  ====================================================================

Returned data is corrected when CONTROL[0] is set and the word is single-bit.
Every other word is returned as read from the DRAM, uncorrectable and
address-fault words included.

Configuration registers
-----------------------

Registers are 32 bits wide and indexed by addr[7:2]. Bits not listed read as 0
and ignore writes. Writes to read-only registers and to undefined indices are
ignored, and undefined indices read as 0.

=====  ===================  ======  ====  =====  =================================================
Index  Name                 Bits    Acc   Reset  Meaning
=====  ===================  ======  ====  =====  =================================================
0      CONTROL              [0]     rw    1      correction enable for host read data
0      CONTROL              [1]     rw    1      address folding enable, locked after the first write beat
1      INJECT               [7:0]   rw    0      mask XORed into the check bits of word 0 of the next DFI write burst
2      FLUSH_DELAY          [7:0]   rw    32     idle cycles after which a partial entry is read for merging
3      COUNT_CORRECTED      [15:0]  ro    0      single-bit words of host reads and fills
4      COUNT_UNCORRECTABLE  [15:0]  ro    0      uncorrectable words of host reads and fills
5      COUNT_ADDRESS_FAULT  [15:0]  ro    0      address-fault words of host reads and fills
6      COUNT_REJECTED       [15:0]  ro    0      rejected write beats and reads
7      COUNT_DISCARDED      [15:0]  ro    0      DFI read cycles discarded
8      COUNT_IGNORED_GRANT  [15:0]  ro    0      write-type grants not taken, read grants with no read to issue
9      LOG_COUNT            [3:0]   ro    0      valid error log records, 0 to 8
16-31  LOG                  [31:0]  ro    0      record k in index 16+2k (low word) and 17+2k (high word)
=====  ===================  ======  ====  =====  =================================================

Counters saturate at 0xFFFF. COUNT_CORRECTED counts single-bit words whether
or not correction is enabled.

CONTROL[1] can be written until the port takes the first write beat after
reset, whatever its byte enables and whether or not it is rejected. From then
on writes to that bit are ignored until the next reset, because data already
written under one setting reads back as address faults under the other.
CONTROL[0] can be written at any time. Both bits are applied to read data when
it is decoded, so a read taken after the configuration write uses the new
value, and a read taken before it and not yet answered may use either value.
Fill data for a read-modify-write is always corrected, whatever CONTROL[0]
says.

INJECT is applied to word 0 of the next burst driven on the DFI write port
after the write takes effect, poison bursts included, and then clears. It
reads back as the mask still pending. A configuration write takes effect when
it leaves the intake, which is later than the cycle in which the port took it
when a configuration read waits ahead of it. A testbench that needs a definite
target writes INJECT while no write grant is in flight (every granted burst has
been driven on the DFI) and no configuration read is pending.

FLUSH_DELAY counts cycles in which a partial entry receives no host write. The
entry becomes eligible for its read-modify-write between 3Q+1 and 4Q cycles
after its last host write reached the write buffer, with Q = ceil(FLUSH_DELAY /
4), and at once for a value of 0. Q is that of the value in force when the
last host write reached the buffer. An entry whose timer runs across a change
of the value expires between the lower bound of the smaller value and the
upper bound of the larger. On an idle block, a partial write beat that the
port takes in cycle A to a burst without an entry is offered on ``sch_wr_*``
by cycle A+10 with FLUSH_DELAY at 0, and by A+10+4Q otherwise. Under other
traffic the candidate can wait longer for its bank, so no other test depends
on the exact cycle of a flush.

Error log
~~~~~~~~~

The log keeps the last eight records, record 0 the newest. A record is written
for every word of a host read or fill that is not clean, and for every rejected
request. When two words of one DFI cycle need records, the lower word is
recorded first, so the higher one is newer. Word records follow the order of
the DFI read data. A rejection record and a word record whose events are less
than 16 cycles apart at the ports can be in either order. The event of a
rejection is the cycle in which it leaves the intake, which is later than its
take when a configuration read waits ahead of it.

=========  =======  ================================================================
Word       Bits     Field
=========  =======  ================================================================
low        [24:0]   expected burst address of the word (for a rejection, addr[29:5] of the request)
low        [26:25]  word 0 to 3 (0 for a rejection)
low        [29:27]  class: 1 single-bit, 2 uncorrectable, 3 address fault, 4 rejected
low        [30]     1 for a fill word, 0 for a host read word or a rejection
high       [7:0]    syndrome (0 for a rejection)
high       [12:8]   folded address bit named by an address fault (0 to 26), else 0
=========  =======  ================================================================

The class of a word follows its syndrome and depends on neither CONTROL[0] nor
CONTROL[1]. The folded address bits and the syndrome classes are defined in
the specification, section Address map and code.

Configuration accesses against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration read is answered after every earlier response. Its value
contains the effects of every request taken before it (the words of every
earlier host read, earlier rejections and configuration writes) and of no
request taken after it. Fills, discarded DFI cycles and ignored grants are not
ordered against host requests. A configuration read includes every such event
at the ports up to the cycle in which the read was taken, and can include
later ones.

A configuration write takes effect before the next request taken by the port,
FLUSH_DELAY included.

Scheduler port
--------------

Write candidates
~~~~~~~~~~~~~~~~

Bank b offers a write candidate on ``sch_wr_*[b]``. A candidate with
``sch_wr_rmw[b]`` set asks for the read of a read-modify-write. One without it
asks for the write of a full burst. Every field of a candidate, ``urgent``
included, stays unchanged from the cycle ``sch_wr_valid[b]`` rises until the
candidate is granted. When ``sch_wr_valid[b]`` is low the address fields keep
the last candidate's values, also across a reset (after power-on and before
the first candidate of bank b they are undefined), and ``sch_wr_rmw[b]`` and
``sch_wr_urgent[b]`` are undefined.

A grant in cycle G (``sch_wgnt_valid`` with bank b) applies to the candidate on
the port in cycle G, also when a new candidate loads the port register at the
end of G. It is taken when ``sch_wr_valid[b]`` is high in G and
``sch_wgnt_rmw`` equals ``sch_wr_rmw[b]``. The grant pins load the port
register, so in cycle G+1 ``sch_wr_valid[b]`` either shows the next candidate
of bank b or is low. The block holds at most two candidates per bank, the one
on the port and one behind it.

========================  ===========  ===============================================================
Grant                     Taken        Result
========================  ===========  ===============================================================
write (rmw 0)             yes          the entry's burst on the DFI in G+7 and G+8
RMW read (rmw 1)          yes          DFI read data of this command is decoded and filled into the entry
write (rmw 0)             no           counted, and a poison burst on the DFI in G+7 and G+8
RMW read (rmw 1)          no           counted, and DFI read data of this command is discarded and counted
========================  ===========  ===============================================================

A poison burst has zero data and check bits equal to the address syndrome of
each word XOR the poison pattern, for the burst address on the bank's port
fields in cycle G (``{sch_wr_rank[b], b, sch_wr_row[b], sch_wr_col[b]}``).
The port fields carry the value that CONTROL[1] had when their candidate was
offered, and the address syndrome is omitted when that value is clear. A
poison burst is therefore encoded with the folding setting under which its
burst was written, also after a reset has set CONTROL[1] back to 1, and it
reads back uncorrectable once software restores that setting. The DRAM never
receives a valid-looking word that the block did not send. A grant that is
not taken leaves the candidate on the port.

The urgent flag is set when the candidate's partition has fewer than four free
entries or a read waits on the candidate. It is a hint, and the block relies
only on the rule below that every candidate is granted in the end.

Read requests and grants
~~~~~~~~~~~~~~~~~~~~~~~~

Reads are offered on ``sch_rd_*`` in the order in which the host port took
them. A read stays on the port unchanged until ``sch_rd_ready`` is high, and an
offered read is never withdrawn. After a read is taken, ``sch_rd_valid`` is low
for at least one cycle, so the port offers at most one read every two cycles.
While ``sch_rd_valid`` is low the address fields keep the last read's values,
also across a reset (after power-on and before the first read they are
undefined).

``sch_rgnt_valid`` issues the oldest read that the scheduler has taken and not
yet issued. A read taken in the same cycle counts before the grant, so a read
can be granted in the cycle it is taken. A read grant with no such read is
counted, and its DFI read data is discarded and counted.

Rules the block assumes
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler and the PHY must keep these rules. A testbench scheduler must
keep them outside the runs that break one on purpose.

* Commands are issued in grant order, and the DRAM executes them in that
  order. A write grant is the issue of that write, an RMW grant the issue of an
  RMW read and a read grant the issue of the oldest taken read.
* The address of a write or RMW read is the bank's port fields in the grant
  cycle. The address of a read is that of ``sch_rd_*`` when it was taken.
* ``sch_wgnt_rmw`` equals the candidate's ``sch_wr_rmw``.
* Write grants (``sch_wgnt_rmw`` = 0, taken or not) are at least two cycles
  apart, because each burst holds the DFI write port for two cycles.
* At most one read-type command per cycle (``sch_rgnt_valid``, or
  ``sch_wgnt_valid`` with ``sch_wgnt_rmw`` = 1). Any other mix is allowed,
  back-to-back grants to one bank included.
* At most 32 read-type commands, taken or not, are issued and still wait for
  the second DFI cycle of their data.
* Every candidate is granted, and every offered read is taken and granted,
  after a finite time.
* The PHY returns the data of every read-type command exactly once, in issue
  order. A burst is two cycles with both ``dfi_rddata_valid_w0`` and
  ``dfi_rddata_valid_w1`` high, words 0 and 1 first. The two cycles may be
  separated by idle cycles.
* The first DFI cycle of a read-type command granted in cycle G comes no
  earlier than cycle G+3. There is no upper limit.
* ``sch_idle`` is high only when the scheduler holds no taken command or
  candidate that it means to grant and the PHY has returned the data of every
  issued read-type command.

DFI
---

A taken write grant in cycle G drives ``dfi_wrdata_en_p0`` and
``dfi_wrdata_en_p1`` high in cycles G+7 (words 0 and 1) and G+8 (words 2 and
3), for every bank. Poison bursts follow the same timing. Both enables are low
in every other cycle, and the data lanes are then undefined. Data is never
masked, because every burst is written whole.

The check bits of word w of a burst with address A are::

    ecc = data_syndrome(data) ^ address_syndrome(w, A)   (fold enabled)
    ecc = data_syndrome(data)                            (fold disabled)

XORed with the poison pattern for a poisoned word, and with INJECT on word 0
of the burst that takes it. The functions are those of the code table.

On the read side, a cycle with only one of the two valid bits high is a PHY
fault. Its data is dropped and counted in COUNT_DISCARDED, and it is not a
cycle of any burst. A cycle with both valid bits high and no issued read-type
command waiting is discarded and counted. A discard record (from an RMW grant
that was not taken or a read grant with nothing to issue) takes the two cycles
of its burst, and both are counted.

A burst returned with its lanes or its two cycles swapped is decoded as it
arrives. It is reported on almost every burst address, but not on all
(specification, section Residual cases).

Crossing bus
------------

The crossing bus is two skid-buffer stages, each with a registered ready. A
transfer on ``link_in_*`` in cycle T appears on ``link_out_*`` in cycle T+2
when ``link_out_ready`` has not stopped it. Under any back-pressure the order
is kept and nothing is lost or repeated. The payload is not looked at.

``rst_n`` does not reach the stages, and ``link_in_ready`` depends only on
their own occupancy. A reset of ``markab`` therefore neither closes nor
empties the bus. Every transfer that the bus takes leaves once, in order,
whatever ``rst_n`` does, with the same latency of two cycles.

After power-on and after scan shift the stages hold unknown contents. The
fabric must then hold ``link_in_valid`` low and ``link_out_ready`` high for
at least four consecutive cycles, and ``link_out_valid``, ``link_out_data``
and ``link_in_ready`` have no meaning before the end of those cycles. The
power-on reset, which is at least 16 cycles long, is the usual place for
them.

Reset
-----

``rst_n`` is synchronous and is registered at its pin. Let E be the first
cycle in which it is low and R the first cycle in which it is high again.

* From cycle E+1 ``host_req_ready`` is low. From E+2 ``host_rsp_valid``,
  ``sch_wr_valid`` and ``sch_rd_valid`` are low as well.
* Reset drops every buffered write, queued read and pending response, the
  configuration, the counters and the error log. Requests taken in cycle E or
  earlier belong to the dropped traffic, and so does a read that the
  scheduler takes in E+1.
* ``host_req_ready`` rises in R+7 or in S+3, whichever is later, where S is
  the first cycle from R+1 on in which ``sch_idle`` is high.
* Until ``host_req_ready`` rises the block takes no host request and offers no
  write candidate or read. From cycle E+1 until then it loads nothing into the
  address fields of the write candidate ports (``sch_wr_rank``,
  ``sch_wr_row``, ``sch_wr_col``) or the read port (``sch_rd_rank``,
  ``sch_rd_bank``, ``sch_rd_row``, ``sch_rd_col``), so they keep the values
  shown before the reset. DFI read data and grants for work issued before the
  reset are discarded or ignored as in the sections above. This includes the
  second DFI cycle of a burst whose first cycle came before the reset. The
  data of a command issued after the reset starts with words 0 and 1, as
  usual.
* A write granted in cycle E-1 or earlier still drives its burst with its data
  in G+7 and G+8. A write grant in cycle E or E+1 drives a burst in G+7 and
  G+8 whose data is not specified. Its check bits are formed with the folding
  setting of before the reset, so a poisoned word in it still reads back
  uncorrectable. A write grant from E+2 until the first
  candidate after reset finds no candidate and drives a poison burst for the
  address fields held on the port, as above. So the DRAM content of a burst
  that had writes in the block at reset is its old content, the data of a
  drained entry or poison, and a testbench must write such a burst in full
  before checking it again. Because the port fields keep the candidate shown
  before the reset, a grant that the scheduler meant for a candidate from
  before the reset poisons only a burst that was offered before the reset.
* Counting and logging of events before ``host_req_ready`` first rises after
  reset are free. From then on every event is counted and logged.
* The crossing bus is not affected (section Crossing bus).

``rst_n`` may be low for a single cycle. At power-on it must be low for at
least 16 cycles with every input defined and ``sch_wgnt_valid`` low, so that
the pipelines that reset does not clear (grant capture, drain and DFI write
registers) hold defined values. The crossing bus has a power-on rule of its
own (section Crossing bus).

Where requests meet
-------------------

Every case below follows from the host ordering rule and the scheduler rules.
The outcome at the host is given first, then what is seen at the scheduler and
the DFI. Where an order is free, a testbench must accept each of the outcomes
listed.

Write after read of one burst
   A write taken after a read of its burst is not seen by that read. The write
   allocates a new entry and is not offered until the read is issued, so on the
   scheduler port the read grant comes before the write's grant.

Read after write of one burst
   A read taken after a write of its burst returns the write's bytes. The read is
   not offered on ``sch_rd_*`` until the write's entry (and every older entry of
   the burst) has had its write grant. The read is served from the DRAM, never
   from the write buffer.

Write, read, write of one burst
   The read returns the first write's bytes and not the second's. The second
   write never merges into the first write's entry. After both drains the DRAM
   holds the first write overlaid by the second.

Merges
   Write beats to one burst with no read of the burst between them merge into
   one entry as long as the entry has not been offered. A later beat's enabled
   bytes replace the earlier ones. Once the entry is offered, for writing or for
   an RMW read, a new beat of the burst allocates a new entry, which is offered
   only after the older entry's write grant. Both halves of a burst, fully
   enabled, make a full entry when both reach it before it is offered, and a
   full entry is offered as a write (rmw 0). How many entries a stream uses is
   not specified.

Read-modify-write
   An entry that is partial when it becomes eligible is offered with rmw 1. After
   the RMW grant the burst is read from the DRAM, corrected always, and merged
   under the host bytes. The entry is then offered again with rmw 0. It takes no
   host beat from its first offer until it is written. Two partial entries of
   one burst are never both between their RMW read and their write, because the
   younger is offered only after the older entry's write grant.

Fill words with errors
   A fill word that is single-bit is corrected, counted and logged. A fill word
   that is uncorrectable or an address fault is counted and logged. When any
   word of the fill is uncorrectable or an address fault, all four words count
   as bad. A read from a wrong address can leave a zero syndrome in some words,
   and a difference of several address bits mostly gives uncorrectable words
   rather than address faults. A stored word is poisoned when it counts as bad
   and at least one of its bytes comes from the fill. A poisoned word reads
   back with the poison pattern as syndrome (class uncorrectable, status 10)
   and its data returned as stored. A
   poisoned word that has taken one of the bit flips listed in the
   specification (Residual cases) is the exception, because a read corrects it
   wrongly and a fill writes it back as a valid word. A word that the host
   wrote in full is never poisoned, whatever its fill word was.

Fill against host write
   A fill and a host write beat can need SRAM port A of one partition in the
   same cycle. The fill goes first and the host write waits in the partition's
   request queue. Only timing changes, because the host write is never to the
   entry that waits for the fill.

Grant against candidate change
   A candidate never changes while it is on the port, so a grant always applies
   to what the scheduler saw. A grant in the cycle after a grant to the same
   bank applies to the next candidate, which is on the port in that cycle, or
   finds valid low and is not taken. Grants with the wrong rmw flag are not
   taken (table above).

Write grant with nothing to grant
   Counted in COUNT_IGNORED_GRANT, and a poison burst is driven in G+7 and G+8
   for the bank's port fields. The candidate on the port, if any, stays.

Read grant with nothing to grant
   Counted in COUNT_IGNORED_GRANT. The data that the PHY returns for it is
   discarded and its two cycles are counted in COUNT_DISCARDED. No host read
   moves.

Rejected requests
   A rejected write changes no data. A rejected read answers in its place in
   response order with two beats of zero data, status 11 and its tag. Both are
   counted and logged. Neither reaches the scheduler.

Configuration read against pending responses
   Answered after every earlier response, with a value as given in
   Configuration accesses against traffic. No later request takes effect before
   its beat has been taken.

Configuration write against a write beat
   A CONTROL[1] write taken before the first write beat after reset takes
   effect. One taken after any write beat, rejected or with zero enables
   included, is ignored.

Reset in mid-traffic
   As given in Reset. No response is sent for a request taken before the reset,
   no pre-reset read is checked against a post-reset address, and the DRAM
   receives only data bursts or poison bursts.

Write buffer partition ports
----------------------------

The partition ``write_buffer`` is placed four times (``u_write_buffer_0`` to
``u_write_buffer_3``). Partition p serves the banks with bank[1:0] = p, so the
two banks p and p+4. Every pin is on the edge that faces the spine, in the
groups of the table from north to south, with ``clk`` at the middle. Every
input ends at a register next to its pin and every output starts at one. Every
port has an input or output delay of 3.75 ns maximum and 0 minimum against the
mean clock arrival, in all four placements, and 40% of the period in ``shift``.

Burst addresses are 25 bits, ``{rank, bank[2:0], row[14:0], column[5:0]}``.
Entry numbers are ``ENTRY_BITS`` (6) wide and the read sequence count
``READ_RING_BITS`` (6) wide.

==================  =====  ===  ======  ==========================================================
Name                Width  Dir  Group   Meaning
==================  =====  ===  ======  ==========================================================
drain_valid         1      out  drain   drain half valid
drain_data          128    out  drain   word 2h in [63:0], word 2h+1 in [127:64]
drain_ecc           16     out  drain   check bits, word 2h in [7:0], word 2h+1 in [15:8]
fill_valid          1      in   fill    fill half for this partition
fill_half           1      in   fill    half 0 or 1
fill_entry          6      in   fill    entry that takes the fill
fill_data           128    in   fill    corrected read data of the half
fill_bad            2      in   fill    word 2h (bit 0) or 2h+1 (bit 1) counts as bad
cand_valid          1      out  cand    one-cycle pulse, a new candidate
cand_rmw            1      out  cand    the candidate needs an RMW read
cand_urgent         1      out  cand    urgent hint
cand_entry          6      out  cand    entry of the candidate
cand_burst          25     out  cand    burst address, bank included
gnt_valid           1      in   cand    a taken grant for this partition
gnt_rmw             1      in   cand    RMW read (1) or write (0)
gnt_entry           6      in   cand    entry granted
gnt_burst           25     in   cand    burst address granted
rd_clear_count      6      out  lookup  reads looked up and no longer blocked, in order, modulo 64
rd_issue            1      in   lookup  one-cycle pulse, the oldest unissued read of this partition is issued
req_valid           1      in   write   request (write beat or read lookup)
req_read            1      in   write   1 for a read lookup
req_burst           25     in   write   burst address
req_half            1      in   write   half of a write beat
req_wdata           128    in   write   write beat
req_be              16     in   write   byte enables, never zero on a write beat
req_credit          1      out  write   one-cycle pulse, a request left the request queue
cfg_fold_enable     1      in   config  CONTROL[1]
cfg_flush_delay     8      in   config  FLUSH_DELAY
rst_n               1      in   config  reset from the top's second reset register
reset_done          1      out  config  the partition's reset register, one register later
scan_en             1      in   scan    scan shift enable
scan_in             6      in   scan    chain inputs
scan_out            6      out  scan    chain outputs
==================  =====  ===  ======  ==========================================================

Timing across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row counts from the cycle of its first event (A, G, I, D or C), at the
top-level port or at the partition pins.

===================  =====================================  ============================================================
Event                Top-level port                         Partition pins
===================  =====================================  ============================================================
request              taken on ``host_req_*`` in A           ``req_*`` in A+2 at the earliest, only with a credit
write grant taken    ``sch_wgnt_*`` in G                    ``gnt_*`` in G+1, ``drain_*`` half 0 in G+5, half 1 in G+6
RMW grant taken      ``sch_wgnt_*`` in G                    ``gnt_*`` with ``gnt_rmw`` in G+1, no drain
read grant           ``sch_rgnt_valid`` in I                ``rd_issue`` in I+2 at the read's partition
fill                 second DFI cycle of the data in D      ``fill_*`` half 0 in D+3, half 1 in D+4
candidate            ``sch_wr_*`` in C+2 at the earliest    ``cand_*`` in C
cleared read         ``sch_rd_*`` in C+2 at the earliest    ``rd_clear_count`` passes the read in C
===================  =====================================  ============================================================

The drain's cycles inside the partition and the top are in the specification,
section Latency. A grant that the top does not take is not forwarded. The rest
of the relation is given by these rules:

* The top holds ``REQUEST_QUEUE_DEPTH`` (4) credits per partition after reset,
  spends one per request and gets one back for each ``req_credit`` pulse. The
  partition pulses ``req_credit`` once for each request it takes from its queue,
  at most once per cycle. Requests reach a partition in the order in which the
  host port took them, reads (``req_read`` = 1) and write beats alike. Write
  beats with zero byte enables are not forwarded.
* The top holds half 0 of a fill until half 1 has been decoded and then sends
  both halves in consecutive cycles. ``fill_bad`` is set on all four words of a
  fill in which any word is uncorrectable or an address fault. The partition
  takes a fill half in every cycle that it arrives and never stalls it.
* ``cand_valid`` pulses once per candidate, at most once per cycle, and one
  bank can have candidates in consecutive cycles. The partition keeps at most
  two candidates per bank offered and not granted. A ``gnt_valid`` for a bank
  on the pins in cycle t frees one of them, and the bank's next candidate can
  be on ``cand_*`` in t+4. The top keeps every candidate it receives in its
  bank's two slots.
* ``gnt_*`` carries the entry and the burst address, and the drain takes both
  from the grant. The grant input register and the drain pipeline are not
  reset, so a drain granted before or during a reset completes.
* The top tags each read with the partition's read sequence count at intake,
  modulo 64. Read s is cleared when ``(rd_clear_count - s) mod 64`` lies in 1
  to 32. The count only moves forward, by at most one per cycle. The top
  offers a read on ``sch_rd_*`` only when it is cleared, and has at most 32
  reads of one partition between intake and issue.
* ``cfg_fold_enable`` changes only before the first write beat after reset.
  The drain encodes with the partition's registered copy, which gives it the
  value on the pins in the cycle in which the grant is on ``gnt_*``.
  ``cfg_flush_delay`` takes effect in the cycle in which the partition samples
  it.
* ``reset_done`` follows the partition's own reset register through exactly
  one register. A partition's outputs can show pre-reset values until three
  cycles after ``rst_n`` falls at the top port. The top therefore ignores
  ``req_credit`` and ``cand_valid`` until all four ``reset_done`` are high
  again, and trusts ``reset_done`` only from the fourth cycle after its own
  reset register releases.
