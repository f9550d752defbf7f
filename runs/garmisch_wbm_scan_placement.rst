Top level: clock gating, scan and the bank's views
==================================================

These runs take the top to a trial placement with clock gates, scan chains
and the merge bank's own trial views (``merge_bank-views-1``, from the
placed and unrouted bank). They are runs ``garmisch_wbm-synth-6`` to
``-synth-8`` and ``garmisch_wbm-place-6`` to ``-place-10`` of the runs table.
Timing is at the slow corner in the functional constraints, with ideal
clocks and wires estimated from the placement. No clock tree or routing was
run.

Clock gating
------------

Synthesis turns register enables into ``ICGx1_ASAP7_75t_R`` gates. The plain
builds are reference builds of the same RTL with the script of the previous
commit, made in a scratch folder and not flow runs. Slack is the synthesis
estimate with ideal clocks.

================ ============ =========== ========== =========== ==========
Build            RTL          Cells       Registers  Clock gates Area (um2)
================ ============ =========== ========== =========== ==========
plain            previous     84,389      20,802     0           21,410.7
synth-6          previous     64,428      20,802     1,958       20,227.8
plain            final        87,349      20,802     0           21,764.1
synth-8          final        66,857      20,802     1,958       20,485.3
================ ============ =========== ========== =========== ==========

The 1,958 gates hold 11,630 bits. Synthesis left 2,131 bits in small sets
and 588 bits with a late or untimed enable on their multiplexers. Gating
removes about 20,000 cells. Synth-8 has 44,097 cells besides its registers
and clock gates, against the sign-off's size bar of 51,000 logic cells. The
size check itself was not run, so whether it counts registers and gates is
not settled here. The area includes the six queue macros (9,336.6 um2).

Scan
----

The floorplan swaps 20,662 flops for scan flops. It leaves out 140
registers: the divider and the capture controller, which run on the raw
core clock in every mode (12 flops), and the 64 flops and 64 lockup latches
of ``u_scan_ports``, which carry the banks' chains. The 1,958 inferred
gates get ``SE`` on the scan enable, and the clock unit's two gates keep it
low.

After the first global placement the flops are stitched by location into
eight chains of 2,582 or 2,583 flops (``build/garmisch_wbm/scan_chains.txt``).
Each chain end reaches ``scan_out[7:0]`` through an ``AND2x2`` with the scan
enable, in the way the RTL gates the banks' ``scan_out[39:8]``. The reset
synchronizers' first stages do not end a chain. A trace of the placed DEF in
a scratch script (not part of the flow) followed every chain from its
``scan_in`` through each ``SI`` to its gate and port. It found 0 faults, and
all 22,622 ``SE`` pins on ``scan_en`` through buffers, except the clock unit's
two gates.

Floorplan
---------

The bank's abstract is 136.134 x 136.080 um. The channels between the banks
are cut from 12 um to 9.4 um (9.02 um after snapping) so that the outline
stays at 584.928 x 292.410 um, where the bump plan of the sign-off
configuration lies. The south half is at 24.8% utilization.

Placement
---------

================ ======== ============ ========== ========= ========= ==========
Run              Netlist  Instances    WNS (ps)   TNS (ps)  Hold (ps) Cell area
================ ======== ============ ========== ========= ========= ==========
place-6          synth-6  96,854       -344.7     -9,491.4  20.4      14,560.9
place-7          synth-7  100,728      -1,367.9   -4,074.5  21.1      14,910.6
place-8          synth-7  99,961       -143.6     -3,784.9  21.8      14,786.9
place-9          synth-8  99,196       -180.2     -4,295.1  20.3      14,763.3
place-10         synth-8  99,702       0.0        0.0       21.4      14,852.3
================ ======== ============ ========== ========= ========= ==========

Place-10 is the flow as it stands. Its worst setup slack rounds to 0.0 ps at
the lockup latches of ``u_scan_ports``, which borrow time. The
placement takes about 85 s on four threads, and the utilization is 57.8%.
``runs/garmisch_wbm_placed.png`` is drawn from it by ``make
garmisch_wbm-picture``. The top's cells fill the west part of the south half
around the queue macros, with the ingress units in a band across the middle.

Place-6, on the previous RTL, missed by 344.7 ps on the grant path:

====================== =========================================================
Start                  ``u_bank0/mop_valid`` (clock to output 114.7 ps)
End                    ``u_bank3/mop_grant`` (bank setup 87.2 ps)
Logic levels           28 cells after the bank pin, 21 gates and 7 buffers
Wire share             about 14% of the path delay (159 of 1,140 ps)
Slack                  -344.7 ps
====================== =========================================================

The first version of the path report took the bank's clock to output for
wire and gave 24%. The figure above comes from the same report with that
delay moved to the cells, because the place-6 database was overwritten by
later runs.

