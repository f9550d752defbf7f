Protocol models
===============

The ordering and replay rules of Garmisch-WBM are checked with two small
Murphi models before the RTL of the tracker, the memory-op arbiter, the RMW
engine and the bank pipeline is relied on. The message model
(``protocol/messages.m``) follows every eviction, bank operation, queue
entry, read request, read response and write through the top. The bank
pipeline model (``protocol/bank_pipeline.m``) follows one merge bank cycle
by cycle, with its tables. Both are explored exhaustively by Rumur at the
smallest size at which requests collide.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. ``make model``
generates each verifier, compiles it with ``-O2 -mcx16``, runs it with four
threads and a limit of 300 s, and writes the sources, logs and
counterexample traces to ``build/protocol/``. It fails if Rumur is missing,
if a verifier cannot be built, if a run reaches the limit, if the design
configuration reports an error or explores no states, and if a broken
configuration does not fail with its expected error. Broken configurations
run with one thread, so that their traces are the shortest ones.
``MODEL_ONLY=NAME`` runs one configuration. The target is not part of CI.

Each broken configuration is the model file with one constant changed by
``sed``. The design is the file as it stands, with every bug switch at 0
and every rule switch at its specified value.

Results
~~~~~~~

The figures are from ``make model`` on this checkout
(``build/protocol/make-model.log``).

================================== ===================================== ============== =====
Configuration                      Result                                States         Time
================================== ===================================== ============== =====
messages                           no error                              2,234,178      45 s
messages-crossbar-any-age          no error                              3,717,820      84 s
messages-no-ingress-hold           no error                              2,234,178      47 s
messages-release-at-grant          no error                              2,120,162      42 s
messages-second-check              ownership invariant fails             trace 11 steps
messages-read-early                read ahead of an older write          trace 14 steps
messages-no-epoch                  read request for a completed slot     trace 17 steps
messages-no-order-rule             data invariant fails                  trace 7 steps
messages-merged-write-words        data invariant fails                  trace 11 steps
messages-hold-any-age              no deadlock property fails            trace 11 steps
messages-bypass-no-compare         read ahead of an older write          trace 14 steps
messages-bypass-past-recent        read ahead of an older write          trace 19 steps
bank_pipeline                      no error                              3,530,734      127 s
bank-no-interlock                  stale tag read                        trace 7 steps
bank-credit-at-issue               write carries another eviction's data trace 10 steps
bank-no-operation-stall            operation buffer overflow             trace 24 steps
bank-allocate-covered-words        check row does not match data row     trace 10 steps
bank-allocate-covered-words-poison poisoned word with resident bytes     trace 18 steps
bank-check-row-from-datapath       check row does not match data row     trace 18 steps
================================== ===================================== ============== =====

A trace counts the start state and each rule that fires after it. In the
bank model a rule is one clock cycle. The whole target took about 13 min.
The liveness trace of ``messages-hold-any-age`` is not a shortest one, so
its length moves when the model gains state.

Message model
-------------

The model has two mesh channels, each with a one-entry ingress register,
one merge bank with a two-entry request queue and a single way in a single
set, two lines that both map to that set, two tracker entries, two RMW
slots, a write encoder stage of one entry between the arbiter and the
outbound queue, an outbound queue of two entries, a bypass of one read
beside it with a record of the last queue write, the read register in
front of ``mcr_`` and the memory controller. At most three evictions are
accepted, and at most one core reset occurs. Because the two lines share
one way, an allocation of either line evicts the other as a victim, and a
flush can write back the resident line at any time.

A line has two words of two byte groups each. Word 0 of an eviction covers
none, either half or both halves, and word 1 covers none or both, which
gives seven masks. Data is abstract. Every eviction is stamped with its
acceptance number, and each byte group holds the stamp of the eviction that
last wrote it (0 for the starting data). The stamp is also the age that the
crossbar and the ingress hold compare.

The components follow the specification:

* An eviction is held at its ingress while its line has a tracker entry, or
  while the other channel holds an older eviction to its line. The
  crossbar moves the older of two evictions to one bank first, unless the
  older one is held.
