Top level: bumps fed over their pads
====================================

The drop of ``garmisch_wbm-ir-2`` (3.24% on both nets) fed each bump at two
points of its own M9 strap, 4 um north and south of its centre. M9 is thin
in the sign-off's resistances (0.4 ohm a square), so a bump's width
counts, and part of that drop was the M9 between those two points and the
first M8 via. A bump now lands on a 16 um x 16 um pad centred on it, and is
fed at points 2 um apart along the centre line of every M9 strap of its
net that crosses the pad. ``scripts/bump_sources.py`` reads the straps from
the routed DEF and writes ``signoff/power/garmisch_wbm_bumps.toml``, which
the top's configuration includes. On ``garmisch_wbm-final-4`` every pad
holds exactly one strap of its net (x = bump + 2.664 um for VDD, bump -
3.336 um for VSS), so each net has 36 bumps and 324 points in place of 72.
The script stops with an error on a DEF without M9 straps on either net
and on a bump whose pad holds no strap of its net, which was tried on a
copy of the DEF with the VDD strap at x = 219.664 um removed (bumps 4,0,
4,2 and 4,4 reported, exit status 1).

In the shift variant, each bank had counted with the 84.74 mW of its own
whole run, which is the bank's functional peak. The sign-off takes a
hardened block's power from that one run whatever the top's power mode,
unless ``power.macro_mw`` names the block. The shift variant now sets it
to the 12.02 mW of the bank's own shift run (``merge_bank_shift``, whose
DEF and netlist are those of the bank's passing whole run). That figure is
copied, so it must follow the bank's shift run by hand. The run's note
changed from "each merge_bank counts with the 84.74 mW of its own run" to
naming merge_bank among the macros whose power is what power.macro_mw
states, and the four banks add 48.08 mW.

Results
-------

========================= ========= ========= ========= ================================
Run                       Power     VDD       VSS       Worst place
========================= ========= ========= ========= ================================
ir-2, two points a bump   453.4 mW  3.24%     3.24%     u_bank1, u_bank0 at y = 219.8 um
ir-3, 16 um pads          453.4 mW  2.77%     2.71%     the same
shift, banks at 84.74 mW  360.2 mW  3.22%     3.22%     the same
shift-ir-1, banks at 12.0 71.4 mW   0.40%     0.39%     the same
========================= ========= ========= ========= ================================

The earlier shift row is the run before this change, on an earlier DEF
with the same grid, and is given for its bank power only.

::

   fail drop/VDD: 2.7716 % (at most 1.6), 17.5 mV at u_bank1 (219.104, 219.78)
   fail drop/VSS: 2.7111 % (at most 1.6), 17.1 mV at u_bank0 (73.28, 219.78)
   note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources

Where the drop lies
-------------------

The split below is the product of each segment's current in
``ir/NET.current.csv`` and its resistance at 0.401 ohm a square (0.544 um
for a bank's M7 pin, 1.8 um for M9). Vias and M8 were not resolved
separately and are given as the remainder.

=================================== ========== ========== ========== ==========
Part of the worst path              VDD, ir-2  VDD, ir-3  VSS, ir-2  VSS, ir-3
=================================== ========== ========== ========== ==========
bank pin, middle to first M8 via    9.3 mV     12.3 mV    1.9 mV     2.0 mV
M9 between feed points and via      6.9 mV     0.0 mV     3.8 mV     0.2 mV
M8 and vias (remainder)             4.2 mV     5.2 mV     14.7 mV    14.9 mV
total (sign-off)                    20.4 mV    17.5 mV    20.4 mV    17.1 mV
=================================== ========== ========== ========== ==========

The M9 under a pad now carries almost no current, so what is left on VDD
is mostly the bank pin at (219.1, 219.8) um, whose first M8 via is 0.76 um
north. More of the bank's current now enters through the pin nearest the
pad (22.0 mA on that segment, 16.5 mA before), so the pin's share grew.
On VSS the nearest strap of the net runs 9.6 um west of the bank pin at
x = 73.3 um, and the M8 mesh between them carries most of the drop.
Outside the banks, the queue SRAMs read 11.8 mV on VDD and 11.0 mV on VSS,
also over the 10.1 mV limit, and 33 standard-cell pins on VDD (10.3 mV at
worst) and none on VSS. In the shift variant the bank pin at the same
place holds 1.8 of the 2.5 mV on VDD.

Not checked
-----------

The shift variant's run ends FAIL although both drops pass. The pending
rows for drop/VDD and drop/VSS name the configuration's file, so they also
cover the shift variant, under which nothing fails now, and the sign-off
asks for them to be removed. They cannot be narrowed to the functional
variant while that variant carries the file's own name. Timing, DRC and
LVS were not rerun, since the layout did not change.
