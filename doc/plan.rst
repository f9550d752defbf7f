Design plan
===========
Garmisch-WBM merges partial-line evictions from the mesh before they reach
DDR5, and one instance serves one memory channel. An eviction that hits a
resident line is merged into it, a full-mask miss goes to memory as a plain
write, and a partial miss allocates a line. A line leaves the block as a
plain write, or as an ECC read-modify-write (RMW) when some of its 64-bit
words are only partly covered. What you can see at the ports and registers
is specified in the `interface specification <interface.html>`__, and
the merge bank's pins and handshakes in the `merge bank partition
interface <partition.html>`__.

The design has two levels. The top, ``garmisch_wbm``, holds the ingress,
the ordering tracker, the crossbar, the memory-operation arbiter, the RMW
engine, the outbound queue, the AXI4-Lite register block and the clock,
reset and test logic. The merge bank, ``merge_bank``, is a hardened
partition placed four times as ``u_bank0`` to ``u_bank3``. Each level signs
off under its own name against ``signoff/garmisch_wbm.limits.toml`` and
``signoff/merge_bank.limits.toml``, whose limits are the specification's.

The merge width ``MERGE_WORDS`` (64-bit words per beat) sets the size of
the datapath. It is 8 in this design, so a whole line moves in one beat. It
may be set from 4 to 8, and at 4 a line takes two beats and the throughput
halves.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Clock (SDC name)
     - Source
     - Period
     - Use
   * - ``core_clk``
     - port ``clk`` at the south-west corner
     - 909 ps
     - every core register in func and capture
   * - ``axi_clk``
     - divide-by-two register on ``core_clk``, generated clock
     - 1818 ps
     - AXI4-Lite slave and register block
   * - ``axi_clk_out``
     - output port, generated from ``axi_clk``
     - 1818 ps
     - forwarded to the AXI4-Lite master
   * - ``scan_clk``
     - port ``scan_clk`` at the south-west corner
     - 10 ns
     - asynchronous to ``core_clk``
   * - ``shift_top``
     - stagger delay line, tap 0
     - 10 ns
     - top group in shift
   * - ``shift_bank0`` to ``shift_bank3``
     - stagger delay line, taps 1 to 4
     - 10 ns
     - bank groups in shift

Every ``axi_clk`` edge falls on a ``core_clk`` edge, so paths between the
two are synchronous. They are timed as one clock family in func and
capture, with no exception between them.

Each mode has its own SDC, which sets ``test_mode`` and ``scan_en`` by case
analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at every register
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``axi_clk``
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` and ``axi_clk``, as the pulses that the capture clock
       controller passes
   * - ``shift``
     - 1
     - 1
     - the register's group clock, ``shift_top`` or ``shift_bankN``

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI4-Lite domain.
Each enters as an asynchronous input and passes a reset synchronizer in its
own domain, so that both its assertion and its release take effect on a
clock edge. The core synchronizer sits at the south-west corner and the
AXI4-Lite one beside the register block. Scan flops have no asynchronous
reset, so every register resets synchronously, and a ready output, being a
register, is low from the edge at which its reset takes effect. Minimum
lengths and the effect of each reset are given in the interface
specification (section Resets). Inside a bank, reset is registered once
more at the pin, as the `merge bank partition interface
<partition.html>`__ describes.

The divider that makes ``axi_clk`` is never stopped by a reset, so that
neither domain loses its clock while the other is held. It needs no reset,
so the AXI4-Lite domain has its clock during a power-on reset and is reset
by it. The reset control takes the two
resets as a power-on reset only once both synchronized resets have been low
together for 15 cycles, which a 14-bit shift register and the current cycle
detect. Each synchronizer can move an end of the overlap by up to a cycle,
and a window of D cycles holds floor(D) or ceil(D) sampling edges, which
gives the band in the interface specification (section Resets). An overlap
that is not taken acts as the two resets alone. Each change of the
detection sets the divider low at the next edge, except in test mode. The
end of a power-on reset thus sets the divider to a known phase, which
places every ``axi_clk`` edge at a fixed count of ``clk`` cycles from the
release, and an overlap that is not taken leaves the phase as it was. At
power-up the divider, its phase register, the detection and the
synchronized test mode start at any value: the divider takes the inverse of
the phase register at each edge, and a test mode of 1 closes the AXI4-Lite
clock gate. The `integration notes <integration.html>`__ (section
Clocks at the boundary) give the edges of ``axi_clk_out`` that follow.

Top units and data flow
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ingress (two)
     - three payload slots on each of ``ev0_`` and ``ev1_``, with the bank
       hash, the tracker lookup and the hold of a younger eviction behind
       the other channel's older one to the same line registered per slot
   * - ordering tracker
     - 16 entries of one line address each, with lookup ports for both
       ingress units and for the arbiter
   * - crossbar
     - two channels to four banks, without storage of its own, with the
       older eviction first and channel 0 first within one cycle
   * - request stage
     - valid, address, mask and data of each bank's request, registered
       after the crossbar's select and driving the bank's ``req_`` pins
   * - request credits
     - six credits per bank, spent at the grant and returned by
       ``req_credit``
   * - memory-operation arbiter
     - takes one operation per cycle from the four banks' ``mop_`` ports,
       at most one per bank every two cycles, and loads its payload in the
       cycle after the take
   * - write encoder
     - SEC-DED (72,64) on every written word, with the computed check
       byte XOR ``8'hFE`` for a word flagged uncorrectable
   * - RMW engine
     - 16 slots, one per tracker entry, each holding a whole line until
       its readback, which it corrects, merges, re-encodes and writes once
       on ``mcw_``
   * - outbound queue
     - 128 entries in six ``fakeram7_64x256``, even entries in set A and
       odd entries in set B, with a staging register per set, and a port
       stage with a skid register on each of ``mcw_`` and ``mcr_``
   * - register block
     - AXI4-Lite slave on ``axi_clk``: identity, control, flush, status and
       counters
   * - clock, reset and test
     - divider and ``axi_clk_out``, capture clock controller and its clock
       root, stagger delay
       line, group clock muxes, reset synchronizers, scan port registers
       and lockup latches

The bank is an XOR fold of the 40-bit line address into two bits, so
consecutive lines spread across the four banks. A line always maps to one
bank, and a bank handles its evictions strictly in order.

A line has a memory operation outstanding from the cycle its bank offers it
on ``mop_``. A plain write stays outstanding until the cycle before it is
written into the outbound queue (see Operation take), and an RMW until its
merged write has been accepted on ``mcw_``. The tracker holds one entry for
each outstanding operation, and the RMW slot of an operation is the slot
with its entry's number. An eviction whose line matches an entry is held at
its ingress until the entry is released. An operation that reaches the
arbiter while its line already has an entry waits there while the other
banks go on. This second lookup covers the eviction that passed the ingress
before its line's older operation was offered.

Plain writes leave through the outbound queue in order, and the head's
write goes to ``mcw_``. An RMW read request passes the queue when no queue
write that is still open is to its line. Otherwise it waits in the queue
and goes to ``mcr_`` in the cycle after the queue writes ahead of it have
been accepted (see Outbound queue). A read therefore never reaches the
controller ahead of an older write to its line, as long as the controller
completes requests to one line in acceptance order (see the `integration
notes <integration.html>`__). A read carries the tag
``{epoch, slot}``. A response whose slot is idle or whose epoch is old is
dropped. The merged write of an RMW goes straight to ``mcw_`` and has
priority over the queue head. It is never for the same line as the head,
because the tracker holds every other operation on its line until it has
been accepted.

Every eviction thus costs one write on ``mcw_`` and at most one queue
entry, and a read that passes the queue takes none. At the functional peak
``mcw_`` is busy in every cycle, which leaves no spare write cycle, and the
workload run of the testbench must show that the rate holds.

Tracker budget
~~~~~~~~~~~~~~

