Merge bank: clock gating and trial views
========================================

These are runs ``merge_bank-synth-2``, ``merge_bank-place-2`` and
``merge_bank-views-1`` of the runs table. Synthesis now turns register
enables into ``ICGx1_ASAP7_75t_R`` clock gates, and the placed bank gives the
top its abstract and one timing view per corner. Timing is at the slow corner
with the functional constraints, ideal clocks and wires estimated from the
placement.

Clock gating
------------

Both builds are of the same RTL and the same script apart from
``set_clock_gating``. The figures are from ``synth.log``. The area includes
the SRAMs' Liberty area of 3,687 um2, which the runs table leaves out.

================= =============== ===============
Figure            synth-1 (plain) synth-2 (gated)
================= =============== ===============
Cells             32,279          27,576
Registers         10,800          10,800
Clock gates       0               1,037
Gated bits                        6,203
Area              9,161.4 um2     8,658.0 um2
Estimate slack    0 ps            +2 ps
================= =============== ===============

Each gate serves six bits on average, because synthesis splits the large
enables, and 202 bits in small sets keep their multiplexer. Synthesis ties
each gate's test enable low. The floorplan's scan swap then moves all 1,037
test enables to ``scan_en``, so that the flops behind a closed gate still
shift, while in the functional and capture modes the scan enable is low and
the gate follows its enable alone.

Placement
---------

``make merge_bank-place`` ran on synth-2 in 15 s.

============================ ================ ==================
Figure                       Value            Target
============================ ================ ==================
Core (um)                    136.134 x 136.08
Utilization                  53.98 %          53 %
Cells, taps included         33,146
Cell area                    6,116 um2
Worst setup slack            +9.5 ps          better than -45 ps
Total negative slack         0 ps
Worst hold slack             +8.1 ps          not repaired yet
Scan chains                  8 of 1,350 flops within 10 %
============================ ================ ==================

The gated netlist is smaller, so the core shrank from 140.4 um to 136.1 um.
``make merge_bank-picture`` redrew ``runs/merge_bank_placed.png`` from this
run.
Slack fell from +37.4 ps to +9.5 ps, with the worst path again in the
syndrome logic of ``u_correct``. The clock gates are timed here as ideal,
and the clock tree behind them is not built yet.

======================================= ==========================================
Check                                   Result
======================================= ==========================================
``make merge_bank-check``               14 passed, 0 failed (``scan_enable``:
                                        0 SE pins not on scan_en)
``make merge_bank-equiv``               EQUIVALENT (exit 0), 10 s
======================================= ==========================================

Trial views
-----------

``make merge_bank-views`` wrote ``merge_bank.lef`` and
``merge_bank_SS.lib``, ``merge_bank_TT.lib`` and ``merge_bank_FF.lib`` into
``build/merge_bank/views`` in 9 s, one layout session per corner. The views
come from the placed bank with estimated wires. No clock tree is built and
nothing is routed, so they are trial views. The clock-to-output arcs carry
no clock insertion delay yet, and a routed bank will differ.

The views are timed from ``constraints/merge_bank_views.sdc``, which has the
core clock and the bank's derates but no driving cell, no uncertainty and no
case analysis. The scan arcs then stay in the views for the top's test
modes.

====================== ======== ========= =========
Figure                 SS       TT        FF
====================== ======== ========= =========
Worst internal slack   +39.0 ps +316.3 ps +438.5 ps
``mop_valid`` clock to 89.1 ps  62.7 ps   47.8 ps
output, least load
``mop_grant`` setup,   70.0 ps
least slew
====================== ======== ========= =========

The internal slack is without the 27 ps of uncertainty, so SS matches the
placed +9.5 ps. The abstract is 136.134 x 136.080 um with 1,278 signal pins
on the south edge and the supply pins on M7.
