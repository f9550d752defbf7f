Top level: first synthesis and trial placement
==============================================

The top was synthesized from the full RTL with the merge bank kept as an
instance, then floorplanned, given its power grid and placed in the
functional mode's constraints. No scan, clock tree or routing was run. The
bank's own abstract did not exist yet, so placement used a placeholder
abstract of 134.136 x 134.190 um with the bank's 1,278 pins on its south
edge (M5), supply straps on M7 and a Liberty view with fixed pin timing
(70 ps clock to output, 30 ps setup). That abstract is not part of the
repository, and every figure below that involves a bank path rests on it.

Cell count
----------

The RTL changed between the syntheses (``make -f flow/garmisch_wbm.mk
garmisch_wbm-synth``). Every count is far above the plan.

========== ======= ========= ================= ========== ==========
Run        Cells   Registers Area (um2)        WNS (ps)   TNS (ps)
========== ======= ========= ================= ========== ==========
synth-1    76,340  19,063    20,248.1          -195.0     -100,124.3
synth-2    84,704  21,253    21,495.8          -184.2     -74,229.5
synth-3    84,580  20,794    21,422.9          -388.3     -34,053.4
synth-4    83,998  20,806    21,393.6          -331.9     -80,944.0
synth-5    84,254  20,802    21,414.9          -184.4     -102,880.8
========== ======= ========= ================= ========== ==========

Slacks are the synthesis estimate with ideal clocks. The area includes the
six ``fakeram7_64x256`` (9,336.6 um\ :sup:`2`). The plan's 17,000 cells and
the corrected estimate of about 31,000 both fall far short. The sign-off's
size check allows 1.5 times the locked 34,000 cells, which is 51,000 logic
cells, so every netlist fails it.

Registers of synth-2 by unit (combinational cells carry no unit name in the
flat netlist, and 63,299 of them are not split by unit):

========================= =========
Unit                      Registers
========================= =========
RMW engine                12,414
outbound queue            4,348
ingress, two channels     2,486
ordering tracker          656
arbiter                   644
other                     705
========================= =========

The RMW slots hold 16 x (512 data + 64 mask + 40 address + flags) bits, and
the slot read and merge select is a 16-to-1 choice of each of those bits,
which is the likely source of most of the logic cells. That has not been
measured.

Floorplan
---------

The outline follows from the bank row: four banks of 134.136 um, three
channels of 11.88 um and 6 um at each end give 584.928 um, and the 2:1
aspect gives 292.41 um (1,083 rows). The banks' south edges lie at
y = 153.63 um. The south half (153.7 um tall) holds the top's cells
(13,801 um\ :sup:`2` for synth-4, counted after the scan swap) and the 9,337
um\ :sup:`2` of queue macros at 25.8% utilization, so the outline is set by
the banks and not by the top's logic.

The queue macros stand in two columns of three from x = 49.95 um (set A,
mirrored) and x = 103.25 um (set B), 20 um apart with their pins facing
each other, at y = 6.48, 54.00 and 101.52 um. A strip of 50 um along the
west edge is left for the memory controller's port registers and the RMW
engine.

The grid has 12 x 6 bumps from (17.46, 21.21) um at 50 um pitch.
``check_power_grid`` found every shape on VDD and VSS connected, and the M8
mesh joins each bank's M7 straps by vias (65 via arrays on VDD and 60 on
VSS over ``u_bank1``, counted from the database).

Placement
---------

``garmisch_wbm-place`` placed each netlist at about 56% utilization of the
core, macros included, in 60 to 80 s on four threads. Timing is with ideal
clocks and placement parasitics.

========= ======== ========= ========== ========= ========= ===========
Run       Netlist  Instances WNS (ps)   TNS (ps)  Hold (ps) Cell area
========= ======== ========= ========== ========= ========= ===========
place-1   synth-1  111,867   32.0       0.0       6.6       13,110.8
place-2   synth-2  120,447   -400.6     -24,038.4 1.7       14,276.4
place-3   synth-3  120,649   43.7       0.0       30.3      14,320.5
place-4   synth-4  119,536   -60.9      -293.1    26.7      14,204.6
place-5   synth-5  120,469   -59.3      -492.9    26.6      14,265.2
========= ======== ========= ========== ========= ========= ===========

In place-1 the repair removed all 128 cells of the stagger delay line as
spare buffers, so its shift clocks were lost, although the functional
figures stand. From place-2 on, the place stage holds the delay line, the
clock gates and the clock muxes with ``set_dont_touch``. From place-3 on, the
muxes' and gates' output nets are left free, because the tree builder
refuses a clock net that is held (CTS-0900).

In place-2 the worst setup paths start at ``u_bank3``'s ``mop_`` pins and
end in the arbiter (``u_arbiter.taken_d1[3]``, -400.6 ps, and
``u_arbiter.blocked[3]``, -357.8 ps), through about 25 levels of logic
after a wire from the far bank. Those paths rest on the placeholder's
70 ps clock to output. The RTL changed again before place-3, which met
setup by 43.7 ps with ideal clocks.