At the functional peak the block accepts one eviction per cycle, every
eviction evicts a victim, and a third of the victims need an RMW. A plain
write holds its entry for one cycle, since it is released in the cycle
after its take. An RMW holds its entry from its take until its merged write
has been accepted on ``mcw_``, which is the controller's read latency ``L``
and eight cycles of its own (arbiter, response, merge and encode, and the
write handshake) while its read passes the queue. A released entry can
be taken again in the next cycle, so each operation keeps its entry from
other use for one cycle more than it holds it.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Operation
     - Share of evictions
     - Cycles held
     - Entries in use at rate 1
   * - plain write
     - 2/3
     - 1
     - 2 x 2/3 = 1.3
   * - RMW
     - 1/3
     - L + 8
     - (L + 9) / 3

Sixteen entries give 1.3 + (L + 9) / 3 <= 16 on average, so L <= 35
cycles. The average is not enough, because runs of RMW victims fill all 16
entries for a few cycles, and with one write per eviction ``mcw_`` has no
spare cycle to catch up. While a read waited for every older queue write,
an RMW held its entry for the latency plus about 14 cycles, 9 of them
before its read was accepted (review row F14). A read that passes the queue
leaves at once, and the hold is L + 8 cycles in the runs of the interface
specification's throughput table, from L = 4 to 80. The rate that results,
and its formula for any RMW share, are given there (section Throughput and
latency).

At a typical DDR5 row miss of about 55 cycles the full rate would need
about 1.3 + 64 / 3, or 23 entries, and more to ride out runs of RMW
victims. The requirements fix 16, so this stands as a limitation in the
integration notes.

Ingress
~~~~~~~

Each ingress keeps its evictions in a ring of three fixed slots. A slot
holds the line address, byte mask and data of one eviction and is written
only from the mesh pins. While a slot is free and the write pointer names
it, its payload registers load from the pins in every cycle, whether or not
an eviction is offered, so the enable holds registers alone. An accepted
eviction sets the slot's valid bit and moves the write pointer on, which
keeps the mesh valid pin on the valid bits, ``evN_ready`` and the write
pointer. The head is the slot at the read pointer, and a grant moves the
read pointer on and clears that slot's valid bit. It touches no payload
register. Both pointers are one-hot registers, and ``evN_ready`` is a
register that is 1 when the slot at the next write pointer will be free.

A slot may request a bank only once it is settled, that is from the cycle
after its load. From its first cycle on, the slot's address is compared in
every cycle with the 16 tracker entries and every bank's offer (see Tracker
lookup) and with the other channel's three slots, and its bank is hashed.
Each result is registered for that slot alone, so every compare starts at a
slot register and none at the mesh pins or behind a grant. The head requests when its
slot is settled and neither its lookup hit nor its hold is set, and the
read pointer selects the payload, the bank and the request of the head.

This adds one cycle from acceptance to request. Three slots still take one
eviction per cycle on a channel: an eviction accepted in cycle 0 is in its
slot in cycle 1 and can be granted in cycle 2, when the slots hold it and
the eviction of cycle 1, and the third takes the eviction of cycle 2. Two
slots would accept two evictions every three cycles. Behind a held head the
ring fills, and the channel then accepts nothing until the head is granted.

Each slot keeps its age against each of the other channel's slots. In the
slot's first cycle, the other channel's settled slots are older and a slot
that the other channel loaded at the same edge is older only for channel 1,
since channel 0 goes first within a cycle. A slot that the other channel
loads later is younger. A settled slot is held while an older settled slot
of the other channel holds its line. The pair of match and age is
registered in every cycle from the nine compares between the two channels'
slots, which ``ingress_match`` makes once for both channels, and is used
only while the other slot is still settled, so the hold ends in the cycle
after the older eviction is granted. The crossbar reads the age of the two
heads to grant the older one first.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register, per slot
     - Bits
     - Loaded with
   * - address, mask, data
     - 616
     - the mesh pins, while the slot is free and the write pointer names it
   * - bank
     - 2
     - the bank hash of the slot's address, in every cycle
   * - valid, settled
     - 2
     - set by acceptance and cleared by the grant, settled one cycle later
   * - age
     - 3
     - for each of the other channel's slots, whether it is older
   * - hold pair
     - 3
     - for each of the other channel's slots, its address match and age

Tracker lookup
~~~~~~~~~~~~~~

An ingress head is held while its line matches a visible tracker entry,
that is an entry that is valid and not released in the same cycle. The
hold of each head comes from registers, with one compare between two of
them. With the whole compare in the same cycle, the hold reached the
crossbar's grants, the loads of every head and skid payload register and
the bank request pins, about 4,700 endpoints with some 1,300 timing paths
each back to the tracker's 656 registers, and the timer's audit of the
routed top did not finish (run ``garmisch_wbm-timing-1``).

The tracker compares each of the six ingress slots with all 16 entries in
every cycle and registers the match of each entry for that slot. A slot
requests only once it is settled, so its match register then holds the
compare of its own address. At each edge only one entry can change, because
the free entry takes the arbiter's ``alloc_addr`` in every cycle while the
tracker is not full. The tracker therefore registers the written entry's
match with each slot apart, keeps the written index and a flag, and uses
that match in place of the entry's match register. A slot's hit is the OR
of the matches of the visible entries, and it is the same in every cycle as
a direct compare of the slot with the entries. An assertion in the tracker
checks this in every cycle in which the slot's address is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Bits
     - Loaded with
   * - match, per slot
     - 16
     - the slot's match with each entry
   * - written match, per slot
     - 1
     - the picked offer's match with the slot
   * - written index
     - 4
     - ``alloc_index``
   * - written flag
     - 1
     - 1 while the tracker is not full

Before the slots, the incoming eviction was compared at the mesh pins with
the entries and with the other channel's head and skid, and the ``ev0_addr``
pins missed setup into the tracker's match registers by 161.3 ps at SS
against the mesh budget (``garmisch_wbm-timing-11``).

The compare of each bank's offer stays in the same cycle as the offer,
and the grant returns to the bank in that cycle. Each bank therefore has a
copy of the 16 entry addresses of its own (640 flops), which takes the same
writes as the entries, and the layout keeps the copy in a 40 x 20 um region
under the bank's offer pins. Only the hit crosses the die to the arbiter.
With the compare beside the tracker, bank 0's offer crossed about 370 um
and its grant crossed back (-152.3 ps at SS in ``garmisch_wbm-signoff-3``).
Each offer address bit reaches its copy's compare through a buffer cell of
its own (``signal_buffer``), which stands in the copy's region. Without
it the compare shared the offer's wire, and an inverter of it, with the
compares at the tracker, and the layout fed the compare beside bank 0 from
the far end of a buffer chain that ran to the tracker and back: about 300
ps of the path at SS, which missed setup into the tracker's valid bits by
18.4 ps (``garmisch_wbm-timing-15``). Each grant's last gate is an AND cell
of its own (``signal_and``) in the same region, which takes the pick and
the bank's own hit with the tracker's room, so the pick crosses the die
once and passes one gate beside the bank; formed in one cone with the
hit, it passed seven gates after the crossing, and bank 0's grant missed
by 8.2 ps in the same run. An assertion checks each grant against the
arbiter's take.
The arbiter picks its offer as one-hot, two gates behind the banks'
``mop_valid`` pins, since the banks ahead of each bank in the round robin
follow from the pointer register. Each bank's ``mop_addr`` is compared with
every slot, and the pick selects the result, so no offer is compared after
the 40-bit select of ``alloc_addr``. The valid bits take the allocation from
each bank's own hit and the pick, formed in the tracker as the arbiter forms
its take, so that the hit does not cross to the arbiter and back. Through
those paths ``u_bank0/mop_addr`` missed setup into the written match by 72.6
ps and ``u_bank1/mop_addr`` into the valid bits by 48.8 ps at SS
(``garmisch_wbm-timing-11``). Assertions check each copy against the entries
while they are valid, the written match against a compare of
``alloc_addr``, and the tracker's allocation against the arbiter's.

