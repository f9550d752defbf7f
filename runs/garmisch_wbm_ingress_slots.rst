Top level: ingress slots and registered lookups
===============================================

The sign-off timing of ``garmisch_wbm-final-12`` (``garmisch_wbm-timing-11``) missed setup at SS by
161.3 ps. The worst families started at the mesh address pins, which were compared in the cycle of
their arrival with the 16 tracker entries (-161.3 ps into ``u_tracker.g_lookup[*].match_q``) and with
the other channel's head and skid (-159.9 ps into ``u_ingress1.older_other``). The head's bank was
hashed from ``head_addr`` inside the grant path to the bank request pins (-57.1 ps, 160 endpoints), and
two families ran from the banks' ``mop_addr`` into the tracker's written match (-72.6 ps) and valid
bits (-48.8 ps). The audit measurement on final-11 (``garmisch_wbm-audit-2``) had found 84% of the
timer's stored paths behind the head grant, which loaded every head and skid payload register.

The change
----------

Each ingress now keeps three fixed payload slots, written only from the mesh pins at a one-hot write
pointer while the slot is free, with the head at a one-hot read pointer. A grant moves the read pointer
and clears a valid bit. The tracker lookup, the same-line hold and the bank hash are registered per
slot from the slot registers, and a slot requests from the cycle after its load, which adds one cycle
from acceptance to request. Each bank's offer is compared with every slot before the pick selects the
written match, and the tracker takes its allocation from each bank's own hit. The plan gives the
design (sections Ingress and Tracker lookup), and review row F15 the reason.

A hit is now written in cycle 11 after its acceptance, against 10 before. Since the bank's own bound
counts from its input register and takes two cycles at the top, assertions in ``garmisch_wbm`` now
time an eviction accepted alone into a quiet block from the mesh port to its bank's line write and
hold it to 14 cycles.

Results
-------

Synthesis (``make garmisch_wbm-synth``) and OpenSTA on the synthesized netlist at SS with ideal clocks
and ``constraints/garmisch_wbm_func.sdc``, counting the endpoints that each mesh port reaches
(``find_timing_paths -from`` with one path for each endpoint). The bank is a black box in both
netlists.

=============================== ================================ ================================
Figure                          Before (commit cdc92dc)          After (commit a09dc18)
=============================== ================================ ================================
cells                           77,482                           78,236 (``garmisch_wbm-synth-14``)
registers                       25,117                           26,475
endpoints from ``ev0_addr``     99: tracker lookup (17), both    120: ``u_ingress0.slot_addr``
                                ``older_other``, head and skid   only
                                address
endpoints from ``ev0_valid``    8: valid bits, ready, age of     7: ``slot_valid``,
                                both channels, ``older_other``   ``write_pointer``, ``ready_q``
endpoints from ``ev0_data``     1,024: head and skid data        1,536: ``slot_data`` only
=============================== ================================ ================================

The worst path from ``ev0_addr`` now ends at ``u_ingress0.slot_addr[101]`` with 369.3 ps of slack and
no cell between the pin and the register, against the estimate's worst path of the earlier netlist,
from ``ev0_addr[21]`` to ``u_tracker.g_lookup[0].match_q[11]``. The estimate's worst path of the new
netlist runs from ``u_bank0/mop_addr[17]`` to ``u_bank0/mop_grant``. Channel 1 reads the same. The registers
added are the third slot of each channel (1,232), the per-slot matches and written matches of the
tracker (68), and the bank, age, hold and pointer bits.

The bench figures after the change come from the function sign-off (``signoff run
signoff/garmisch_wbm.toml --only lock,design,bench,coverage,mutants -j 4``) on commit b77f098, and those
before from the same bench built on commit cdc92dc. ``make bench-four-state`` and ``make xcheck``
passed on commit b77f098.

===================================== ================= =================
Figure                                Before            After
===================================== ================= =================
``workload`` at L = 20, per 1000      993.7             979.3
``latency`` at L = 60, per 1000       646.0             646.7
``latency`` at L = 4, per 1000        996.0             990.5
hit line write, cycle                 10 (plan)         11
mutants caught, all and control       27 of 30, 19 of   27 of 30, 19 of
                                      20 (4cc93d6)      20
coverage, lines and branches          99.7%, 99.4%      99.7%, 99.4%
                                      (4cc93d6)
===================================== ================= =================

The lower ``workload`` figure is the bench's traffic and not the ingress. The bench draws its random
evictions in step with their acceptance, so a cycle more before the request gives a different stream
(999 RMWs completed in the window against 961 before). Over seeds 1 to 20 the ``workload`` run
averages 986.0 on commit cdc92dc and 985.3 on commit 5c70068, with single seeds from 974.3 to 993.7
and from 977.0 to 994.0, and a ring of four slots gave 986.8. The same holds at the other read
latencies of the interface table, measured with the latency set in a copy of the bench: over seeds 1
to 20, 817.0 before and 823.2 after at L = 40, and 717.1 and 717.0 at L = 50.

The hit latency check was seen to fail with its limit set to 10 (``a_hit_latency0`` in the
``hit_latency`` run) and to pass at 11. It times 9 of the 12 hits of that run, and the other three meet
the flush that the run writes a few cycles after each hit.

Mutant 29 of the first function run (bit 26 of channel 0's slot address inverted in one compare of
``ingress_match``) survived, because no bench case met the same-line hold in every pair of slots. The
``same_line`` run now steps both rings through the nine pairs. Built with assertions off and the mutant
placed in each of the nine compares in turn, the run fails every time (8 to 24 errors in the flushed
data).

What was not run
----------------

* No layout was built from this RTL, so no sign-off timing, audit or drop figure exists for it, and
  the setup families above are expected to be gone but are unmeasured. The head payload now passes a
  3:1 select on the read pointer before the crossbar, which the audit estimated at about 15 ps at SS
  on the path to the banks.
* The equivalence check of the RTL (``--only rtl``) was not run: it compares the final netlist and
  stopped at once on the missing bank hand-off views (``build/handoff/merge_bank/merge_bank.lef``).
* The protocol models were not changed and not run: they hold one eviction per channel at the ingress,
  and the ordering rules they check are unchanged.
