Top level: second pass, a closed route
======================================

The first pass (``runs/garmisch_wbm_clock_route.rst``) left 550,653
violations after detailed routing. These runs find the cause at placement
and take the top to a closed route and a GDS. Every layout run used eight
threads.

Cause
-----

The markers of the first route sat under banks 1 and 2, with 140,000 of
them in one 50 x 25 um bin at (300, 125) um. Counted by instance name, that
area held 12,877 ``rebuffer`` cells and 3,060 hold buffers from the repair
on global routes, around arbiter, tracker and RMW logic. The cells had been
placed at a target density of 55%, although the south half holds only
about a fifth of its area in cells, and the global router had been given
the whole of each layer. Its routes then went round the crowded gcells, the
slack on global routes fell from -74 ps to -960 ps, and the repair buffered
those detours into the same place.

A probe, ``make garmisch_wbm-congestion``, now routes the placed top on the
gcell grid with a quarter of each layer held back, as the bank's flow does,
and counts the congestion markers in 50 x 25 um bins. Each trial below is a
placement and that probe (about four minutes).

================================== ========= ============ ===================
Placement                          WNS (ps)  Markers      Edges short of
                                                          free tracks
================================== ========= ============ ===================
place-13, density 55%              -23.5     over 20,000  130
density 30%, routability           -188.5    704          0
density 40%, strips blocked        -133.5    4,131        0
place-14, density 30%, blocked     -195.6    1,908        0
================================== ========= ============ ===================

At 30% the markers left were almost all in the 9.4 um channel between
banks 1 and 2, where placement had put arbiter registers and gates whose
nets could leave only along the channel. The floorplan now blocks
placement in the channels, in the strips beside and above the banks and in
a band of 2.16 um under the bank pins, and removes the rows and taps there
(2,559 rows and 5,371 taps). The 40% trial was judged on its horizontal
overflow under banks 1 and 2 and not taken further.

Result
------

The stages ``garmisch_wbm-cts`` to ``-gds`` ran on place-14 as the flow
stands (runs ``garmisch_wbm-cts-11`` to ``-final-2``).

============= ======== ============ ========= ============ ========
Run           WNS (ps) TNS (ps)     Hold (ps) Router       Cells
                                              violations
============= ======== ============ ========= ============ ========
place-14      -195.6   -103,142.0   +20.5                  99,069
cts-11        -224.8   -207,028.9   +4.5                   105,814
grt-5         -176.8   -246,822.9   +5.5                   
route-5       -138.3   -92,201.7    +11.2     0            119,660
============= ======== ============ ========= ============ ========

Global routing left no gcell edge short of free tracks (5,369 edges use
part of the held-back quarter). The first detailed route went from 9,179
violations to none in six passes, and the two repair rounds on extracted
wires routed clean too. The final stage's extraction counts every clock
tree about 45% faster than the flow's own estimate (core registers at
284 ps against 492 ps at SS), and the sign-off's timing run below was used
instead of either.

Sign-off timing
---------------

``signoff run signoff/garmisch_wbm.toml --only timing`` on this layout
(run ``garmisch_wbm-timing-1``, commit 031979e) read the extracted SPEF
without error. It took 95 minutes.

============================== ===================================================
Item                           Result
============================== ===================================================
parasitics, corners            pass
setup, func and capture, SS    -125.9 ps, 1,886 of 47,353 endpoints, worst from
                               ``u_ingress1.head_data[279]`` to ``u_bank0/req_data[279]``
hold, shift, SS, TT, FF        -6.73 ns, 58 to 62 endpoints, at the lockup latches
                               of the bank chains' inputs
every other slack item         pass
slew, SS and TT                144 and 22 pins over 320 ps, worst 512.6 ps
port buffers                   49 ports reach logic without a buffer
sdc, exceptions, clocks,       the timer's audit had not ended after 60 minutes
constrained                    (three time-outs), so no verdict
============================== ===================================================

The setup misses run from mesh channel 1's ingress at the east end to
bank 0 at the west end, about 400 um in one cycle. The shift hold misses
are a design choice that the SDC does not yet state: the input lockup latch
of each bank chain is clocked by the bank's group clock, so that the bank
takes the value that the port register took on the same shift edge (see
``rtl/scan_ports.sv``). The timer checks hold against that same edge. The
transfer needs a same-edge exception, backed by the scan shift simulation,
which is not yet written.

Whole sign-off run
------------------

The whole run ``garmisch_wbm-signoff-2`` (commit 5fed10a, eight jobs) was
stopped before its end, with DRC and the timer's audit still running, so
DRC, the audit's four checks, levels and record have no verdict. Every
other check ended as follows.

========================================= ==========================================
Check                                     Result
========================================= ==========================================
lock, design, bench, coverage, placement, pass
crossings, grid, macros
structure, equiv, rtl, gatesim, power,    pass but for pending rows of the first pass
lvs, routing                              with nothing left under them (since removed)
size                                      open, as listed
parasitics, corners                       pass (their old pending rows removed)
slack, electrical                         as in ``garmisch_wbm-timing-1``
exceptions                                no verdict; an early run on the same commit
                                          found 4 of 22 exceptions matching no path,
                                          the shift exceptions that ended on the bank
                                          clocks, which were then restored to the pin
                                          form (commit 39c6828)
ir                                        error: the bump feed points lay on the
                                          other net's M9 strap
========================================= ==========================================

The grid puts each column's VSS strap 3.8 um west of the bump's centre and
its VDD strap 2.2 um east, the other way round from the configuration's
feed points. The points now sit on their own nets' straps. Power and drop
then ran alone on the same layout (``signoff run ... --only power,ir``,
run ``garmisch_wbm-ir-1``). Power passed, and the drop is far over its
limit, worst inside the banks::

    fail drop/VDD: 11.692 % (at most 1.6), 73.7 mV at u_bank1 (219.104, 219.78)
    fail drop/VSS: 6.7629 % (at most 1.6), 42.6 mV at u_bank0 (73.28, 219.78)

The top reaches each bank's supply only where its M8 mesh crosses the
bank's M7 straps, and that joint has not been sized.

The scan shift simulation (``make scan-shift``) on the routed netlists of
both levels that this run exported passed at SS and FF: 246,434
``scan_out`` bits compared at each corner without a mismatch, and the
captured state equal at both corners.

Not done
--------

The project's own checks (``make own-checks``) were not run on this
layout. The clock feeds to the
banks are balanced on the placement estimate, which the extraction shows
to be far from the routed tree; the skew of the bank registers against the
top's was not measured on this layout.