A visible entry is one gate behind registers on its way to the offer
compares. The tracker offers its lowest free entry as one bit beside its
index, the arbiter registers that bit in its take register, and the release
of a plain write is that bit while the take is a plain write. The outbound
queue registers the slot of an accepted merged write as one bit too.

The hold of a younger eviction behind an older one to its line on the other
channel is registered per slot in the same way, as described under Ingress.

Request stage
~~~~~~~~~~~~~

The crossbar grants each bank to at most one ingress head in a cycle and
selects that head's address, mask and data for the bank. A request stage at
the top registers what the crossbar gives each bank, and its registers drive
the bank's ``req_`` pins. The stage belongs beside the crossbar at the east
end of the south band, so that the grant and the select end at its registers
and the wire to each bank, about 450 um to bank 0, has a whole cycle to
itself. With the stage the routed top missed setup by 16.0 ps in the
layout flow against 70.3 ps without it (``garmisch_wbm-final-18`` and
``-14``, ``runs/garmisch_wbm_seventh_pass.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register, per bank
     - Bits
     - Loaded with
   * - ``req_valid_q``
     - 1
     - the crossbar's grant of the bank, in every cycle, and 0 at reset
   * - ``req_addr_q``, ``req_mask_q``, ``req_data_q``
     - 616
     - the crossbar's select, in every cycle

The payload registers have no enable and no reset, so the grant reaches
them only through the select. The bank reads them only while the valid bit
is set.

A credit is still taken at the grant, one cycle before the stage presents
the request to the bank. Each of the six credits of a bank is then held in
exactly one place: the crossbar's count, the request stage, the bank's pin
register, its request queue or a ``req_credit`` pulse on its way back. The
assertion ``a_request_credits`` in ``garmisch_wbm`` counts, from the pins, the
requests that each bank holds (presented at its pins and not yet returned as
credits) and checks in every cycle that these, the request stage and the
crossbar's count add up to six, so the top never sends a bank more than its
queue holds. It was seen to fail when the returned credits were left out of
the count. The crossbar's own checks (``a_credit_bound``
and ``a_credit_return``) still apply to the count at the grant. The flush
counts each bank's queued evictions from the grant as well, so a request in
the stage is waited for like one in the queue.

Without the stage the grant selected the payload in the cycle of the
request, and the selected payload crossed to bank 0's pins in the same
cycle. On the routed top setup then missed at SS by 70.3 ps from
``u_tracker.written_index`` through the grant to ``u_bank0/req_data[488]``
and by 64.5 ps from ``u_ingress0.read_pointer[0]`` through the slot select
and the grant (``garmisch_wbm-final-14``). About 255 ps of each path was the
buffered wire to bank 0. A region that kept the ingress units and the
crossbar midway between the banks congested global routing and was taken
back.

Operation take
~~~~~~~~~~~~~~

The arbiter takes an offer in the cycle in which it drives the grant, cycle
t. The bank holds its offer through cycle t+1, so the arbiter selects the
payload in that cycle by its registered take and loads the operation
register at the end of it. The banks' ``mop_valid`` pins then reach the
pick, the take, the grant, the pointer and a narrow take register, and no
payload register. While the pick selected the payload in cycle t, the
``mop_valid`` pins reached the 624-bit select into the operation register,
and setup missed by 50.0 ps at SS (``garmisch_wbm-timing-11``). The
pointer's next value is selected by the pick from the next pointer after
each bank, which comes from the request credits alone.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Bits
     - Loaded at the end of cycle t with
   * - take
     - 4
     - the one-hot take
   * - take kind
     - 1
     - 1 if the picked offer has a partly covered word
   * - take entry
     - 4 + 16
     - ``alloc_index`` and ``alloc_slot``
   * - take address and read mask
     - 40 + 8
     - ``alloc_addr`` and the partly covered words of the picked offer

The take register leads the operation register by a cycle, and the memory
path starts from it where the payload is not needed:

* A plain write is released to the tracker in cycle t+1 and enters the
  queue in cycle t+2. The next operation to its line comes from the same
  bank, which is taken in cycle t+2 at the earliest, so that operation
  reaches dispatch after the write has been queued. An assertion in the
  arbiter checks that two takes in a row are never for the same line.
* An RMW's read request leaves for the queue from cycle t+1, and its slot
  takes the line from the operation register in cycle t+2, before the read
  can reach the controller.

Dispatch holds up to two reads. A read that would pass the queue (see
Outbound queue) leaves at once. Any other read waits to share the entry of
a plain write, either the one in the operation register, taken a cycle
before it and so for another line, or a later one, and it goes alone only
in a cycle with no operation or when a third read arrives.

Releasing a plain write at its queue write and starting the read from the
operation register would hold each operation's tracker entry a cycle longer.
A trial of that order, not committed, gave 602.0 evictions per 1000 cycles
at L = 60 in the bench's ``latency`` run against 646.0. With the take
register the rates are as follows, from the bench's ``workload`` and
``latency`` runs with ``+seed`` set to 1, 2 and 3 (commit 13c559b against
cdc92dc).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Payload loaded at the take
     - Payload loaded a cycle later
   * - ``workload``, L = 20
     - 993.7, 985.3, 989.7
     - 993.0, 992.7, 987.7
   * - ``latency``, L = 60
     - 646.0, 646.0, 639.7
     - 652.0, 659.0, 661.0
   * - ``latency``, L = 4
     - 996.0, 993.5, 1003.0
     - 994.0, 998.0, 1001.0

Outbound queue
~~~~~~~~~~~~~~

An entry holds one plain write, one RMW read request, or one of each, for
different lines. A write takes 625 bits (valid, 40-bit address, 8 word
enables, 512 data bits, 64 check bits) and a read request 53 (valid, 40-bit
address, 8-bit word mask, 4-bit slot), so an entry uses 678 of the 768 bits
in a row of three macros. The epoch is added to the tag as the read leaves.

A read request that cannot pass the queue shares the entry of a plain
write (see Operation take). A read-only entry
at the head would leave ``mcw_`` idle for a cycle, and at the peak that
cycle is not made up. A read takes an entry of its own only when the next
operation is another read or no operation follows it.

Each macro is single-ported, and the queue must take and give one entry per
cycle. Consecutive entries alternate between the sets, so the enqueue and
the dequeue use different sets in most cycles. When they fall on one set,
the dequeue goes first and the entry waits in that set's staging register.
It is written in the next cycle, when both pointers have moved to the other
set, so one staging register per set is enough. An entry can leave only
once it has been written into its macro.

Each of ``mcw_`` and ``mcr_`` ends in a port stage of two registers, the
output register that drives the port and a skid register behind it. The
queue sends a write or a read into a stage while its skid is empty, which it
knows from a flop, so ``mcw_ready`` and ``mcr_ready`` reach only the stages
at the west edge and never the queue's pops, waiting reads, count of open
writes or the RMW engine's ``mw_ready``. With both ready inputs at 1 the
skids stay empty and every entry leaves in the same cycle as without them.

A read must not reach the controller before the queue writes ahead of it,
and the read of a pair waits for its own write too. Each read therefore
carries the count of queue writes still in the write stage ahead of it
(0 to 2). The count drops at each acceptance of a queue write, and the read
is offered on ``mcr_`` once it is 0, so it follows the last of those writes
by one cycle. In the waiting slots the count drops a cycle late, from the
registered acceptance, and is read with that drop taken off.

