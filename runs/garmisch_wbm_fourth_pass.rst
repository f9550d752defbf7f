Top level: fourth pass, clock feeds, scan enable and the tracker
================================================================

Sign-off timing of the third pass (``garmisch_wbm-timing-2``) missed setup
by 66.5 ps at SS, worst from ``u_bank3/mop_valid`` to ``u_bank0/mop_grant``,
missed shift hold at the bank chains' scan inputs, left 19 slew pins on the
scan enable's tree and 39 scan outputs without a port buffer, and its
timer's audit gave no verdict. Every layout run below used eight threads.

The grant path and the bank feeds
---------------------------------

The worst path was not the tracker's compare. Reported through the tracker,
the same endpoint had 95.9 ps of slack. It was the clock: bank 3's feed
launched at 475 ps and bank 0's captured at 314 ps (365 ps late arrival),
so the banks' own skew took 161 ps from a path that crosses the die::

    1   16.9   52.1  218.7  693.9 v u_bank3/mop_valid (merge_bank)
    ...
                           1279.4   data arrival time
               13.8    0.3 1223.2 ^ u_bank0/clk (merge_bank)
                            -66.5   slack (VIOLATED)

Two causes were found. The flow balanced the feeds with the platform's
clock wire estimate on M5 (19.3 ohm and 0.172 fF per um), but a 139 um
stage of the far feed extracted at 14.0 ohm and 0.245 fF per um, so the far
feeds came out about 55 ps later than placement had them. And the flow's
own extraction took every via as a short, because the technology LEF gives
the cut layers no resistance, so it read the clock 30 to 55 ps earlier than
the sign-off does (bank 3's pin at 420.7 against 475.1 ps, the core
registers' mean at 460.6 against 507 ps).

The feeds now take SLVT buffers, and they are balanced with the extracted
wire figures. Where the far bank's registers would still come after the
top's, the core clock's input to the top's mux takes delay buffers (one in
these runs) and the nearer feeds are delayed to the same arrival. Routing
and final extraction give the cut layers the platform's via resistance.
After routing, the flow reads the four bank pins within 36 ps of each
other (357.5 to 393.1 ps at SS in ``garmisch_wbm-route-9``, midway between
early and late arrival), against 110 ps before. Flat timing of the final
layout reads them further apart (see Own checks below).

Scan enable in layout
---------------------

Layout now reads its own SDC, which holds ``test_mode`` at 0 but leaves
``scan_en`` free, and times the scan ports against the core clock's mean
arrival with no delay, as the shift mode times them against the top
group's clock. Under case analysis the enable's tree and the gated scan
outputs were constant, and repair leaves constant nets alone, so routing
stretched the tree past the slew limit and port buffering passed over the
outputs. With the enable free, repair buffers both, and hold repair pads
the scan inputs of the bank chains.

Registered lookups
------------------

The ordering tracker's lookup hits now come from registers (commit
b3b908c), which takes the 656 tracker registers' compare off about 4,700
endpoints. The behaviour is the same in every cycle: a trace of every
output port and both hits over 52,919 cycles of 17 bench runs matched the
previous RTL, and an assertion checks the registered hit against a direct
compare. Synthesis gives 71,575 cells (``garmisch_wbm-synth-10``), up from
67,081.

Trials
------

``garmisch_wbm-timing-3`` and ``-timing-4`` are ``signoff run --only
slack,electrical`` on trial layouts: route-8 with the previous RTL, and
route-9 with the registered lookups (the layout that the committed flow
rebuilds byte for byte as ``garmisch_wbm-final-7``).

=============================== ============== ============== ==============
Item                            timing-2       timing-3       timing-4
=============================== ============== ============== ==============
setup, func and capture, SS     -66.5 ps, 474  -128.3 ps,     -152.3 ps,
                                endpoints      1,071          1,459
hold, shift, FF                 -52.0 ps, 35   -13.1 ps, 1    -10.1 ps, 6
hold, shift, SS                 -75.2 ps, 27   pass           pass
slew over 320 ps                19 pins        pass           pass
ports with no buffer            39             pass           pass
=============================== ============== ============== ==============

