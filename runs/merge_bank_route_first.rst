Merge bank: clock tree, routing and the first whole sign-off runs
=================================================================

These runs take the bank from its placement through the clock tree, global
and detailed routing, the GDS merge and its views, with the stages
``merge_bank-cts``, ``merge_bank-route``, ``merge_bank-gds`` and
``merge_bank-views`` of ``flow/merge_bank.mk``, and then run the whole
sign-off on it. They are runs ``merge_bank-cts-1`` and ``merge_bank-route-1``
to ``-route-6`` and ``merge_bank-signoff-1`` to ``-signoff-5`` of the runs
table. Each layout run takes under two minutes on four threads, most of it
in the clock stage.

Clock tree
----------

The tree is built from the clock pin in the middle of the south edge with a
BUFx16f root and LVT BUFx4, BUFx8 and BUFx12f, a skew bound of 30 ps and a
slew aim of 45 ps at SS, with clock wires priced on M5. The builder reports
283 buffers over six levels, a latency of 183.8 to 205.6 ps at SS and a
largest slew of 35.9 ps at a register. The clock gates are reached 56 ps
before the last register (CTS-0927). The bank's own latency is about 50 ps
over the plan's 150 ps share of the insertion limit, which the top's feeds
have to absorb.

Input pins
----------

After the tree, route-1 left 628 input pin registers short of hold at FF by
up to 9.8 ps, and routed repair added no buffer. The hold buffers that
would mend them take two to three times their FF delay at SS, and the
input paths then had about 20 ps of setup left. Both checks are timed
from the mean register arrival (the reference pin of the port budget), so
the part of the tree shared with the pin register gets no credit for
reconvergence, and its derates cost about 10 ps at FF and 20 ps at SS:

.. code-block:: text

   102.0   req_data_q[206]$_DFF_P_/CLK   reference pin, FF, early
   125.1   req_data_q[242]$_DFF_P_/CLK   capture, FF, late
    -9.8   slack (VIOLATED)

The bank's input delay is now 700 ps and its output delay stays 740 ps, so
inputs keep 182 ps inside the bank (review row F8). Route-1 also left
eight M4 spacing faults where a wire into the lowest pin of a line macro
met the obstruction of the macro below it. Stacked line macros now stand
one macro step (2.16 um) apart, with soft blockages in the gaps.

======== ======== ========= ======= ===================================
Run      WNS (ps) Hold (ps) Router  Change
                            faults
======== ======== ========= ======= ===================================
route-1  +0.9     -7.6      8       first route
route-2  +0.1     +10.1     0       700 ps input budget, macro gaps
route-3  +0.6     +10.2     0       south row removed, slew margin
route-4  +1.0     +10.5     0       M5 straps every 1.08 um over SRAMs
route-5  +1.2     +10.3     0       M5 every 0.54 um, repair to 280 ps
route-6  +2.4     +9.6      0       M6 every 2.7 um, M7 every 5.4 um
======== ======== ========= ======= ===================================

Slack is the layout tool's own on its extraction at SS (setup) and FF
(hold).

Whole sign-off runs
-------------------

signoff-1 ran on route-2. Of its checks 23 passed, and these failed:

* electrical: 11 pins over the 320 ps slew limit at SS, the worst 357.5 ps
  at the inputs of eleven INVx4 that an INVx1 drove on the scan enable's
  tree. Repair after global routing now keeps a 25% slew margin, and from
  route-5 on the stages after placement aim at 280 ps.
* gatesim: every run from a random and an all-ones start failed an
  assertion of the outbound queue in its second cycle, before the reset
  had acted. The checks are now armed by the reset (see below).
* ir: at TT and without the macros' access power, 41.7 mV of ground drop
  along the south row, whose ground rail lay on the die edge without vias.
  That row is removed.
* record: no row for the bank yet.

signoff-2 ran on route-3 with the power section at SS and the macros'
access power. The slew and the south row were mended, and 25 checks
passed. Gate-level runs from seed 3 still failed, now in the crossbar's
credit check, because a random start can give the synchronized reset a
one-cycle pulse before the real reset arrives. The checks now arm only
after eight consecutive cycles of reset. The drop was 24.2 mV (3.8%) at a
tag array and 7.7 mV at the line arrays, against 2 to 3 mV in the logic.

signoff-3 ran on route-4 and passed 24 checks. The tag arrays dropped
13.7 mV (2.2%); each draws about 4.1 mW at SS at one point of its M4
rails. Eight pins of the scan enable's tree were within 2 ps of the slew
limit. One gate-level run on the routed netlist failed: in
``both_resets`` the bank's chains shift in test mode and the crossbar's
credit check fired on the state that the shift left. The checks are now
disarmed in test mode until the next reset.

signoff-4 ran on route-5 with the checks disarmed in test mode. The
gate-level runs, the slew limit and 25 other checks passed, and only the
drop failed: 12.8 mV (2.0%) at a tag array on VDD and 12.2 mV on VSS. The
denser M5 over the SRAMs had taken off less than 1 mV, so the rest lay in
the lateral M6 between a tag array and the nearest M7 strap, 10.8 um apart.
Route-6 halves the M6 and M7 pitches.

signoff-5 ran on route-6 (commit cda766d) and passed:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS merge_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The GDS merge then stopped writing timestamps, so that an unchanged layout
gives the same file, and signoff-6 (commit 50854d5) passed again on that
GDS with the same figures. Its figures are in ``runs/signoff.csv`` (setup slack +4.5 ps at SS, hold
+8.4 ps at FF, 84.7 mW at SS over the workload window) and the whole output
of signoff-6 in ``runs/signoff/merge_bank.txt``. The shift variant, run for power and
drop alone, passed both at 12.0 mW (``runs/signoff/merge_bank_shift.txt``).

Not checked by these runs: the bank inside the top's flat timing, its
skew and insertion there, and the scan shift simulation on the routed
netlist, which belong to the project's own checks.
