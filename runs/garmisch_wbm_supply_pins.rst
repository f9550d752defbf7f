Top level: static drop, short bank supply pins and straps over the queue
========================================================================

The top's static drop on ``garmisch_wbm-final-11`` was 2.77% of the supply
on VDD and 2.71% on VSS (``garmisch_wbm-ir-4``), against 1.6%. This pass
finds where the sign-off draws a hardened block's current, cuts the bank's
M7 supply pins to suit it, lays the top's M8 through the pins, adds straps
over the queue SRAMs and times the bank's route stage with its wires. Every
layout here is a private trial, built at four threads.

Cause
-----

The sign-off's drop reports of ``garmisch_wbm-ir-4`` show where the load
of a macro goes. Each of its pin shapes gets a node at its middle, all the
nodes of one instance are tied to the instance's one load, and the drop is
read at that load. The 0.538 A of the four banks entered the grid only at
y = 219.78 um, the middle of every bank's M7 straps, and each SRAM's
12.4 mA entered at x = 158.105 um, the middle of each of its 60 M4 rails.
Because the nodes are tied, a bank's current crowds into the pins with the
lowest resistance to a bump: 28.6 mA into the pin at x = 219.104 um under
the M9 strap of bump (4, 4), and 1.8 mA into pins far from a bump::

    M7,219.1040,219.7800,M7,219.1040,220.5420,2.198e-02
    M7,219.1040,216.7120,M7,219.1040,219.7800,6.656e-03
    u_bank1,VDD,M1,219.1040,219.7800,0.612523

The 22 mA that went north crossed 0.76 um of M7 (0.56 ohm) to the first
M8 via, 12.3 mV of the 17.5 mV. On VSS the same pin held 2 mV, and most of
the 17.1 mV lay in M8 between pins and the strap under a VSS bump. The
queue SRAMs reached 11.8 mV because each rail's middle had the core grid's
M5 every 5.4 um and M7 every 10.8 um above it.

Fix
---

The bank's M7 straps now run every 2.7 um, and each is cut into pins
4.8 um long, one every 5 um, whose middles lie where the top's M8 pairs
cross the placed bank: VDD at 4.465 + 5k um above the bank's origin, VSS
2.5 um lower (``flow/merge_bank/pdn.tcl``). That gives 1,350 pins a net.
The grid runs its M7 straps 9 nm past the die, which the router's check
marked as 100 faults once those ends were no longer pins
(``merge_bank-pdn-trial-1``), so the straps are trimmed to the die
(``merge_bank-pdn-trial-2``).

The top takes its M8 offset from the first VDD pin of the first bank, and
after the grid is built it checks that each of the 10,800 bank pins has an
M7 to M8 via at its middle (``flow/garmisch_wbm/pdn.tcl``). At the present
outline the offset is the same as before, 3.165 um. Over each queue SRAM
a macro grid adds M5 every 0.54 um, M6 every 2.7 um and M7 every 5.4 um.
Its halo is 0.3 um, because with 0.5 um the core grid's M5 stopped short of
the rails of the row below the macros, which then had no via up and
read 10.2 mV. The core grid's M5 runs every 2.7 um instead of 5.4 um, for
the reason given under Trials.

Trials
------

The grid was judged between the full runs with the open tool's drop
analysis, run on DEF with the sign-off's layer resistances, the feed
points of ``signoff/power/garmisch_wbm_bumps.toml`` and the instance powers
of ``garmisch_wbm-ir-4``. On ``garmisch_wbm-final-11`` it read 2.77% and
17.5 mV at ``u_bank1``, as the sign-off had (``garmisch_wbm-pdn-drop-1``).
The next four ran on the placement of ``garmisch_wbm-pdn-trial-1`` with its
grid rebuilt, where the clock tree and repair buffers are missing (431 mW
of the 460 mW).

================================ ======== ======== ===========================
Grid (run)                       VDD      VSS      Worst
================================ ======== ======== ===========================
short pins, old SRAM grid        1.77%    1.66%    queue SRAMs, 11.1 mV; banks
(``pdn-drop-2``)                                   1.3 mV
SRAM straps M5, M6, M7, halo 0.5 1.27%    1.62%    cells on the row below the
(``pdn-drop-3``)                                   SRAMs, 10.2 mV (VSS)
SRAM straps M5, M7, halo 0.3     1.39%    1.37%    queue SRAMs, 8.8 mV
(``pdn-drop-4``)
SRAM straps M5, M6, M7, halo 0.3 1.27%    1.26%    queue SRAMs, 8.0 mV
(``pdn-drop-5``)
================================ ======== ======== ===========================