A read request that had to wait for the queue would hold its tracker entry
through every older write, also to other lines. The queue therefore keeps a
record of its last 16 writes and a count of the writes not yet accepted on
``mcw_``, and compares each arriving read with the recorded writes that are
still open. The read passes the queue, and takes no entry, when at most 16
writes are open, none of them is to its line and the bypass has room.
Dispatch sees whether the read that it offers would pass, so that such a
read leaves without waiting for a write. The count of open writes drops a
cycle late, from the registered acceptance, and is read with that drop taken
off. The bypass sends its reads to the read stage whenever no read waits in
the queue, each with the count of the read ahead of it there, so the reads
at the port keep their order. Any other read keeps the queue's order. The
tracker holds an RMW back until an older plain write to its line has been
released, which is a cycle before that write enters the queue, and the read
arrives a cycle after that write at the earliest, so every older write to
the line is among the open ones when its read arrives.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Bits
     - Holds
   * - recent writes
     - 16 x 40
     - line address of each of the last 16 queue writes
   * - recent tail
     - 4
     - the record entry that the next queue write takes
   * - open writes
     - 8
     - queue writes taken and not accepted on ``mcw_`` before the last
       cycle. Less the last cycle's acceptance, at most 134: the 128
       entries, the four head slots, and the output register and skid of
       the write stage.
   * - bypass
     - 4 x 60
     - passed read requests: line address, word mask and tag

The queue reports space while at most 123 of its 128 entries are used,
which leaves room for the operations taken in the two cycles before, the
next take and two reads that dispatch holds.

The RMW engine's response register at the ``mcd_`` port loads in every
cycle in which ``mcd_ready`` is asserted, whether or not a response
arrives, and ready is set only while a stage is free. ``mcd_valid`` then
reaches only the stage's valid bit and ready, which is found for both
outcomes of the handshake and selected by it. With the handshake in the
enable, the port reached 588 register enables, and setup missed by 42.6 ps
at SS (``garmisch_wbm-timing-11``).

Merge bank
----------

The pins, request credits, operation handshake and reset of the bank are
specified in the `merge bank partition interface <partition.html>`__.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - request stage
     - registers on every ``req_`` input, then the six-entry request queue
       that holds the data
   * - set interlock
     - stalls an eviction whose set is still being written by an older one
   * - tag pipeline
     - four ``fakeram_32x46``, one per way, each row a 35-bit tag, 7
       SEC-DED check bits and 4 bits written as 0. Tags are checked and
       corrected in stage 4 as they are registered.
   * - valid and replacement state
     - 128 valid bits and 32 two-bit replacement pointers in flops
   * - line array
     - nine ``fakeram7_128x64``, eight data words and one of check bytes,
       row = way x 32 + set
   * - mask array
     - one ``fakeram7_128x64`` holding the resident byte mask
   * - merge datapath
     - ``MERGE_WORDS`` lanes of correct, merge and encode
   * - operation buffer
     - registered ``mop_`` port with line address, byte mask, corrected
       data and one poison flag per word

The macros have no write mask, so the check row and the mask row are read
and rewritten on every eviction. A hit reads the data words that it covers
only in part. Each macro is single-ported and every eviction both reads and
writes its row, so a bank starts an eviction at most every second cycle,
with reads and writes in alternate cycles. Four banks give twice the
required rate on hashed addresses. The pipeline carries only a queue index,
and the merge stage reads the data from the request queue.

A lone eviction that hits follows this pipeline, where cycle 0 is its
handshake on ``ev0_`` or ``ev1_``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - ingress slot, tracker lookup, same-line hold and bank hash registered
   * - 2
     - top
     - request, grant and crossbar select, registered in the request stage
   * - 3
     - top
     - wire to the bank pins
   * - 4
     - bank
     - bank input register
   * - 5
     - bank
     - request queue, set interlock, tag read issued
   * - 6
     - bank
     - tag arrays read, checked, corrected and registered
   * - 7
     - bank
     - tag compare and way choice, line and mask read issued
   * - 8
     - bank
     - line and mask arrays read and registered
   * - 9
     - bank
     - correct
   * - 10
     - bank
     - merge bytes and mask
   * - 11
     - bank
     - encode
   * - 12
     - bank
     - line and mask write issued

The write is issued 12 cycles after acceptance, which leaves 2 cycles of the
14-cycle limit for stages that placement may still ask for. The top's share
is the four cycles up to the bank's input register, and the bank's is the
eight cycles after it. The bank's own check (``HIT_WRITE_BOUND`` in
``merge_bank``) counts from its input register as if that were cycle 2, as
it was before the ingress slots and the request stage, and allows ten cycles
of its own, so with the top's four cycles it bounds the write at cycle 14.
The two checks together hold the limit. An assertion in ``garmisch_wbm``
(``a_request_latency``) times an eviction that is accepted alone into a
quiet block with no flush, from its acceptance to its bank's request pins,
and holds it to three cycles, so the bank's input register loads in cycle
4. It reads the banks at their pins alone, since the bank's own function
checks run the same bench with the bank as a netlist. In the bench's
``hit_latency`` run it fails with a limit of two cycles and passes with
three. Before that check, one that read the line write inside the bank
found the write in cycle 12 of the same run. A word that
fails correction is merged as it stands and keeps its poison flag, so that
it is written back poisoned and never as a good codeword. A partial miss
reads the whole victim row with the read issued in cycle 7, offers the
corrected victim on ``mop_`` and writes the new line's bytes in cycle 12. A full-mask miss is offered on
``mop_`` with an all-ones mask and allocates nothing.

Tag check
~~~~~~~~~

Stage 4 checks the tags of all four ways between the tag macros' read
data and the tag registers, as the interface specifies (section Tag check
bits). It registers each way's corrected tag with two flags, corrected and
uncorrectable, and for a flush's walk step whether the walked way is kept.
Stage 5 takes a valid way with an uncorrectable tag as invalid through one
AND of its valid bit with the inverted flag. That gate is all that the check
adds to the compare, the way choice and the line read issue, because the
bank met setup by only 4.5 ps at SS (``merge_bank-signoff-7``). Stage 5
also clears the valid bits of the lost ways and counts the corrected and the
lost valid ways, which leave on ``sts_tag_corrected`` and ``sts_tag_lost``
from registers one cycle later, like the other status pins. The check bits
of an allocated tag are encoded in stage 5 and written with the tag in stage
6, so that the tag macros' write data still comes from registers.

A walk step clears its way's valid bit as it issues, two cycles before its
lookup. When the lookup of one step loses ways of its set, the next step
can pick one of them in the same cycle, because the valid bits show the
loss only from the next cycle. That step is marked dead at issue, and its
lookup checks nothing and offers nothing, so that each lost line is counted
once. Deciding this at issue keeps the loss off the issue path. A walk step
that offers nothing, lost or dead, returns its flush line count in stage 6,
so ``FLUSH_BUSY`` still clears.

Synthesized and timed at SS with ideal clocks and no wires (``make
merge_bank-stages``, runs ``merge_bank-synth-3`` before and
``merge_bank-synth-4`` after), stage 4 reaches the uncorrectable flags at
722.5 ps and the walk flag at 740.4 ps, against about 852 ps at which a
register must have its data. The worst stage 5 path, from the lookup set
through the valid bits and the way choice to the line macros' address,
gains one cell and 4.9 ps (0.4 ps when OpenSTA times the same netlists). The record ``runs/merge_bank_tag_check.rst`` gives
every stage before and after.

The lookups and the hold of cycle 1 start at the slot registers and end at
registers, as described under Ingress and Tracker lookup, so no compare
starts at the mesh pins.

A bank hands over at most one operation every two cycles. The top decides
a take and drives the grant in the same cycle, and the bank sees it at its
pin register one cycle later, in the cycle in which the top loads the
payload. At the functional peak every eviction offers
one operation, so a bank offers 0.25 per cycle on hashed addresses against
its 0.5. The arbiter's pointer moves first to a bank that is out of request
credit, because that bank holds up an ingress head and so starves the
others.

Memories
--------

The sizes and pins come from the kit's LEF views. Every pin is on M4 along
one long edge, the west edge in orientation R0, and the macros block M1 to
M4 only, so the top can route over them on M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 8 8 8 28

   * - Macro
     - Size (um)
     - Pin edge
     - Bank
     - Top
     - Total
     - Use
   * - ``fakeram_32x46``
     - 6.08 x 11.2
     - 11.2 um
     - 4
     - 0
     - 16
     - tags, one macro per way
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 21.6 um
     - 10
     - 0
     - 40
     - eight data words, check bytes, byte mask
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 46.8 um
     - 0
     - 6
     - 6
     - outbound queue, three per set

