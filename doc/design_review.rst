Design review
=============

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across the level boundary and the
corners, the clock and power plans, and the design's own hazards. Only
faults shown by a failing case were recorded. The plan was then fixed, and
the fixes are part of the `design plan <plan.html>`__ and the
`interface specification <interface.html>`__. A second review of the plan
against the requirements, by reading alone, gave six more cases (rows R1 to
R6). The decisions that the specification took where the plan was silent
are listed with their reasons, and the faults found while the
specification was derived and the design was built follow as rows F1 to
F29.

The last column names the test or run that must pass for a row to be
closed. Bench runs are runs of the top-level testbench (``+test=NAME``).
An entry marked *not yet written* does not exist yet. The other entries
exist, and this page does not record their results, which belong in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Finding (failing case)
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The crossbar reorders evictions to one line. E_a to line L waits on
       channel 0 for a full bank queue, E_b to L is accepted on channel 1
       one cycle later, round-robin grants channel 1, and the older bytes
       win.
     - serious
     - The crossbar grants the older eviction first, and channel 0 first
       within one cycle. A tracker release is seen by both ingress lookups
       in the same cycle.
     - bench ``same_line``, ``protocol/messages.m``
   * - D2
     - The outbound path costs 4/3 queue entries and writes per eviction at
       the peak. An RMW victim written as its full words first and its
       merged words later takes two entries and up to two writes, which
       caps the rate at 0.75.
     - serious
     - An RMW slot holds the whole line and writes it once. Its read rides
       in a queue entry beside a plain write, and the merged write goes
       straight to ``mcw_``, so every eviction costs one write.
     - bench ``workload`` (throughput goal), ``protocol/messages.m``
   * - D3
     - A hit with mask ``8'hFF`` covers word 0 whole, reads nothing, and
       rewrites the check row without a write mask, losing the check bytes
       of words 1 to 7.
     - serious
     - The check row and the mask row are read and rewritten on every
       eviction.
     - bench ``whole_words``, ``protocol/bank_pipeline.m``
   * - D4
     - The tracker budget left out the fixed holding times. Plain writes
       hold about 2.7 entries at the peak and an RMW about eight cycles
       beyond its queue wait and read latency, so 16 entries cover about
       32 cycles, not 48.
     - moderate
     - The plan derives the budget. The interface states the measured rate
       against read latency: at least 980 per 1000 cycles up to 8 cycles,
       the range at 20 given there since row F14, and about 48 / (L + 14) from 50
       cycles on. One eviction per cycle is not reached at 20 cycles, which
       stays open.
     - bench ``workload`` at 20 cycles, bench ``latency`` at 60 cycles
   * - D5
     - The phase of ``axi_clk`` never reaches the boundary. A master whose
       own divided clock rises one core cycle later leaves
       909 - 820 - 27 = 62 ps for an output path.
     - serious
     - ``axi_clk_out`` forwards the divided clock on the east edge as a
       generated clock, and the ``s_axi_`` ports are timed against
       ``axi_clk``.
     - bench ``registers`` (master on ``axi_clk_out``) and sign-off timing
       of the ``s_axi_`` ports
   * - D6
     - An uncorrectable word is re-encoded as good data. A double error in
       a resident word or in an RMW readback is merged and given fresh
       check bits, which hides it from memory.
     - serious
     - A poison flag per word on ``mop_`` and in the RMW slots, and a
       poisoned check byte on write (see R3).
     - bench ``ecc``
   * - D7
     - A transfer is accepted into logic already in reset, and stale read
       responses survive a reset. With reset asserted asynchronously and
       ready registered, a handshake completes on the edge that clears the
       skid register. After a core reset, responses name slots that are
       idle or reused.
     - serious
     - Reset assertion and release both take effect on an edge, ready is
       low throughout reset, and a response is dropped when its slot is
       idle or its epoch old (see R5).
     - bench ``core_reset``, ``axi_reset``, ``both_resets``
   * - D8
     - ``scan_en`` can change while the delay line still carries the last
       shift pulse. At SS tap 4 rises 8 ns after the ``scan_clk`` edge, so
       a change 5 ns after the edge takes the last edge from banks 2
       and 3.
     - moderate
     - The tester waits two shift periods without a ``scan_clk`` edge
       before it changes ``scan_en`` or ``test_mode``, as the integration
       notes state.
     - scan shift simulation with the shift-capture switch at both
       corners' delays (*not yet written*)
   * - D9
     - The top's flops exceed its planned size. Sixteen whole-line RMW
       slots are about 10,000 flops, and with the ingress, tracker, queue
       staging, crossbar and ECC logic the top comes to about 31,000 cells
       against the planned 17,000.
     - serious
     - None to the function, since the 62 macros are fixed and the slots
       are the RMW engine. The top's size is corrected from the first
       synthesis.
     - cell count of the first synthesis in ``runs/`` (*not yet
       written*)
   * - D10
     - The locked cell ceilings are twice the planned sizes. The sign-off
       allows 1.5 times ``cells``, so 34,000 and 50,000 pass up to 51,000
       and 75,000 cells.
     - moderate
     - No change. The ceilings are set at twice each estimate on purpose,
       because synthesis settings alone move the count by half. The
       planned sizes stand in the plan and the synthesized counts are
       compared with them.
     - cell counts in ``runs/runs.csv`` (bank 27,576 and top 66,857 with
       clock gates, runs ``merge_bank-synth-2`` and ``garmisch_wbm-synth-8``)
   * - D11
     - Ten line-array macros do not fit in one row across a bank:
       10 x 16.72 = 167 um, or about 207 um with channels.
     - moderate
     - Two columns of five along the west and east edges, the west column
       mirrored, pins facing the datapath (see F1 for the tags).
     - CI floorplan check of macro orientation and pin sides (*not yet
       written*), placed bank's utilization
   * - D12
     - Sixteen tracker entries cannot cover a typical DDR5 read latency at
       the peak RMW share. A row miss of about 55 cycles needs about 27
       entries by the budget of D4.
     - moderate
     - The interface states the read latency for the full rate and the
       rate beyond it, and the integration notes list the limitation. No
       requirement is relaxed.
     - bench ``workload`` and ``latency``