The drop maps of these trials show the rest of the drop spread over the
south strip around the SRAMs: a cell just east of ``g_set[0].g_macro[1]``
read 7.4 mV against the macro's 8.0 mV, so the macros' own grid holds
0.6 mV and the rest lies in the M8 and M9 mesh between the bumps.

The grid of ``pdn-drop-5`` was routed in ``garmisch_wbm-pdn-trial-2``, and
the sign-off's power and drop groups read 459.8 mW and 1.68% on VDD and
1.59% on VSS (``garmisch_wbm-pdn-ir-2``). The banks held 1.4 mV and the
SRAMs at most 8.6 mV, and the worst was a clock buffer beside the east edge
of ``g_set[0].g_macro[1]``::

    fail drop/VDD: 1.6797 % (at most 1.6), 10.6 mV at clkbuf_7_7__f__027462_ (176.526, 41.31)

Its row begins beside the macro, where the macro grid keeps the core
grid's M5 away, and the first via up lay 2.7 um east, at x = 179.232 um.
The rail between took 2.7 mV: the cells at that via read 7.9 mV. A row of
clock and slew buffers at y = 130.41 um read up to 9.3 mV the same way,
with vias every 5.4 um. With the core grid's M5 every 2.7 um the open
analysis of the same layout read 1.34% and 1.32%, the clock buffer 7.4 mV,
and the worst the SRAMs again (``garmisch_wbm-pdn-drop-6``). That grid is
``garmisch_wbm-pdn-trial-3``.

Results
-------

On ``garmisch_wbm-pdn-trial-3`` the sign-off's power and drop groups
passed the limit on both rails (``garmisch_wbm-pdn-ir-3``)::

    drop/VDD pass 1.3443 % (at most 1.6), 8.47 mV at u_queue.g_set[0].g_macro[1].u_sram.u_macro (158.105, 29.952)
    drop/VSS pass 1.3227 % (at most 1.6), 8.33 mV at u_queue.g_set[1].g_macro[1].u_sram.u_macro (211.349, 29.568)

The group still ended FAIL, only because the two pending drop rows then had
nothing under them. They are removed from ``signoff/pending``, which leaves
``garmisch_wbm-final-11`` itself failing the drop until the layout is
rebuilt with these scripts.

The top counts each bank with the power of the bank's own run. With the
partial run of this pass (``merge_bank-pdn-ir-1``, power, drop and routing
alone) in ``build/signoff/merge_bank``, the first top run on trial 2 counted
the banks at 0 W and was stopped (``garmisch_wbm-pdn-ir-1``). Every later
top run took the bank's power from a copy of the whole run
``merge_bank-signoff-7``, which passed: 84.74 mW a bank, against 84.67 mW
for the new bank. For that the private build kept the bank GDS of that run,
since the new bank was not streamed to GDS in this pass. Power and drop
read the bank's LEF, with the new pins, and not its GDS. The shift variant
counts the bank at 11.97 mW, from ``merge_bank_shift-pdn-ir-1``.

======================== ========================== ==========================
Item                     before (final-11,          after (pdn-trial-3,
                         merge_bank-signoff-7)      merge_bank-pdn-trial-2)
======================== ========================== ==========================
top drop, func, VDD      2.77%, 17.5 mV at          1.34%, 8.47 mV at
                         ``u_bank1``                ``g_set[0].g_macro[1]``
top drop, func, VSS      2.71%, 17.1 mV at          1.32%, 8.33 mV at
                         ``u_bank0``                ``g_set[1].g_macro[1]``
worst bank, VDD and VSS  17.5 and 17.1 mV           1.4 and 1.1 mV
worst queue SRAM         11.8 and 11.0 mV           8.5 and 8.3 mV
worst cell               10.0 and 9.5 mV            8.2 and 8.1 mV
top power, func, shift   459.9 and 72.5 mW          459.0 and 72.1 mW
top drop, shift          0.40% and 0.39%            0.20% and 0.18%
bank drop, func          0.56% and 0.55%            0.45% and 0.41%
bank drop, shift         0.07% and 0.07%            0.06% and 0.05%
bank power, func, shift  84.74 and 12.02 mW         84.67 and 11.97 mW
own check, func, x 1.25  4.16% and 4.07% (fail)     2.24% and 2.16% (pass)
own check, shift, x 1.25 0.59% and 0.58%            0.33% and 0.29% (pass)
======================== ========================== ==========================