* The bank takes its requests in order. A hit merges, a full-mask miss
  becomes a write operation, and a partial miss allocates and emits the
  resident line as its victim.
* The arbiter grants a bank's operation only while its line has no tracker
  entry, a tracker entry is free, the encoder stage is free and, for an
  operation with a partly covered word, an RMW slot is free. The grant
  allocates the entry.
* A plain write releases its entry when it is written into the queue. An
  RMW read request joins the tail entry if that entry holds a write and no
  read, and otherwise starts an entry. A write always starts an entry.
* An RMW read request passes the queue into the bypass when the bypass is
  free, every queue write not yet accepted is among the recent ones that
  the queue records (one in the model), and none of those is to its line.
  From the bypass it moves to the read register.
* The head's write goes to ``mcw_``. A read request in the queue moves to
  the read register only after the head's write has been accepted, and is
  offered on ``mcr_`` from there.
* The controller takes the data of a read when it accepts the read, which
  is the stated order of completion for one line, and returns responses in
  any order. A response with an old epoch is dropped.
* A merged write is accepted ahead of the queue head's write whenever one
  is ready, and releases its entry and its slot.
* A core reset clears every block state, advances the epoch and leaves the
  outstanding reads in the controller.

Checks
~~~~~~

============================ =================================================================
Property                     Check
============================ =================================================================
Data                         Whenever the block is empty, every byte group of every line, taken
                             from the resident line where its mask covers it and from memory
                             otherwise, holds the stamp of the last eviction to that line and
                             byte group accepted since the last reset.
Data, monotonic memory       No write replaces a byte group in memory with an older stamp.
Order, reads                 When the controller accepts a read, no write to its line that is
                             older than the read is still inside the block.
Order, writes                When the controller accepts a write, no older write to its line is
                             still inside the block.
Ownership                    At most one tracker entry per line. Every busy slot has its own
                             RMW entry, and every RMW entry has a busy slot.
Unexpected messages          A tracker release without its entry, a read request for a slot that
                             is not waiting, a second response for one slot, a response in the
                             current epoch for an idle slot and a second outstanding read for
                             one slot and epoch are errors.
Deadlock                     From every state in which traffic has stopped, a state with the
                             whole block empty can be reached (Rumur liveness).
============================ =================================================================

Older and younger compare the version of an operation, which is the stamp of
the last eviction merged into it. A line's operations carry increasing
versions because its bank merges in order.

Evictions lost in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset discards every eviction whose write the controller has not yet
accepted, in whole or in part: a line can keep an older eviction and lose a
younger one. The data check therefore starts again at each reset from the
memory contents at that moment, which hold every write accepted before the
reset and nothing else. The monotonic memory check runs across resets, so a
write that reaches memory out of order is found even where a reset later
hides it.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Four banks and their hash. With one bank, every same-line pair of
  evictions also meets at one bank, and the arbiter never chooses between
  banks.
* More than one way, and sets.
* The queue's two SRAM sets and their staging registers. The queue is one
  FIFO.
* Held valid on ``mcw_``. The merged write's priority is applied when the
  controller accepts, so a queue write that is already offered is never
  overtaken by a merged write that becomes ready later. The two are always
  for different lines.
* A four-eviction run. With four evictions the model had not finished
  after 300 s and 44 million states, so three is the size that runs.
* Epoch wrap. The epoch counts up to one reset and does not wrap, so the
  8,000-cycle bound on read latency is not checked.
* Counters, AXI4-Lite, the AXI4-Lite reset and the flush register. A flush
  is a bank write-back that can happen at any time.
* Zero masks and masks in which word 1 is partly covered.

Decisions
~~~~~~~~~

The following points are not settled by the specification, and the model
fixes them as listed. The RTL should follow the same choice, or the model
must change with it.

* A read request can ride only in an entry whose write was enqueued before
  it. A write is never packed beside an older read.
* The read request leaves its entry only after the entry's write has been
  accepted, and the head entry is freed once both parts have left.
* The RTL packs a read request with the next plain write, which is younger
  than the read, and not with the previous one. Its read in the queue still
  waits for that write, which is later than the model requires. A read
  that passes the queue rides with a write in the RTL and needs none in the
  model, which covers both cases.
