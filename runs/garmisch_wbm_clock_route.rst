Top level: clock tree and global route
======================================

These runs take the placed top through its clock tree and into global
routing with the stages ``garmisch_wbm-cts``, ``garmisch_wbm-grt``,
``garmisch_wbm-route``, ``garmisch_wbm-final`` and ``garmisch_wbm-gds`` of
``flow/garmisch_wbm.mk``. Every layout run used five threads. They are runs
``garmisch_wbm-cts-3`` to ``-cts-6`` and ``garmisch_wbm-grt-1`` of the runs
table, and two trials on a scratch floorplan that are not flow runs. The
top did not reach detailed routing, because global routing overflows on the
floorplan as it stands.

Bank views
----------

The bank's trial views come from the placed bank with an ideal clock, so
their ``clk`` pin carries the clock pins of every bank register, 4,554 fF at
SS, and a clock tree delay of 0 ps. No buffer of the kit drives that load
(BUFx24 is rated for 1,474 fF). In cts-3 and cts-4 the clock reached the
bank pins at 1,751 to 1,834 ps with slews of up to 4,562 ps, and in cts-3
the stock tree balanced the whole top against them.

From cts-5 on, the runs use a stand-in copy of the trial views in a
scratch folder, with the ``clk`` pin's capacitance set to 20 fF and
everything else unchanged. It stands for a bank whose own tree is built
and whose registers are clocked at its pin. The flow reads the bank's tree
delay from the ``max_clock_tree_path`` arc of the slow view and aims each
feed at the top registers' mean arrival less that delay, so the real
views need no change to the scripts. No figure below that involves a bank
path holds for the real bank.

The placement was redone at five threads with the stand-in views
(``garmisch_wbm-place-11``, 99,721 instances, WNS +29.4 ps, TNS 0, hold
+10.1 ps, 14,973.3 um\ :sup:`2` of cells, 52 s). Every run below starts
from it.

Clock tree
----------

The plan's trunk was built in steps, each after reading the clock paths of
the previous run.

* The banks' clock pins are taken off the net before the tree is built and
  given feeds of their own. Each feed runs north at x = 8 um and east at
  y = 150 um with a BUFx12f every 70 um and a BUFx24 at the pin (4, 6, 8 and
  10 buffers for banks 0 to 3). Nearer feeds get BUFx4 delay buffers at the
  mux end until they are within 10 ps of the target. The feed nets carry a
  rule of double width and spacing and are kept to M6 and M7.
* The tree builder balanced the core gate at the south-west corner against
  the divider at the east edge, which put six levels (254 ps) in front of
  the gate. The gate now takes the clock port's net directly.
* With the divider and the capture controller left at the east edge, the
  raw clock needed 390 to 420 ps to reach them (a chain of six BUFx16f over
  629 um in cts-5), and the AXI4-Lite registers came 359 ps after the core
  registers. The cts stage now moves the 16 cells of the ``axi_clock``
  group and 39 cells of glue logic between them into a region at the
  clock corner (x = 21 to 41 um, y = 0.5 to 16.5 um), so that the divider
  is clocked about 55 ps after the port and the AXI4-Lite tree crosses the
  die instead.
* The tree builder left ``axi_clk_out`` on the root net of the AXI4-Lite
  tree, 614 um from the mux, with a slew of 1,422 ps. The port now has its
  own chain of nine BUFx8.

The tree itself is built by the router's builder with a skew bound of
50 ps, a slew aim of 45 ps at SS, a BUFx16f root and LVT BUFx4 to BUFx16f.

======== ============ ============== ============== ============== ======== ========== ======== ========
Run      Views        Core regs (ps) AXI regs (ps)  Bank pins (ps) WNS (ps) TNS (ps)   Hold     Cells
======== ============ ============== ============== ============== ======== ========== ======== ========
cts-3    trial        2,018 - 2,254  2,011 - 2,031  1,812 - 1,834
cts-4    trial        mean 716.5     mean 724.7     1,752 - 1,808  -1,246.6
cts-5    stand-in     mean 502.6     mean 861.5     492 - 517
cts-6    stand-in     510 - 540      597 - 622      509 - 549      -39.5    -14,888.5  +10.0    106,499
======== ============ ============== ============== ============== ======== ========== ======== ========

