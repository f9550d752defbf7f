Top level: eighth pass, the offer compare's own wire and setup met at SS
=========================================================================

The seventh pass (``runs/garmisch_wbm_seventh_pass.rst``) left ``garmisch_wbm-final-19`` 18.4 ps short of
setup at SS in func and capture, on 16 endpoints from bank 0's offer pins into the tracker's valid bits, and
the skew over all registers 2.6 ps over its limit at FF. Every layout of this pass ran at eight threads.

The offer compare's wire
------------------------

The worst path of ``garmisch_wbm-timing-15``, timed again in the timer on the sign-off's netlist and SPEF
and placed by the sign-off's database::

    u_bank0/mop_addr[23]       0.660 ns   pin at x = 47 um
    rebuffer12376 ...           0.686      x = 27 um
    load_slew35415              0.801      x = 248 um, beside the tracker's compares
    _088805_ (inverter)         0.815
    five buffers back west      0.962      x = 54 um
    _108170_ (XOR, copy 0)      0.986      x = 51 um, in bank 0's copy region
    offer hit, take             1.138
    u_tracker.entry_valid[2]    1.400      required 1.381, slack -18.4 ps

The compare of bank 0's copy stood in its region under the offer pins, as the floorplan wants, but its
address came from the far end of a buffer chain that ran 200 um east to the tracker and back. Synthesis had
given the offer address one inverter for the copy's compare and the written-entry compares at the tracker,
and the layout placed it among the far loads. About 300 ps of the cycle went to that detour. The same
detour set ``u_arbiter.blocked[0]`` at -4.9 ps, and the pick reached ``u_bank0/mop_grant`` through seven
gates after crossing the die, at -8.2 ps from ``u_arbiter.taken_d1[0]``.

The fix (commit e5f1f92, review row F23) changes no function. Each offer address bit reaches its copy's
compare through a buffer cell of its own (``signal_buffer``, 160 cells), and each grant's last gate is an
AND cell of its own (``signal_and``), which takes the pick and the bank's own hit with the tracker's room.
Both stand in the copy's region. A new assertion, ``a_offer_hit``, compares each bank's hit with a direct
compare of its offer pins with the entries: the sign-off's mutants run had found that inverting one
buffer's input went unseen by the bench (survivor 29, ``u_tracker.g_offer[1].g_near[12]``), and the bench's
``same_line`` and ``workload`` runs fail on that mutant with the assertion (at 85.9 ns and 475.9 ns).

``garmisch_wbm-final-20`` and ``garmisch_wbm-timing-16`` (``--only equiv,slack,electrical``)::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        52 of 56 items passed
          fail hold/func/FF: -0.000569 ns (at least 0), req_data_q[1918]$_DFF_P_/QN to u_bank3/req_data[382];
            6 of 65627 endpoints miss, by 0.002095 ns in all
          fail hold/capture/FF: the same
          fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
          fail pending/setup/capture/SS: the same

Setup is met at SS in every mode, +2.5 ps at worst, from ``u_bank3/mop_addr[20]`` into the copy of bank 0's
offer compare at the west end: the address written into every copy is the picked offer's, and bank 3's
offer crosses the whole die to bank 0's copy.

Hold into bank 3
----------------

The hold misses lie on bank 3's request pins at FF, where the layout's ECO session read the same paths at
+17.0 ps: its required time at the pin came out 24 ps earlier than the sign-off's (339.4 against 363.5 ps),
where bank 3's clock feed, the longest of the die, arrives at the bank. In sign-off 120 of bank 3's request
pins and none of the other banks' were under 10 ps. The request pins take a whole cycle from the request
stage (about 400 ps of setup slack at SS at bank 3), so the ECO stage now gives every request pin under
30 ps at FF, whose setup slack is over 100 ps, a buffer at the pin (commit 26286b0). A first try searched the
5,000 worst hold ends of the die and found only 17 request pins among them; held to the request pins it
mended 140. That layout, redone from final-20's routed database through the ECO, is ``garmisch_wbm-final-21``.

