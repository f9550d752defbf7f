Top level: third pass, setup, slew and shift constraints
========================================================

Sign-off timing of the second pass (``garmisch_wbm-timing-1``) left four
families of setup misses at SS, all within 20 ps of each other:

================================================ =========== ===================================
Worst path                                       Slack (ps)  What the path does
================================================ =========== ===================================
``u_ingress1.head_data[279]`` to ``u_bank0``     -125.9      mesh channel 1's head, east end, to
                                                             bank 0's request pins, west end
``u_bank0`` to ``u_bank0``                       -122.0      bank 0's offer through the ordering
                                                             tracker's compare, back as its grant
``mcw_ready`` to ``u_queue.wait_count[2]``       -107.1      the write ready port through the
                                                             outbound queue's pop decision
``u_bank0`` to ``u_arbiter.op_data[350]``        -105.5      bank 0's offer data to the arbiter
================================================ =========== ===================================

It also left 144 pins over the 320 ps slew limit, 49 ports with no buffer,
the shift hold misses at the lockup latches, and no verdict from DRC or the
timer's audit. Every layout run below used eight threads, and each trial was
judged at placement or global route.

Placement trials
----------------

The ingress units feed all four banks, so the first trial put the mesh pins
in the middle of the south edge, over the queue macros, which leave M5 and
M7 free (``garmisch_wbm-place-15``). The request paths to bank 0 then met
setup at placement, but the queue's pop logic was pushed east, and the path
from ``mcw_ready`` to the write output registers fell from -111.5 to
-233.5 ps. A region for the tracker and the arbiter in the middle was added
next. Its first run was void, since the scan swap replaces the flops and
dropped them from the group (the region is now made after the swap). With
the group kept (``garmisch_wbm-place-18``), the tracker sat in the middle,
but its lookup paths through the ingress units to the bank request pins
fell to -282.6 ps, since the placer still drew the ingress units east of
their pins. Both floorplans were set aside, and the pins stay east of the
queue.

============================================ ========== ========== ==========
Run                                          Placed     Tree       Global
                                                                   route
============================================ ========== ========== ==========
place-14, second pass                        -195.6     -224.8     -176.8
place-15, mesh pins in the middle            -233.5     -274.8     -322.3
place-16, slew aim, port nets held           -199.3     -215.4     -199.3
place-18, pins in the middle, region, queue  -282.6     -268.6
place-19, queue change, port nets held       -178.9     -199.1     -189.1
place-20, queue change, port buffers held    -197.3     -199.7     -266.0
grt-9, as place-20, no design repair                               -131.9
============================================ ========== ========== ==========

Outbound queue
--------------

The write and read ready inputs arrive 340 ps into the cycle and ran
through the whole pop decision (write slot, waiting room, three pop depths)
to the enables and selects of the 600 write output registers. The path
crossed the die twice: from the port at the west edge to the pop logic at
x = 260 um and back to the output registers at x = 50 um. From the report
of ``garmisch_wbm-timing-1``::

    Startpoint: mcw_ready (input port clocked by core_clk)
    Endpoint: u_queue.wait_count[2]$_DFF_P_
                                   0.3400    0.8764 v input external delay
                                             1.4240   data arrival time
                                            -0.1071   slack (VIOLATED)

The queue now takes its decisions from registered state for each of the
four pairs of ready values, and the two ports only select among them. The
write output registers take their source from the merged write's valid, and
the read output registers from the waiting count, both known early, so the
late decision only enables them. The function is unchanged: the synthesized
queue was proven equivalent to the previous RTL (commit 6cf9ea7) by the
equivalence checker, and the sign-off's function checks pass with the same
throughput (945.7 evictions per thousand cycles). At placement the worst
queue path went from -142.3 to -76.8 ps (``garmisch_wbm-place-20``).

Slew and port buffers
---------------------

Every stage now sets a 280 ps transition limit. Design repair on the global
routes, with a 25% slew margin, buffered 10,271 nets, most of them into or
over the banks, and setup fell from -203.7 to -266.0 ps
(``garmisch_wbm-grt-8``), so global route runs timing and hold repair only.

The 49 ports without a buffer had lost it to setup repair at placement.
Holding the port nets kept the buffers but left the write ready port's wire
unbuffered over 250 um after placement moved its one load
(``garmisch_wbm-place-19``). The buffers themselves are now held instead,
and repair can add buffers on either side of them.

Result
------

``garmisch_wbm-grt-9`` to ``-final-3`` ran on ``garmisch_wbm-place-20`` as
the flow now stands (commit f7689e5). The route closed with no marker and no
antenna violation. The flow's own estimate after repair on extracted wires
was -44.6 ps (against -138.3 ps in ``garmisch_wbm-route-5``), and a rerun of
the global route gave the same final DEF, byte for byte.

Sign-off timing
---------------

``signoff run signoff/garmisch_wbm.toml --only timing`` on this layout (run
``garmisch_wbm-timing-2``, commit f7689e5):

============================== ====================== =====================================
Item                           timing-1 (second pass) timing-2 (third pass)
============================== ====================== =====================================
setup, func and capture, SS    -125.9 ps, 1,886       -66.5 ps, 474 endpoints, worst from
                               endpoints              ``u_bank3/mop_valid`` to
                                                      ``u_bank0/mop_grant``