Arrivals are at SS, midway between the early and late latency, as the
flow's ``reports/cts.clocks.rpt`` writes them. The core figure of cts-3 is
the builder's own latency line. The core registers of cts-6 exclude the 12
flops of the divider and the capture controller (55 to 57 ps). Cts-3 to
cts-5 were stopped during setup repair once their clock arrivals had been
read, so they have no final slack, and the WNS of cts-4 is the first row of
its repair table.

Cts-6 is the stage as it stands. It took 439 s. At FF the core registers
lie at 303 to 333 ps, the AXI4-Lite registers at 343 to 368 ps and the bank
pins at 288 to 313 ps. The stage's own figures are the worst over both
corners. A separate timing run on its database, with clock wires priced at
the platform's values, read the following worst slacks.

========== ========= =========
Corner     Setup     Hold
========== ========= =========
SS         -31.3 ps  +8.0 ps
FF         +124.6 ps +3.9 ps
========== ========= =========

All 20 worst setup paths of cts-6 start at ``ev0_valid`` and end in
``u_ingress0.head_data``::

    480.0 1038.9 ^ input external delay
     56   44.8   41.0   41.0 1320.2 ^ rebuffer16125/Y (BUFx16f_ASAP7_75t_SL)
                            1376.6   data arrival time
                             -39.5   slack (VIOLATED)

The input delay counts from the reference register's late arrival
(558.9 ps), while the capturing register's early arrival is 480.2 ps, and
no reconvergence credit applies between the two. About 79 ps of the 402 ps
that the mesh budget leaves inside is lost that way.

Global route
------------

Grt-1 on the cts-6 database stopped with GRT-0116::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 552% near (128.8, 151.6) um.
    With 195812 tracks over 115% and 50004 gcell edges short of free tracks (2.2 tracks a crowded gcell)
    [WARNING GRT-1285] 3932 nets must cross the edge of the area from (0.0, 0.0) to (135.7, 152.2) um, but at these
    settings the router counts 2785 tracks across it

Summed over 50 x 25 um bins of the congestion report, all of the overflow
lies between x = 100 and 150 um, from the south edge up to the banks. That
is the east side of the queue's set B column. The two columns stand at
x = 50 to 136.5 um and reach from y = 6.5 to 148.3 um with 0.72 um between
the rows, and the macros block M1 to M4, so they form a wall across the
south half. Only M6 crosses it horizontally. Bank 0's 1,278 pins lie
between x = 42 and 142 um on the wall's north side, 3.4 um above it.
The stage stops there, and detailed routing was not started. A second
pass of the whole chain from synthesis gave the same cts-6 figures and a
congestion report with the same SHA-256 digest.

Scratch floorplan
-----------------

To test that cause, a copy of the floorplan script in the scratch folder
put the six queue macros in a row of three facing pairs along the south
edge (x = 50 to 320 um, y = 6.5 to 53.3 um, set A mirrored, 20 um between
the macros of a pair and 5 um between pairs) and started the mesh pins east
of them. The rest of the flow was unchanged.

============================ ============= ============== =============
Trial                        Over capacity Worst gcell    Short edges
============================ ============= ============== =============
grt-1 (flow floorplan)       17% of die    552%           50,004
placed, queue row            12% of die    159%           620
cts and repair, queue row    11% of die    160%           755
============================ ============= ============== =============

The wall is gone, but the band below the bank pin windows is still over
capacity, worst under banks 2 and 3 (323.8, 140.2 um). The clock stage on
that floorplan ended at -84.9 ps (TNS -22,715.9 ps, hold +10.0 ps,
105,181 cells, 377 s). Its worst path runs from ``u_reset.power_on_d`` to
the divider, whose clock now comes about 430 ps before the core registers'. On
its global routes the slack fell to -739.5 ps, on paths from bank 3,
whose feed arrived at 752 ps after the router took the feed's rule off to
relieve congestion (GRT-0273), and through data wires with slews of up to
474 ps.

Bank pins
---------

Detailed routing on the queue-row floorplan stopped at once with
DRT-0073 (no access point for 2,556 pins of the banks). The bank's
abstract obstructs every metal from M1 to M7 over the whole bank, from
y = -0.023 um, so its signal pins (0.018 x 0.038 um on M3 and
0.024 x 0.084 um on M5, all at y = 0) lie inside the obstruction and no
wire can reach them. The obstruction on M7 also keeps the top's wires off
the banks, where the plan routes the top on M1 to M7.

