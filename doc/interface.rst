Interface specification
=======================

Garmisch-WBM takes cache-line evictions from the mesh, merges partial lines
in four merge banks, and writes whole or partial lines to one DDR5 memory
controller. This document gives everything that you can see at the block's
ports and registers. A testbench that follows it needs nothing else.

All figures in cycles are cycles of ``clk`` unless stated otherwise.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =========================================================
Port           Dir   Width Function
============== ===== ===== =========================================================
clk            in    1     Core clock, 909 ps
scan_clk       in    1     Shift clock, 10 ns, asynchronous to ``clk``
rst_n          in    1     Core reset, active low, asynchronous input
axi_aresetn    in    1     AXI4-Lite reset, active low, asynchronous input
test_mode      in    1     0 in functional mode, 1 in both test modes
scan_en        in    1     1 in shift mode
scan_in        in    40    Scan chain inputs
scan_out       out   40    Scan chain outputs, 0 while ``scan_en`` is 0
axi_clk_out    out   1     Forwarded AXI4-Lite clock, ``clk`` divided by two
============== ===== ===== =========================================================

Mesh channels
~~~~~~~~~~~~~

There are two identical channels, ``ev0_`` and ``ev1_``.

============== ===== ===== =========================================================
Port           Dir   Width Function
============== ===== ===== =========================================================
evN_valid      in    1     An eviction is offered
evN_ready      out   1     The block accepts it; driven from a register
evN_addr       in    46    Byte address of the line; bits 5:0 are ignored
evN_mask       in    64    Byte mask; bit b covers data byte b
evN_data       in    512   Line data; byte b is ``evN_data[8*b+7:8*b]``
============== ===== ===== =========================================================

An eviction is accepted on a rising edge of ``clk`` at which ``evN_valid``
and ``evN_ready`` are both 1. Once you assert ``evN_valid``, hold it and the
payload stable until the eviction is accepted. An eviction with an all-zero
mask is handled like any other partial-mask eviction (it hits, or it
allocates a line with an empty mask), and it changes no byte in memory.

The line address is ``evN_addr[45:6]`` (40 bits). Word w of a line is bytes
8w to 8w+7, that is ``data[64*w+63:64*w]``.

Memory controller
~~~~~~~~~~~~~~~~~

All three channels use valid/ready on ``clk``. Valid and payload are held
until accepted, and the block drives its valid and ready outputs from
registers.

============== ===== ===== =========================================================
Port           Dir   Width Function
============== ===== ===== =========================================================
mcw_valid      out   1     Write request
mcw_ready      in    1
mcw_addr       out   40    Line address
mcw_wen        out   8     Word enables; bit w writes word w
mcw_data       out   512   Data, word w in bits 64w+63 to 64w
mcw_ecc        out   64    Check byte of word w in bits 8w+7 to 8w
mcr_valid      out   1     Read request
mcr_ready      in    1
mcr_addr       out   40    Line address
mcr_wmask      out   8     Words to read; bit w reads word w
mcr_tag        out   12    Returned with the response; bits 3:0 slot, 11:4 epoch
mcd_valid      in    1     Read response
mcd_ready      out   1
mcd_tag        in    12    The tag of the request
mcd_data       in    512   Data as stored, word w in bits 64w+63 to 64w
mcd_ecc        in    64    Check bytes as stored
============== ===== ===== =========================================================

The controller stores data and check bytes exactly as written and returns
them unchanged, errors included. It answers each read with one response.
Words outside ``mcr_wmask`` may carry any value in the response. Responses
may return in any order.

AXI4-Lite
~~~~~~~~~

