Top level: ninth pass, resets, stagger, scan enable and size
============================================================

This pass lays the block out once for five changes: the power-on detection, the queue's open-write
assertion, the stagger delay line, the scan enable's bound in capture and the top's cell figure. The build
folder started empty, so the bank was laid out again from its unchanged RTL as ``merge_bank-route-7``.
Every layout ran at eight threads for the top and four for the bank.

Overlapping resets
------------------

A core reset of 24 cycles that an AXI4-Lite reset overlapped for 10 cycles cleared the epoch, because every
cycle with both synchronized resets low counted as a power-on reset. The four RMW reads held at the
controller across the reset kept tags 000 to 003, the new reads took the same tags, and a stale response
was merged into a new line with valid check bits. The fix (commit 54a15ba, review row F25) takes a
power-on reset only after both synchronized resets have been low together for 15 cycles, held in a shift
register so that a four-state run that starts in reset fills it. The bench's ``reset_overlap`` case runs
within ``both_resets``: the 10-cycle overlap, two of 13 cycles (each reset falling first) and three of 16
cycles or more.

================================ =========================================== ===========================
Bench run, four states           RTL before commit 54a15ba                   RTL of commit 54a15ba
================================ =========================================== ===========================
``reset_overlap``                FAIL, 35 errors: epoch 0 after the overlap,  PASS: epoch 1, tags 010 to
                                 tags 000 to 003 reused, stale data merged    013, ``STALE_RESPONSES`` 4
``queue_full``                   FAIL: ``a_open_bound`` fires 357 times,      PASS: the mesh is held back
                                 first at cycle 202                           after 166 to 173 evictions
================================ =========================================== ===========================

The queue's assertion allowed 130 open writes and left out the four head slots. It now allows the 128
entries, the four head slots and the two write port registers, 134, and holds the count to what those
places contain (review row F26). ``queue_full`` holds ``mcw_ready`` low with both channels offering
full-mask evictions, then raises it, then gives it one cycle in four, within ``backpressure``.

A simulation of the RTL of commit 54a15ba with every flop of the block at a random start value and both
resets low from power-up showed ``axi_clk_out`` held low at up to three edges after power-up, in 24 of 60
seeds and never more. That count took only edges held low. By reading ``rtl/clock_divider.sv``, a divider
flop that starts at 1 with its phase register at 0 also holds 1 at the first edge, since the divider takes
the inverse of the phase register at each edge; no run here counted such edges. The integration notes
(section Clocks at the boundary) therefore give the toggle at every edge only from the fourth edge after
power-up.

The shift power workload filled the chains for 2,600 pulses, sized for the old top chains of 2,583 cells,
against 3,606 to 3,609 now. It fills them for 3,700 pulses and fails unless every chained scan output
toggles on each pulse of the 200-pulse window. On the bank's netlist it fails at a fill of 1,300 (54 of 200
toggles missed on ``scan_out[8]``) and on the placed top's netlist at the old 2,600 (197 of 200 missed on
``scan_out[0]``); it passes at 3,700 on both.

Layout and timing
-----------------

``garmisch_wbm-synth-17`` (the RTL of commit a0381ff) gives 83,910 cells, 29,010 of them registers. The
first layout, ``garmisch_wbm-final-22``, missed setup at SS by 2.3 ps on one input path in func and
capture (``garmisch_wbm-timing-18``)::

    ev0_addr[37] (in)          1.080 ns   480 ps after the registers' mean arrival
    hold133677 .. rebuffer57564            five buffers across the die
    u_ingress0.slot_addr[31]/D 1.340      required 1.337, slack -2.3 ps (-2.9 on final-23)

The ECO session read the path better than the sign-off, and its setup repair stopped at its own margin
there. Raising that margin from 5 to 10 ps (``garmisch_wbm-final-23``, commit 09ea8ad) resized 630 cells
and left the path at -2.9 ps. The layout constraints, timed on the sign-off's parasitics, read it the same,
so the gap lies in the extraction, not the constraints. The ECO now gives every buffer and inverter on an
input path under 25 ps at SS its SLVT twin, which has the same footprint, ahead of the hold repair (commit
9e5552b). On ``garmisch_wbm-final-24`` that took 3,574 cells, and ``garmisch_wbm-timing-20`` passes every
slack item::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed

================================== ================================ ================================
Figure                             final-21 (eighth pass)           final-24
================================== ================================ ================================
setup at SS, worst                 +2.4 ps                          +7.4 ps, ``u_bank0/mop_valid`` to
                                                                    ``u_arbiter.taken_rmw``
hold at FF, worst                  +1.7 ps                          +1.7 ps
scan enable at SS (capture)        not timed                        +910.9 ps against 3,636 ps,
                                                                    ``clockgate$_3213/SE``
core skew, SS and FF               71.2 and 63.7 ps                 78.9 and 75.5 ps
core insertion at SS               579.2 ps                         564.5 ps
AXI4-Lite insertion at SS          696.1 ps                         667.3 ps
stagger, group centres at SS       not measured                     2.010 to 2.065 ns apart
stagger, closest edges SS and FF   1.41 and 0.89 ns                 1.68 and 1.18 ns
SLVT share, top's own cells        11.15%                           16.90% (11.26% over all levels)
top chains                         8 x 3,606 to 3,607               8 x 3,608 to 3,609
================================== ================================ ================================

