First placement of the merge bank
=================================

This is run ``merge_bank-place-1`` of the runs table, made by ``make merge_bank-place`` on the netlist of ``merge_bank-synth-1``:
floorplan, scan swap, power grid, a first timing-driven global placement,
chain stitching, port buffers, a second global placement, design and setup
repair at the slow corner, and detailed placement. Timing uses the functional
constraints with ideal clocks and wires estimated from the placement.

============================ ================ ==================
Figure                       Value            Target
============================ ================ ==================
Core                         140.4 x 140.4 um
Utilization                  53.79 %          53 %
Cells, taps included         39,415
Cell area                    6,719 um2
Worst setup slack            +37.4 ps         better than -45 ps
Total negative slack         0 ps
Worst hold slack             +8.4 ps          not repaired yet
SLVT share                   6.2 %            at most 32 %
Scan chains                  8 of 1,350 flops within 10 %
============================ ================ ==================

Stage times were 4 s for synthesis, 2 s for the floorplan, 1 s for the power
grid and 13 s for placement, on four threads.

Worst paths
-----------

The worst setup path runs from the line read register through the syndrome
tree of ``u_correct`` (two full-adder levels, then the flag logic), 15 cells
in all:

::

    Startpoint: u_lines.line_data[189]$_DFF_P_
    Endpoint: u_correct.merge_corrected[2]$_DFF_P_
      125.5  125.5 v u_lines.line_data[189]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       89.3  293.1 v _35488_/SN (FAx1_ASAP7_75t_R)
       88.0  381.1 v _35489_/SN (FAx1_ASAP7_75t_R)
       35.0  812.7 v _39840_/Y (AO32x1_ASAP7_75t_L)
      -31.9  850.1   library setup time
               37.4   slack (MET)

The next paths of the same kind end at ``merge_corrected[3]`` and
``merge_uncorrectable[2]`` with +51.5 and +51.8 ps. The outputs, which spend
their 142 ps on clock to output and the port buffer, come next at about
+40 ps. The line-array address, from ``u_tags.tag_value`` through the way
compare to ``addr_in`` of the east column, has +195 ps, of which about 170 ps
is the wire across the core. No path needs an RTL change at placement.

Congestion
----------

A global route of the placed database in a scratch run (not a flow
stage) reported that the design will route: no area asks for over 100 % of
the tracks, and the tightest spot, at 110 %, lies at (30.8, 5.7) um between
the tag row and the first pins. Cells over 115 % add up to 2 tracks. The slack on global-route parasitics
was +36.3 ps. The picture (``runs/merge_bank_placed.png``, drawn from ``placed.def`` by
``make merge_bank-picture``) shows the cells in
the middle between the two line columns, the tag row in the south-west
corner and the pins along the south edge.

Checks on this run
------------------

======================================= ==========================================
Check                                   Result
======================================= ==========================================
``make merge_bank-check``               14 passed, 0 failed
``make merge_bank-equiv``               EQUIVALENT (exit 0), 8 s
``signoff run --early`` on placed.def   SIGNOFF PARTIAL, lock, placement, sdc,
                                        constrained and exceptions passed
======================================= ==========================================

The equivalence check holds ``scan_en`` at 0 and treats an x of the RTL as
any value, since the reference has one (reads past the end of the six-entry
request queue). The early sign-off ran on a draft of the bank's design file,
because ``designs/merge_bank.json`` does not exist yet.

Not yet run: the clock tree, hold repair, routing and every check after them.
The hold figure is from ideal clocks and means little until the tree is
built.
