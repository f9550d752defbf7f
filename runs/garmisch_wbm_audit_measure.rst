Top level: where the timer's audit spends its time
==================================================

The timer audit of the sign-off searches the routed top from each of its ports, twice, in one timer
session for each mode and corner. On ``garmisch_wbm-final-7`` it went at about 2.6 s a port and pass, or
3.7 hours a mode, against a limit of one hour (``garmisch_wbm-audit-1``). The same kind of search was
measured with OpenSTA on the present layout, ``garmisch_wbm-final-11``, to find the design cones that make
it slow and to estimate what three RTL changes would gain. No RTL was changed.

The measurement
---------------

``make audit-measure`` (run ``garmisch_wbm-audit-2``) builds an OpenSTA 3.1.0 session from the project's
files: the SS Liberty in the order of ``flow/platform.mk``, the queue macro, the bank's SS view that
final-11 was timed with, the netlist and SS parasitics that ``garmisch_wbm-timing-10`` exported from
final-11, and ``constraints/garmisch_wbm_func.sdc`` with the trees marked built and every clock
propagated. It reads setup at -53.93 ps and -22.98 ns in all, against -54.0 ps and -23.1 ns in the
sign-off, so it times the same design. You point it at the export and at the bank's views::

    make audit-measure AUDIT_SIGNOFF=<top's sign-off folder> AUDIT_BANK_VIEWS=<bank's views folder>

Each session runs ``report_checks -from PORT -path_delay min_max`` twice for each of 51 sample searches.
The second call counts, because each call first clears the arrivals that the call before it left. The
session then writes its tag groups and its timing graph, and ``scripts/audit/cones.py`` walks the graph
for the startpoints of every endpoint and the fan-out of every input port. The walk follows the enabled
arcs only, so the case analysis of the functional mode holds, and on six endpoints it gives exactly the
startpoint count of ``get_fanin -startpoints_only`` (14 to 331). The scripts under ``scripts/audit/`` are
measurement aids, not checks.

Every figure below comes from ``garmisch_wbm-audit-2``, at SS in the functional mode, with searches at
one thread unless a column says three. Other jobs ran on the machine at the same time, so a single search
varies by about 10%.

How a search spends its time
----------------------------

A search from a port visits every path stored at every endpoint of the design, not only those in its
fan-out. From ``scan_in[39]``, whose fan-out is one flop, a search took 1.75 s, and 0.011 s when ``-to``
limited it to that flop. From ``mcw_ready`` it took 2.86 s, and 1.53 s when limited to its own 2,124
endpoints. Every port therefore pays a floor, and a port with a wide fan-out pays as well for the paths
stored along its cone. A fit over the 37 ordinary input ports of the sample gives a floor of 1.82 s
(0.76 s at three threads) and 1.8 s for each million paths stored on the vertices of the port's cone.

====================== ========== ============== =========== ========== ==========
Port                   Endpoints  Paths at these Paths in    1 thread   3 threads
                       reached    endpoints      the cone    (s)        (s)
====================== ========== ============== =========== ========== ==========
``ev0_valid``          1,260      532,461        3,704,052   7.79       4.54
``ev1_valid``          1,264      531,557        3,792,246   9.62       4.45
``mcw_ready``          2,124      91,267         383,994     2.86       1.72
``mcr_ready``          950        13,706         188,786     2.35       1.20
``ev0_addr[27]``       21         9,039          26,336      1.90       0.81
``ev0_data[300]``      2          839            1,730       1.85       0.65
``mcd_data[511]``      1          8              40          1.73       0.61
``s_axi_awaddr[2]``    1          4              56          1.78       0.80
``ev0_addr[2]``        0          0              4           1.78       0.70
``scan_in[39]``        1          2              40          1.75       0.70
``scan_en``            0          0              4           32.0       21.5
``test_mode``          0          0              4           30.1       22.7
====================== ========== ============== =========== ========== ==========

