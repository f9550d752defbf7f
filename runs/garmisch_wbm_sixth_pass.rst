Top level: sixth pass, the RTL changes laid out
===============================================

This pass lays out the top with the RTL changes of ``runs/garmisch_wbm_rtl_timing.rst`` (registered
handshakes at the outbound queue's ports, the offer picked as one-hot, registered release words, the
registered ingress hold, the capture controller and the divider on clock roots of their own), the read
bypass of the outbound queue (review row F14), the bank with its tag check bits
(``runs/merge_bank_tag_check_layout.rst``) and the short bank supply pins with the denser top grid
(``runs/garmisch_wbm_supply_pins.rst``). Every layout ran at eight threads.

Layouts
-------

``garmisch_wbm-trial-1`` laid out commit f1368ad with the bank of ``merge_bank-route-6`` and the old grid.
``garmisch_wbm-final-12`` is commit 72207dc in the shared build. The figures are the flow's own.

==================== ========== ========== ========== ==========
Run                  Tree       Global     Routed     After the
                                route                 hold ECO
==================== ========== ========== ========== ==========
trial-1, WNS         -128.7     -115.0     -71.2
trial-1, TNS (ns)    -4.2       -32.1      -3.4
final-12, WNS        -77.2                 -145.0     -145.4
final-12, TNS (ns)   -3.2                  -4.5       -4.6
==================== ========== ========== ========== ==========

The tree of final-12 puts every core register between 500.0 and 561.7 ps at SS, the divider's flop at
500.0 ps, and the AXI4-Lite registers between 643.0 and 665.8 ps, within the 700 ps budget
(``cts_built.clocks.rpt``). The worst routed paths are new: the mesh address pins into the tracker's
lookup registers and into the ingress's registered compare with the other channel's head::

    -145.0 ev0_addr[28] -> u_tracker.g_lookup[0].match_q[12]$_DFF_P_
    -142.3 ev0_addr[27] -> u_ingress1.older_other$_DFF_P_
    -100.4 u_bank0 -> u_tracker.g_lookup[1].written_match$_DFF_P_

Sign-off
--------

``garmisch_wbm-timing-11`` (``--only slack,electrical``, bank read from its views)::

    fail setup/func/SS: -0.16132 ns (at least 0), ev0_addr[28] to u_tracker.g_lookup[0].match_q[12]$_DFF_P_/D;
      384 of 57284 endpoints miss, by 6.995 ns in all
    fail setup/func/TT: -0.004567 ns, ev0_addr[27] to u_ingress1.older_other$_DFF_P_/D; 2 of 57284 endpoints miss
    fail setup/shift/SS: -0.14325 ns, u_clock_reset_test.u_capture.u_test_mode_sync.stage[1]$_DFF_P_/QN
      to u_clock_reset_test.u_core_gate.u_cell/ENA; 2 of 57284 endpoints miss
    fail slew/func/SS: 23 pins over; worst u_clock_reset_test.u_capture.u_test_mode_sync.stage[0]$_DFF_P_/D
      3.289 ns (at most 0.32), u_bank0/test_mode 3.153 ns (at most 0.32)

Hold is met in every mode and corner (+7.8 ps). The failing endpoints fell from 1,069 to 384 and their
total from -23.1 to -7.0 ns, but the worst is now the mesh address family, whose compare against 16 tracker
entries and two ingress heads must fit in the 480 ps port budget from pins about 165 um from each other.
Registering the mesh address at its pins ahead of the compares is the change that this family needs.

The ``test_mode`` net has no buffer tree. The top's route stage repairs under the func mode's case
analysis, under which the layout tool reads no slew on that net, the fault that the bank's route stage
had (``merge_bank-signoff-8``); the bank's fix (commit e04dc71) is still to be made in the top's route
stage.

``garmisch_wbm-ir-5`` (``--only power,ir``) ended in an error: the bench's ``workload`` run hangs on the
final netlist (the watchdog fires at 60,000 cycles, with no line after the run's first). In the
sign-off's gate-level runs (``garmisch_wbm-gates-1``, stopped part way) the synthesized netlist passed all
33 runs that had ended, and the final netlist failed every one, the same way. The equivalence check
(``garmisch_wbm-equiv-2``) gives the cause::

    fail outputs: 1 of 731 outputs differ from the synthesised netlist: axi_clk_out
    fail clocks: 68 of 25053 registers' clocks and edges differ from the synthesised netlist:
      u_clock_reset_test.u_reset.axi_rst_n, u_clock_reset_test.u_reset.u_axi_sync.stage[0], ...
    fail loops: only in the final netlist: the loop through axi_clk_out, the loop through axi_clk_out_source

The layout breaks the AXI4-Lite clock, so no AXI4-Lite transfer completes. The clock tree stage's new feed
for the divider's flop and the AXI4-Lite region are the changes to that clock since final-11, whose
equivalence passed; the stage must be mended before the next layout.

Not run on final-12: the whole sign-off, DRC, LVS, equivalence, the audit, the shift variant, the own
checks and the scan shift simulation.