With the clocks balanced, the worst path is now bank 0's own offer through
the tracker and back as its grant. The tracker and the arbiter were placed
east of the middle (their registers at x = 445 and 355 um), so bank 0's
address crossed about 370 um each way: of the path's 1,043 ps after the
clock, 237 ps are the bank's clock-to-output, 320 ps the wire to the
tracker, 240 ps the compare and the take, and 250 ps the wire back.

A region for the tracker and the arbiter registers between banks 1 and 2
(``garmisch_wbm-place-23`` to ``-route-10``) took the grant path down but
pulled the ingress logic after it, and the head data paths from the
ingress units to bank 0 fell to -290.6 ps after routing (-324.2 ps worst,
against -134.5 ps without the region). It was set aside.

Offer copies, a trial
---------------------

A trial RTL gave each bank's offer compare a copy of the tracker's 16
entry addresses, written exactly as ``entry_addr`` is, so that the compare
can stand beside the bank and only the take decision crosses the die. It
also registered the compare of the written entry with the next head's
candidates, so that the lookup hit comes from registers alone. An
assertion checks each copy against the entries while they are valid, and
it failed at once on a variant whose copy for bank 2 was never written.
Synthesis gave 74,824 cells (``garmisch_wbm-synth-11``), and the layout
routed clean (``garmisch_wbm-route-11``, -74.9 ps in the flow's estimate
against -134.5 ps).

=============================== ============== ==============
Item                            timing-4       timing-5
                                               (offer copies)
=============================== ============== ==============
setup, func and capture, SS     -152.3 ps,     -94.1 ps,
                                1,459          1,011
setup, total negative           -54.0 ns       -29.9 ns
hold, shift, FF                 -10.1 ps, 6    -36.0 ps, 9
electrical                      pass           pass
=============================== ============== ==============

The bench and coverage passed with the trial RTL, but its mutant draw
left 25 of 30 caught (the bar is 85%). The new survivor is a stuck bit of
entry 9's address in channel 0's head compare. A held head to a line in
entry 9 is needed to catch it, which no test makes, since the tests hold
their lines with the tracker nearly empty. The trial RTL is therefore not
committed. The same_line test now holds heads on lines of all ones and
all zeros (commit d303899), which covers stuck bits in the low entries,
and a sweep that holds a head at each of the 16 entries is the test still
to write before the copies go in.

Mutants
-------

With the present RTL and bench, the sign-off's mutant check catches 26 of
30 of its draw and 18 of 20 control mutants, each at or above its bar.
The survivors stand as known weaknesses of the bench:

* ``rtl/bank_control.sv:187``: a stuck bit of the flush line count's
  increment in bank 3.
* ``rtl/mop_arbiter.sv:112``: a stuck bit of the candidate in the pointer's
  next value, which only changes the arbiter's order.
* ``rtl/delay_cell.sv:8``: a stuck stagger delay cell, which the bench
  does not shift through.
* ``rtl/sram_128x64.sv:12``: a write enable of one bank line word stuck
  at 1.
* control ``rtl/outbound_queue.sv:225``: a queue macro's write enable stuck
  at 1.
* control ``rtl/rmw_engine.sv:165``: an inverted load of one RMW slot's
  poison bits.

Own checks
----------

``make own-checks`` and ``make scan-shift`` ran on the netlists and
parasitics that ``garmisch_wbm-signoff-3`` exported from
``garmisch_wbm-final-7``, with the bank's from ``merge_bank-signoff-6``.

=============================== =========================== ==========
Check                           Result                      Verdict
=============================== =========================== ==========
scan shift, SS and FF           247,557 scan_out bits, no   pass
                                mismatch
flat timing, func and capture   setup -179.6 ps at SS, hold fail
                                -29.2 ps at FF