The review also worked through and found sound the shift stagger at FF
(about 1.0 to 1.1 ns per tap), the queue's set alternation with one staging
register per set, the hit latency of 10 cycles, the second tracker check at
the arbiter, the bank rate of one eviction in two cycles, SRAM access within
a cycle, the port budgets, and the locked periods, uncertainties, routing
layers, IR split and goal formula.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Finding (failing case)
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A bank's scan ports cannot be timed against one tester clock.
       Wired straight to the ports, the bank chains capture 2 to 8 ns after
       the ``scan_clk`` edge at SS and about 1 to 4.2 ns at FF, so no
       input and output delay of 4.0 ns against ``scan_clk`` fits every
       bank at both corners.
     - serious
     - Top registers on tap 0 sample every bank ``scan_in`` and drive
       every bank ``scan_out``, with lockup latches open in the capturing
       group's low phase. The scan ports are then timed against
       ``scan_clk``.
     - scan shift simulation through every chain (*not yet written*),
       sign-off timing in shift
   * - R2
     - Nothing stops or counts the core clock when the muxes switch to
       capture, so a capture could take a partial or an unknown number of
       pulses.
     - serious
     - The capture clock controller passes exactly two ``clk`` pulses and
       one ``axi_clk`` pulse, and holds every mux input low while
       ``scan_en`` or ``test_mode`` changes.
     - bench ``both_resets`` (``axi_clk_out`` pulses in shift and
       capture); scan simulation of the shift-capture switch (*not yet
       written*)
   * - R3
     - A fixed poison check byte reads back as clean or correctable for
       about 29% of data words, because 73 of the 256 syndromes (clean,
       64 data columns, 8 check bits) are accepted.
     - serious
     - The poisoned check byte is the computed check byte XOR ``8'hFE``.
       Its syndrome has weight seven, which no single-bit error gives and
       no column equals, so it is never clean or correctable (row F3).
     - bench ``ecc``
   * - R4
     - A younger eviction can pass an older one to the same line on the
       other channel when the older one waits behind a held head.
     - serious
     - An eviction is held at its ingress while the other channel holds an
       older eviction to its line. Acceptance order is the rule.
     - bench ``same_line``, ``protocol/messages.m``
   * - R5
     - A one-bit epoch repeats after two core resets and accepts a stale
       response.
     - serious
     - The epoch has eight bits and repeats after 256 core resets. The
       controller must answer within 8,000 cycles, which is less than 256
       resets at minimum length and spacing (256 x 32 = 8,192 cycles). A
       power-on reset clears it (see F2).
     - bench ``core_reset`` and ``both_resets``
   * - R6
     - The port budgets name no clock latency outside the block. The port
       registers see ``clk`` up to 600 ps after the ``clk`` port, so a
       mesh stop clocked without that latency misses its 480 ps budget by
       the difference.
     - moderate
     - Port budgets count from the mean arrival of ``clk`` at the port
       registers, which the SDC uses, and the integration notes state that
       the mesh stop and the controller must be clocked with that latency.
     - sign-off timing of the ports

