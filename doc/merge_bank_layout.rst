Merge bank layout
=================

The merge bank is laid out once and placed four times at the top. Its
floorplan follows the data flow: the ten line-array SRAMs stand in two
columns along the west and east edges with their pins facing the merge
datapath in the middle, the four tag SRAMs sit in a row at the south end of
the west column, and every pin lies on the south edge.

Running the flow
----------------

Each stage is a make target and saves its database in ``build/merge_bank/``.

========================== ===================================================
Target                     Result
========================== ===================================================
``merge_bank-synth``       ``synth/merge_bank.v`` and the stages for the
                           equivalence check
``merge_bank-floorplan``   ``floorplan.odb``: outline, SRAMs, taps, pins and
                           scan flops
``merge_bank-pdn``         ``pdn.odb``: the power grid
``merge_bank-place``       ``placed.odb``, ``placed.def``, ``placed.v`` and
                           ``scan_chains.txt``
``merge_bank-picture``     ``runs/merge_bank_placed.png``
``merge_bank-equiv``       proof of the placed netlist against the RTL
``merge_bank-check``       the floorplan and scan check
``merge_bank-early``       early sign-off on the placed DEF
========================== ===================================================

A stage runs again only when the content of one of its inputs changes. The
digest of each stage's inputs is kept in ``build/merge_bank/digest/``, and the
stage's run time in ``build/merge_bank/reports/STAGE.time``. The tools and
their versions are listed in ``tools/README.rst``.

Outline
-------

The core is square and sized for 53 % utilization of cells, taps and SRAMs.
You get the area from the synthesized netlist with every flop counted as its
scan twin, since the scan swap comes before placement:

================================= ============
Part                              Area (um2)
================================= ============
Standard cells with scan flops    5,758
SRAMs (LEF outlines)              3,884
Taps, about 3,690                 about 100
Core at 53 %                      about 18,380
================================= ============

That gives a side of about 135.6 um. The height is rounded up to a multiple
of 2.16 um (eight rows), because an SRAM's pins lie on M4 tracks only where
its y is such a multiple, and the columns must stand flush with the north
edge. The result is 136.134 x 136.080 um (floorplan log of run
``merge_bank-route-6``). Repair and port buffers bring the placed
utilization to 53.8 %.

SRAM placement
--------------

The flow finds the SRAMs by master and instance path. Each column holds four
data words and, in its middle slot, the check-byte or mask macro, since those
rows are read and written with every word:

======== =========================================== ===========
Column   South to north                              Orientation
======== =========================================== ===========
West     word 0, word 1, check bytes, word 2, word 3 MY
East     word 4, word 5, byte mask, word 6, word 7   R0
======== =========================================== ===========

Stacked macros stand one macro step (2.16 um) apart, with the gap kept clear
of cells. Abutted, a wire into the lowest pin of one macro met the
obstruction of the macro below it on M4, and the router left eight spacing
faults at the columns' joints.

Every ``fakeram7_128x64`` has its pins on M4 along its west side, so the west
column is mirrored and both columns' pins face the middle. The tag macros are
mirrored too and stand 3 um apart, flush with the south and west edges.

Rows stop 1.08 um beside and 0.54 um above and below every SRAM. The gaps
between the tag macros leave no row of 14 um or more, so the tap step drops
them and no cell can sit there without a tap. The row on the south edge is removed,
because its ground rail lies on the die edge, where the power grid can place
no via, and cells there drew their current along the rail alone. Beside each SRAM's pins a band
of 5 um is held at half density through global placement and released before
legalization. An SRAM input needs about 50 ps of hold, or about five buffers,
and a 73-input line macro then needs about 37 um2 along its 21.6 um edge: the
band keeps about 54 um2 free.

Pins
----

All 1,278 signal pins lie on the south edge, east of the tag row, on M3 and
M5 in turn. From west to east they run: the request and operation addresses,
the handshakes, data words 0 to 3, the controls, status and scan pins, and
data words 4 to 7. Each word's group holds its request data, its request
mask byte, its operation data, its operation mask byte and its poison flag,
so that a lane's wires stay short. ``clk`` is on M5 at the middle of the
edge. The supply pins lie on the M7 straps, as the next section describes.