Each of the 62 macros is instantiated through a wrapper module. Their
Liberty has a typical view only, so timing through them carries the 10%
derate, and every figure that rests on it is an estimate. For IR drop an
accessed macro draws 2.0 mW (128x64), 1.0 mW (32x46) or 4.5 mW (64x256) in
func and 0.1 mW in shift.

Floorplan
---------

Bank
~~~~

The line and mask arrays stand in two columns of five along the west and
east edges, flush with the north edge, with their pins facing the merge
datapath in the middle. The west column is mirrored (MY) and the east
column is in R0. The west column holds, from south to north, data words 0
and 1, the check array and words 2 and 3, and the east column words 4 and
5, the mask array and words 6 and 7, so that the check and mask arrays sit
in the middle of their columns. The four tag macros stand in a mirrored
row at the south-west corner, below the west column and next to the pins.
Each macro keeps a band free for hold buffers on its pin side.

A column is 5 x 21.6 = 108 um tall, which leaves the row of tags
(11.2 um tall) and the pin area below it. The four tags cannot stand in the
column itself (152.8 um), and the ten line macros cannot stand in one row
(167 um, or about 207 um with channels). The placed bank is 136.1 um square
at 54.0% utilization (run ``merge_bank-place-2``).

The bank's size is an estimate until the first synthesis. Utilization is
taken as the area of cells and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - planned cells
     - 25,000
   * - of which scan flops (the request queue alone holds 3,700)
     - about 10,000
   * - flop area, at 0.36 um\ :sup:`2` each
     - 3,600 um\ :sup:`2`
   * - other cells, 15,000 at about 0.13 um\ :sup:`2` (drive x1 and up)
     - 1,950 um\ :sup:`2`
   * - macros, 10 x 361.2 + 4 x 68.1
     - 3,884 um\ :sup:`2`
   * - core area at 53%, (3,600 + 1,950 + 3,884) / 0.53
     - 17,800 um\ :sup:`2`
   * - side of a square core
     - about 134 um

Once synthesis gives the bank's cell area A, the side is the square root
of (A + 3,884) / 0.53 um\ :sup:`2`, and the top outline, the feeds and the
bump grid below follow from it. The first synthesis gave 32,279 cells
(run ``merge_bank-synth-1``), and 27,576 with clock gates
(``merge_bank-synth-2``). With the scan flops swapped in, the placed core
is 136.1 um square at 54.0% (``merge_bank-place-2``), the side rounded so
that every macro's pins land on tracks. The top keeps the outline below by
narrowing the channels between the banks to 9.0 um.

The bank has 1,284 pins, all on its south edge: 631 inputs (the request
port alone is 617) and 653 outputs (``mop_`` alone is 625). They go on M3
and M5, where every second track along 134 um gives about 3,250 sites.

Top
~~~

The top outline is 2:1. The four banks stand in a row across the north
half, 12 um apart, 6 um from the west edge and 4 um from the north edge,
with their pins facing south. The row is 4 x 134 + 3 x 12 = 572 um wide,
so the top is about 584 x 292 um, and the banks' south edges lie at
y = 154 um. The first estimate of a 124 um bank gave 552 x 276 um.

The south half holds, from west to east:

* the ``mcw_``, ``mcr_`` and ``mcd_`` port registers and the RMW engine,
  in a strip along the west edge beside the memory-controller pins
* the six queue macros in a row along the south edge, as three facing
  pairs (set A mirrored and set B in R0) with a 20 um channel inside each
  pair for the staging and head registers. Two columns of three would wall
  off the west strip from the rest of the south half, since the macros
  block M1 to M4 and only M6 would cross them from west to east; global
  routing then left 50,004 gcell edges short (run ``garmisch_wbm-grt-1``).
* the arbiter, tracker and crossbar under the banks
* the two ingress units over the mesh pins on the south edge
* the register block at the east edge, beside the AXI4-Lite and scan pins

The clock, reset and test logic sits in the south-west corner, and the
scan port registers and lockup latches at the east edge beside the scan
pins.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - south
     - ``ev0_``, ``ev1_``
     - 1,248
     - M5 and M7, under the ingress
   * - west
     - ``mcw_``, ``mcr_``, ``mcd_``, ``rst_n``, ``axi_aresetn``
     - 1,280
     - M4 and M6, in the south half
   * - east
     - ``s_axi_``, ``axi_clk_out``, scan ports, ``scan_en``,
       ``test_mode``
     - 181
     - M4 and M6
   * - south-west corner
     - ``clk``, ``scan_clk``
     - 2
     -

Banks route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Power grid
----------

Bumps lie at 50 um pitch over the whole outline, in a checkerboard of VDD
and VSS. On the 584 x 292 um outline that is 12 columns by 6 rows, at
x = 17 + 50i and y = 21 + 50j um, with VDD where i + j is even. They feed
the sign-off's power sources.

The top has rails on M1 and M2, straps on M5 to M7 (M5 every 2.7 um, to
keep the thin rails short between vias), and a mesh on M8 and M9 under the
bumps. Every bump column has a VDD and a VSS strap on M9 side
by side beneath it, with three more pairs between the columns, so that each
bump lands on a strap of its own net. M8 carries a pair every 5 um, VDD
and VSS 2.5 um apart. The pairs follow the banks' supply pins, which at the
present outline puts the VDD straps on the bump rows.

