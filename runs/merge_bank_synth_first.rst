First synthesis of the merge bank
=================================

This is run ``merge_bank-synth-1`` of the runs table, made by ``make merge_bank-synth`` on the bank's RTL as of its first lint-clean
version, at the slow corner with the functional constraints.

=================== ========== ===========================
Figure              Value      Plan
=================== ========== ===========================
Cells               32,279     25,000
Registers           10,800
Cell area           5,474 um2
SRAM area (Liberty) 3,687 um2
SLVT share          3.6 %      at most 32 %
Run time            4 s
=================== ========== ===========================

The figures are from ``build/merge_bank/synth/synth.log`` and
``reports/cells.rpt``. The area excludes the SRAMs, whose Liberty area
(3,687 um2) is smaller than their LEF outlines (3,884 um2). After placement
and repair the SLVT share is 6.2 % (``merge_bank-place-1``).

Port budgets in the estimate
----------------------------

The first build (32,569 cells, on an earlier version of the RTL) reported the
clock missed by 111 ps, with the worst path from an operation buffer register
to ``mop_data``. The estimate charges every
output with a whole clock tree because the port delays name the real clock,
while sign-off counts the budgets from the mean clock arrival at the
registers. The synthesis script now sets a zero clock latency, and the
estimate then meets the clock. Both builds below are of the same RTL; the
current RTL meets the estimate with 0 ps to spare, at
``u_merge`` to ``u_encode``.

================================= =============== ==============
Estimate                          Before          After
================================= =============== ==============
Slack by the layout estimate      -111 ps         +8 ps
Worst path                        ``u_ops`` to    ``u_correct``
                                  ``mop_data``    syndrome
================================= =============== ==============

Outline
-------

At 53 % utilization the outline comes out at 140.4 um square, against the
124 um of the plan. The cell count is 29 % over the planned 25,000, and the
bank's area follows from it. Four banks of 140.4 um with 12 um channels need
a row of 598 um, which is wider than the top outline of 552 x 276 um that the
plan derives from the smaller bank. The top floorplan has to take the larger
bank, or the bank's RTL has to shrink.