hold, shift, SS, TT, FF        -6.73 ns at the input  -75.2, -59.6 and -52.0 ps at the
                               lockup latches         ``scan_in`` ports of the bank chains
slew over 320 ps, SS and TT    144 and 22 pins        19 pins at SS, on the scan enable's
                                                      tree, none at TT
ports with no buffer           49                     39, the gated scan outputs
parasitics, corners, every     pass                   pass
other slack item
============================== ====================== =====================================

The setup misses left are the grant round trip, bank offers to the
arbiter's operation registers (-37.0 ps) and ``mcw_ready`` to the queue's
waiting entries (-33.0 ps). The scan outputs lost their buffers because
``scan_en`` is held at 0 in the functional SDC, so they are constant there
and port buffering passes over them. The scan enable's tree was stretched
by routing after the last design repair. Both need a layout run that was
not made in this pass.

The scan shift simulation on this layout's netlists (``make scan-shift``
with the sign-off's exported netlists) passed at SS and FF, with 246,434
scan output bits compared and no mismatch.

DRC
---

``signoff run --only drc`` on the second pass's GDS (run
``garmisch_wbm-drc-1``, 72 minutes on four jobs) ran the deck on 354 of the
die's 1,770 windows. It found no marker in any rule beyond those that stock
blocks break too (202,523 such markers, not judged), so the item passes.
The third pass has not been run through DRC.

Timer's audit
-------------

The audit of ``garmisch_wbm-timing-1`` timed out in every mode. In an
OpenSTA run built as the sign-off's timing run is (same Liberty order,
routed database, SS parasitics and SDC, with the same WNS of -125.9 ps), a
search from one input port took 6 to 40 s, and from ``test_mode`` or
``scan_en`` over 100 s. The audit asks this for each of about 2,700 ports,
twice, which comes to some 3.6 hours a pass.

Each search visits every path stored at the 48,297 endpoints, 46.5 million
in all. The ordering tracker compares its 16 entries of 40 bits with every
bank offer and ingress lookup. Its 656 registers arrive within the clock
path's early-to-late spread of 78 ps, so the timer keeps a path for each of
them, and the tracker's hit reaches the grants, the head loads and the bank
request pins: about 4,700 endpoints with some 1,300 paths each. Cutting the
compare in that run left 4.8 million paths and 0.7 s a port (about 23
minutes a pass). Neither the reference pins of the port delays, nor the
gated-clock checks, changed the times. Registering the tracker's hits is
the planned fix, and it would also take the grant family above off its
one-cycle round trip. It was not made in this pass.

Shift constraints
-----------------

The input lockup latches of the bank chains are now checked against the
bank's edge of the same shift cycle (multicycle 0 for setup), with the scan
shift simulation as the proof, and the top-to-bank exceptions bind on the
flat netlist. The sign-off's early check passes its exceptions, constrained
and sdc items on the synthesized netlist and on the DEF. In OpenSTA on the
layout of ``garmisch_wbm-timing-1``, shift hold went from -6,729 to
-84.8 ps at SS and from -4,002 to -54.7 ps at FF. What is left are the
``scan_in`` ports to the port registers of the bank chains, which the
layout's hold repair does not see, since it reads the functional SDC only.

The timer carries a borrowed arrival on from an open latch to the bank's
next edge, so its slack at a bank's scan input overstates the margin by one
shift period. Taken back by hand, the same-edge margins are 567 ps (bank 0)
to 3,525 ps at SS and 231 ps to 3,013 ps at FF. No SDC form was found that
makes the timer check that leg itself.

Power grid
----------

The drop of the second pass (``garmisch_wbm-ir-1``: 11.69% on VDD, 6.76% on
VSS, inside banks 1 and 0) did not come from missing cuts. Every crossing of
the M8 mesh with a bank's M7 pins had its via, but with M8 pairs every 25 um
a VDD feed point sat 5.6 um of the 1.6 um M9 strap away from an M8 strap of
its net, and the bank pins up to 20 um of M7 away from one. The grid now has
M8 pairs every 5 um (1.4 um wide), with VDD straps through each bump row's
centre, and M9 pairs every 12.5 um (1.8 um wide), with the straps still
under their own bumps.

========================= =========== =========== ============================
Run                       VDD         VSS         Worst place
========================= =========== =========== ============================
ir-1, second pass         11.69%      6.76%       u_bank1, u_bank0 at y = 219.8
ir-2, final-4             3.24%       3.24%       the same
========================= =========== =========== ============================

About half of the 20.4 mV left is the bank's own M7 pin between its middle,
where the sign-off draws the bank's current, and the first M8 via, and the
rest spreads within about 4 um of each bump's two feed points. The grid
alone does not reach 1.6%: that needs more bumps near the banks' pin rows or
each bump described by more points under its pad, which is not decided yet.
Power passes at 453.4 mW.

The grid change rebuilt the layout from placement (``garmisch_wbm-final-4``,
commit with the grid). The route closed with no marker, and the flow's own
setup estimate after repair on extracted wires was -76.1 ps, against
-44.6 ps on ``garmisch_wbm-final-3``. Sign-off timing, DRC and LVS have not
been run on final-4, so the timing figures above belong to final-3.
