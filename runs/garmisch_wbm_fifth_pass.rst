Top level: fifth pass, bank views with wires, offer copies and the hold ECO
===========================================================================

The fourth pass left setup missed by 152.3 ps at SS on the grant path from
bank 0's offer, shift hold missed by 10.1 ps at FF, flat timing with bank
3's registers at 608 ps and hold misses of 29 ps at FF into bank 3, and a
whole sign-off run whose result could not be recorded. This pass repeats
that run, finds why the bank's registers came late, moves the offer compare
beside each bank and adds a hold ECO on the routed top. Trial layouts ran at
four threads; the committed layout at eight.

The whole run of the fourth pass's layout
-----------------------------------------

The first repeat of the whole run on ``garmisch_wbm-final-7`` (commit
9d3152b) was stopped 14 minutes in by the kernel's out-of-memory killer:
the sign-off's own process had grown to 10.8 GB while a second sign-off
run, a trial layout and simulations ran beside it. The run was started again
as ``garmisch_wbm-signoff-5`` with less beside it.

It ended **SIGNOFF OPEN**: 21 groups passed, among them DRC (on 354 of
the die's 1,770 windows), LVS, the gate-level runs, equivalence, the
bench, coverage, mutants, power (450.5 mW), routing, electrical limits and
the levels check, and every failure stood under a pending row. The open
groups were size (70,904 cells), slack (setup -152.3 ps at SS, shift hold
-10.1 ps at FF and -0.8 ps at TT), drop (2.77% and 2.71%), the timer's
audit (sdc, exceptions, clocks and constrained, each timed out after
60 minutes) and the goal (0.946 evictions per cycle). With ``--record`` it
wrote its figures to ``runs/signoff.csv``. The excerpt is in
``runs/signoff/garmisch_wbm.txt``::

    OPEN  slack        50 of 54 items passed, 2055 s
    OPEN  ir           0 of 2 items passed, 2557 s
    PASS  drc          3 of 3 items passed, 7944 s
    SIGNOFF OPEN garmisch_wbm (not signed off): 21 passed; open: size, ir, slack, clocks, sdc, constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt, faults, record

To learn whether the audit can finish at all, it was run alone on the
same layout with three times the time limit (``garmisch_wbm-audit-1``). In
122 minutes it had gone through 2,579 ports in its first pass and 340 in
its second, about 2.6 s a port and pass, so one mode needs about 3.7 hours.
It was stopped there.

The bank's views had no wires
-----------------------------

The bank's timing views are written in the layout session after an
extraction, and that extraction never reached the timer: the layout tool
annotates the timer only through SPEF, and says so in its log. The views
therefore carried the bank's cells without wires. Measured on the bank's
routed database at SS:

=========================================== ==================
Clock tree path, pin to registers           min to max (ps)
=========================================== ==================
timed after the extraction in the session   96.1 to 137.4
the same extraction read back as SPEF       142.3 to 192.8
the sign-off's own extraction of the bank   144.0 to 194.2
=========================================== ==================

Giving the cut layers their via resistance changed nothing in the session,
since no wire reached the timer at all. The fourth pass put the flow's
early clock reports down to the missing via resistance; the cause was the
same missing annotation. The top balanced its tree to a bank tree about
50 ps too short, which is why bank 3's registers came at 608 ps in flat
timing while the top's came at 481 to 519 ps.

The views, and the route, ECO and final reports of the top, now write
their extraction and read it back. The new SS view has a clock tree path of
150 to 184 ps, and its output arcs are longer too: ``clk`` to
``mop_addr[6]`` took 296.5 ps against 224.9 ps. The top's sign-off times
the banks through these views, so each top figure below that rests on them
is more pessimistic than those of the fourth pass, and closer to flat
timing.

Fast cells at the clock corner
------------------------------

Every core clock path passes the core gate and a group mux, which the RTL
instantiates as RVT cells of the least drive. They took 96 ps at SS ahead
of every tree. The tree stage now swaps them for ``ICGx4`` and ``AO22x2``
in SLVT before the trees are built, and the tree stage's estimate put the
top's registers at 452.5 ps before the delay buffers, against about 490 ps,
and the latest bank pin at 335.5 ps against 393 ps. With the longer bank
tree of the new views, the top's tree now takes three delay buffers ahead
of its mux; the second insertion failed on the first buffer's dont_touch,
which each insertion now lifts on the cell that it goes in front of.

Offer copies beside the banks
-----------------------------

The trial RTL of the fourth pass gave each bank's offer compare a copy of
the tracker's 16 entry addresses, but the placer put all four copies beside
the tracker, up to 380 um from their banks (cell positions read from
``garmisch_wbm-route-11``), so the offer still crossed the die. The
floorplan now holds each copy's 640 flops in a 40 x 20 um region under its
bank's offer pins. The regions must be made after the scan swap, which
makes every flop anew outside any group: made before it, they held
nothing. After placement the copies sat at x = 49, 193, 339 and 486 um,
under banks 0 to 3.

The offer-copy RTL needed a better test first, since its mutant draw had
left a stuck address bit of entry 9 alive. The ``same_line`` run now begins
with a sweep that holds a head in each of the 16 tracker entries (commit
a51b370); the bench allows 12 runs, so the sweep runs inside ``same_line``.
On the offer-copy RTL it caught each of eight stuck-at mutants tried in the
head compares. With the new RTL the sign-off's function checks passed:
bench 12 of 12, coverage 99.7% of lines and 99.3% of branches, mutants 26 of
30 and 18 of 20, with the survivors of the fourth pass.

=============================== ============== ============== ==============
Item                            place, no      place, copies  slack group,
                                copies         in regions     copies
=============================== ============== ============== ==============
setup, SS (flow estimate or     -337.3 ps      -81.8 ps       -102.3 ps,
sign-off)                                                     1,236
setup, total negative           \-             \-             -23.9 ns
hold, worst of every mode       \-             \-             +3.6 ps (func,
                                                              FF)
=============================== ============== ============== ==============

The first two columns are trial placements on the new views, the third the
sign-off's slack and electrical groups on the routed trial
(``garmisch_wbm-timing-6``, electrical passed). Against the fourth pass's
-152.3 ps on the old views, the copies took the miss to -102.3 ps on views
that read the banks' outputs about 70 ps later. The worst path is now
``u_bank3/mop_valid`` to ``u_tracker.g_lookup[1].written_match``: the
arbiter's pick selects ``alloc_addr``, which the registered compare of the
written entry then reads. The next worst run from the arbiter's
``op_index`` through the release decode and the visible entries into each
bank's offer compare, and back as the grant.

Hold ECO on the routed top
--------------------------

Shift hops between registers of the core and AXI4-Lite clocks are crossings
in layout, so layout never padded them, and they missed shift hold at FF.
The new stage ``garmisch_wbm-eco`` times the layout constraints at SS and
FF and the shift constraints at FF on the routed top, pads hold with a
10 ps margin, legalizes only the new cells and routes the nets that changed.
On a copy of ``garmisch_wbm-final-7`` it added 10 buffers and routed with no
violation, and the sign-off's slack, electrical and routing groups then
read (``garmisch_wbm-eco-1``):

=============================== ============== ==============
Item                            final-7        after the ECO
=============================== ============== ==============
setup, func and capture, SS     -152.3 ps      -152.3 ps
hold, shift, FF                 -10.1 ps, 6    +8.6 ps
hold, shift, TT                 -0.8 ps, 2     +17.3 ps
hold, shift, SS                 +13.6 ps       +26.4 ps
electrical, routing             pass           pass
=============================== ============== ==============

The flow's extraction read the worst shift end 3 to 4.4 ps better than the
sign-off, so the margin of 10 ps leaves about 5 ps. The flat hold misses
into bank 3 could not be seen there, since the repair times the bank
through its view; they follow from the bank clock and are taken up by the
views with wires.

The committed layout
--------------------

The layout of commit 1047176, built at eight threads, routed clean
(``garmisch_wbm-final-8``; the ECO added 2 buffers) and its slack and
electrical groups read as the four-thread trial did, to the picosecond
(``garmisch_wbm-timing-7``: setup -102.3 ps, hold met). Flat timing of
``make own-checks`` on its exported netlists met hold in every mode
(+6.5 ps at FF, against -29.2 ps on final-7) and put the banks' registers
at 481.2 to 547.1 ps at SS, against 522 to 608 ps. The latest top registers
were now 76 copy registers under banks 0 and 3, at up to 610.8 ps, while 99%
of the top's came by 552.1 ps. Their clock gates, one for each write
enable, stood outside the regions. The floorplan now clones each gate into
each region that it clocks and removes the gates left without a load (480
clones, 432 removed).

=============================== ============== ============== ==============
Item                            final-8        final-9        final-11
=============================== ============== ============== ==============
setup, func and capture, SS     -102.3 ps,     -54.0 ps,      -54.0 ps,
                                1,236          1,069          1,069
setup, total negative           -23.9 ns       -23.1 ns       -23.1 ns
hold, shift, FF                 +6.4 ps        -0.05 ps, 1    met
latest top register, flow, SS   610.8 ps       560.3 ps       560.3 ps
=============================== ============== ============== ==============

The one hold miss of final-9 (``garmisch_wbm-timing-8``), and of
final-10 with a first mend of two scan inputs (``garmisch_wbm-timing-9``),
was the scan hop from the AXI4-Lite reset synchronizer into the core's,
which the ECO's session read above its 10 ps margin. With both corners
loaded the session reads some scan hops better than the sign-off does one
corner at a time, so the ECO now puts a buffer at every scan input under
25 ps in shift at FF (999 in final-11). A scan input carries no functional
path, so these buffers cost no setup.

Own checks on final-11
----------------------

``make own-checks`` and ``make scan-shift`` ran on the netlists and
parasitics that ``garmisch_wbm-timing-10`` exported from
``garmisch_wbm-final-11``, with the bank's from ``merge_bank-signoff-7``.

=============================== =========================== ==========
Check                           Result                      Verdict
=============================== =========================== ==========
flat timing, setup              -51.0 ps at SS in func and  fail
                                capture, met at FF and in
                                shift
flat timing, hold               met in every mode, +7.5 ps  pass
                                at FF in shift
core clock insertion            latest 569.1 ps at SS       pass
core clock skew                 521.5 ps over all           fail
                                registers, 60.0 ps without
                                the capture controller's 11
AXI4-Lite clock insertion       615.6 ps at SS              pass
stagger spacing                 1.55 ns at SS, 0.92 ns at   pass
                                FF
SLVT share                      bank 5.8%, top 21.8%, all   pass
                                13.2%
utilization                     bank 53.91%                 pass
chains                          bank 8 x 1,350, top 8 x     pass
                                2,907 to 2,908
scan shift                      282,835 scan_out bits at    pass
                                SS and FF, no mismatch
=============================== =========================== ==========

The capture controller's flops take the clock port's own net beside the
divider, whose phase they read in every cycle; moved onto the balanced
tree, they would capture the divider's new phase in the same cycle. The
skew over all registers stays open for that reason.

Other groups on final-11
------------------------

The sign-off's routing, equivalence, LVS and structure groups passed on
final-11 (``garmisch_wbm-timing-10`` and ``garmisch_wbm-lvs-1``), and its
power and drop groups (``garmisch_wbm-ir-4``) read 459.9 mW at SS and a
drop of 2.77% on VDD and 2.71% on VSS, at the same bank pins as on
final-7. The shift variant's power and drop on final-11
(``garmisch_wbm_shift-ir-3``) read 72.5 mW and 0.40%. DRC, the gate-level
runs and the timer's audit were not run on final-11; their last results
are those of ``garmisch_wbm-signoff-5`` on final-7.

The shift variant
-----------------

The shift variant's power and drop on ``garmisch_wbm-final-7``
(``garmisch_wbm_shift-ir-2``) read 69.7 mW with each bank at its shift
power and a drop of 0.39%, within the 1.6% limit. The run ends FAIL only
because the variant reads the same pending file as the functional
configuration, whose two drop rows then have nothing under them.

What was not done
-----------------

* The bank's own route stage still reports its routed figures without
  wires (``routed.figures``); its sign-off figures stand. Changing the
  stage would rebuild the bank.
* The top's simulation in the four-state simulator fails at cycle 23 of
  ``same_line`` on AXI4-Lite ready and valid outputs that are unknown at
  the first AXI4-Lite edge after reset. The divider has no reset by design
  and starts unknown in that simulator, so the AXI4-Lite registers see no
  known edge during the power-on reset; with a known start value the run
  passes, and ``make xcheck`` passes. It is listed as a weakness of the
  bench under that simulator, not of the design.
