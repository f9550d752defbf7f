Top level: seventh pass, the clock tree mended and the mesh compares moved to registers
=======================================================================================

The sixth pass (``runs/garmisch_wbm_sixth_pass.rst``) left ``garmisch_wbm-final-12`` with a broken
AXI4-Lite clock, an unbuffered ``test_mode`` net and setup missed by 161.3 ps from the mesh address pins.
This pass mends the layout flow first, on the same RTL, and then lays out the RTL changes for the setup
families. Every layout ran at eight threads.

Flow fixes on the RTL of final-12
---------------------------------

``garmisch_wbm-final-13`` is commit 72d2559, with three changes to the layout flow:

* The clock tree stage renamed the AXI4-Lite tree's source net after the forwarded clock's port, but the
  mux's own net kept the name ``axi_clk_out``. A netlist written from the DEF joins a net to the port of
  its name, which made the loop and the 68 registers on another clock of ``garmisch_wbm-equiv-2``. The
  port feed now renames every net that carries the port's name, and the tree and final stages stop where a
  net is named like a port it is not on. On final-12's database that check fails:
  ``check_port_names: net axi_clk_out is not the net of port axi_clk_out``.
* The placement stage's repair now runs with the case analysis on ``test_mode`` lifted, so the nets behind
  the test mode port get their buffer trees (3.3 ns at the capture controller's synchronizer before).
* The shift constraints drop the setup checks from the capture controller's registers to the two clock
  gates' enables. In shift the core clock carries 300 ps of uncertainty, the controller's registers arrive
  with the balanced tree at 563 ps and the core gate sits at the clock port, so the check missed by
  124.1 ps. Two assertions in ``capture_clock_control`` hold the ground: the synchronized test mode follows
  a steady pin, and both pulse registers stay low once the synchronized scan enable has been high for four
  cycles. The bench's ``both_resets`` run passes with them and fails on ``a_quiet_in_shift`` alone when
  ``PULSE_BOTH`` leaves the core pulse set, a fault that the bench's own checks did not see.

Sign-off on final-13
~~~~~~~~~~~~~~~~~~~~

``garmisch_wbm-timing-12`` (``--only slack,electrical``)::

    fail setup/func/SS: -0.06384 ns (at least 0), ev0_addr[35] to u_tracker.g_lookup[0].written_match$_DFF_P_/D;
      344 of 57284 endpoints miss, by 6.175 ns in all
    fail setup/shift/SS: -0.1241 ns (at least 0), u_clock_reset_test.u_capture.core_pulse$_DFFE_PP_/QN to
      u_clock_reset_test.u_core_gate.u_cell/ENA; 2 of 57284 endpoints miss
    figures: period_ns=0.909 setup_slack_ns=-0.1241 hold_slack_ns=0.004363

Every slew, capacitance and fanout item passes, TT and FF meet setup in every mode, and hold is met
(+4.4 ps). The shift miss ran before the shift exception was written. The worst families at SS:

========================================================== ========= =========
Family                                                     Worst ps  Endpoints
========================================================== ========= =========
``ev0_addr`` to the tracker's written match and lookups    -63.8     34
``u_bank0/mop_valid`` to ``u_arbiter.op_data``              -63.8     82
``ev0_addr`` to ``u_ingress*.older_other``                  -61.0     2
``u_bank1/mop_addr`` to ``u_tracker.entry_valid``           -57.0     16
ingress heads through the grant to the bank request pins   -56.0     about 140
========================================================== ========= =========

``garmisch_wbm-ir-6`` and ``garmisch_wbm_shift-ir-6`` (``--only power,ir``) pass: 126.4 mW in func and
73.2 mW in shift at SS, with a static drop of 1.35% on VDD and 1.32% on VSS in func and 0.21% and 0.23% in
shift, against 1.6%. The workload run no longer hangs on the final netlist. With the bank's runs
(``merge_bank-signoff-10`` and ``merge_bank_shift-signoff-10``), ``make check-drop`` reads
1.35 + 0.48 = 1.83% on VDD, or 2.29% at 1.25 times peak, against 3%, and passes in both modes.

``make own-checks`` with timing-12's parasitics (``garmisch_wbm-checks-13``) passes the clock, stagger,
SLVT, utilization and chain checks. The core clock's skew is 53.5 ps at SS and 85.8 ps at FF over 68,375
registers of both levels, the divider's flop and the capture controller included, with the latest core
register at 560.1 ps and the latest AXI4-Lite register at 694.1 ps (limits 100, 600 and 700 ps). Flat
timing misses setup at SS by 67.6 ps in func and capture and by 108.9 ps in shift, the last from the test
mode synchronizer to the core gate's enable, which the extended shift exception now covers.

``garmisch_wbm-equiv-3`` passes the ports, outputs, clocks, resets, macros and loops, and fails on two
registers, ``u_capture.state[0]`` and ``state[1]``. Synthesis had put the capture controller's three state
registers behind a clock gate that it inferred, and the clock tree stage's ``rebuild_control_clock``, which
gathers the controller's registers on its root by name, moved them off that gate and then removed it as
dead. In test mode the registers then loaded on every edge: a cut-out simulation of both netlists parted
on 30 of 44 cycles once test mode was on, and a proof on the cut-out cones equalled the sign-off's
result, with ``state[2]`` equal and the other two not. The stage now moves the gate's own clock pin to the
root and leaves its registers behind it, and balances the root on the registers behind the gate too. On
a rebuilt tree stage the equivalence check proved all 25,119 registers. The same inquiry found the gate's
test enable on ``scan_en``: an inferred gate over registers that are in no chain now keeps its tie.

The timer's audit
~~~~~~~~~~~~~~~~~

An audit alone on final-13 (``garmisch_wbm-audit-3``, ``--only sdc,exceptions,clocks,constrained -j 3``,
patience 5) ran its sessions one after another at one thread, one for each mode at SS. The functional
mode's session searched 2,579 ports in its first pass in 64 minutes and 2,621 in its second in 62, about
1.45 s a port and pass, as the OpenSTA measurement of ``runs/garmisch_wbm_audit_measure.rst`` found. The
run was stopped in the capture mode's session, so it gave no verdict. At that pace the audit alone needs
about 6.3 hours of a whole run. It has not been timed on the RTL with the ingress slots.

The RTL changes laid out
------------------------

Three RTL changes followed from timing-12's families, each with its own record: the ingress slots
(``runs/garmisch_wbm_ingress_slots.rst``, review row F15), the memory path changes
(``runs/garmisch_wbm_memory_path.rst``, rows F16 to F19) and the request stage, a register of each bank's
request after the crossbar's select (plan, section Request stage, row F20). The figures below are the
flow's own, at SS.

======== ==================================== ============ ======= ========================
Run      RTL and floorplan                    Global route Routed  After ECO (WNS / TNS ns)
======== ==================================== ============ ======= ========================
final-13 RTL of final-12                      -131.1       -74.7   -77.1 / -9.1
final-14 slots                                -162.5       -70.3   -70.6 / -25.1
final-15 slots, memory path, ingress region   overflow
final-16 slots, memory path                   -204.4       -353.1  -358.1 / -135.3
final-17 slots, memory path, tracker region   -444.7       not run
final-18 slots, memory path, request stage    -81.8        -15.9   -16.0 / -0.19
trial-2  slots, request stage, no memory path -47.6                0.0 / 0.0
final-19 final-18 with the ECO's setup repair                      -15.4 / -0.18
======== ==================================== ============ ======= ========================

With the slots alone, the worst paths ran between bank 0 and the tracker and slots at the east end, where the
ingress units stand beside the mesh pins: from ``u_tracker.written_index`` through the lookup hit, the grant
and the request select to ``u_bank0/req_data[488]`` (-70.3 ps), with 255 ps of buffered wire to bank 0.
Two regions were tried and taken back. The ingress region midway between the banks drew the mesh buses
west over the outbound queue, and global routing overflowed: 9,878 nets had to cross a band that holds
8,167 tracks. The tracker and arbiter region put the lookup hit's way to the slots and the grant's way back to
bank 0 in series (-444.7 ps at global route). With the memory path changes the placer drew the tracker east
to the slots, 430 um from bank 0, and bank 0's offer reached the slots' written matches through ten slew
buffers (-353.1 ps). The request stage gives the wire to every bank a whole cycle, and the worst path of
final-18 is then bank 0's offer into the tracker's valid bits (-16.0 ps).

The ECO now repairs setup on the routed wires before it pads hold, at a higher price of period than the
route stage's. On final-18 it resized three cells and gained 0.4 ps: the last family is bank 0's offer
itself, which leaves the bank 286 ps after its clock pin and crosses 430 um to the tracker before the
offer compare, and sizing cannot shorten that wire much.

Sign-off on final-18 and final-19
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``garmisch_wbm-timing-13`` on final-18 (commit 2b7eb67) and ``garmisch_wbm-timing-15`` on final-19
(commit f282033), ``--only equiv,slack,electrical``, and ``garmisch_wbm-timing-14`` on trial-2::

    timing-13: fail setup/func/SS: -0.019023 ns, u_bank0/mop_addr[23] to u_tracker.entry_valid[2]$_DFFE_PP_/D;
                 16 of 65670 endpoints miss, by 0.2389 ns in all
               fail setup/shift/SS: -0.10169 ns, u_clock_reset_test.u_capture.u_test_mode_sync.stage[1]$_DFF_P_/QN
                 to u_clock_reset_test.u_core_gate.u_cell/ENA
    timing-14: fail setup/func/SS: -0.009597 ns, u_arbiter.op_rmw$_DFF_P_/QN to u_bank0/mop_grant; 1 endpoint
    timing-15: fail setup/func/SS: -0.01837 ns, u_bank0/mop_addr[23] to u_tracker.entry_valid[2]$_DFFE_PP_/D;
                 16 of 65670 endpoints miss, by 0.23 ns in all
               PASS electrical 19 of 19 items
               figures: period_ns=0.909 setup_slack_ns=-0.01837 hold_slack_ns=0.007062

On timing-13 the shift exception's pattern for the test mode synchronizer, with its brackets escaped, had
matched nothing in the sign-off's timer, which reads the layout's escaped names from DEF; its effective
constraints list only the two pulse registers. The pattern now names the register without brackets, and on
timing-15 shift meets setup and hold at every corner. Equivalence passes on final-18, trial-2 and final-19
(``garmisch_wbm-equiv-4``): every output, register, clock, reset and macro input proved, and no loop.

Trial-2 leaves out the memory path changes and misses by 9.6 ps on one endpoint, the arbiter's
``op_rmw`` into bank 0's grant pin. Both layouts miss on paths to or from bank 0 at the west end, and the
memory path changes themselves show no path among the misses, so they stay in the RTL.

``garmisch_wbm-ir-7`` and ``garmisch_wbm_shift-ir-7`` pass on final-19: 133.6 mW in func and 72.9 mW in
shift at SS, with a static drop of 1.36% on VDD and 1.33% on VSS in func and 0.22% and 0.25% in shift.
``make check-drop`` adds the bank's drop and reads 2.30% at 1.25 times peak against 3%.

``make own-checks`` on final-19 with timing-15's parasitics (``garmisch_wbm-checks-19``):

=========================================== ================== ==================
Check                                       final-13           final-19
=========================================== ================== ==================
flat setup, func and capture at SS          -67.6 ps           -15.2 ps
flat setup, shift at SS                     -108.9 ps          met
flat hold, worst                            +1.6 ps at FF      +7.0 ps at FF
core clock skew, SS and FF                  53.5 and 85.8 ps   79.5 and 102.6 ps
latest core register, SS                    560.1 ps           566.1 ps
latest AXI4-Lite register, SS               694.1 ps           669.3 ps
stagger spacing, SS and FF                  1385.1, 873.2 ps   1426.0, 896.9 ps
SLVT share of the top's own cells           18.7%              15.2%
chains                                      8 x 3,122          8 x 3,606 to 3,607
=========================================== ================== ==================

The skew at FF misses by 2.6 ps. Its earliest register is the divider's phase register on the capture
controller's root, whose delay chain is balanced at SS only. Which register is latest at FF was not read.

What was not run
----------------

The whole sign-off of either layout, the gate-level runs, the scan shift simulation and ``make signoff``
were not run in this pass. The bank was not laid out again: its flow reads the changed scan script but
gives the same DEF, GDS, views and abstract as ``merge_bank-signoff-10``, byte for byte. The audit of
final-19 was started to time its sessions and was not left to finish.