flat timing, shift              hold -10.0 ps at FF         fail
core clock insertion, SS        latest 607.6 ps (bank 3)    fail
core clock skew, SS and FF      560.9 and 389.0 ps          fail
AXI4-Lite clock insertion, SS   585.6 ps                    pass
stagger spacing                 1.58 ns at SS, 0.95 ns at   pass
                                FF (banks 0 and 1)
SLVT share                      bank 5.8%, top 19.8%, all   pass
                                12.1%
bank utilization                53.91%                      pass
chains                          bank 8 x 1,350, top 8 x     pass
                                2,592 to 2,593
=============================== =========================== ==========

At SS the flat late arrivals are 522 to 543 ps at bank 0's registers, 535
to 556 ps at bank 1's, 556 to 577 ps at bank 2's and 587 to 608 ps at bank
3's, and 481 to 519 ps at the top's, apart from the divider's and capture
controller's flops on the clock port's net at 47 ps, which the plan puts
there on purpose and which alone make the skew figure. Bank 3's feed, the
longest clock path of the die, still sets the insertion, and the feeds are
65 ps apart at their banks' registers, against 36 ps at their pins in the
flow's own reading. Bringing the far feed under the limit needs a faster
feed (shorter stages or a wider route), and the balance needs the feeds
judged on late arrivals.

Whole sign-off
--------------

``signoff run signoff/garmisch_wbm.toml`` ran whole on
``garmisch_wbm-final-7`` (run ``garmisch_wbm-signoff-3``, commit 67fe3aa,
2 h 44 min on four jobs) in every mode: func, capture and shift at SS, TT
and FF. The run's checkout held the flow commit before a last amendment, which
differs from 67fe3aa only in the floorplan script's SDC line. The sign-off
does not read that script, and the layout was built from 67fe3aa. It
ended ``SIGNOFF FAIL``, with 19 groups passed. An excerpt is in
``runs/signoff/garmisch_wbm.txt``.

=================== ======= ================================================
Group               Verdict What it found
=================== ======= ================================================
lock, design,       pass
structure,
placement, equiv,
grid, coverage,
bench, crossings,
lvs, rtl, macros,
parasitics,
corners, power,
gatesim, routing,
mutants, drc
size                open    70,904 cells against 51,000
slack               fail    setup -152.3 ps at SS in func and capture (1,459
                            endpoints); shift hold -0.8 ps at TT and
                            -10.1 ps at FF (2 and 6 endpoints); the pending
                            row of shift hold at SS no longer fails
electrical          fail    every limit passes; the four pending rows of
                            slew and port buffers no longer fail
ir                  open    2.77% on VDD, 2.71% on VSS (limit 1.6%)
sdc, exceptions,    open    the timer's audit did not finish within 60
clocks, constrained         minutes in any mode
levels              fail    the bank's passing report predates the top's
                            RTL change, which its run lists among its
                            inputs
goals               open    0.9457 evictions per cycle against 1.0
record              error   the run's checkout had no ``runs/signoff.csv``
=================== ======= ================================================

Power is 450.5 mW at SS. DRC ran on 354 of the 1,770 windows and found no
marker in any rule beyond those that stock blocks break too. The audit
wrote records for 945 ports in its first 53 minutes in func at SS, about
3.4 s a port against 6 to 40 s before the lookups were registered, which
is still about 2.5 hours a pass.

Three of the misses come from how the run was made, not from the design.
The pending rows that no longer fail are now removed. The ``levels`` item
reads the bank's own whole run, which records every RTL file among its
inputs, so the bank was run again on commit d303899
(``merge_bank-signoff-7``, ``SIGNOFF PASS``, 27 groups, with ``--record``). The ``record`` item wants the figures of a run
with ``--record`` in ``runs/signoff.csv``, and that file had been taken out
of the checkout before the run, so the next whole run of the top must be
made with ``--record`` and its figures committed.

The shift variant of the top's configuration was run for power and drop
only, on ``garmisch_wbm-final-4`` (``garmisch_wbm_shift-ir-1``: 71.4 mW,
0.40% and 0.39%), and not as a whole run.