``garmisch_wbm-timing-17`` on final-21::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        54 of 56 items passed
          fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
          fail pending/setup/capture/SS: the same
    figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.001676

Every timing item passes at SS, TT and FF in func, capture and shift. The worst register ends are +2.4 ps
setup at SS (the same copy write) and +1.7 ps hold at FF, from ``u_core_registers.rmw_count[7]`` to
``u_register_block.s_axi_rdata[7]``. The two pending rows of setup at SS are removed. The setup figure of 0
in the figures line is the lockup latches' borrowed time.

Skew at FF
----------

The capture controller's root is a chain of delay buffers from the clock port, balanced at SS to the core
registers' mean. It speeds up more from SS to FF than the core tree, so at FF the divider's phase register
came about 36 ps early. The tree stage now adds delay buffers until the root's offsets from the core mean at
SS and FF sum to no less than 10 ps below zero (review row F24): 20 buffers, and at the tree stage the root
read 571.3 against 541.3 ps at SS and 326.4 against 339.4 ps at FF.

Own checks on final-21
----------------------

``garmisch_wbm-checks-21`` (``make own-checks`` with timing-17's parasitics, drop apart) passes every check:

================================== ==================================== ====================================
Check                              final-19 (checks-19)                 final-21 (checks-21)
================================== ==================================== ====================================
flat setup at SS, func and capture -15.2 ps (fail)                      met (0 ends miss)
flat hold at FF                    +7.0 ps                              +1.8 ps
core skew, all 72,254 registers    79.5 ps SS, 102.6 ps FF (fail)       71.2 ps SS, 63.7 ps FF
core insertion at SS               566.1 ps                             579.2 ps (a capture controller
                                                                        register)
AXI4-Lite insertion at SS          669.3 ps                             696.1 ps, against 700
stagger spacing                    1.43 ns SS, 0.90 ns FF               1.41 ns SS, 0.89 ns FF
SLVT share, top's own cells        15.2%                                11.15%
chains                             8 x 3,606 to 3,607                   8 x 3,606 to 3,607
================================== ==================================== ====================================

The AXI4-Lite tree's latest register moved 26.8 ps later and stands 3.9 ps inside its limit.

Power and drop
--------------

``garmisch_wbm-ir-8`` (``--only power,ir``) passes: 474.6 mW in func at SS with each bank counted at the
85.57 mW of its own sign-off run (final-19's run reported 133.6 mW, with no note of that count), and a
static drop of 1.36% on VDD and 1.33% on VSS, at the queue's SRAMs, against 1.6%.

Scan shift
----------

``make scan-shift`` ran on timing-17's netlist of final-21 and on the bank netlist of
``merge_bank-signoff-10``, with the chain definitions of all 40 chains traced by ``flow/lib/scan_chains.py``
from both routed DEFs into a scratch hand-off folder (``SCAN_HANDOFF``), since ``make handoff`` needs whole
sign-off runs. At SS and at FF every chain shifted, captured and unloaded with no mismatch over 360,993
``scan_out`` bits, and the captured state was equal at both corners (``garmisch_wbm-scan-shift-21``).

In shift, ``garmisch_wbm_shift-ir-8`` passes at 72.3 mW, with a drop of 0.24% on VDD and 0.25% on VSS.
``make check-drop`` with the bank's runs (``merge_bank-signoff-10`` and ``merge_bank_shift-signoff-10``)
reads 1.36 + 0.48 = 1.84% on VDD in func, 2.30% at 1.25 times peak, and 0.38% in shift, against 3%: pass.

Function and mutants
--------------------

``make function-garmisch_wbm`` on the RTL of this pass passes the bench (12 runs), coverage (99.7% of lines,
99.4% of branches) and mutants: 27 of 30 caught and 19 of 20 control mutants. The bench's ``workload`` run
still reads 992.3 evictions per 1,000 cycles, and 646.7 at a read latency of 60. The survivors:

=========== =============================================================================================
Mutant      Where, and why it survives
=========== =============================================================================================
2           ``bank_control.sv:198``, a stuck bit of bank 3's flush line count, as before
16          ``delay_cell.sv:8``, a stuck stagger delay cell, which no functional run can see
29          ``signal_buffer.sv:10``, bank 1's offer address bit 12 inverted into its copy's compare (new)
99 control  ``outbound_queue.sv:255``, a queue macro's write enable stuck at 1, as before
=========== =============================================================================================

Mutant 29 makes bank 1's offer compare miss every real hit. In the bench's traffic no picked offer ever
hits the tracker: a copy of the mutant that prints each cycle in which the compare and a direct compare
differ shows 10,975 such cycles in ``same_line``, every one with bank 1's offer not picked. The ingress
holds every eviction to a line with an operation outstanding, so a bank can offer such a line only in a
short window that the bench's traffic does not reach, and the hit is a guard for that window. The new
assertion ``a_offer_hit`` fails on the mutant in RTL simulation (``same_line`` at 85.9 ns, ``workload`` at
475.9 ns), but the sign-off's mutant runs do not evaluate the RTL's assertions, so the mutant stays a
survivor. A bench check of the interface's ordering rule at the memory ports (no read of a line accepted
while an earlier RMW read of it waits for its write, or in the cycle of a write to it) was tried and taken
out: it did not fail on this mutant, nor on one that also turned off the ingress hold, where the bench's
existing checks failed 493 times (among them 14 writes to a line whose RMW read was unanswered), so it was
never seen to fail. A directed run that makes a bank offer a line in flight is still to be written.

A whole run of final-19 that the memory killer stopped
------------------------------------------------------

``garmisch_wbm-signoff-6``, the whole sign-off of final-19 at patience 3 and ``-j 4``, passed 21 groups
(equivalence, rtl, crossings, power, ir, lvs, gate-level runs among them; slack open at -18.4 ps) in its
first 45 minutes. About an hour in, while the slack and power runs of final-20 and final-21 ran beside it,
the kernel's memory killer stopped the sign-off's own process at 12.4 GB of resident memory, and the run
ended with no verdict. Its timer sessions went on alone: the audit's sessions of the functional and capture
modes ran side by side, not one after the other as in ``garmisch_wbm-audit-3``, and both ended their two
passes over 2,621 ports after 68 minutes. The shift mode's session had not started. A whole top run needs
the machine to itself; runs beside it must stay small.

Whole run of final-21
---------------------

``garmisch_wbm-signoff-7`` is the whole sign-off of final-21 at patience 3 and ``-j 4`` (commit d77473f,
with the bank's views and GDS of ``merge_bank-signoff-10``), started at 02:30 with only the test command's runs beside
it. Every group that it judged in its first two and a quarter hours passed: lock, size, structure, design,
placement, grid, crossings, coverage, rtl, bench, macros, equiv, power, lvs, parasitics, electrical, slack
(54 of 54 items), corners, ir, gatesim, routing, mutants and drc (354 of the die's 1,770 windows, as the
command draws them). The excerpt is ``runs/signoff/garmisch_wbm_signoff7.txt``.

The timer's audit ran its functional and capture sessions side by side, from 03:02 and 03:06, and both
ended their two passes over 2,621 ports at 04:26 and 04:30, after 84 minutes each, about 60 ports a minute in
the first pass. The shift mode's session started at 04:26, searched inside its clock groups for 43 minutes,
and then took its ports at about 6 a minute: it had reached the 80th of 2,621 ports of its first pass when
the run was stopped at 05:23, two hours and 53 minutes in. The clocks, sdc, constrained and exceptions
groups, and levels, goals, faults and record, had not been judged, and the run gave no verdict. At that
pace the shift session's first pass alone would take seven to eight hours, so whether patience 3 lets it end,
and where its time goes, are the next things to measure.