Decisions of the specification
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Case the plan left open
     - Severity
     - Decision and reason
     - Covered by
   * - S1
     - The bank's request queue and operation buffer need flow control
       across the partition boundary, where every input is registered at
       its pin and every output comes from a register, so a combinational
       ready cannot cross.
     - decision
     - Credits on ``req_`` (six per bank, returned by ``req_credit``) and
       a grant with three-cycle spacing on ``mop_``.
     - bench ``backpressure`` and ``workload``
   * - S2
     - Valid bits and replacement state kept in the tag macros would take
       32 writes to clear after a reset.
     - decision
     - Valid bits and replacement pointers are flops, so a reset clears
       them in one cycle. The pointer is two bits per set and advances by
       one, modulo four, as the interface states, in place of the plan's
       tree-PLRU field.
     - bench ``core_reset`` and ``workload``
   * - S3
     - RMW slots with their own allocation need a second free list that
       must agree with the tracker.
     - decision
     - An RMW's slot number is its tracker entry number, so slots need no
       allocation of their own.
     - bench ``latency``, ``protocol/messages.m``
   * - S4
     - A divider held by either reset would stop ``axi_clk`` during a core
       reset, or leave its phase unknown after power-on.
     - decision
     - The divider is never stopped by a reset and a power-on reset sets
       it to a known phase, so that neither domain loses its clock.
     - bench ``core_reset``, ``axi_reset`` and ``both_resets``
   * - S5
     - A read-only queue entry at the head leaves ``mcw_`` idle for a
       cycle, and at the peak no write cycle is spare.
     - decision
     - A queue entry packs a read request with the next plain write, as the
       plan said. A read takes an entry alone only when the next operation
       is another read or none follows.
     - bench ``workload``

Findings from deriving the specification
----------------------------------------