A second scratch copy of the stand-in views starts the obstruction at
y = 0.2 um and changes nothing else. On the queue-row floorplan it gave
11% of the die over capacity, 154% at worst near (330.6, 140.2) um and 63
gcell edges short, against 755 with the pins covered. The clock stage on
it ended at -96.3 ps (TNS -33,507.9 ps, hold +10.0 ps, 107,449 cells,
926 s under a load of about ten other processes).

Trial of the later stages
-------------------------

The route, final and GDS stages were run once on that scratch layout to
try the scripts, with ``TOP_ALLOW_CONGESTION=1``, which lets global routing
end with overflow and extraction read a route with shorts, and
``TOP_ROUTE_TIME_LIMIT=600``. Global routing was made there without timing
repair, in a scratch copy of the stage. The results say nothing of the
design beyond its congestion, and no slack of these runs is taken as a
figure.

==================================== ===========================
Step                                 Result
==================================== ===========================
detailed route                       151,126 violations after 551 s
repair on extracted wires            a second route of 604 s (147,992
                                     violations), then RCX-0943, route
                                     far from closing, no repair
markers left by ``finish_route``     162,758
fillers placed                       301,795
violations counted at the end        147,913
wiring faults (``check_wiring``)     4,726
GDS                                  320 MB in 50 s
==================================== ===========================

The GDS holds the four banks from ``build/merge_bank/final.gds``, which the
bank's own flow had written by then, and 35 via cells. The queue macros and
the bank's own memories (``fakeram7_64x256``, ``fakeram7_128x64`` and
``fakeram_32x46``) have no layout in the kit and stay empty cells. The
merge stops with an error for any other cell without a layout. That was
seen once, on the placed DEF with the bank left off the list of cells that
may stay empty (exit status 1, ``merge_bank has no layout``). The first
final stage stopped because the rows hold cells of all three threshold
flavors and only regular-threshold fillers were listed (DPL-0050). The
stage now lists fillers of all three.

The detailed route and its time limit then moved into the route settings
of the layout tool, and the three stages ran again on the same layout with
a limit of 120 s. The router left 254,760 violations, the repair's rounds
routed within the same limit, and the final stage counted 253,973
violations and 88 wiring faults before the GDS was written (315 MB,
38 s). The final stage's slacks on these trials were not looked into.
``make garmisch_wbm-routed-picture`` draws ``final.png`` in the build
folder.

Routed views and the first GDS
------------------------------

Runs ``garmisch_wbm-place-12`` to ``-route-4`` and ``-final-1`` use the
routed bank's views. The queue macros stand in the row along the south edge
(the layout of the scratch trials), and the AXI4-Lite clock unit is placed
at the clock corner from the floorplan on, in place of the move in the
clock stage. Every top layout stage now runs on eight threads.

Four faults were found and mended on the way:

* The flow read the bank's tree delay as 0 ps, since its pattern expected a
  single value and the routed view gives a table. The feeds then aimed at
  the top registers' arrival, and the banks' registers would have come
  about 140 ps after them. The delay is now read at the slew nearest 40 ps
  (141.8 ps at SS), and a view without the table stops the stage.
* The tree builder took the clock inputs of the bank muxes for sinks and
  put nine BUFx4 (240 ps at SS) in front of each feed (cts-8, the far feed
  at 526 ps against a target of 359 ps). The muxes now take the core gate's
  net directly, and each feed starts with a BUFx16f beside its mux, since
  the AO22 drove the first stage with a 118 ps slew.
* Drawn in detail within 3 um of its edge, the bank abstract let the global
  router take the bank's edge band for a channel: 69,610 gcell edges short,
  up to 2,661% (grt-3), and 586,753 violations after the first detailed
  route. The abstract now blocks every layer over the bank, and only M3 and
  M5 are lifted 0.1 um above the south edge, clear of the pins. Global
  routing then left 217 gcell edges short, up to 177% under bank 1.
* The capture controller at the corner reached its own enable logic, left
  at the east edge by placement, through ten slew buffers (-550 ps on
  ``u_capture.core_pulse``). The placement region holds the clock unit at
  the corner from the start.

======== ======== ============ ========= ====== ======== ===========
Run      WNS (ps) TNS (ps)     Hold (ps) Short  Router   Cells
                                         edges  faults
