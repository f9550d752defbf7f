First run of make signoff (make-signoff-1)
==========================================

What was run
------------

``make signoff`` at commit 48a04d4, on a machine whose build folder was
empty. The layouts of both levels were built from the same sources
(``make merge_bank-gds merge_ba     nk-views``, ``make garmisch_wbm-synth``,
``make garmisch_wbm-gds``) before the chain started, so its three layout
steps found them current and passed at once. The chain then ran the bank's
whole sign-off at ``-j 4`` beside its shift variant at ``-j 2``, the bank's
hand-off, and the top's whole sign-off at ``-j 4`` beside its shift
variant at ``-j 2``. It was stopped while the top's whole run was
unfinished, so the top's hand-off, the scan shift simulation and the own
checks did not run.

Results
-------

==================================== ========= ===========================================================
Step (run)                           Time      Result
==================================== ========= ===========================================================
merge_bank                           40 min    SIGNOFF PASS: 29 pass, 5 not applicable; coverage 4 of 4;
(``merge_bank-signoff-14``)                    all 18 figures of ``merge_bank-signoff-13`` again (setup
                                               +0.7 ps, hold +8.3 ps, 85.36 mW, 28,745 cells); excerpt in
                                               ``runs/signoff/merge_bank_make_signoff1.txt``
merge_bank_shift                     16 min    power and drop pass: 12.10 mW, drop 0.07%
(``merge_bank_shift-signoff-14``)
bank-handoff                         1 min     pass
garmisch_wbm_shift                   46 min    power and drop pass: 73.99 mW, drop 0.25%
(``garmisch_wbm_shift-signoff-10``)
garmisch_wbm                         stopped   after 3 h 20 min: 21 groups pass (lock, structure,
(``garmisch_wbm-signoff-9``)                   placement, design, grid, equiv, bench, coverage, macros,
                                               crossings, rtl, power, lvs, parasitics, electrical, slack,
                                               corners, ir, gatesim, routing, mutants), size open on its
                                               pending row (83,398 cells against 51,000); DRC had finished
                                               191 of its 354 windows; the audit's functional and capture
                                               sessions, started at minute 55, were still running, and its
                                               shift session had not started
==================================== ========= ===========================================================

The top's hold report at FF gives the +1.7 ps of ``garmisch_wbm-final-24``.
Its mutant run has the survivors 2, 18, 29 and 99 of the earlier runs.

What it decided
---------------

- The coverage runs of both levels pass in the whole runs, with the model's
  and bench's tests for null kept apart from the member reads they guard
  (``make check-null-guards``).
- At ``-j 4`` the top's whole run takes longer than 3 h 20 min: the audit's
  sessions take two of the four slots from minute 55 and its shift session
  waits for a third, while DRC windows and mutants hold the others. How long
  the whole chain takes is not known.