The before column is ``garmisch_wbm-ir-4``, ``garmisch_wbm_shift-ir-3``,
``merge_bank-signoff-7`` and its shift variant; the after column is
``garmisch_wbm-pdn-ir-3``, ``garmisch_wbm_shift-pdn-ir-1``,
``merge_bank-pdn-ir-1`` and ``merge_bank_shift-pdn-ir-1``. The own check
is ``make check-drop`` on those runs. Before these runs it was seen to
fail on a copy of the bank's shift run with one unreadable line, and on the
same copy with a drop report missing.

Timing, routing and pins
------------------------

The bank's route stage now reads its own SPEF back before its reports. On
the layout of ``merge_bank-route-6`` those reports read +1.4 ps setup and
+9.4 ps hold with the wires, against +2.4 ps and +9.6 ps without them
(``merge_bank-spef-1``). The rebuilt bank reads +4.2 ps and +10.1 ps
(``merge_bank-pdn-trial-2``), and its view at SS +37.1 ps against +43.8 ps.
The bank's router left no marker, and the sign-off's routing group passed
on it (``merge_bank-pdn-ir-1``).

The top got worse in setup. The flow's own final figures at SS and FF, the
trials built at four threads:

========================= =========== =========== ========
Layout                    setup (ps)  total (ns)  hold (ps)
========================= =========== =========== ========
final-11, eight threads   -63.8       -31.6       +16.4
pdn-trial-1               -129.2      -38.7       +9.8
pdn-trial-2               -109.9      -16.8       +14.2
pdn-trial-3               -151.2      -20.2       +5.5
========================= =========== =========== ========

The sign-off's slack, electrical and routing groups on
``garmisch_wbm-pdn-trial-3`` (``garmisch_wbm-pdn-timing-1``) read setup at
-136.7 ps at SS in func and capture, with 1,184 of 53,146 endpoints missing
by 21.67 ns in all, against -54.0 ps, 1,069 endpoints and 23.1 ns on
final-11. Hold was met in every mode and corner (+8.8 ps at worst), and the
electrical and routing groups passed::

    fail setup/func/SS: -0.13667 ns (at least 0), u_ingress1.head_addr[5]$_DFFE_PP_/QN to u_bank0/req_addr[5]; 1184 of 53146 endpoints miss, by 21.67 ns in all

The worst path crosses the die from the east ingress to bank 0's request
pins through twelve buffers, eight of them of drive two or three, which
take about 690 ps of the 790 ps of data path. That path was not among the
worst of final-11. The grid is not shown to be the cause. Trial 1 kept the
top's old grid but for the vias on the bank's pins, and the flow read
-129.2 ps on it already, with the rebuilt bank's views (``mop_valid`` at
302.4 ps after the bank's ``clk`` in the flow's report, against 289.8 ps)
and a fresh placement of every cell. A paired run that changes the grid
alone was not made. The pending setup rows, which name -54.0 ps on
final-11, stand.

The top's router left no marker in any trial, and the sign-off's routing
group found none on trial 3. The router's first pass there found 11,776
violations against 10,838 on final-11, and it closed in 29 passes against
31. No pin access fault was reported at the banks' or the macros' pins.

What was not run
----------------

* Only the sign-off groups named here ran on the trial layouts. DRC, LVS,
  equivalence, the gate-level runs, clocks and the timer's audit of the
  top, and the bank's timing, DRC, LVS and equivalence on its new layout,
  were not run. The bank's layout changed beyond its supply (its cells
  were placed and repaired again), so its whole sign-off must be repeated.
* The bank's sign-off runs used ``-j 2`` rather than ``-j 4``, to stay
  within six threads while the top was built beside them.
* Every layout was built at four threads in a private build. The shared
  build at eight threads was not run, and the new bank was not streamed to
  GDS.
* Of ``make own-checks`` only ``check-drop`` ran. Flat timing, clocks,
  stagger, SLVT share, utilization and chains were not run on the trials.
* The bank whose tag rows carry check bits was not built. The scripts take
  no size from the present bank: the bank's pins keep their offsets from
  its origin, and the top follows the pins of whatever bank it reads. At
  another outline the top's M8 VDD straps leave the bump rows by up to
  2.5 um, which has not been tried.
