Bench: faults in the bank's SRAM rows
=====================================

The bench's ``ecc`` run now flips bits in the rows of the bank macros while
traffic runs, and checks the outcome that the interface states for tag,
data, check and mask rows (review row F6). This record gives the run before
the tag check bits were merged, the function checks of both levels after
the merge, the run times, and the simulators and netlists on which the
fault injection was tried.

Fault injection
---------------

The package ``sram_fault_pkg`` in ``macros/`` holds a queue of flip
requests. Each fakeram7_128x64 and fakeram_32x46 model polls it at its
clock edge, takes the requests that name it, inverts the bits of one row
and records the row as it stood. The bench names a macro by its bank and
the end of its instance path, with ``*`` between, because the sign-off's
flattened netlists add a prefix to the names in between:

.. code-block:: text

   RTL           garmisch_wbm_tb.dut.u_bank0.u_lines.g_word[1].u_data.u_macro
   bank netlist  garmisch_wbm_tb.dut.u_bank0.u_u_lines.g_word[1].u_data.u_macro
   top netlist   garmisch_wbm_tb.dut.u_u_bank0.u_lines.g_word[1].u_data.u_macro

A flip goes only into a set that no eviction has reached for 200 cycles
and that has none offered or queued, while the other sets carry traffic.
Before each flip the bench compares the row with what the bank wrote: the
tag row with the line's tag and check bits, the data bytes and the mask with
the line's. The run has four phases:

======================= ===============================================================
Phase                   Faults and checks
======================= ===============================================================
data and check rows     one of five single and double error patterns in each word of
                        32 lines, then hits that read the words, hits that overwrite
                        them and victims, and the flushed ways' rows read back
poison in every slot    16 victims with different poisoned words held in the 16 RMW
                        slots at once, and a 17th loaded while 15 of them wait
mask rows               resident bytes dropped singly, in pairs and by whole words,
                        some put back by a later hit
tag rows                single tag, check and unused-bit flips and double errors in
                        valid ways, flips in invalid ways, hits, victims and a flush
                        with lines lost in the middle of their sets
======================= ===============================================================

Each phase ends with a flush, the exact memory image, every counter
against the model and ``STATUS.LINE_LOST``. A rising mask bit is left out,
since the byte that it brings back has no defined data.

Before the tag check bits
-------------------------

On commit 782e353, whose RTL is that of commit 3b493fa, ``signoff run
signoff/garmisch_wbm.toml --only design,bench`` passed 11 of the 12 runs.
The ``ecc`` run passed its data, check, poison and mask phases and failed
in the tag phase, first on the rows and then on the outcome:

.. code-block:: text

   [3339] ecc: flips in the tag rows, with traffic in sets 0, 1, 16 and 17
   BENCH ERROR cycle 3671: bank 0 set 9 way 0: tag row 0005a97c8074, check bits 4b expected for its tag
   BENCH ERROR cycle 3752: read of line d9b0511067 that has had no eviction since reset
   BENCH ERROR cycle 3765: unexpected write to line a14c165067 (enables 11111111)
   BENCH ERROR cycle 4093: register read of 30: response 10

The second and third lines are the false hits and misdirected victims of
review row F6, seen with ``+error_limit=400``. The gate-level runs of the
top's synthesized netlist failed the same way from all four starts.

After the merge
---------------

Branch ``ecc`` was merged at commit 56cb151. The bench follows its
corrected interface (the tag is ``a[39:7]`` with ``a[1:0]``, a flush looks
up each valid way in turn), reads ``TAG_CORRECTED``, ``TAG_UNCORRECTABLE``
and ``LINE_LOST`` at every counter check of every run, and its ``registers``
run maps 0x30 and 0x34. The figures are from ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4`` on commit 4cc93d6.

================================= ========================= =========================
Figure                            top                       bank
================================= ========================= =========================
Bench runs                        12 pass                   12 pass
Lines covered                     99.7% (1,227 of 1,231)    99.6% (499 of 501)
Branches covered                  99.4% (465 of 468)        98.9% (179 of 181)
Mutants caught, all               27 of 30                  27 of 30
Mutants caught, control           19 of 20                  18 of 20
================================= ========================= =========================

At the top, the ``ecc`` run catches both mutants that it was written for:

.. code-block:: text

   29,all,caught,test=ecc,rtl/sram_128x64.sv:12: u_bank1.u_encode.write_word[6] stuck at 1 at pin we_in of u_bank1.u_lines.g_word[6].u_data.u_macro
   107,control,caught,test=ecc,rtl/rmw_engine.sv:165: u_rmw.load_onehot[10] inverted as the condition of 'if (load_onehot[slot]) begin', in the logic of u_rmw.slot_poison

The stuck write enable shows only in the row read back after the flush,
since every other read of a line row is followed by a write of the same
row before the row is read again. The bank's new tag mutants 14, 27 and 30
of ``runs/merge_bank_tag_check.rst`` are caught by ``whole_words``, which
now expects the tag counters to stay at 0, and mutant 20 by ``ecc``. The
survivors are:

=========== =============================================================================
Level       Mutant
=========== =============================================================================
top         2, ``bank_control.sv:198``, a stuck bit of bank 3's flush line count
top         3, ``mop_arbiter.sv:112``, a stuck bit of the arbiter's next pointer
top         19, ``delay_cell.sv:8``, a stuck stagger delay cell
top         99 (control), ``outbound_queue.sv:225``, a queue macro's write enable stuck
            at 1
bank        3, 4, 28, 92 and 111, ``reset_n`` stuck at 1 in pipeline registers of
            ``bank_merge``, ``bank_control`` and ``bank_correct``
=========== =============================================================================

Run times
---------

Each run was timed alone on the bench built for the RTL, seed 1.

=============== ==================== ====================
Run             Cycles               Wall time
=============== ==================== ====================
``ecc`` before  695                  0.04 s
``ecc`` after   5,493                0.34 s
all 12 after    71,897               3.9 s
=============== ==================== ====================

The sign-off's own sum of run times is 4.4 s at the top and 4.9 s for the
bank, against the 40 s budget. On the bank's netlists of the merged RTL the
``ecc`` run took 2.4 to 2.6 s (synthesized) and 6.1 to 9.5 s (final).

Other simulators and netlists
-----------------------------

=============================================== ============================================
Check                                           Result
=============================================== ============================================
``make xcheck``                                 pass, with the package compiled first
``ecc`` run in the four-state simulator         every phase passes, and the one error is
                                                the known one at cycle 23 on the
                                                divider's unknown start
``make scan-shift``                             pass at SS and FF, 283,938 bits, on placed
                                                netlists of the merged RTL
gate-level runs of the bank                     24 of 24 pass, synthesized and final
                                                netlists, from three random starts and
                                                all ones
gate-level runs of the top                      12 of 12 pass on the synthesized netlist
                                                from all four starts
=============================================== ============================================

Not run
-------

Both gate-level checks ran as ``signoff run ... --only gatesim``. The top
has no final netlist in this build, since its layout was not run
past placement, so its gate-level check ends in an error on that netlist.
The bank's gate-level runs and the scan shift used netlists built for this
record with ``make merge_bank-route`` and ``make garmisch_wbm-place``, which
are not the recorded layouts of ``runs/runs.csv``.