* A plain write holds its entry from the grant until it is written into
  the queue, across one encoder stage.
* The ingress holds are evaluated in every cycle, not once at lookup.

Bank pipeline model
-------------------

The model has one set of two ways and three lines mapped to it, so that a
third line needs a victim. A line has two words of two byte groups each,
with the masks of the message model. The tables are the tag array, the
valid bits and the replacement pointer (in flops), the line array (one
macro for each word), the check row and the mask row. Check bytes are
abstract: a word's check is its data, so a check byte matches when it
equals its word. The arrays start with contents whose check bytes do not
match, as after power-up. The request queue has two entries and is a ring.
The operation buffer has two entries, and the top can take one operation
every three cycles.

Each rule is one cycle, with the top's choice of a new request and of
whether to take the head of the operation buffer. The schedule is:

===== ===========================================================================
Cycle Stage
===== ===========================================================================
3     request queue, set interlock, tag read issued (line and mask of the request
      read from the queue entry)
4     tag arrays registered
5     tag check against the valid bits and the pointer, line read of the partly
      covered words (or of the whole victim), check row and mask row read
6     arrays registered
7     correct: a word whose check byte does not match is flagged uncorrectable
8     merge, with the eviction's bytes read from its request queue entry, and the
      victim or full-mask write put into the operation buffer
9     encode: new check bytes for written words, the check bytes of other words
      as read, and the poison pattern for a flagged word
10    line, check row, mask row and (on allocation) tag written, valid bit and
      pointer updated
===== ===========================================================================

An eviction is issued at most every two cycles. The set interlock holds an
eviction while another eviction to its set is in cycles 3 to 10. An
architectural model of the set is updated in order as each eviction
retires.

Checks
~~~~~~

============================ =================================================================
Property                     Check
============================ =================================================================
No stale read                At cycle 5 the tags, valid bits, pointer, mask row and line data
                             read equal the architectural state with every older eviction
                             applied.
Decisions                    Hit or miss, way and victim at cycle 10 equal the architectural
                             model's.
Victims and writes           A victim carries the line, mask and latest merged data of the
                             architectural victim. A full-mask write carries its own eviction's
                             data. No operation word is poisoned.
Check row                    For every word of every valid way, the check row matches the data
                             row.
Ports                        No single-ported array is accessed twice in one cycle.
Operation buffer             No operation is put into a full buffer.
Deadlock                     From every state, a state with the queue, the pipeline and the
                             buffer empty can be reached.
============================ =================================================================

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one set. With one set the interlock serializes every
  eviction, so overlap in the pipeline occurs only in the configuration
  without the interlock. Port conflicts between evictions to different
  sets are therefore not explored (see the issue parity below).
* Reset, the flush walk and error injection. Correction is reduced to
  clean or uncorrectable.
* The latency of the credit loop. A credit returned in one cycle can carry
  a request that is written into the queue at the end of the next cycle.

Decisions
~~~~~~~~~

* The tag write, the valid bit and the pointer update all happen at cycle
  10, with the last array write. The plan does not say when they are
  written.
* A partial miss reads the whole victim at cycle 5 and puts it into the
  operation buffer at cycle 8. A full-mask miss puts its write there at
  cycle 8, after its data is read from the request queue.

Findings
--------

Each finding is a rule that the specification must state. The sequence
under each is the model's counterexample, and it is also the testbench case.
Mask codes are those of the models: word 0 low half (1), word 0 high half
(2), word 1 whole (4), and their sums, so 7 is a full mask.

Request queue entries are held until the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan keeps an eviction's data in the request queue and reads it at the
merge stage, while the partition interface returns ``req_credit`` when the
eviction leaves the queue for the pipeline. Together they let a new request
overwrite the entry between cycles 3 and 8. The bank must free an entry and
pulse ``req_credit`` only after the merge stage has read it. Between cycles
3 and 8 up to three evictions are in flight, so ``REQ_QUEUE_DEPTH`` of six
leaves three entries for waiting evictions. The partition interface must
be changed to say so.