Power grid
----------

======= ========== ========== =======================================
Layer   Width (um) Pitch (um) Use
======= ========== ========== =======================================
M1, M2  0.018      0.54       rails along the rows
M5      0.12       5.4        straps
M5      0.12       0.54       straps over the SRAMs, joined to their M4
                              rails
M6      0.288      2.7        straps
M7      0.544      2.7        straps, cut into the supply pins
======= ========== ========== =======================================

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, because the default
arrays break the via spacing rule. The grid runs the M7 straps 9 nm past
the die edge, so the flow trims them to the die, since the router's check
marks any part of them outside it that is not a pin.

The sign-off draws each SRAM's current at the middle of each of its rails,
and a tag array takes about 4.1 mW at SS in the workload (its Liberty power
and its 1.0 mW of access power). With M5 straps 5.4 um apart over the SRAMs
and M6 and M7 at twice the pitches above, the drop at a tag array was
24.2 mV, against 5.0 mV (0.8%) allowed. The dense M5 over the SRAMs brought
it to 12.8 mV, and M6 at 2.7 um with M7 at 5.4 um to within the limit (run
``merge_bank-route-6``).

Supply pins
~~~~~~~~~~~

Each M7 strap is cut into pins 4.8 um long, one every 5.0 um. You find the
middle of every VDD pin at 4.465 + 5k um above the bank's origin and the
middle of every VSS pin 2.5 um lower, and a pin at a strap end is shortened
on both sides so that its middle stays put, and left out if that makes it
shorter than the top's 1.4 um M8 strap. That gives 1,350 pins on 50
straps for each net. The top lays its M8 pairs on the same pitch through
these middles and puts a via at every crossing of an M8 strap with a pin of
its net. The top takes its M8 offset from these pins, so its grid follows
the bank wherever the bank stands. The offset of 4.465 um keeps the top's
M8 VDD straps on its bump rows at the present outline.

The sign-off's drop analysis of the top draws a hardened block's current
at the middle of each of its pin shapes, all of them tied to the block's
one load. With one pin for each whole strap, every middle lay 0.76 um of
M7 away from the nearest M8 via, and at the pin nearest a bump about 22 mA
crossed that 0.56 ohm, 12.3 mV of the top's 17.5 mV (run
``garmisch_wbm-ir-4``). Short pins put every middle on a via. In the bank's
own analysis the pins are the feed points, and with the straps at 2.7 um
the bank's worst drop, at the tag arrays, fell from 3.55 mV (0.56%) to
2.81 mV (0.45%) on VDD and from 3.48 mV to 2.56 mV (0.41%) on VSS (run
``merge_bank-pdn-ir-1`` on ``merge_bank-pdn-trial-2``).

Scan
----

Every ``DFFHQNxN`` is swapped for the ``SDFHxN`` of the same Vt after the
floorplan, with SE on ``scan_en``. After the first global placement the flops
are taken in a serpentine over 2.7 um bands and cut into eight chains of
equal length, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is driven
by the last flop of its chain through the port buffer. Each SDFH stores the
inverse of SI, so a chain inverts once per flop; ``scan_chains.txt`` gives
each chain's order, length and inversion. The bank's reset pin register
never ends a chain.

Port budgets
------------

Every bank input is registered at its pin and every output comes from a
register, so the bank keeps only the pin path and leaves the rest of the
909 ps period to the top:

========================================== ====== =======
Item                                       Input  Output
========================================== ====== =======
Period                                     909    909
Setup uncertainty                          27     27
Inside the bank: register, buffer and wire 182    142
Input or output delay, -max                700    740
========================================== ====== =======

The -min delays are 0, so the bank must meet hold on its pin paths alone. In shift mode the
ports are timed against the bank's group clock at the scan budget of 4.0 ns.