The figures of final-24 come from ``make own-checks`` (``garmisch_wbm-checks-24``). The stagger check now
also measures the groups' centres in tap order at SS against 2 ns. Given the figures of final-24 with the
bank groups' edges scaled to 32 cells a tap, it fails (closest centres 1,406.8 ps apart, shift_top to
shift_bank0) and still passes the 0.8 ns floor. The taps, timed on the routed top for the scan shift run
(``garmisch_wbm-scan-shift-24``), lie 2.135, 4.272, 6.409 and 8.530 ns after tap 0 at SS and 1.271,
2.537, 3.803 and 5.062 ns at FF. That run passes at both corners: 361,219 scan_out bits, no mismatch.

Scan enable
-----------

The capture mode now holds the clock muxes' select low at the muxes and leaves ``scan_en`` free, bounded
by 3,636 ps from the port to every scan enable pin and clock gate enable (the bank by 1,818 ps from the
outside edge of its input budget). The bank's worst path from ``scan_en`` has 226.8 ps to spare at SS over
11,869 endpoints (``merge_bank-signoff-11``), and the top's 910.9 ps. Both levels' crossing checks pass with
``scan_en`` listed as static in capture.

Size
----

The top's locked figure is 34,000 cells again. The sign-off counts 83,398 cells (buffers and ties aside)
against its bar of 51,000, and the item stands in ``signoff/pending`` as ``garmisch_wbm:size``.

Sign-off
--------

The bank, laid out again, passes its whole sign-off with ``--record`` (``merge_bank-signoff-13``); the
run before it (``merge_bank-signoff-12``) failed only its record check, since the scan enable's bound adds
an exception and 23,738 excepted endpoints. Its shift variant reads 12.10 mW with the longer fill, against
11.97 mW before.

The top's sign-off of every group but the timer's audit (``garmisch_wbm-signoff-8``, 1 h 38 min at ``-j 4``)::

    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed        27 of 30, 19 of 20 control
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed        1.36% VDD, 1.33% VSS at 475.5 mW
    OPEN  size         1 of 2 items passed        83,398 cells, at most 51,000
    OPEN  goals        1 of 2 items passed        0.9923 evictions per cycle
    SIGNOFF PARTIAL garmisch_wbm (not signed off): 23 passed; open: size, goals

The surviving mutants are those of the eighth pass; the stuck delay cell is now number 18. The shift
variant (``garmisch_wbm_shift-ir-9``) reads 73.99 mW with every chain full, against 72.3 mW with the top's
chains a thousand cells short of full, and drops 0.22% on VDD and 0.25% on VSS. ``make check-drop`` adds
the bank's own drop and passes at 2.30% in func and 0.40% in shift at 1.25 times peak.

The audit ran on its own beside that run (``garmisch_wbm-audit-5``, ``--only sdc,exceptions,clocks,constrained``
at ``-j 3``). It took the three modes one after the other, and its functional session searched about 40
ports a minute: its two passes took 90 minutes. The capture session, which now also searches the scan paths that
the free ``scan_en`` opens, took 95 minutes for its two passes. The shift session was still in its searches between the clock groups
(8 inside and 22 between pairs, the last from shift_bank3 to shift_top) when the run was stopped after nine
minutes, so the audit has no verdict.

Run again at ``-j 9`` (``garmisch_wbm-audit-6``), the audit ran its three sessions side by side, each at
one thread and about 3.2 GB. The functional and capture sessions took their two passes over the ports as
before. The shift session searched inside its clock groups and between their pairs first (12 and 28
searches), then took the ports at about 45 a minute, and all three ended within 1 h 51 min.
Every item of the four groups passed; each group failed only because its pending row had nothing left to
excuse. With the four rows removed, the same run with ``--record`` (``garmisch_wbm-audit-7``) wrote the
audit's figures to ``runs/signoff.csv`` and passed all four groups in 1 h 48 min. The audit notes that the false path at line 43 of the shift
constraints and the multicycle path at line 113 need the project's proof or assertion; the constraints
name them at each exception (the assertions ``a_test_mode_held`` and ``a_quiet_in_shift``, and the scan
shift simulation).

Not done here
-------------

The RTL bench in four states and the bank's netlist inside the top's RTL pass. A four-state run of the
bench on the placed top's netlist fails at cycle 23 with the AXI4-Lite ready and valid outputs unknown
during the AXI4-Lite reset; the run was made on a placement snapshot, not on the sign-off's netlist. By
reading ``rtl/clock_divider.sv`` the cause is the divider: the RTL writes its toggle as a choice on the
flop's own value, which a four-state simulator resolves from an unknown start, while in the netlist the
flop feeds back through a gate and stays unknown, and with it the AXI4-Lite clock, until a known change of
the power-on detection sets its phase at the end of the power-on reset. That was not confirmed by a run.
The sign-off's gate-level runs start from random values and from all ones, and pass. In random-start runs
of the RTL (60 seeds), the assertion ``a_divider_follows`` fails at the first clock edge in 28 seeds,
because the divider and its phase register start unequal and the assertion checks that edge too.