======== ======== ============ ========= ====== ======== ===========
place-13 -23.5    -5,234.9     +8.0                      99,922
cts-10   -74.0    -50,504.6    +4.6                      106,992
grt-4    -428.8   -840,742.9   -10.5     217             124,393
route-4                                         550,653
final-1  -95.3    -1,083.3     -37.1                     415,128
======== ======== ============ ========= ====== ======== ===========

Slack is the layout tool's own, at SS for setup and at SS and FF for hold,
on placement estimates up to grt-4 and on an extraction that tolerates the
route's shorts at final-1. The cell count of final-1 includes the fillers.
After the tree at SS, the core registers lie at 52.2 to 536.2 ps (the
twelve on the raw clock at 52 ps, the rest from 521 ps on average), the
AXI4-Lite registers at 600.4 to 620.8 ps, and the bank clock pins at 339.1
to 368.3 ps, so the bank registers follow at about 481 to 510 ps.

The detailed router left 550,653 violations, most of them shorts on M6
(111,778), M2 and M7, and it stopped after its first start
(DRT-9976). The worst place it named is the channel between banks 1 and 2
under their south edges, where more nets than tracks meet. Repair on
the global routes added 17,401 cells, about 9,200 of them hold buffers, and
its worst setup paths ended in the queue's head and staging registers and
the RMW engine's slot array. The GDS (324 MB) holds the
four banks from their own GDS. This layout is the top's first pass.

First whole sign-off
--------------------

``garmisch_wbm-signoff-1`` ran on final-1 (commit 70adf46) with the bank's
signed-off views and failed. It was stopped in its DRC check after 100
minutes, so DRC, levels and record have no verdict. Routing failed 44 of
its 47 items, gate-level runs failed on every final-netlist run (watchdog),
and mutants passed. The output is in
``runs/signoff/garmisch_wbm.txt`` and every failing item stands in
``signoff/pending``. The causes, in order of weight:

* The route does not close. The extracted SPEF holds nets whose pins the
  route left open, with empty connection sections, and the timer refuses
  it (STA-1670), so none of the timing checks ran. The layout trace finds
  1,650 shorts, VDD to VSS among them, and 444 open nets.
* The port feed of ``axi_clk_out`` left the AXI4-Lite clock root on a net
  named after the port, and the sign-off's own netlist joined the two: a
  loop through the feed chain, two drivers on the port and 66 to 68
  AXI4-Lite registers on the wrong clock in the equivalence and RTL checks.
  The workload then hangs on the final netlist, so power and drop have no
  figure. The flow now renames the source net (commit f57ea53); a rebuild
  from the clock stage gave the same route and slack with the nets apart,
  and has not been signed off.
* The configuration lacks the lockup latches under ``[[allow]] latch`` and
  the unread inputs under ``[[allow]] unread_input``, and two shift-mode
  crossing entries no longer match anything, since the shift SDC times
  those inputs.

The scan shift simulation on the sign-off's final netlists (``make
scan-shift`` with the ``SCAN_*_NETLIST`` variables on
``build/signoff/*/layout/final.v``) failed too: from
``u_clock_reset_test.u_reset.u_axi_sync.stage[0]``, position 906 of top
chain 1, every flop behind an AXI4-Lite register holds an unknown value
(8,461 of 63,862 flops at the load check, 166,821 mismatches in all),
which matches the joined clock net. The printed mismatches name only top
chains 1 and 4. The run stopped after the SS corner, so FF was not run.


Open items
----------

* The detailed route does not close. The channels between the banks under
  their pins, the M6 supply straps and the feeds' rules need room, and the
  paths from the queue row to the west edge need a shorter way.
* The reset register that drives the divider's phase reset must sit at the
  clock corner once the divider does.
* The AXI4-Lite registers arrive about 90 ps after the core registers, so
  all registers of the top and the bank pins spread over 112 ps at SS,
  against the skew limit of 100 ps.
* The mesh input paths lose about 79 ps to the derated reference arrival.
  A shallower tree under the ingress would recover part of it.
* The flow repairs hold in the functional mode only. A repair under the
  shift constraints in the same run left the shift clocks and port
  delays in place when the functional constraints were read again, so it was
  taken out. Hold in shift and capture is unrepaired and unchecked.
* Not run by the flow: setup in the shift and capture modes after the tree,
  and the typical corner's clock slew. The sign-off run judges both.