Sequence (``bank-credit-at-issue``): E1 to line 0 with mask 7 is written
into the queue and issued in the next cycle, which frees its entry. Three
cycles after the issue E2 (line 0, mask 1) arrives, and one cycle later E3
(line 0, mask 1) is written into E1's entry. At cycle 8 E1's merge reads
E3's data, and the full-mask write leaves with E3's stamp. Testbench: fill
one bank's request queue with six evictions, then send a seventh within
four cycles of the first credit and compare the first eviction's write
with the reference.

The pipeline stalls on a full operation buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan states no stall for the operation buffer, but the bank can emit an
operation every two cycles while the top takes at most one every three, and
the top holds grants while the tracker or the queue is busy. The bank must
issue an eviction at cycle 3 only while the buffer has a free entry for it
and for every older eviction that can still emit one (cycles 3 to 8). The
partition interface must state the buffer's depth.

Sequence (``bank-no-operation-stall``): three full-mask evictions (mask 7)
to line 0, eight cycles apart, with no grant. The third write finds the
two-entry buffer full. Testbench: hold ``mcw_ready`` low until the
tracker and queue stop the arbiter, send full-mask misses to one bank, and
check that every write leaves in order with its data.

Allocation writes every word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial miss that writes only the words that its eviction covers leaves
the other words of the way as they were. After power-up their check bytes
do not match. A later hit that partly covers such a word reads it, flags it
uncorrectable and writes it back poisoned, although no error occurred. A
partial miss must write every data word of the way, with the uncovered
bytes zero and their check bytes encoded.

Sequence (``bank-allocate-covered-words``): after power-up, E1 to line 0
with mask 1 allocates a way, and word 1 keeps a check byte that does not
match. With the check on words with resident bytes only
(``bank-allocate-covered-words-poison``): E1 to line 0 with mask 4
allocates, and E2 to line 0 with mask 1, eight cycles later, hits, reads
word 0, flags it and writes it with the poison pattern. Testbench: start
the SRAM models with random contents, send a partial miss followed by a hit
that partly covers a word the first did not touch, and check that
``ECC_UNCORRECTABLE`` stays 0 and the written-back word is good.

Set interlock
~~~~~~~~~~~~~

The interlock is needed as stated. Sequence (``bank-no-interlock``): E1 and
E2, both to line 0 with mask 1, issued two cycles apart. E2's tag read
comes before E1's tag write, so E2 misses and would allocate a second way
for line 0. Testbench: back-to-back evictions to one line and to one set,
two cycles apart.

Check row and mask row on every eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Design review item D3 is confirmed. Sequence
(``bank-check-row-from-datapath``): E1 to line 0 with mask 1 allocates, and
E2 to line 0 with mask 4 hits eight cycles later without reading any data
word. When the check byte of word 0 is taken from the datapath instead of
the check row as read, it no longer matches word 0.

Issue parity
~~~~~~~~~~~~

This finding comes from reasoning, not from a model run, because the bank
model has one set. "At most one eviction every two cycles" does not keep
the single-ported arrays free if two evictions to different sets can be
issued an odd number of cycles apart. At a spacing of five cycles, the
younger eviction's line and check row read at cycle 5 meets the older one's
write at cycle 10. At a spacing of seven, its tag read at cycle 3 meets the
older one's tag write. The bank must issue only in cycles of one parity (a
free-running phase bit), or stall an issue that would meet a write. The
testbench case is an eviction to set 0, then one to set 1 five cycles
later, and one seven cycles later, each checked against the reference.

Ordering at the ingress and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Either of the two D1 mechanisms alone keeps the order of same-line
evictions on the two channels: the crossbar's age order
(``messages-crossbar-any-age`` passes without it) and the ingress hold
behind an older eviction on the other channel (``messages-no-ingress-hold``
passes without it, with the same state graph). Without both, the order is
lost. Sequence (``messages-no-order-rule``): E1 on channel 0 and E2 on
channel 1, both to line 0 with mask 1. E2 reaches the bank first, and the
line keeps E1's byte. The specification keeps both rules. The ingress hold
must compare ages. When it holds on any eviction to its line on the other
channel, the two channels hold each other. Sequence
(``messages-hold-any-age``): E1 on channel 0 to line 0 with mask 4 goes to
the bank, then E2 on channel 0 and E3 on channel 1, both to line 1, are
accepted, and neither can move. Testbench: same-line evictions on both
channels in one cycle and one cycle apart, with the bank queue full, as in
D1.