Up to place-3 the placer put the clock unit in the middle of the south half
(the group muxes at about x = 238 um, y = 81 um), because ideal clock nets
carry no weight. From place-4 on, two inclusive regions hold the stagger
line, the capture controller, its gate and the group muxes at the
south-west corner (20 x 16 um) and the divider, the AXI4-Lite gate and mux
beside the AXI4-Lite pins at the east edge (16 x 12 um). A first try that
also held the reset logic at the corner put ``u_reset.axi_outputs_on`` 550
um from the AXI4-Lite pins and missed by 439.8 ps, so the reset logic is
left to the placer.

In place-4 every failing path runs from ``u_reset.axi_outputs_on``, a
register on the core clock, through a gate to an ``s_axi_`` output. It
launches on the core edge at 909 ps and is captured at the next AXI4-Lite
edge at 1,818 ps, which leaves 909 - 820 - 27 = 62 ps for clock to output,
the fanout and the output buffer (``s_axi_bvalid``, -60.9 ps). Place-5 adds
buffers on ``test_mode`` and ``scan_en``, which ``buffer_ports`` passes over
under case analysis, and misses on the same paths (``s_axi_wready``,
-59.3 ps).

Early sign-off check
--------------------

``signoff run signoff/garmisch_wbm.toml --early`` ran on the synthesized
netlists, where the bank is a black box, and on the placed DEFs with the
placeholder's views given by ``-D bank=``. Each round changed the
constraints as follows.

======================================================== ==========================================================
Failure                                                  Change
======================================================== ==========================================================
``input_delay``: ``scan_in`` has no delay in func and    Scan inputs outside shift are bounded by ``set_max_delay``
capture, functional ports none in shift                  and listed as static crossings, since a delay without a
                                                         budget of the limits fails ``sdc``. Functional ports in
                                                         shift alike.
``endpoints``: ``u_axi_gate.u_cell/ENA`` unconstrained   ``axi_clk_div`` moved from the gate's output to its clock
                                                         input, so that the enable is checked against it.
``paths``: the bank exceptions matched no path           ``-through`` on the bank's pins is not traced by the
                                                         check. Inbound paths now end ``-to`` the pins, outbound
                                                         ones ``-to`` every register input outside the banks and
                                                         the chains' port registers. A bound from the core clock
                                                         to the shift clocks matched nothing and was removed.
``blanket``: no path inside ``shift_bankN`` timed        The bank's own pins were among the outbound ends, which
                                                         left the lockup latch to bank path excepted. They are
                                                         left out now.
``derate``: banks derated 5% with a typical view only    Seen with three identical placeholder views. It went away
                                                         once the views differed, so it is not a fault of the SDC.
======================================================== ==========================================================

On the synth-3 netlist the check ended ``SIGNOFF PARTIAL`` with lock,
exceptions (2 of 2), constrained (16 of 16) and sdc (30 of 30) passed, and
the note that the bank's paths were not judged without its Liberty. On the
place-3, place-4 and place-5 DEFs with the placeholder's views it ended
``SIGNOFF PARTIAL`` with lock, placement (taps of all 106,973, 105,860 and
106,793 cells),
exceptions (3 of 3), constrained (26 of 26) and sdc (30 of 30) passed, in
about 16 minutes each.

``signoff run --only crossings`` on the place-4 netlist passed 11 of 11
items (9,449 crossings), with the static and shift entries printed as not
verified.

Stock clock tree
----------------

Two trials of the router's own tree builder (``-max_skew 60``, BUFx16f root
and BUFx12f to BUFx2 buffers, clock wires priced on M5) were run on the
placed databases. Neither is the planned trunk, and neither is part of the
flow. The figures are the tree builder's own, with placement parasitics.

========= ======== =============== ========= ========= ========= ==========
Trial     Placed   Latency (ps)    Tree skew WNS (ps)  TNS (ps)  Hold (ps)
========= ======== =============== ========= ========= ========= ==========
cts-1     place-3  597.9 to 686.8  88.9      -127.6    -14,021.9 -335.2
cts-2     place-4  535.7 to 598.1  62.4      -148.6    -909.4    -64.2
========= ======== =============== ========= ========= ========= ==========

In cts-1 the clock unit sat in the middle of the south half. The divider was
clocked at 120 ps and the capture controller's registers, which read the
divided clock, at 629 ps behind 25 delay buffers, which is the -335 ps hold
miss. ``axi_clk_out`` shares its net with the root of the AXI4-Lite tree and
reached a slew of 660 ps. In cts-2, with the clock unit at its corners, the
tree builder still reached the clock gates and the divider 409 ps before the
last register (CTS-0927).

A separate timing session on the database that cts-2 wrote, with all clocks
propagated and placement parasitics, read a mean of 1,052.6 ps over 20,684
core-clock register pins and 1,075 to 1,079 ps at the four bank clock pins,
about 480 ps more than the tree builder's report. That difference was not
resolved, so neither figure is taken as the insertion delay.

Not checked yet: scan insertion, the clock tree, routing, hold at the fast
corner, and the shift and capture modes' timing after placement.