Most ports sit at the floor, the unused ones too (``ev0_addr[2]``). A search from ``scan_en`` or
``test_mode``, which the mode holds by case analysis, redoes the arrivals of the whole design, and the
search after it pays as much again (31.5 s for ``scan_in[1]``). A search towards an output (``-to``)
takes no measurable time, and one from or through an output pays the floor (1.76 to 1.81 s). Which of
these the audit runs for an output was not read.

Where the paths are stored
--------------------------

The timer stores 23.6 million paths on 512,719 vertices, 2,871,284 of them at the 54,089 endpoints. The
endpoints reach 1,538,726 register startpoints in all, and 83% of these keep a path of their own, since
nearly every launching register arrives within the clock path's early-to-late spread.

============================================ ======== ========= ======= ========== ==========
Endpoints                                    Count    Paths     Share   Registers  Registers
                                                                        in fan-in  kept
============================================ ======== ========= ======= ========== ==========
bank request pins (``req_data``,             2,464    1,356,981 47.3%   243        229
``req_mask``, ``req_addr``)
ingress head and skid payload                2,472    1,041,203 36.3%   252        217
``u_rmw`` (ECC correction, slots)            23,778   174,187   6.1%    4          3
``u_tracker``                                6,510    101,313   3.5%    15         7
``u_queue``                                  10,412   68,502    2.4%    6          3
every other endpoint                         8,453    129,098   4.5%
============================================ ======== ========= ======= ========== ==========

The last two columns are means for each endpoint. Banks 0 and 1 store more paths at their pins than banks
2 and 3 (678 and 654 against 428 and 405 for each pin), because more of their hold paths survive, with
the same 240 registers behind each pin.

The head grant cone
-------------------

The first two rows, 9% of the endpoints with 84% of the stored paths, share one cone, the head grant.
Every payload register of a head and a skid loads on ``head_source``, which follows the crossbar's grant,
and every bank request pin takes the head that ``grant1`` selects. The grant of a head follows its
request, and the request depends on these registers:

================================================== ============ ==========================================
Source                                             Registers    Logic
================================================== ============ ==========================================
both channels' ``head_addr`` and ``skid_addr``     160          the same-line hold ``older_other``, which
                                                                compares the own head with the other
                                                                channel's head and skid, 40 bits each
tracker ``match_q``, ``entry_valid``,              55           the registered lookup hit, its bypass of
``written_index``, ``written_match``, ``written``               the entry written and the visible entries
``op_index``, ``mw_done_index`` and their valid    11           the releases of this cycle, which hide
bits                                                            their entries from the lookup
crossbar ``credit``, both heads' ``head_bank``,    15 to 24     each bank's credit and the choice between
``head_valid``, ``skid_valid`` and age bits                     the two heads (a bank pin sees its own
                                                                bank's credit, a payload register all
                                                                four)
================================================== ============ ==========================================

Each of the 4,936 endpoints behind the grant keeps paths from about 220 of these registers, for both
transitions, and for hold too at most of them. A payload register adds only its own data source
(``u_ingress0.head_data[100]`` has 254 startpoints, two of them its data).

Changes that narrow the cone
----------------------------

Three RTL changes were estimated by cutting, in the base netlist, the timing arcs that each would remove
(``scripts/audit/cuts.py``, which writes ``set_disable_timing`` commands), and timing the cut netlist as
above.

Payload in fixed slots (``payload``).
  Each ingress keeps its head and skid as two slots, written only from the mesh input at a registered
  write pointer, with the head at a registered read pointer. The grant then moves only the read pointer
  and the valid bits, and each payload register loads on ``accept`` and its pointer alone. The behaviour
  is the same in every cycle, and no latency is added. The head's outputs pass a 2:1 mux on the read
  pointer before the crossbar and the tracker lookup, about 15 ps at SS on the path that crosses the die
  to the banks.

Same-line hold registered (``compare``).
  Each ingress computes ``older_other`` for the next cycle from the candidates of both channels' next
  head and skid, and registers it, as the tracker does for its lookups. That takes 15 compares of 40 bits
  a channel, selected at the flops by the late sources. The 160 address registers and the 40-bit compare
  leave the grant, and the grant path gets shorter. No latency is added.

