Merge bank partition interface
==============================

The merge bank ``merge_bank`` is hardened once and placed four times
(``u_bank0`` to ``u_bank3``). Every input is registered at its pin and every
output comes straight from a register, so a path between the levels spends
almost all of its time in the top. All pins face south.

================= ===== ===== =============================================================
Pin               Dir   Width Function
================= ===== ===== =============================================================
clk               in    1     The bank's group clock: ``clk`` in func and capture, the
                              bank's shift clock in shift
rst_n             in    1     The top's synchronized core reset, active low, synchronous
test_mode         in    1
scan_en           in    1
scan_in           in    8     Chain inputs
scan_out          out   8     Chain outputs
req_valid         in    1     An eviction for this bank
req_addr          in    40    Line address
req_mask          in    64    Byte mask
req_data          in    512   Line data
req_credit        out   1     One-cycle pulse for each request queue entry freed
mop_valid         out   1     A memory operation is offered
mop_grant         in    1     One-cycle pulse: the top has taken the offered operation
mop_addr          out   40    Line address
mop_mask          out   64    Byte mask of the line
mop_data          out   512   Corrected line data
mop_poison        out   8     Bit w: word w is uncorrectable
ctl_flush         in    1     One-cycle pulse: write back every resident line
sts_flush_busy    out   1     A flush walk is pending or running, or its lines are not yet
                              all taken by the top
sts_hit           out   1     One-cycle pulse per hit
sts_alloc         out   1     One-cycle pulse per partial-mask miss
sts_full_write    out   1     One-cycle pulse per full-mask miss
sts_victim        out   1     One-cycle pulse per line written back
sts_corrected     out   4     Words corrected by this cycle's array read
sts_uncorrectable out   4     Words found uncorrectable by this cycle's array read
sts_tag_corrected out   3     Valid ways whose tag this cycle's lookup corrected
sts_tag_lost      out   3     Lines lost to an uncorrectable tag in this cycle's lookup
================= ===== ===== =============================================================

Request flow control
--------------------

The bank's request queue has six entries (``REQ_QUEUE_DEPTH``). After a
reset the top holds six credits for each bank. It sends at most one request
per cycle, and only while it holds a credit. Each request costs one credit,
and each ``req_credit`` pulse returns one. The bank pulses ``req_credit``
when an entry of its request queue is freed, which is once the merge stage
has copied the eviction's data.

Operation handshake
-------------------

The bank offers the head of its operation buffer on ``mop_valid`` with its
payload, and holds them until the top takes it. The top decides to take the
offer seen in cycle t within that cycle and pulses ``mop_grant`` in the same
cycle t, so the grant is driven by logic in the top and not by a register.
The bank sees the grant at its pin register in cycle t+1 and offers its next
operation, or ``mop_valid`` 0, from cycle t+2. The top must not take from
the same bank in cycle t+1. A bank can therefore hand over one operation
every two cycles.

The grant path starts at the bank's output registers (``mop_valid`` and
``mop_addr``), passes the arbiter and the tracker compare in the top, and
ends at the bank's ``mop_grant`` pin register. It must fit one cycle of
``clk`` with the bank's own input and output budgets.

Issue rules
-----------

The bank issues an eviction from its request queue only in an even cycle of
its own slot count, so that reads and writes of one array never meet. It
issues only while its four-entry operation buffer has room for this eviction
and for every older one that can still offer an operation, and only while no
older eviction to the same set is between its tag read and its last array
write. A hit's reservation is released once its tags are compared.

Reset
-----

The bank registers ``rst_n`` at its pin and holds every register in reset
while the registered value is 0. Its logic therefore leaves reset one cycle
after the top's synchronized reset is released, and the top's logic that
faces the banks leaves reset two cycles after it, so that no request or
grant reaches a bank that is still in reset.

Operation kinds
---------------

The top derives what it does with an operation from its mask alone:

* every word fully covered or not covered at all: a plain write;
* at least one word partly covered: an RMW.

A full-mask miss is offered with an all-ones mask and no poison. A victim
or flushed line is offered with its resident mask, its corrected data and
the uncorrectable flag of each word that it reads.