These rows were found while the plan's sizes and the interface were worked
through for this specification and while the design was built and
measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Finding (failing case)
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - All four tags at the south end of the west column make it
       5 x 21.6 + 4 x 11.2 = 152.8 um tall, against a bank of about
       124 um.
     - serious
     - The tags stand in a row at the south-west corner below the west
       column. The placed bank is 136.1 um square at 54.0%, and the top
       keeps its 584.9 x 292.4 um outline with 9.0 um channels.
     - CI floorplan check (``make merge_bank-check``), placed bank's
       utilization
   * - F2
     - A power-on reset sets the epoch to 0. If a read with epoch 3 is
       outstanding across it, three core resets later (about 100 cycles)
       its response matches a busy slot and is merged as readback data.
     - moderate
     - The interface and the integration notes require that no read is
       outstanding across a power-on reset, and that the controller is
       reset along with the block.
     - bench ``both_resets`` with a read outstanding at power-on
       (*not yet written*)
   * - F3
     - A poisoned word (syndrome ``8'hFF``) that takes one more bit error
       in memory can read as correctable. An error in data bit 55 (column
       ``8'hE0``) gives syndrome ``8'h1F``, the column of bit 56, so the
       word is "corrected" and its poison is lost. This holds for 16 of
       the 72 bit positions.
     - moderate
     - The poison syndrome is ``8'hFE``. It has weight seven and no column
       has, so a poisoned word stays uncorrectable after one more bit
       error. It can alias only after two more, like any SEC-DED word.
     - bench ``ecc`` (readback of a poisoned word with one more error:
       *not yet written*)
   * - F4
     - The interface says that an eviction with an all-zero mask has no
       effect on memory, but not whether such a miss allocates a way,
       counts in ``ALLOC_COUNT`` or writes back a victim. A testbench cannot
       check those counters for it.
     - minor
     - The interface treats a zero-mask eviction like any other partial
       mask: it hits or allocates a line with an empty mask, and it changes
       no byte in memory.
     - bench ``registers`` (counters after a zero-mask eviction: *not yet
       written*)
   * - F5
     - A stream of evictions to one bank that each offer an operation runs
       at one every three cycles, because of the grant spacing on
       ``mop_``, not at one every two.
     - minor
     - No change to the design. The interface now states that a bank hands
       on at most one operation every three cycles. Hashed traffic offers
       0.25 operations per bank per cycle against 0.33.
     - bench ``workload``
   * - F6
     - A tag row carries no check bits. A soft error in a tag can turn a
       miss into a false hit, so that an eviction merges into another
       line's data, or a victim is written to the wrong address.
     - moderate
     - Each tag row carries seven check bits of a (42,35) SEC-DED code.
       Stage 4 corrects every way as it registers the tags, and stage 5
       takes a valid way with an uncorrectable tag as invalid, clears its
       valid bit and never hits or offers its line. The counts leave on
       two bank pins for ``TAG_CORRECTED``, ``TAG_UNCORRECTABLE`` and
       ``STATUS.LINE_LOST``. The interface was corrected in three places:
       the tag is ``a[39:7]`` with ``a[1:0]`` (it gave ``a[39:5]``, which
       overlaps the set), a lost way is allocated by the usual
       lowest-invalid rule, and a flush's lookups are defined way by way
       so that ``TAG_CORRECTED`` is exact after a flush.
     - bench ``ecc`` (bits flipped in the tag, data, check and mask rows
       of resident lines through the SRAM models), bench ``registers``
       with 0x30 and 0x34 mapped, assertions in ``bank_lookup``,
       ``bank_valid_state`` and ``bank_control``
   * - F7
     - With both channels saturated, 9% of the cycles carried no write on
       ``mcw_`` (906 evictions per 1000 cycles). In 178 of 3,000 cycles
       every bank with an offer was locked out by the three-cycle grant
       spacing, and an ingress head waited for a bank without request
       credit, which starved the other banks.
     - moderate
     - The top grants in the cycle of the take, so a bank hands over one
       operation every two cycles and only the cycle after a grant is
       locked out. The arbiter's pointer moves to a bank that is out of
       request credit, so the bank that holds up an ingress head is served
       first. This removes four flops. The grant path now ends at the bank
       pins and needs a timing check in layout.
     - bench ``workload`` and ``latency``
   * - F8
     - After the bank's clock tree, 628 input pin registers missed hold at FF
       by up to 9.8 ps, and the hold buffers that would mend them took the
       last of their 142 ps at SS. The input delay is timed from the mean
       register arrival, so the shared part of the tree gets no credit for
       reconvergence, and its derates cost about 10 ps at FF and 20 ps at SS
       on each side.
     - moderate
     - The bank's input delay is 700 ps and its output delay stays 740 ps,
       so inputs keep 182 ps inside the bank. The top's paths into the
       bank pins are timed at the top through the bank's views.
     - sign-off timing of ``merge_bank``, hold at FF and setup at SS
   * - F9
     - The plan let each ingress head's hold come from a compare with the
       16 tracker entries in the same cycle. On the routed top that hold
       reached about 4,700 endpoints with some 1,300 timing paths each back
       to the tracker's registers, and the sign-off timer's audit did not
       finish within its limit (``garmisch_wbm-timing-1`` and
       ``garmisch_wbm-timing-2``).
     - moderate
     - The hold comes from registers: the tracker compares the next head's
       candidates a cycle ahead and registers the match of each entry, with
       the entry written at the same edge matched apart. The hold is the
       same in every cycle, which an assertion checks in simulation and a
       trace of every output port over 17 bench runs confirmed.
     - bench ``same_line``, assertions in the tracker
   * - F10
     - The plan compared each bank's offer with the 16 tracker entries in
       the tracker, and the grant returns to the bank in the offer's cycle.
       On the routed top bank 0's offer crossed about 370 um to the tracker
       and the arbiter and its grant crossed back, and setup missed by
       152.3 ps at SS (``garmisch_wbm-signoff-3``).
     - serious
     - Each bank has a copy of the entry addresses of its own, written as
       the entries are, in a region under its offer pins, so only the hit
       crosses the die. The written entry's match with the next head is
       registered. An assertion checks each copy against the entries.
     - bench ``same_line`` (held heads in every tracker entry), assertions
       in the tracker, sign-off timing of ``garmisch_wbm``
   * - F11
     - The bank's timing views were timed in the layout session straight
       after extraction, which reaches the timer only through SPEF, so they
       carried no wires: a clock tree path of 96 to 137 ps at SS against
       144 to 194 ps from the sign-off's extraction. The top balanced its
       tree to them, and flat timing put bank 3's registers at 608 ps and
       read hold misses of 29 ps at FF into bank 3.
     - moderate
     - The views, the bank's route-stage reports, and the route, ECO and
       final reports of the top, are timed from their extraction written
       and read back as SPEF. The bank's route stage was the last to be
       changed, which closes the row. On the layout of
       ``merge_bank-route-6`` its figures read +1.4 ps setup and +9.4 ps
       hold with the wires (``merge_bank-spef-1``), against +2.4 ps and
       +9.6 ps without them.
     - ``make own-checks`` (flat timing and clocks), sign-off timing of
       ``garmisch_wbm``, the bank's ``routed.figures``
   * - F12
     - The capture clock controller's 11 flops took the clock port's own net
       beside the divider, whose output they read in every cycle, at 47.6 ps
       at SS, while every other register saw ``clk`` between about 510 and
       570 ps, so the skew over all registers was 521.5 ps against 100 ps
       (``make own-checks`` on ``garmisch_wbm-final-11``). Moved onto the
       balanced tree as they stood, they would have taken the divider's new
       value at the same edge.
     - serious
     - The controller and a phase register take ``clk`` through a root of
       their own, which the tree stage delays to the core registers' mean
       arrival. The controller reads the phase register, and the divider's
       flop at the corner takes its next value from it, so both hold the
       same value after every edge. The clock tree stage no longer keeps the
       controller on the port's net. The edges are set out in the plan
       (section Test).
     - bench ``both_resets`` (one whole ``axi_clk_out`` pulse per capture,
       none in shift) and ``core_reset``; ``make own-checks`` skew on
       ``garmisch_wbm-final-19``: 79.5 ps at SS, 102.6 ps at FF (*fails at
       FF*)
   * - F13
     - The divider has no reset, so a simulator that starts every flop
       unknown kept ``axi_clk`` unknown through the power-on reset, and the
       bench's ``same_line`` run failed at cycle 23 on AXI4-Lite outputs
       that were still unknown at the first AXI4-Lite edge after it.
     - moderate
     - The divider and its phase register are written as a choice on the
       phase, so that they toggle from any start value, and the end of a
       power-on reset still sets the phase. A reset from the synchronized
       core reset would stop ``axi_clk_out`` during a core reset alone.
     - ``make bench-four-state`` (the twelve bench runs, every flop unknown
       at the start), ``make xcheck``
   * - F14
     - A read request in the outbound queue was released only once every
       older queue write had been accepted, although only the older writes
       to its own line must come first. An RMW therefore held its tracker
       entry through the queue's depth as well as the read latency, about
       14 cycles beyond it at the peak, and runs of RMW victims filled the
       16 entries: 945.7 evictions per 1000 cycles at L = 20 (bench
       ``workload``), with reads accepted 34.9 cycles after the acceptance
       that evicted their line.
     - moderate
     - A read passes the queue when no open queue write is to its line. The
       queue records its last 16 writes and counts those not yet accepted,
       and a read passes only while at most 16 are open, none of the
       recorded open ones is to its line and the four-entry bypass has
       room. Any other read keeps the queue's order. The tracker holds an
       RMW back until an older plain write to its line is queued, so that
       write is always among the open ones. The interface's rule is
       unchanged.
     - ``protocol/messages.m`` (``messages``, and the broken variants
       ``messages-bypass-no-compare`` and ``messages-bypass-past-recent``),
       bench ``same_line`` (an RMW behind its own queued write, alone and
       with 15 and 16 more queued writes), ``backpressure`` (``mcr_ready``
       held low for 200 cycles), ``workload`` and ``latency``
   * - F15
     - The ingress compared an incoming eviction's address at the mesh pins
       with the 16 tracker entries and with the other channel's head and
       skid, and hashed the head's bank inside the grant path. On
       ``garmisch_wbm-final-12`` the ``ev0_addr`` pins missed setup at SS
       by 161.3 ps into the tracker's match registers and by 159.9 ps into
       the same-line hold (``garmisch_wbm-timing-11``). Every head and skid
       payload register loaded on the grant, and that cone held 84% of the
       paths that the timer's audit stores (``garmisch_wbm-audit-2``).
     - serious
     - Each ingress keeps three fixed slots, written only from the pins at
       a registered write pointer, with the head at a registered read
       pointer, so a grant moves only the read pointer and the valid bits.
       The tracker lookup, the same-line hold and the bank are registered
       per slot from the slot registers, and a slot requests from the cycle
       after its load. Each bank's offer is compared with every slot before
       the pick selects. A hit is written in cycle 11 against 10 before,
       and the top checks its share, the cycles from the mesh port to the
       bank's pins, while the bank bounds its own.
     - bench ``same_line`` (held heads with one eviction more behind them
       than the ingress holds), ``hit_latency`` (the top's
       ``a_request_latency`` assertion), ``workload``; assertions in the
       ingress and the tracker; sign-off timing of ``garmisch_wbm``
       (``garmisch_wbm-timing-15``: the mesh pin families are gone, setup
       misses by 18.4 ps from bank 0's offers, *open*)
   * - F16
     - The RMW engine's response register took its enable from the
       ``mcd_`` handshake, so ``mcd_valid`` reached 588 register enables
       from an input port with 340 ps of its cycle outside the block, and
       setup missed by 42.6 ps at SS to ``u_rmw.s0_ecc`` and by 26.5 ps to
       ``u_rmw.s0_data`` (``garmisch_wbm-timing-11``).
     - moderate
     - The register loads in every cycle with ``mcd_ready`` asserted, which
       already promises a free stage, and ready is found for both outcomes
       of the handshake and selected by it. ``mcd_valid`` reaches two
       registers in the synthesized netlist (``garmisch_wbm-synth-16``).
       The port's behaviour is unchanged.
     - bench ``backpressure``, ``ecc`` and ``latency``, assertion
       ``a_ready_room`` in ``rmw_engine``
   * - F17
     - The outbound queue's count of open writes took ``mcw_ready`` in its
       own cycle, past the port stage, and setup missed by 15.9 ps at SS to
       ``u_queue.writes_open`` (``garmisch_wbm-timing-11``).
     - moderate
     - The count drops a cycle late, from the registered acceptance, and
       the drop still due is taken off where it is read, so every bypass
       decision is as before and the bench's rates did not move.
       ``mcw_ready`` reaches only the port stage.
     - bench ``same_line`` and ``backpressure``, assertion
       ``a_open_bound`` in ``outbound_queue``
   * - F18
     - The arbiter's next pointer was an adder and a credit lookup behind
       the encoded pick, and setup missed by 17.2 ps at SS from
       ``u_bank0/mop_valid`` to ``u_arbiter.pointer``
       (``garmisch_wbm-timing-11``).
     - minor
     - The next pointer after each bank is found from the request credits
       alone, and the one-hot pick selects one by AND and OR. A random
       co-simulation of the old and new arbiter matched over 2,000,000
       cycles.
     - bench ``workload``, assertions ``a_pick_onehot`` and
       ``a_pick_first`` in ``mop_arbiter``
   * - F19
     - The pick, two gates behind the banks' ``mop_valid`` pins, selected
       the 624-bit payload into the operation register in the cycle of the
       take. Setup missed by 50.0 ps at SS to ``u_arbiter.op_data``, by
       21.0 ps from ``u_bank1/mop_addr`` through the offer compare to
       ``u_arbiter.op_valid`` and by 1.4 ps to ``u_arbiter.op_mask``
       (``garmisch_wbm-timing-11``).
     - serious
     - The bank holds its offer through the cycle after its grant, so the
       payload is loaded there, selected by the registered take. A take
       register loaded in the cycle of the take releases a plain write to
       the tracker a cycle before it enters the queue and starts an RMW's
       read, and a read that would pass the queue leaves at once. Loading
       the payload later with everything behind it would have held every
       tracker entry a cycle longer (602.0 against 646.0 evictions per 1000
       cycles at L = 60 in a trial). With the take register the bench
       measures 993.0 in ``workload`` against 993.7, and 652.0 at L = 60
       against 646.0 (plan, section Operation take).
     - bench ``workload``, ``latency``, ``same_line`` and
       ``backpressure``; assertions ``a_offer_held`` and
       ``a_takes_apart`` in ``mop_arbiter`` and ``a_read_ahead`` in
       ``mop_dispatch``; ``protocol/messages.m`` (``messages`` and
       ``messages-release-at-grant``)
   * - F20
     - The crossbar's grant selected each bank's 617-bit request in the
       cycle of the request, and the selected payload crossed about 450 um
       to bank 0's pins in that cycle. Setup missed at SS by 70.3 ps from
       ``u_tracker.written_index`` through the grant to
       ``u_bank0/req_data[488]`` and by 64.5 ps from
       ``u_ingress0.read_pointer[0]`` through the slot select
       (``garmisch_wbm-final-14``), and about 255 ps of each path was the
       buffered wire to bank 0. A region that kept the ingress units and
       the crossbar midway between the banks congested global routing and
       was taken back.
     - serious
     - A request stage at the top registers each bank's valid, address,
       mask and data after the select, so the wire to each bank has a
       whole cycle. The credit is still taken at the grant, and the stage
       is counted among the places that hold a credit. A lone hit is
       written in cycle 12 against 11 before, within the limit of 14. The
       sign-off bench measures 992.3 in ``workload`` against 986.7, and
       646.7 at L = 60 against 653.3 (plan, section Request stage).
     - bench ``hit_latency``, ``workload``, ``latency`` and ``flush``;
       assertions ``a_request_latency`` and ``a_request_credits`` in
       ``garmisch_wbm``, ``a_credit_bound`` and ``a_credit_return`` in
       ``crossbar``
   * - F21
     - The top's clock tree stage gathers the capture controller's
       registers on the controller's root by name. Synthesis had put the
       controller's state registers behind a clock gate of their own, and
       the stage moved them off it and removed the gate, so in test mode
       they loaded on every edge. The equivalence check found two of them
       different (``garmisch_wbm-equiv-3``). Scan insertion had also put
       that gate's test enable on ``scan_en``, although its registers are
       in no chain.
     - serious
     - The stage moves the gate's own clock pin to the root and leaves its
       registers behind it, and a gate over no scan flop keeps its test
       enable tied low.
     - sign-off equivalence of ``garmisch_wbm-final-18`` and ``-19``
       (``garmisch_wbm-equiv-4``, pass)
   * - F22
     - After the tree stage built the forwarded clock's feed, the AXI4-Lite
       mux's own net still carried the port's name ``axi_clk_out``. A
       netlist written from the DEF joins a net to the port of its name,
       which made a loop through the port and put 68 AXI4-Lite registers on
       another clock (``garmisch_wbm-equiv-2``).
     - serious
     - The feed renames every net that carries the port's name, and the
       tree and final stages stop where a net is named like a port it is
       not on.
     - sign-off equivalence of ``garmisch_wbm-final-13`` onwards (loops and
       clocks pass); the stage's check fails on final-12's database
   * - F23
     - Each bank's offer address fed its copy's compare beside the bank,
       the written-entry compares at the tracker and the arbiter's selects
       on one net, with one inverter shared by the compares near and far.
       The layout buffered it as a chain that ran from bank 0 to the
       tracker and back, and the compare beside bank 0 got its address
       about 300 ps after the pin. Setup missed at SS by 18.4 ps into the
       tracker's valid bits, by 4.9 ps into ``u_arbiter.blocked[0]``, and
       by 8.2 ps from the pick to ``u_bank0/mop_grant``, whose cone passed
       seven gates after crossing the die (``garmisch_wbm-timing-15``).
     - serious
     - Each offer address bit reaches its copy's compare through a buffer
       cell of its own, and each grant's last gate is an AND cell of its
       own; both stand in the copy's region under the bank's offer pins.
       No function changes. A new assertion checks each bank's hit against
       a direct compare of its offer pins with the entries; it fails on the
       mutant that inverts one buffer's input, which the bench let pass.
     - sign-off slack of ``garmisch_wbm-final-21`` (``garmisch_wbm-timing-17``,
       pass); assertions
       ``a_offer_hit`` in ``order_tracker`` and ``a_grant_take`` in
       ``mop_arbiter``
   * - F24
     - The capture controller's root is a short chain of delay buffers from
       the clock port, balanced to the core registers' mean at SS. It speeds
       up more from SS to FF than the core tree, with its gate and mux,
       does, so at FF the divider's phase register came about 36 ps before
       the core mean and set the skew over all registers at 102.6 ps
       against 100 ps (``make own-checks`` on ``garmisch_wbm-final-19``).
     - minor
     - The tree stage balances the root at SS and FF together: it adds
       delay buffers until the offsets from the core mean at the two
       corners sum to no less than the tolerance below zero.
     - ``make own-checks`` (clocks) on ``garmisch_wbm-final-21``
       (``garmisch_wbm-checks-21``, pass)
   * - F25
     - The power-on detection took every cycle in which both synchronized
       resets were low as a power-on reset. A core reset of 24 cycles that
       an AXI4-Lite reset overlapped for 10 cleared the epoch, so the new
       RMW reads reused the tags of reads from before the reset, and a stale
       response was merged into a new line with valid check bits.
     - serious
     - A power-on reset is taken only after both synchronized resets have
       been low together for 15 cycles, so every overlap of 16 cycles at
       the pins is one, and one of 13 or less acts as the two resets alone.
       The divider phase and the AXI4-Lite hold follow the same detection.
       The interface specification states the band between.
     - bench ``reset_overlap``
   * - F26
     - The assertion on the outbound queue's open writes allowed 130, the
       128 entries and the two write port registers, and left out the four
       head slots. With ``mcw_ready`` held at 0 it stopped the bench at 131.
     - minor
     - The bound is the 128 entries, the four head slots and the two port
       registers, 134, and the count is also held to what those places hold.
       No logic changes.
     - bench ``queue_full``; assertion ``a_open_bound``
   * - F27
     - The stagger delay line had 32 cells a tap, about 1.6 ns at SS,
       against the requirements' groups spaced 2 ns apart, and no check
       compared the spacing with 2 ns.
     - moderate
     - 42 cells a tap, about 2.15 ns at SS and 1.3 ns at FF, which leaves
       room for the groups' own trees. The own stagger check measures the
       groups' centres in tap order at SS against 2 ns, beside the 0.8 ns
       floor between the closest edges of any two groups at SS and FF.
     - ``make own-checks`` (stagger)
   * - F28
     - Every mode held ``scan_en`` constant, so no timing check bounded its
       tree to the scan flops. In capture the controller passes its first
       pulse five core cycles after its synchronizer samples the fall, and
       every scan enable pin must have seen the fall by then.
     - moderate
     - The capture mode holds the clock muxes' select at the muxes and
       leaves ``scan_en`` free, bounded from the port to every pin by four
       core periods (the bank by two from its input budget). The layout
       constraints carry the same bound for repair.
     - sign-off slack in capture mode at both levels
   * - F29
     - The top synthesizes to 4.9 times the requirements' estimate of
       17,000 cells, beyond the sign-off's size bar of 51,000 (1.5 times
       the locked 34,000), mostly for the 16 whole-line RMW slots.
     - serious
     - None to the design, whose slots, head slots and registered lookups
       serve the function and the clock. The overrun stands in the pending
       list and the plan's cell budget.
     - sign-off ``size`` (fails, pending)