The path ran from the valid bits through the round-robin choice, the
4-to-1 choice of the candidate's 40 address bits, the tracker's 16-entry
compare and the take decision to the grant decode. The same path to the
arbiter's ``blocked`` and ``taken_d1`` registers and to the tracker's
``entry_valid`` missed by about 190 ps. The arbiter and tracker were already
placed under the middle of the bank row, so the placement had nothing to
gain. The RTL changes below keep the grant in the take cycle, as the
partition interface requires, and shorten its logic.

Place-7 missed by 1,367.9 ps on a new path from the divider at the east edge
to the capture controller at the south-west corner, with 53% wire. The
repair had left a 550 um wire between two buffers. From place-8 on, the
capture controller sits in the east region with the divider, where
``test_mode`` and ``scan_en`` also enter. Only its core clock enable then
crosses the die, and that path had +364.7 ps in place-9.

In every run the layout tool's setup repair took the core gate's enable to
be about 4.8 ns late, while the timer reported it met. The repair then judged
the clock out of reach and stopped early. Place-10 gives the repair the
settings of ``tools/repair.tcl``, so that it goes on to close the ends within
reach. Two scratch trials on the place-9 netlist, which are not in the table,
were worse: a second repair pass after detailed placement (-222.0 ps), and a
false path on the gate enables during repair alone (-121.5 ps).

Worst paths of place-10
-----------------------

``make garmisch_wbm-paths`` writes ``reports/placed.paths.rpt``. Levels
count every cell and block output on the path, the start register's
included. The wire share is the delay of the wires on the path over its
whole delay.

==================== ======== ===================================== ====== ==========
Unit (endpoints in)  Slack    Start                                 Levels Wire share
==================== ======== ===================================== ====== ==========
u_core_registers     +14.2 ps ``uncorrectable_q[6]``                20     1%
u_ingress0           +20.6 ps ``ev0_addr[30]``                      7      13%
u_queue              +24.8 ps ``u_rmw.s2_data[160]``                10     2%
u_ingress1           +27.3 ps ``ev1_addr[17]``                      6      14%
u_rmw                +27.7 ps ``s1_syndrome[2]``                    22     5%
u_bank3 (pins)       +48.7 ps ``u_arbiter.op_index[0]``             24     9%
u_tracker            +62.9 ps ``u_bank1/mop_addr[28]``              22     6%
u_arbiter            +87.3 ps ``u_bank0/mop_valid``                 17     13%
==================== ======== ===================================== ====== ==========

================ ========= ========================== ====== ==========
Grant pin        Slack     Start                      Levels Wire share
================ ========= ========================== ====== ==========
u_bank0          +71.8 ps  ``u_bank0/mop_addr[21]``   16     14%
u_bank1          +135.9 ps ``u_bank1/mop_addr[28]``   13     10%
u_bank2          +68.4 ps  ``u_bank0/mop_valid``      18     11%
u_bank3          +61.2 ps  ``u_bank3/mop_addr[31]``   19     14%
================ ========= ========================== ====== ==========

By clock, ``axi_clk`` has +313.3 ps and the divided clock's gate enable
+678.5 ps. The repair's own table still ends with 1,638 ends under the
margin that it keeps for wires to come, so many paths lie within about
30 ps of the clock, and the clock tree and routing can still cost this
margin.

Checks on these runs
--------------------

============================================ ==========================================
Check                                        Result
============================================ ==========================================
``make garmisch_wbm-early-placed``           SIGNOFF PARTIAL: lock, placement,
on place-10, with the bank's trial views     exceptions, constrained and sdc passed,
                                             1,990 s
``make garmisch_wbm-early`` on synth-8, in   SIGNOFF PARTIAL: lock, exceptions,
a clean build folder                         constrained and sdc passed, placement
                                             not applicable, 836 s
============================================ ==========================================

The check on the placed design spent most of its time in one
single-threaded timing audit, that of the shift mode at SS, where all top
flops now have scan inputs. How the check on the synthesized netlist splits
its time was not looked at. That check, which every landing runs, took 745 s
on an earlier netlist of the top and 836 s now, so it alone takes most of a
20-minute landing.

RTL changes
-----------

Both changes are local to the top and keep its function. The full bench
(``signoff run signoff/garmisch_wbm.toml --only bench -j 4``) passed 16 of 16
items after each (53 s and 58 s), and ``make xcheck`` ended with ``BENCH
PASS``.

* ``order_tracker`` compares each bank's offered address with its 16
  entries, in place of the one lookup of the arbiter's candidate, and
  ``mop_arbiter`` picks that bank's hit by the candidate (synth-7).
* ``mop_arbiter`` classifies each bank's mask as a read-modify-write ahead of
  the choice, and each grant reads its own bank's compare (synth-8).

The four compares cost about 2,800 cells.
