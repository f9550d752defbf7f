Top level: the memory-controller and bank-offer paths of timing-11
===================================================================

The sign-off timing of ``garmisch_wbm-final-12`` (``garmisch_wbm-timing-11``, func mode, SS) missed setup
in four families that start at the banks' operation pins or at the memory controller's input ports:

================================================ ========= ==========
Family                                           Endpoints Worst (ps)
================================================ ========= ==========
``u_bank0/mop_valid`` to ``u_arbiter.op_data``   21        -50.0
``mcd_valid`` to ``u_rmw.s0_ecc``                7         -42.6
``mcd_valid`` to ``u_rmw.s0_data``               37        -26.5
``u_bank1/mop_addr`` to ``u_arbiter.op_valid``   1         -21.0
``u_bank0/mop_valid`` to ``u_arbiter.pointer``   1         -17.2
``mcw_ready`` to ``u_queue.writes_open``         5         -15.9
``mcd_valid`` to ``u_rmw.mcd_ready``             1         -3.3
``u_bank0/mop_valid`` to ``u_arbiter.op_mask``   1         -1.4
================================================ ========= ==========

In each family a late signal selected or enabled a wide register in its own cycle. The changes are
review rows F16 to F19 and the plan's section Operation take. No layout was built from them, so the
slack of these paths after the change is not measured.

Synthesis and fan-out
---------------------

Both netlists come from ``make garmisch_wbm-synth`` at four threads. The registers that each signal
reaches were counted by OpenSTA on the netlist with ``constraints/garmisch_wbm_func.sdc`` for the ports,
and by a trace of the netlist's fan-out for the bank pins, which OpenSTA cannot start from while the
banks stand as black boxes.

========================================= ============================ ============================
Figure                                    ``garmisch_wbm-synth-15``    ``garmisch_wbm-synth-16``
                                          (commit cdc92dc)             (commit 13c559b)
========================================= ============================ ============================
cells                                     77,482                       78,000
registers                                 25,117                       25,170
estimated margin on the 909 ps clock      5 ps                         2 ps
registers reached from ``mcd_valid``      590                          2
registers reached from ``mcw_ready``      662                          654
registers reached from a bank's           3,854, the operation         3,277, none of them
``mop_valid``                             payload among them           operation payload
========================================= ============================ ============================

``mcw_ready`` still reaches the write port stage, which it is meant to reach: the output register's 625
payload enables, the skid flag, the done flags of merged writes and the read port's counts. The bank
pins still reach the tracker's entries and offer copies through ``alloc_addr``, as before. The estimated
margin's latest path starts at a mesh address pin in both runs, into the tracker's lookup before and into
the ingress after.

Bench
-----

The rates are those of the bench's ``workload`` and ``latency`` runs in the sign-off's simulator, with
``+seed`` set to 1, 2 and 3.

=============================== ========================= =========================
Figure                          commit cdc92dc            commit 13c559b
=============================== ========================= =========================
``workload``, L = 20            993.7, 985.3, 989.7       993.0, 992.7, 987.7
``latency``, L = 60             646.0, 646.0, 639.7       652.0, 659.0, 661.0
``latency``, L = 4              996.0, 993.5, 1003.0      994.0, 998.0, 1001.0
=============================== ========================= =========================

The bench's own workload figure, seed 1, is 0.7 lower than before, and the mean over the three seeds is
1.6 higher. A counter added to a copy of the queue (not committed) found 27 cycles of the 3,000-cycle
window of seed 1 in which ``mcw_`` carried no write, against 23 before. In 14 of them (6 before) the
queue was empty when the write would have been sent, and in 13 (17 before) its entries were still in the
macros. A plain write now enters the queue two cycles after its take instead of one, so the
queue runs dry a little more often after a run of RMWs. A trial that also released plain writes at
their queue write and started reads from the operation register gave 984.7 and 602.0 (seed 1).

The sign-off's function checks on commit 13c559b pass (``--only lock,design,bench,coverage,mutants``):
28 of 30 mutants caught over all modules and 19 of 20 in control logic. The survivors were survivors
before: ``bank_control.sv:198``, ``delay_cell.sv:8`` and, in control, a queue macro's write enable stuck
at 1 (``outbound_queue.sv:255``). The bank's function checks, whose bench is the top's, pass as well,
with the same five survivors as before. ``make bench-four-state`` passes its twelve runs, ``make xcheck``
passes, and ``make model`` passes all 19 configurations, the models themselves unchanged.

On commit d3b5cb6 the mutant check stopped before its draw: its reader took the nested loops of the
arbiter's next pointer otherwise than the simulator, and the bench's rate at L = 4 fell to 972.0 on that
reading. Commit 13c559b writes them as a function, after which both readings give the same figures.

Not run
-------

* No layout, so no timing of the changed paths with wires. Paths from the bank pins were not timed
  at all, because the synthesis estimate and the OpenSTA run above hold the banks as black boxes.
* The sign-off's gate-level runs, equivalence and RTL checks were not run on the new RTL.