The slave has 32-bit data and an 8-bit address, and runs on ``axi_clk``,
which leaves the block as ``axi_clk_out``. Clock your master from
``axi_clk_out``. The ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[7:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[7:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are
no protection or ID signals.

The slave takes one transfer at a time. It accepts a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are 1, and asserts ``s_axi_awready``
and ``s_axi_wready`` together for that one cycle. The response follows in
a later cycle. A read is accepted with ``s_axi_arready`` and answered in a
later cycle. When a write and a read are both pending, the write goes
first, and a transfer offered while another is in progress is accepted
only after the response of the other has been taken. A FLUSH or CLEAR is
therefore acted on before any later read is accepted, so a STATUS read
after a FLUSH write, also one pending in the same cycle, reads
``FLUSH_BUSY`` 1 unless that flush has ended.

Normal operation
----------------

Each line belongs to one of four merge banks, chosen by an XOR fold of the
line address ``a``: bank bit 0 is the XOR of the even bits of ``a`` and bank
bit 1 the XOR of the odd bits. Each bank holds up to 128 lines in 32 sets of
four ways. The set is ``a[6:2]``. A bank keeps for each resident line its
data with SEC-DED check bytes and a byte mask of the bytes that it holds.

An accepted eviction does one of three things in its bank.

==================== =====================================================================
Case                 Result
==================== =====================================================================
Hit                  The eviction's bytes replace the resident bytes that its mask covers, and
                     the resident mask becomes the OR of both masks.
Miss, full mask      The line is written to memory as it stands (every word enabled). Nothing
                     is allocated.
Miss, partial mask   A way is allocated in the set and takes the eviction's bytes and mask. If
                     the way held a line, that line (the victim) is written to memory first.
==================== =====================================================================

The way to allocate is the lowest-numbered invalid way of the set. When all
four are valid, it is the way named by the set's replacement pointer, and
the pointer then advances by one, modulo four. Every pointer is 0 after a
core reset. A flush leaves them as they are.

A line that leaves a bank (a victim, or a line written back by a flush) is
written with its own byte mask. For each word w:

========================== ==========================================================
Mask bytes of word w       Memory operation
========================== ==========================================================
all 8 set                  Word written with the line's data
none set                   Word not written
some set                   Word read back, corrected, merged with the line's bytes,
                           and written
========================== ==========================================================

A line with no partly covered word leaves as one plain write on ``mcw_``. A
line with at least one partly covered word leaves as a read-modify-write
(RMW): one read on ``mcr_`` whose ``mcr_wmask`` names exactly the partly
covered words, then, after the response, one write on ``mcw_`` whose
``mcw_wen`` names every word with at least one mask byte set. A full-mask
miss is a plain write with ``mcw_wen`` = 8'hFF. Every eviction and every
written-back line thus costs exactly one write on ``mcw_``.

The outcome in memory is defined per line. Once the block has written back
all its lines (a flush, with traffic stopped, and ``STATUS.FLUSH_BUSY`` 0),
the data of every line in memory equals its starting data with every
accepted eviction to that line applied in acceptance order, each eviction
replacing the bytes that its mask covers. This holds for every line, at
every read latency and under back-pressure on every channel.

Error correction
~~~~~~~~~~~~~~~~

Each 64-bit word has a check byte of a (72,64) SEC-DED code. Data bit i has
the column ``ECC_COLUMN[i]`` of ``rtl/wbm_pkg.sv``: the 56 bytes of weight
three in increasing order, then the first eight bytes of weight five in
increasing order (8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57).
Check bit j is the XOR of the data bits whose column has bit j set.

On a read, the syndrome is the check byte computed from the data XOR the
stored check byte.

======================================= ==================================================
Syndrome                                Result
======================================= ==================================================
0                                       Clean
equal to the column of data bit i       Corrected: bit i is inverted
a single set bit                        Corrected: a check bit was wrong, data kept
any other value                         Uncorrectable: data kept as read, word flagged
======================================= ==================================================

A word that was flagged uncorrectable, or that is merged from a flagged
word, is written with its computed check byte XOR 8'hFE (the poison
pattern). Its syndrome is then 8'hFE. No column has weight seven, so the
word reads back as uncorrectable, and it still does after one further bit
error in memory, since that leaves a syndrome of even weight. Every other written word has its computed
check byte. ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` count the words
read with those results, both in RMW readbacks and in a bank's reads of its
own line array (the words that a hit covers in part, and every word of a
victim or a flushed line). A word of the line array takes a bit error only
through a fault in its macro, so in normal use they count readback words.

Tag check bits
~~~~~~~~~~~~~~

A bank's tag arrays hold one 46-bit row for each way of each set. Bits 34:0
hold the line's 35-bit tag, which is the line address without its set
(``a[39:7]`` in bits 34:2 and ``a[1:0]`` in bits 1:0). Bits 41:35 hold the
seven check bits of a (42,35) SEC-DED code, and bits 45:42 are written as 0
and ignored on read. Tag bit i has the column of
weight three at index i in increasing order (7'h07, 7'h0B, 7'h0D, 7'h0E,
7'h13 and so on up to 7'h70), which uses every such column exactly once.
Check bit j is the XOR of the tag bits whose column has bit j set. On a
read, the syndrome is the check bits computed from the read tag XOR the
read check bits.

======================================= ===================================================
Syndrome of a valid way                 Result
======================================= ===================================================
0                                       Clean
equal to the column of tag bit i        Corrected: bit i is inverted before the compare and
                                        before the tag forms a victim's address
a single set bit                        Corrected: a check bit was wrong, tag kept
any other value                         Uncorrectable: the way's line is lost
======================================= ===================================================

Every lookup reads the tags of all four ways of its set, both for an
eviction and for a flush's write-back. Each valid way that reads with a
correctable error adds one to ``TAG_CORRECTED``, at every lookup that reads
it. The row is not rewritten, so the error stays until the way is
allocated again. A corrected tag never makes a false hit, and a victim or a
flushed line is always written to its own address.

A valid way whose tag is uncorrectable is made invalid by the lookup that
reads it. Its line is never merged into and never written back, since its
address is unknown, so memory keeps what it held for that line and the
bytes that the bank held are lost. The lookup then goes on as if the way
had been invalid. An eviction that would have hit it misses, and a
partial-mask miss allocates the lowest-numbered invalid way of the set, lost
ways included. Each lost line adds one to ``TAG_UNCORRECTABLE`` and sets
``STATUS.LINE_LOST``. The tags of invalid ways are never checked. Tag errors
change no timing: a hit is still written into its bank's line array within
14 cycles.

A flush writes back the valid ways of each set in increasing order of way,
with one lookup for each. Each of these lookups checks its own way and the
other ways of the set that are still valid, so a way with a correctable
error adds one to ``TAG_CORRECTED`` at every lookup of its set up to and
including its own. A way that a lookup loses is not looked up again, and a
lookup that loses its own way writes nothing back. The flush still ends,
and ``FLUSH_BUSY`` clears with the lost lines left out.

The data and check rows of a line are covered by the word code above. A
line's byte mask row uses all 64 bits of its macro and has no check bits,
so a flipped mask bit is neither corrected nor detected. A resident byte
whose mask bit falls to 0 is no longer written back, and a byte whose bit
rises to 1 is written back with whatever its row holds.

Where requests meet
-------------------

============================================== ==============================================================
Case                                           Outcome
============================================== ==============================================================
Both channels accept an eviction to one line   Channel 0's eviction is older and is applied first.
in one cycle
Evictions to one line on the two channels,     Applied in acceptance order. A younger eviction is held at
in different cycles                            its ingress while the other channel holds an older one to its
                                               line.
Evictions to one line on one channel           Applied in acceptance order.
Eviction to a line that has a write or RMW     Accepted, held inside the block until that operation has
outstanding                                    completed, then applied after it.
Two operations to one line                     The younger one's write reaches ``mcw_`` only after the older
                                               one's write has been accepted. An RMW's read is issued at
                                               least one cycle after every older write to its line has been
                                               accepted.
Writes and reads to different lines            Order on ``mcw_`` and ``mcr_`` is free.
RMW merged write and a queued write            The merged write goes first. The order is free, since they are
in the same cycle                              always for different lines.
Read response with a slot that is idle, or     Accepted and dropped, and counted in ``STALE_RESPONSES``.
with an old epoch
Read response during a core reset              Not accepted: ``mcd_ready`` is 0 throughout a core reset.
Flush and traffic                              An eviction accepted while a flush runs is either written back
                                               by it or left resident after it; the order is free. Lines that
                                               were resident when the flush was requested and not hit since
                                               are written back.
FLUSH requested while ``FLUSH_BUSY`` is 1      Ignored.
FLUSH written as a flush ends, its last        A FLUSH is acted on at the second rising edge of ``clk`` after
operation a plain write, nothing else          the one at which its ``s_axi_bvalid`` rises. ``FLUSH_BUSY`` is
outstanding                                    0 from the second rising edge of ``clk`` after the one at
                                               which the flush's last write is accepted on ``mcw_``. A FLUSH
                                               whose ``s_axi_bvalid`` rises at that accepting edge or earlier
                                               is thus ignored, and one whose ``s_axi_bvalid`` rises at a
                                               later edge starts a new flush.
AXI write and read pending in the same cycle   The write goes first (see AXI4-Lite), and the read returns the
                                               written value.
Core reset and an eviction on ``evN_``         ``evN_ready`` is 0 while the core domain is in reset. An
                                               eviction accepted in the last cycle before a reset takes
                                               effect is discarded by it.
============================================== ==============================================================

Throughput and latency
----------------------

The read latency L is the number of cycles from the rising edge of ``clk``
at which ``mcr_`` accepts a read to the one at which ``mcd_`` accepts its
response, so it is at least 1.

The rate is stated for both channels offering evictions in every cycle, to
distinct lines spread by the bank hash, with ``mcw_ready`` and
``mcr_ready`` at 1. Every eviction then costs one write on ``mcw_``, so one
eviction per cycle is the most that the block can sustain. With a third of
the written lines needing an RMW, the rate is as follows.

================ ===============================================================
Read latency L   Evictions per 1000 cycles
================ ===============================================================
1 to 8           at least 980 (987 to 998)
12               987 to 992
20               980 to 996
30               930 to 940
40               816 to 844
50 and more      about 48,000 / (L + 14) (697 to 747 at 50, 625 to 647 at 60,
                 500 to 530 at 80)
================ ===============================================================

At long read latencies the 16 entries of the ordering tracker set the rate.
An RMW holds its entry from the cycle in which the line is taken from its
bank until its merged write has been accepted on ``mcw_``. That hold H is
L + 8 cycles, or about 20 at the least when every written line needs an
RMW. A plain write holds its entry for one cycle, and a released entry can
be taken again in the next cycle. For a share s of the written lines
needing an RMW the rate is then about r = 16 / (s (H + 1) + 2.5 (1 - s))
evictions per cycle, and at most 1. At s = 1/3 this is 48 / (L + 14). The
2.5 cycles of a plain write are its hold, the cycle before its entry is
taken again, and half a cycle fitted to the runs. Where r is 0.8 or less,
the mean of seeds 1 to 3 lies within 4% of it at s = 1/3, 1/2 and 1. Nearer
one per cycle, runs of RMWs fill the tracker for a few cycles and the rate
is lower, as the rows for L = 30 and 40 show.

Every figure is from the bench's workload run as ``make bench-four-state``
runs it, with ``+seed`` added, on the RTL of commit 54a15ba. The row for
L = 20 is the bench itself over seeds 1 to 20 (mean 988.8). The other rows and
shares are over seeds 1 to 3 in a copy of the bench whose workload run takes
its read latency and RMW share from plusargs (the share also for the lines
that fill the banks first), and the holds were read from the valid bits of
the tracker's entries by a monitor added to that copy. The bench draws its
traffic in step with acceptance, so a single seed moves by about 10 either
way with any change of timing. The bench itself runs at s = 1/3 only. Its
latency run checks the rate at L = 4, where it must be at least 980, and at
L = 60, where it must lie within 10% of 48,000 / (L + 14).

The block accepts at most one eviction per cycle on each channel. A bank
takes at most one eviction every two cycles and hands on at most one
memory operation every two cycles.

An eviction that hits, on a block with no other traffic, is written into
its bank's line array within 14 cycles of its acceptance.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Reserved bits read 0
and ignore writes. A write or read to an address not in the table completes
with SLVERR (2'b10) and read data 0, and every other access completes with
OKAY. An address whose bits 1:0 are not 0 is not in the table.
A write changes only the bytes whose ``s_axi_wstrb`` bit is set.

====== ================== ====== =============================================================
Offset Name               Access Contents
====== ================== ====== =============================================================
0x00   ID                 RO     31:16 8'h47 8'h57, 15:8 version 8'h01, 7:0 ``MERGE_WORDS``
0x04   CTRL               WO/RZ  bit 0 FLUSH: write 1 to write back every resident line;
                                 bit 1 CLEAR: write 1 to clear every counter. Reads 0.
0x08   STATUS             RO     bit 0 FLUSH_BUSY, bit 1 CORE_RESET (core domain in reset),
                                 bit 2 LINE_LOST (a line was lost to an uncorrectable tag),
                                 12:8 tracker entries in use, 20:16 RMW slots in use,
                                 31:24 current epoch
0x10   HIT_COUNT          RO     Evictions that hit
0x14   ALLOC_COUNT        RO     Partial-mask misses, each allocating a line
0x18   FULL_WRITE_COUNT   RO     Full-mask misses
0x1C   VICTIM_COUNT       RO     Lines written back, as victims or by a flush
0x20   RMW_COUNT          RO     Written-back lines that needed an RMW
0x24   ECC_CORRECTED      RO     Words read with a correctable error
0x28   ECC_UNCORRECTABLE  RO     Words read with an uncorrectable error
0x2C   STALE_RESPONSES    RO     Read responses dropped
0x30   TAG_CORRECTED      RO     Valid ways read with a correctable tag error
0x34   TAG_UNCORRECTABLE  RO     Lines lost to an uncorrectable tag error
====== ================== ====== =============================================================

Counters are 32 bits, wrap, and count events in the core domain.
``STATUS.LINE_LOST`` is cleared by CTRL.CLEAR and by a core reset, like the
counters. A read
returns the value at some cycle between acceptance and response. A write of
CTRL.CLEAR and an event in the same cycle leave the counter at 0 or 1. A
CTRL write that sets both FLUSH and CLEAR clears the counters before the
flush writes back any line, so the flush's write-backs are counted.

FLUSH_BUSY is set by a FLUSH write and clears when every bank has written
back its resident lines and the memory path (tracker, RMW slots and
outbound queue) has since been empty. Under continuous traffic it can stay
set, so stop traffic before you wait for it.

While the core domain is in reset, a CTRL write completes with OKAY and has
no effect, counters read 0 and STATUS reads with CORE_RESET set.

Resets
------

Both resets are asynchronous inputs. Each passes a synchronizer in its own
domain, so that both assertion and release take effect on a clock edge. The
assertion of ``rst_n`` takes effect two to four cycles of ``clk`` after the
input falls, and that of ``axi_aresetn`` three to five cycles of
``axi_clk`` after it falls.

================= ================================ ========================================================
Reset             Minimum                          Effect
================= ================================ ========================================================
``rst_n`` alone   low for 16 cycles of ``clk``,    Clears every resident line (their data is lost), the
                  high for 16 cycles between two   tracker, RMW slots, outbound queue, flush state and
                  resets                           counters, and advances the epoch by one. ``evN_ready``,
                                                   ``mcw_valid``, ``mcr_valid`` and ``mcd_ready`` are 0 from
                                                   the edge at which the reset takes effect until it is
                                                   released. ``axi_clk_out`` keeps running.
``axi_aresetn``   low for 8 cycles of              Clears the AXI4-Lite slave. A transfer in progress is
alone             ``axi_clk_out``                  abandoned without response, and every ready and valid
                                                   output of the slave is 0 until release. A CTRL write
                                                   whose ``s_axi_bvalid`` has risen before the reset takes
                                                   effect is acted on, and one whose ``s_axi_bvalid`` has
                                                   not is discarded. The core domain and its traffic go on.
both together     both low together for 16 cycles  A power-on reset: as both of the above, the epoch is set
                  of ``clk``                       to 0, and the phase of ``axi_clk_out`` is set. An overlap
                                                   of 13 cycles or less acts as the two resets alone and
                                                   leaves that phase as it was. Between 13 and 16 cycles
                                                   the block may take either.
================= ================================ ========================================================

After release, ready outputs rise within 8 cycles, counted in cycles of
``axi_clk`` for the AXI4-Lite slave, and an eviction offered in the first
cycle after release is accepted when ``evN_ready`` rises.

A read outstanding across a core reset is answered with an old epoch, and
its response is dropped. The epoch has eight bits, so it repeats only after
256 core resets. The controller must answer every read within 8,000 cycles,
which is less than 256 resets at their minimum length and spacing.

Test modes
----------

======= ============= =========== ===================================================
Mode    ``test_mode`` ``scan_en`` Clock at every register
======= ============= =========== ===================================================
func    0             0           ``clk`` and ``axi_clk``
capture 1             0           Two pulses of ``clk`` and one of ``axi_clk`` per
                                  capture, from the capture clock controller
shift   1             1           The register's shift group clock
======= ============= =========== ===================================================

There are five shift groups: the top level and each of the four banks.
Each has eight chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the top
level's chains, and ``scan_in[8i+15:8i+8]`` and ``scan_out[8i+15:8i+8]``
are the chains of bank i. The group clocks are ``scan_clk`` delayed by 0,
2.13, 4.27, 6.41 and 8.53 ns at SS and by 0, 1.27, 2.54, 3.80 and 5.06 ns
at FF (top, then banks 0 to 3), as the delay line's taps are timed on the
routed layout ``garmisch_wbm-final-24``. Every scan
port is sampled and driven by top-level registers on the undelayed group
clock, so you time them against ``scan_clk`` with the 4.0 ns budget. The
chain definitions (order, length and inversion of each chain) are part of
the hand-off.

In capture mode the capture clock controller passes no clock while
``scan_en`` is 1. About four cycles of ``clk`` after it sees ``scan_en``
low, it passes exactly two whole pulses of ``clk`` and one whole pulse of
``axi_clk``, and then none until ``scan_en`` has been 1 and 0 again.

The tester follows this protocol:

1. Change ``test_mode`` and ``scan_en`` only after two periods of
   ``scan_clk`` with no edge, so that the last delayed shift pulse has left
   the delay line.
2. Keep ``clk`` running in both test modes. The capture clock controller
   holds every clock mux input low while ``scan_en`` or ``test_mode``
   changes.
3. After lowering ``scan_en``, wait at least 16 cycles of ``clk`` before
   raising it again.

Integration assumptions
-----------------------

* The controller completes requests to one line in the order in which it
  accepts them, so a read returns the data of every write to its line that
  it accepted earlier.
* The controller answers every read within 8,000 cycles.
* No read is outstanding across a power-on reset, because that reset sets
  the epoch to 0. The controller is reset along with the block.
* Port budgets count from the mean arrival of ``clk`` at the block's port
  registers. The mesh stop and the controller must see their clock with
  that latency (given with each release in the integration notes), to
  within the clock uncertainty.