Bank payload select from registered state (``select``).
  Each bank takes its payload from the head that a registered one-hot owner names, the older of the heads
  that target the bank, and only that head may be granted. When both heads target one bank and the older
  is held, the younger now waits, which changes the arbitration. The rate under the workload bench (0.946
  now) must be measured before this change is taken.

A cut leaves its pin as a new endpoint without an arc, so each variant stores some paths that the RTL
change would not have. They are counted apart below, and the times include them. The registers that the
changes add (the slot pointers, the hold flags and the bank owners) would add well under 1% of the paths.

=================== ========= ======= ======= ========= ====== ========== ========== ==========
Run                 Paths at  Share   All     Paths at  Floor  ``ev0_     ``mcw_     Two passes
                    endpoints of base paths   cut pins  (s)    valid``    ready``    (hours)
                                                               (s)        (s)
=================== ========= ======= ======= ========= ====== ========== ========== ==========
base                2,871,284 1.00    23.6 M  0         1.82   7.79       2.86       2.81
payload             1,854,631 0.65    16.0 M  233,911   1.22   1.57       2.26       1.87
compare             1,321,056 0.46    11.4 M  1,272     0.86   2.63       1.78       1.33
select              1,532,330 0.53    12.8 M  47,884    1.35   7.74       2.38       2.12
payload and compare 1,004,487 0.35    8.9 M   83,805    0.73   0.89       1.76       1.12
all three           499,957   0.17    4.7 M   102,552   0.51   0.66       1.48       0.77
=================== ========= ======= ======= ========= ====== ========== ========== ==========

The last column estimates both passes of one mode at one thread: each of the 1,940 inputs at the fitted
floor and cone term of its run, the two case-analysis ports at their measured cost with the search after
each, and the 771 outputs at the measured cost of a search from an output. If the audit searches towards
the outputs, which costs nothing, the base netlist needs 2.04 hours and all three changes 0.57. At three
threads the base netlist needs 1.16 hours.

Over the six runs the floor at one thread fits 0.17 s plus 0.57 us for each path stored at the endpoints
(worst residual 0.27 s), so it follows the stored paths nearly in proportion. The full search of a
case-analysis port follows all the stored paths, from 32.0 s in the base netlist to 7.9 s with all three
changes. With all three, the floor falls to 28% and a mode needs about 46 minutes at one thread. What is
left at the endpoints is data rather than selection: the ECC correction in ``u_rmw`` (76 registers into
each ``s1_data`` bit), the offer copies' write enables and the outbound queue.

Memory and time of one audit session
------------------------------------

The base session at SS reached 1.24 GB with the SPEF read and 3.16 GB once timed, 193 s after it
started. The searches from ``ev0_valid`` and ``ev1_valid`` raised it to 3.54 GB, and the other searches,
those from ``scan_en`` and ``test_mode`` included, left it there. One audit session of the functional
mode at SS therefore needs about 3.5 GB and, at the pace measured here, about 2.8 hours at one thread or
1.2 hours at three, after 3.2 minutes of reading and timing. With all three changes the estimate is
about 46 minutes at one thread and 3.2 GB.

What was not measured
---------------------

* Only the functional mode at SS. Capture and shift, and the FF and TT corners, each make a session of
  their own and were not timed.
* The timer of the sign-off was not run, and its thread count and its search for an output were not
  read. The hours above are this session's and are not calibrated against the 2.6 s a port of
  ``garmisch_wbm-audit-1``. Final-7 was not measured again.
* The changes were not made in RTL. Their figures come from cut arcs, not from synthesized and placed
  logic, and their cost in area and timing is estimated from the logic they add. The ``select`` change
  alters the arbitration and needs the bench's rate.
* The sample holds 51 searches. Ports outside it are estimated from the fit, whose worst residual was
  0.87 s at one thread (``ev0_valid``).
* The bank views in the shared build folder were rewritten by another build while the measurement ran.
  The views of final-11 were therefore copied first and read from the copy, and an earlier run that had
  read the new views in part was discarded.