Release of a plain write
~~~~~~~~~~~~~~~~~~~~~~~~

``messages-release-at-grant`` releases a plain write's entry at the grant
instead of at the queue write, and passes. Because the path from the
arbiter to the queue is in order, the later release point is not needed for
order at this level. The RTL releases a plain write in the cycle after its
grant, which is the cycle before its queue write (plan, section Operation
take), so it lies between the two points that the model checks. This
variant cannot be killed by a test while the path stays in order.

Second tracker check
~~~~~~~~~~~~~~~~~~~~

Confirmed. Sequence (``messages-second-check``): E1 on channel 0 (line 0,
mask 1) and E2 on channel 1 (line 0, mask 7) both enter the bank. E1
allocates, a flush writes the line back as an RMW and it is granted. E2 is
a full-mask miss, and without the check its write is granted while the RMW
is still outstanding. Testbench: a partial eviction, a flush and a
full-mask eviction to the same line accepted before the flush's operation
is granted, with ``mcd_`` responses delayed.

Read request after its entry's write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Confirmed. Sequence (``messages-read-early``): E1 (line 0, mask 7) becomes a
plain write, E2 (line 0, mask 1) allocates, a flush makes an RMW of line 0,
and its read request rides in the entry of E1's write. When the read leaves
before that write is accepted, the controller sees the read first.
Testbench: the same sequence with ``mcw_ready`` held low, checking that
``mcr_valid`` rises only in a cycle after the write's acceptance.

Read bypass
~~~~~~~~~~~

A read request may leave ahead of older queue writes to other lines, so
long as every older write to its own line has been accepted. The queue
records the lines of its last writes and counts the writes not yet
accepted, and a read passes only while that count is within the record
and no recorded line is its own. Both parts of the rule are needed.
Sequence (``messages-bypass-no-compare``): E1 (line 0, mask 7) becomes a
plain write, E2 (line 0, mask 1) allocates and is flushed as an RMW, and
its read passes the queue while E1's write is still queued. Sequence
(``messages-bypass-past-recent``): E1 (line 0, mask 3) allocates, E2
(line 1, mask 3) evicts it and E3 (line 0, mask 1) evicts E2, so both
victims wait in the queue as plain writes. A flush then writes E3's line
back as an RMW. The record holds only line 1, and without the count the
read passes ahead of E1's write. Testbench: a plain
write and an RMW to one line with ``mcw_ready`` held low, and the same with
more plain writes to other lines queued between them than the record
holds.

Epoch on read responses
~~~~~~~~~~~~~~~~~~~~~~~

Confirmed. Sequence (``messages-no-epoch``): E1 (line 0, mask 1) is flushed
as an RMW in slot 0 and its read is accepted. A core reset follows. E2
(line 0, mask 1) is flushed as an RMW that takes slot 0 again. The old
response arrives, and without the epoch check it completes the new RMW
before its read has been issued. Testbench: D7's case of reads
outstanding at a core reset, with the first RMW after the reset given the
same slot.

Merged write enables
~~~~~~~~~~~~~~~~~~~~

The data check fails when the merged write enables only the words that were
read back. Sequence (``messages-merged-write-words``): E1 (line 0, mask 5)
is flushed as an RMW, and its merged write leaves word 1 out. Testbench: an
RMW of a line with one full and one partly covered word.

Gaps in the interface documents
-------------------------------

* An eviction with an all-zero mask is accepted and has no effect on
  memory, but the bank's table does not say whether it allocates a way as a
  partial miss, which would evict a victim and leave a line with an empty
  mask whose write-back enables no word. The models use no zero mask.
* The partition interface gives no depth for the operation buffer and no
  stall for it (see above).
* The request credit rule contradicts the merge stage's read of the queue
  (see above).
* Neither document says when the tag, the valid bits and the replacement
  pointer are written, nor how the flush walk shares the bank pipeline with
  evictions.