A bank has rails on M1 and M2, straps on M5 and M6 (M5 every 0.54 um over
its SRAMs) and M7 straps every 2.7 um. Each M7 strap is cut into supply
pins 4.8 um long, one every 5 um, and the top's M8 pairs run through the
middles of those pins, with a via at every crossing of a pin and an M8
strap of its net. The top has no strap of its own inside a bank. The pins'
middles matter because the sign-off's drop analysis draws a hardened
block's current at the middle of each of its pin shapes, all tied to one
load, and an SRAM's current at the middle of each of its M4 rails. A middle
on a via leaves no M7 between the load and the mesh. Over each queue SRAM
the top adds straps of its own, M5 every 0.54 um, M6 every 2.7 um and M7
every 5.4 um, since each macro draws about 12 mA along one line over its
height. The pins and the bank's grid are given in the `merge bank layout
<merge_bank_layout.html>`__.

The levels' drops add, so the IR budget is split between them (see
Budgets), and ``make own-checks`` adds them on each rail in both power
modes. In the trial build ``garmisch_wbm-pdn-trial-3``, on the bank of
``merge_bank-pdn-trial-2``, the sign-off read 1.34% on VDD and 1.32% on
VSS at the top, worst at the queue SRAMs with the banks at 1.4 mV
(``garmisch_wbm-pdn-ir-3``), and 0.45% and 0.41% in the bank
(``merge_bank-pdn-ir-1``). Added and scaled by 1.25 that is 2.24% and 2.16%
against 3.0%, and 0.33% and 0.29% in shift.

Clock plan
----------

Core clock
~~~~~~~~~~

``clk`` enters at the south-west corner. There it passes the capture clock
controller's gate and then the group clock muxes, one for the top and one
for each bank. Five clock nets leave the muxes side by side on M6 and M7 at
double width and spacing: the root of the top's own tree, and one feed for
each bank. The feeds run north along the west edge and east just south of
the banks, at about y = 150 um, and each ends at its bank's clock pin in the
middle of the bank's south edge. In func and capture all five carry
``clk``, and the nearer feeds are delayed to match the farthest one.

The far bank's pin lies about 511 um east and 154 um north of the corner,
so its feed is about 665 um long. The insertion limit of 600 ps is split as
follows. The bank keeps 144 to 194 ps from its pin to its registers at SS,
as the sign-off extracts it, and the corner's gate and mux take about
50 ps, so the feed must spend under about 355 ps. That is 0.53 ps per um of
repeated wire on the far feed. The top's own tree is balanced to the mean
arrival at the bank registers, within the 100 ps skew limit.

The RTL instantiates the core gate and the muxes as RVT cells of the least
drive (``ICGx1``, ``AO22x2``), which took 96 ps at SS. The tree stage
swaps them for SLVT cells (``ICGx4``, ``AO22x2``) before the trees are
built. The bank's views must be timed with their wires: timed without
them, the view gave a clock tree path of 96 to 137 ps, and the top
balanced its tree to banks whose registers came about 50 ps later.

The feeds take an SLVT buffer every 140 um. The far feed still sets the
arrival at the banks, so where its bank's registers would come after the
top's, the core clock's input to the top's mux takes delay buffers, and
the nearer feeds are then delayed to the same arrival. The shift clock's
input to that mux has no such delay, so the stagger between the top and the
banks changes only by the feeds' balancing.

AXI4-Lite clock
~~~~~~~~~~~~~~~

The divider sits at the clock corner beside the core gate and takes the
clock port's own net, so that it is clocked about 55 ps after the port, and
the ``axi_clk`` tree crosses the die to the register block. The capture
clock controller and the divider's phase register stand beside it on a clock
root of their own (``u_control_root``), which the tree stage delays to the
core registers' mean arrival at SS and FF together (review row F24), so
that every register of the core clock is on the balanced tree (see Test). The AXI4-Lite registers should see their clock at the
same mean arrival as the core registers (at most 600 ps at SS), which keeps
the synchronous paths between the two domains within the skew limit. The
divider's clock-to-output (about 80 ps at SS in the kit's Liberty), the
capture gate and shift mux (about 40 ps) and the tree across the die after
them take the rest, which keeps ``axi_clk`` under its limit of 700 ps.
``axi_clk_out`` leaves the east edge from the same divider through a chain
of buffers of its own, and the AXI4-Lite ports are timed against
``axi_clk`` at their port registers.

Shift clocks
~~~~~~~~~~~~

``scan_clk`` passes a delay line at the south-west corner with five taps,
one every 42 delay cells, about 2.13 ns apart at SS. Each group's mux
selects its tap in shift: tap 0 for the top, taps 1 to 4 for banks 0 to 3.
The bank groups then reach their banks through the same feeds as ``clk``.
The AXI4-Lite registers take ``shift_top`` through their own mux after the
divider.

The requirements space the groups 2 ns apart, and a tap of 2 ns would leave
nothing for the groups' own trees, whose registers spread over up to about
200 ps. Timed on the routed top ``garmisch_wbm-final-24`` with its wires,
the taps lie 2.135, 4.272, 6.409 and 8.530 ns after tap 0 at SS and 1.271,
2.537, 3.803 and 5.062 ns at FF, about 51 ps and 30 ps a cell. The last
tap leaves 1.47 ns before the next ``scan_clk`` edge at SS. ``make
own-checks`` measures the groups' centres in tap order at SS against 2 ns
(2.010 to 2.065 ns on final-24) and the closest shift edges of any two
groups against 0.8 ns at SS and FF (1.68 and 1.18 ns on final-24).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Quantity
     - Bank
     - Top
     - Total
   * - static IR drop at peak power
     - 0.8%
     - 1.6%
     - 2.4% at peak, so 1.25 x 2.4 = 3.0% at 1.25 x peak
   * - core clock insertion
     - 150 ps
     - 450 ps
     - 600 ps at most
   * - AXI4-Lite clock insertion
     -
     - 700 ps
     - 700 ps at most
   * - skew between any two registers
     -
     -
     - 100 ps
   * - clock uncertainty, setup
     -
     -
     - 27 ps in func and capture, 300 ps in shift
   * - clock uncertainty, hold
     -
     -
     - 8 ps
   * - utilization
     - 53%
     -
     -
   * - SLVT cells
     - 32% at most
     - 32% at most
     -

IR drop at 1.25 times peak power is 1.25 times the drop at peak, so the
levels' limits are set at peak power. The functional peak is both channels
saturated with partial-mask evictions to distinct lines, a third of them
needing an RMW. The shift peak is every flop toggling in every cycle. Shift
IR is judged by a shift variant of each level's sign-off configuration.

Port budgets are given at SS and count from the mean arrival of the port
registers' clock. The time left inside is the period less the budget and
the setup uncertainty, and it includes the register's setup or
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Interface
     - Ports
     - Clock
     - Outside
     - Inside
   * - mesh, distant mesh stop
     - ``ev0_*``, ``ev1_*``
     - ``core_clk``
     - 480 ps
     - 909 - 480 - 27 = 402 ps
   * - memory controller, abutting
     - ``mcw_*``, ``mcr_*``, ``mcd_*``
     - ``core_clk``
     - 340 ps
     - 909 - 340 - 27 = 542 ps
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 820 ps
     - 1818 - 820 - 27 = 971 ps
   * - scan
     - ``scan_in*``, ``scan_out*``
     - ``scan_clk``
     - 4.0 ns
     - 10 - 4.0 - 0.3 = 5.7 ns

A path between the levels runs from a register in one to a register at the
other's pin. The bank's SDC gives its input pins an input delay of 700 ps
and its output pins an output delay of 740 ps in func and capture. That
leaves 909 - 700 - 27 = 182 ps between an input pin and its register inside
the bank, and 142 ps between a register and its output pin. The top then has
700 ps from its own register to a bank input pin, and 740 ps from a bank
output pin to its register, for the crossbar, the arbiter and the wire.
Inputs keep more time than outputs because their hold buffers, needed at
the fast corner, cost more than twice their delay at the slow corner. In shift the bank's pins get the scan
budget of 4.0 ns.

Test
----

There are five shift groups: the top (tap 0) and each bank (taps 1 to 4).
Each level has eight chains whose lengths lie within 10% of each other, and
no chain leaves its group. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
top's chains, and ``scan_in[8i+15:8i+8]`` and ``scan_out[8i+15:8i+8]`` those
of bank i.

Every scan port is sampled and driven by a top register on ``shift_top``,
so the ports are timed against ``scan_clk`` with the 4.0 ns budget. A bank
chain runs from its ``scan_in`` port through a port register and a lockup
latch to the bank's ``scan_in`` pin, and from the bank's ``scan_out`` pin
through a lockup latch and a port register to its ``scan_out`` port. Each
latch is transparent in the low phase of the group that captures its
output, so that its output changes only while that group's clock is low.
Every chain then shifts by one bit per ``scan_clk`` cycle at both corners.
A latch on the launching group's low phase would not do, because bank 2's
tap lies after the middle of the period at SS and before it at FF (see
Shift clocks), so its chain would gain a bit at one corner.

In shift the functional paths between groups carry no data, since every
register selects its scan input. They are bounded by ``set_max_delay`` of
one shift period and have their hold check removed, each with its reason in
the SDC. Scan outputs are gated with ``scan_en``, so they are constant in
the other modes.

The capture clock controller passes no clock while ``scan_en`` is 1, and
holds every clock mux input low while ``scan_en`` or ``test_mode`` changes.
About four cycles of ``clk`` after it sees ``scan_en`` low, it passes
exactly two whole pulses of ``clk`` and one whole pulse of ``axi_clk``, and
then none until ``scan_en`` has been 1 and 0 again. The controller and the
divider run on the free ``clk`` and stand in no chain, so that their state
never depends on shifted data.

The controller does this with two clock gates at the corner: the core gate
on the port's net and the AXI4-Lite gate on the divider's output. Its own
11 flops, and the divider's phase register, take ``clk`` through
``u_control_root``, a buffer that is never gated or muxed, so they run in
every mode, and the tree stage delays that root until they arrive with the
core registers. The edges relate as follows, for core edge k.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register or gate
     - What it samples at edge k
   * - phase register, on the root
     - its own value from edge k - 1, and the phase reset: low after a high
       phase or a phase reset, else high
   * - divider flop, on the port's net about 55 ps after the port
     - the same function of the phase register's value from edge k - 1,
       which arrived a tree delay after edge k - 1, so both flops hold the
       same value after every edge
   * - controller, on the root
     - the phase register's value from edge k - 1, which is the divider's
       value between edges k - 1 and k, as it read the divider itself when
       both stood on the port's net
   * - core gate, on the port's net
     - the controller's core enable, which changed a tree delay and a
       clock-to-output after edge k - 1, while the gate's clock was low and
       its latch open
   * - AXI4-Lite gate, on the divider's output
     - the controller's AXI4-Lite enable at the divider's next rising edge.
       The divider's output moves about 135 ps after the port's edge and
       the enable a tree delay later, so the enable never moves where the
       gate's latch closes.

A read of the divider's output by the controller on the balanced root would
have taken the divider's new value at the same edge, which is why the phase
is kept in a register there. In shift the root still carries ``clk``, and
the synchronized test mode holds the phase reset off.

Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. The first stage of a reset
synchronizer is never the end of a chain. The tester protocol is given in
the `integration notes <integration.html>`__.

Protocol models
---------------

The ordering rules are a main job of the block, so they are checked by two
Murphi models, which ``make model`` runs. ``protocol/messages.m`` models the
evictions, bank operations, read requests and responses and queue writes at
the smallest size at which requests to one line collide.
``protocol/bank_pipeline.m`` models the bank pipeline cycle by cycle with
its tag, line and mask arrays and only the stalls stated above. They check
data, order and deadlock. The sizes of each model and what it leaves out
are given in its own header.

Cell budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 22 22

   * - Level
     - Planned cells
     - Locked figure
     - First synthesis
     - With clock gates
   * - ``merge_bank``
     - 25,000 each
     - 50,000
     - 32,279
     - 27,576
   * - ``garmisch_wbm``
     - 17,000
     - 34,000
     - 76,340
     - 66,857
   * - all levels
     - 117,000
     -
     - 205,456
     - 177,161

The counts are those of runs ``merge_bank-synth-1`` and ``-2`` and
``garmisch_wbm-synth-1`` and ``-8``, the top with its banks as instances.
The planned sizes are the requirements' estimates. The top's 17,000 cells
leave out the 16 RMW slots, which hold whole lines in about 10,000 flops
with a 16-way select of each bit. The outbound queue's four head slots add
about 2,700 flops with their selects, the tracker's registered lookups
about 4,500 cells, and the ingress slots and the request stage about 3,800
registers. The top now synthesizes to 83,910 cells, 29,010 of them
registers (``garmisch_wbm-synth-17``), 4.9 times the planned 17,000 and
beyond the sign-off's size bar of 51,000, 1.5 times the locked 34,000. The
five instances come to 198,946 cells against about 117,000. The overrun
stands as a miss in ``signoff/pending``. ``MERGE_WORDS`` is built
only at 8. At 4 the correct, merge and encode lanes would halve, which
saves a few thousand cells in each bank and in the RMW engine, but not the
slots or the queue, so it would not bring the top within its bar.

RTL freeze
----------

The RTL is frozen at commit b3b908c. A later change to ``rtl/`` needs a
reason from a sign-off report, a row of the design review or a failing
test, and its commit names that reason.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Level
     - Cells after synthesis
     - Cells at sign-off
     - Placed outline
   * - ``merge_bank``
     - 27,558 with clock gates
     - 27,572 (``merge_bank-route-6``)
     - 136.134 x 136.080 um, 53.8% utilization
   * - ``garmisch_wbm``
     - 71,575 with clock gates
     - 70,904, buffers and ties aside (``garmisch_wbm-signoff-3``)
     - 584.928 x 292.410 um

The outlines are goals of the specification from RTL freeze on: at most
18,800 um\ :sup:`2` for ``merge_bank`` (a square at 53% utilization) and
173,400 um\ :sup:`2` for ``garmisch_wbm`` (2:1, the four partitions in a
row with 12 um channels). The bank's 18,525 um\ :sup:`2` and the top's
171,040 um\ :sup:`2` meet them.

The bank's figures are those of its passing sign-off run
(``merge_bank-signoff-6``, and again ``merge_bank-signoff-7`` on commit d303899), whose RTL the freeze leaves unchanged.
The tag check bits change the bank's RTL after that run, and the bank has
not been laid out again since.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - Change
     - Reason
   * - ``order_tracker``
     - a copy of the entry addresses for each bank's offer compare, and
       the written entry's match registered (review row F10); the top
       synthesizes to 74,824 cells (``garmisch_wbm-synth-11``)
     - setup -152.3 ps at SS from ``u_bank0/mop_addr[10]`` to
       ``u_bank0/mop_grant`` (``garmisch_wbm-signoff-3``)
   * - ``outbound_queue``
     - an output and a skid register on each of ``mcw_`` and ``mcr_``, so
       that the ready inputs reach only those stages, and a count on each
       waiting read of the queue writes ahead of it
     - setup -53.9 ps at SS from ``mcr_ready`` and -53.8 ps from
       ``mcw_ready`` to ``u_queue.wait_entry[2][11]`` (``garmisch_wbm-sta-1``)
   * - ``mop_arbiter``, ``order_tracker``
     - the offer picked as one-hot, and every bank's offer compared with the
       registered ingress candidates for the written entry's match
     - setup -53.3 ps from ``u_bank0/mop_valid`` to
       ``u_tracker.g_lookup[0].written_match`` and -39.4 ps to
       ``u_arbiter.op_data[103]`` (``garmisch_wbm-sta-1``)
   * - ``order_tracker``, ``mop_arbiter``, ``mop_dispatch``,
       ``outbound_queue``
     - the releases given to the tracker as registered one-hot words
     - setup -29.9 ps from ``u_arbiter.op_index[2]`` to ``u_bank0`` and
       -18.6 ps from ``u_arbiter.op_rmw`` to ``u_bank0/mop_grant``
       (``garmisch_wbm-sta-1``)
   * - ``ingress``, ``ingress_match``
     - the hold behind the other channel registered, the payload loads
       free of the mesh valid pin, and the bank hash taken from the head
       register
     - setup -49.6 ps from ``u_ingress1.head_addr[7]`` to
       ``u_bank0/req_data[501]`` and -41.8 ps from ``ev0_valid`` to
       ``u_ingress0.skid_data[120]`` (``garmisch_wbm-sta-1``)
   * - ``clock_reset_test``, ``capture_clock_control``, ``clock_divider``,
       ``clock_buffer``
     - the capture controller and the divider's phase register on a clock
       root of their own, balanced with the core tree, and the divider
       following that register (review row F12)
     - core clock skew 521.5 ps over all registers against 100 ps in ``make
       own-checks`` on ``garmisch_wbm-final-11``
   * - ``clock_divider``
     - the phase register and the divider written to toggle from any start
       value (review row F13)
     - the bench's ``same_line`` run fails in the four-state simulator at
       cycle 23 on AXI4-Lite outputs that are unknown
   * - ``outbound_queue``
     - a read passes the queue when no open queue write is to its line,
       with a record of the last 16 queue writes, a count of open writes
       and a four-entry bypass (review row F14)
     - the throughput goal, 945.7 evictions per 1000 cycles at L = 20
       (bench ``workload``)
   * - ``bank_tag_array``, ``bank_lookup``, ``bank_valid_state``,
       ``bank_control``, ``merge_bank``, ``core_registers``,
       ``register_block``
     - a (42,35) SEC-DED code in every tag row, corrected in stage 4, a
       lost way made invalid in stage 5, two bank status pins,
       ``TAG_CORRECTED``, ``TAG_UNCORRECTABLE`` and ``STATUS.LINE_LOST``
       (see Tag check); the bank synthesizes to 28,759 cells against
       27,572 before (``merge_bank-synth-4`` and ``-3``)
     - review row F6: a soft error in a tag could turn a miss into a false
       hit or write a victim to the wrong address
   * - ``capture_clock_control``
     - assertions that the synchronized test mode follows a steady pin and
       that both pulse registers stay low once the synchronized scan
       enable has been high for four cycles; no logic changes
     - the shift mode's setup checks from the controller to the clock
       gates' enables, -124.1 ps at SS at the core gate
       (``garmisch_wbm-timing-12``) and -108.9 ps in flat timing, which
       the shift constraints drop on the ground of these assertions
   * - ``ingress``, ``ingress_match``, ``order_tracker``,
       ``garmisch_wbm``
     - three fixed payload slots in each ingress, with the tracker lookup,
       the same-line hold and the bank registered per slot, each bank's
       offer compared with every slot before the pick, the allocation
       taken from each bank's own hit, and a check of the hit latency from
       the mesh port (review row F15)
     - setup -161.3 ps at SS from ``ev0_addr`` to
       ``u_tracker.g_lookup[0].match_q``, -159.9 ps to
       ``u_ingress1.older_other`` and -72.6 ps from ``u_bank0/mop_addr`` to
       the written match (``garmisch_wbm-timing-11``), and the 84% of the
       audit's stored paths behind the head grant (``garmisch_wbm-audit-2``)
   * - ``rmw_engine``
     - the response register at the ``mcd_`` port loaded whenever ready is
       asserted, and ready found for both outcomes of the handshake (review
       row F16)
     - setup -42.6 ps at SS from ``mcd_valid`` to ``u_rmw.s0_ecc[*]`` and
       -26.5 ps to ``u_rmw.s0_data[*]`` (``garmisch_wbm-timing-11``)
   * - ``outbound_queue``
     - the count of open writes dropped from the registered acceptance
       (review row F17)
     - setup -15.9 ps at SS from ``mcw_ready`` to
       ``u_queue.writes_open[*]`` (``garmisch_wbm-timing-11``)
   * - ``mop_arbiter``
     - the next pointer selected by the pick from values found from the
       credits (review row F18)
     - setup -17.2 ps at SS from ``u_bank0/mop_valid`` to
       ``u_arbiter.pointer`` (``garmisch_wbm-timing-11``)
   * - ``mop_arbiter``, ``mop_dispatch``, ``outbound_queue``
     - the payload loaded in the cycle after the take by the registered
       take, a take register that releases plain writes and starts reads a
       cycle ahead of it, and reads that would pass the queue sent at once
       (review row F19, see Operation take)
     - setup -50.0 ps at SS from ``u_bank0/mop_valid`` to
       ``u_arbiter.op_data[*]``, -21.0 ps from ``u_bank1/mop_addr`` to
       ``u_arbiter.op_valid`` and -1.4 ps to ``u_arbiter.op_mask``
       (``garmisch_wbm-timing-11``)
   * - ``garmisch_wbm``
     - a request stage of valid, address, mask and data for each bank
       after the crossbar's select, with the credit still taken at the
       grant, and a check that accounts for every credit of each bank
       (review row F20, see Request stage)
     - setup -70.3 ps at SS from ``u_tracker.written_index`` to
       ``u_bank0/req_data[488]`` and -64.5 ps from
       ``u_ingress0.read_pointer[0]`` to ``u_bank0``'s request pins
       (``garmisch_wbm-final-14``)
   * - ``order_tracker``, ``mop_arbiter``, ``signal_buffer``,
       ``signal_and``
     - a buffer cell on each offer address bit into its bank's copy
       compare, and an AND cell for each grant's last gate, both kept in
       the copy's region (review row F23); no change of function
     - setup -18.4 ps at SS from ``u_bank0/mop_addr[23]`` to
       ``u_tracker.entry_valid[2]``, -8.2 ps from ``u_arbiter.taken_d1[0]``
       to ``u_bank0/mop_grant`` and -4.9 ps to ``u_arbiter.blocked[0]``
       (``garmisch_wbm-timing-15``)
   * - ``reset_control``
     - a power-on reset taken only once both synchronized resets have been
       low together for 15 cycles (review row F25)
     - the bench's ``reset_overlap`` run: resets overlapping for 10 cycles
       cleared the epoch, and a stale read response was merged into a new
       line
   * - ``outbound_queue``
     - the open-write assertion bounded by the entries, the head slots and
       the port registers (review row F26); no logic changes
     - the bench's ``queue_full`` run, stopped by the old bound at 131 open
       writes with ``mcw_ready`` held at 0
   * - ``stagger_delay_line``
     - 42 delay cells a tap in place of 32 (review row F27)
     - the requirements' shift groups 2 ns apart at SS, against taps of
       1.635 ns

With the changes before the last four the top synthesizes to 75,099 cells,
24,129 of them registers (``garmisch_wbm-synth-12``), and the bench's rates
are those of the RTL before them (commit 85d791d): 945.7 evictions per 1000
cycles in ``workload``, 598.3 at L = 60 and 994.0 at L = 4 in ``latency``.
With the read bypass the top synthesizes to 76,804 cells, 25,028 of them
registers (``garmisch_wbm-synth-13``), and the bench measures 993.7 in
``workload``, 646.0 at L = 60 and 996.0 at L = 4 (commit 9aae291). The RTL
just before the changes for ``garmisch_wbm-timing-11`` synthesizes to 77,482
cells, 25,117 of them registers (commit cdc92dc, ``garmisch_wbm-synth-15``).
The ingress slots alone take it to 78,236 cells, 26,475 of them registers
(``garmisch_wbm-synth-14``), and the bench measures 979.3 in ``workload``,
646.7 at L = 60 and 990.5 at L = 4 (commit a09dc18). The lower figures come
from the bench's traffic rather than from the ingress: the bench draws its
random evictions in step with their acceptance, so one cycle more before
the request gives another eviction stream, and the ``workload`` window
completed 999 RMWs against 961 before. Over seeds 1 to 20 the ``workload``
run averages 985.3 against 986.0 before, with single seeds from 977.0 to
994.0 and from 974.3 to 993.7 (commits 5c70068 and cdc92dc). The memory
path changes alone take it to 78,000 cells, 25,170 of them registers
(``garmisch_wbm-synth-16``), and the bench measures 993.0 in ``workload``,
652.0 at L = 60 and 994.0 at L = 4 (commit 13c559b).

The request stage adds 2,468 registers. The top synthesizes to 83,357 cells,
28,996 of them registers, against 76,505 and 26,528 for the RTL before it
(commit 34ebcb0), both by ``make garmisch_wbm-synth``. The rest of the
difference is mostly inverters at the new registers' outputs. In the
sign-off bench the ``workload`` run measures 992.3 evictions per 1000
cycles against 986.7 before, the ``latency`` run 646.7 at L = 60 against
653.3 and 1001.0 at L = 4 against 991.0 (commit e0556f4 against 34ebcb0,
seed 1). The stated rate at L = 60 is 648.6,
and the run allows 10% either way. As with the ingress slots, the bench's
traffic moves with the timing of acceptance, which accounts for moves of
this size.

Decisions
---------

Where the plan was silent or inexact, the specification decides as
follows. Each decision and each fault found in review stands as a row of
the `design review <design_review.html>`__, with the test or run that
covers it.

* The partition handshake uses credits on ``req_`` and a grant with
  three-cycle spacing on ``mop_``. Every partition input is registered at
  its pin and every output comes from a register, so a combinational ready
  cannot cross the boundary.
* Valid bits and replacement pointers are flops, not rows of the tag
  macros, so that a reset clears them in one cycle. The replacement state
  is a two-bit pointer per set that advances by one, modulo four, as the
  interface specifies, in place of a tree-PLRU field.
* An RMW's slot number is its tracker entry number, so slots need no
  allocation of their own.
* The divider is never stopped by a reset, toggles from any start value and
  is set to a known phase by a power-on reset, so that neither domain loses
  its clock.
* A queue entry packs a read request that cannot pass the queue with a
  plain write, because a read-only entry at the head would leave ``mcw_``
  idle in a cycle at the peak.
* The poison check byte is the computed check byte XOR ``8'hFE``, and the
  read epoch has eight bits.
* A younger eviction waits at its ingress while the other channel holds an
  older eviction to its line.
* The four tag macros stand in a row at the bank's south-west corner,
  because all four in the west column would make it 152.8 um tall.
