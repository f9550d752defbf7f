Top level: RTL for the paths of final-11, the clock skew and the divider's start
================================================================================

The sign-off of ``garmisch_wbm-final-11`` missed setup by 54.0 ps at SS, and
``make own-checks`` read a core clock skew of 521.5 ps over all registers.
This record lists the failing endpoints by family, the RTL changes that take
each family apart, and what was run on them. No layout was built from the new
RTL, so every timing figure of the layout below is that of final-11.

Failing endpoints of final-11
-----------------------------

``make top-worst-endpoints`` read the sign-off's netlist and SS parasitics of
final-11 with OpenSTA, the top alone with the bank's SS view and the
functional constraints on propagated clocks (``garmisch_wbm-sta-1``). It found
1,066 failing endpoints against the sign-off's 1,069, because it reads the
kit's sequential Liberty as it stands, and the same worst path::

    worst: worst setup slack -53.9 ps
    families: 1066 endpoints fail of 1729 read; the worst 200 by family:

=================================================== ====== ======== ==========
Family                                              Worst   All      Worst
                                                    200     failing  slack (ps)
=================================================== ====== ======== ==========
memory controller ready port to the outbound queue  176    593      -53.9
bank offer to the tracker's written match           2      2        -53.3
ingress head through the crossbar to a bank pin     6      62       -49.6
mesh valid pin to the ingress payload               8      244      -41.8
mesh address pin to the ingress                     1      8        -41.0
mesh address pin to the tracker's lookup            4      32       -40.3
bank offer to the operation payload                 3      107      -39.4
bank offer to the tracker's valid bits              0      16       -20.2
operation register through the releases to a bank   0      1        -18.6
bank offer to the offer copies                      0      1        -1.4
=================================================== ====== ======== ==========

Every family but the mesh valid pin's runs between units that stand up to
300 um apart. The ready path spent 180 ps in repeaters from the west edge
before it reached the queue's decisions. The offer paths spent about 250 ps in
the arbiter's round robin and the 40-bit ``alloc_addr`` select before their
compare or payload register, and the release path about 110 ps in the decode of
``op_index`` before the visible entries crossed to the offer compares.

Changes
-------

=============================================== ==========================================
Family                                          Change (commit)
=============================================== ==========================================
ready ports to the queue                        an output and a skid register on each of
                                                ``mcw_`` and ``mcr_``, and a count on each
                                                read of the queue writes ahead of it
                                                (16652ca)
offers to the written match, payload, valid     the offer picked as one-hot from the
bits and copies                                 pointer, and each offer compared with the
                                                registered ingress candidates (241057c)
releases to the bank pins                       registered one-hot releases (ecbb9a0)
ingress head to the bank pins, mesh valid pin   the hold on the other channel registered,
to the payload, mesh address pin to the hash    the payload loads free of the valid pin,
                                                the hash taken from the head (4260599)
=============================================== ==========================================

The mesh address pins' compare with the tracker's entries is left as it was.
It still spends the mesh budget on the wire to the tracker, and the registered
hold adds a compare of each channel's incoming address with the other
channel's places, whose pins stand about 165 um apart. Both are mesh input
paths that the next layout must time.

The capture clock controller now runs on a clock root of its own, delayed to
the core registers' mean arrival in the clock tree stage, and reads the
divider's phase from a register on that root (ec8fce1, 1329179). The divider
and that register toggle from any start value (85e0163).

Results
-------

Synthesis of the present RTL (``garmisch_wbm-synth-12``), from
``build/garmisch_wbm/synth/synth.log``::

    Note: [FLOW-040] 75099 cells, 24129 of them registers, area 22204.7; the clock of 909 ps is met with 10 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-046] the latest path runs from ev1_addr[27] to u_ingress1.older_other$_DFF_P_/D

On the freeze's RTL the same estimate met the clock with 1 ps, its latest path
from ``ev1_valid`` to ``u_tracker.g_lookup[1].written_match``. The port
stages' output registers take their load from the ready ports, so 1,277 bits
keep no clock gate against 588 before.

============================================= ================== ================
Check                                         Freeze RTL         Present RTL
============================================= ================== ================
sign-off bench, 12 runs                       pass               pass
``workload`` rate at L = 20                   945.7              945.7
``latency`` rate at L = 60 and L = 4          598.3, 994.0       598.3, 994.0
``make bench-four-state``                     1 of 12 pass       12 pass
                                              (``both_resets``)
``make xcheck``                               pass               pass
coverage, lines and branches                  99.7%, 99.3%       99.7%, 99.4%
mutants caught, all and control               26 of 30, 18 of 20 26 of 30, 18 of 20
============================================= ================== ================

The rates are those that the bench prints in the sign-off's own simulator,
and the present RTL's column is the sign-off's function checks on commit
0c41a41. The four-state runs use the team's simulator with every flop
unknown at the start. The freeze RTL's coverage and mutant figures are those
of commit d303899.

Before the bench's new cases, the mutant check on the present RTL caught 25 of
30: the phase reset stuck at 0 in the phase register's next value survived,
since it only leaves the forwarded clock's phase free after a power-on reset.
``both_resets`` now checks that phase after each of its six power-on releases,
and an assertion checks that the divider's flop holds the phase register's
value. Mutants that took the wrong place in the registered lookups and hold,
tried by hand, survived all twelve runs until ``same_line`` met those edges
(commit 5de7ba8). The survivors are the six of the fourth pass's record:
``rtl/bank_control.sv:187``, ``rtl/mop_arbiter.sv:125`` (the candidate in the
pointer's next value, line 112 before), ``rtl/delay_cell.sv:8``,
``rtl/sram_128x64.sv:12``, and in control ``rtl/outbound_queue.sv:235`` (225
before) and ``rtl/rmw_engine.sv:165``.

Not run
-------

* No layout was built, so the setup slack, the skew over all registers and
  the clock tree stage's new root are unmeasured. The stage's balancing of the
  root was written for the next layout and has not run.
* The sign-off's gate-level runs, equivalence and RTL checks were not run on
  the new RTL, and neither was its early sign-off on the synthesized netlist.
