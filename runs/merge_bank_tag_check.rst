Merge bank: tag check bits
==========================

These are runs ``merge_bank-synth-3`` and ``merge_bank-synth-4`` of the
runs table, and the function checks of both levels on the bank's tag check
bits (review row F6). Run synth-3 synthesizes the RTL of commit 3b493fa,
the last before the change, and synth-4 that of commit 6a2966e, with
``make merge_bank-synth`` and the same script and libraries. The bank was
not laid out again.

Synthesis
---------

The figures are from ``synth.log``. The area leaves out the SRAMs' Liberty
area of 3,687 um2, as the runs table does. The RTL freeze recorded 27,558
cells, and the same RTL now gives 27,572.

======================= =============== ===============
Figure                  synth-3         synth-4
======================= =============== ===============
Cells                   27,572          28,759
Registers               10,800          10,832
Clock gates             1,037           1,037
Cell area               4,976 um2       5,118 um2
Estimate slack          +3 ps           +1 ps
======================= =============== ===============

The 1,187 more cells hold the four tag decoders, the encoder and the new
flags and counts. The 32 more registers are the
eight tag flags, the walk flag, the two dead-step flags, the seven check
bits of the tag to write, eight flags in stage 6 and six status bits. A
first build of synth-4's RTL encoded the check bits between the stage 6 tag
register and the tag macros. That path missed by 407.6 ps before repair,
with five cells from the register to the four macros' write data, so the
check bits are now encoded in stage 5 and registered (commit 6a2966e).

Stage timing
------------

``make merge_bank-stages`` times the synthesized netlist at SS with the
functional constraints, ideal clocks, no wires and no repair. OpenSTA gave
the second figure from the same script. Slack is in ps.

=============================== =============== =============== ====================
Group                           synth-3         synth-4         synth-4, OpenSTA
=============================== =============== =============== ====================
4: tag macros to the tags       +615.0, 0 cells +204.9, 10      +205.1, 9
4: tag macros to the flags                      +131.9, 13      +131.9, 13
4: tag macros to the walk flag                  +111.9, 17      +112.3, 17
5: to the line macros           -128.2, 13      -133.1, 14      -128.2, 14
5: tags to the line macros      +9.1, 9         -0.5, 8         +15.2, 8
5: to the stage 6 registers     +136.9, 17      +157.2, 15      +157.8, 15
5: to the valid bits                            +152.1, 15      +161.9, 16
5: to the dead step flag                        +191.2, 14      +196.2, 14
6: to the tag macros' inputs    +361.4, 3       +379.3, 2       +379.3, 2
=============================== =============== =============== ====================

OpenSTA gave -127.8 ps and 13 cells for synth-3's worst stage 5 path. That
path runs in both netlists from ``u_lookup.lookup_set`` through the valid
bits and the way choice to the line macros' address:

.. code-block:: text

   synth-3  u_lookup.lookup_set[3] -> u_lines.g_word[0].u_data.u_macro/addr_in[6]  960.2 ps  13 cells
   synth-4  u_lookup.lookup_set[2] -> u_lines.g_word[0].u_data.u_macro/addr_in[6]  965.1 ps  14 cells

Its negative slack is not the layout's. In both netlists the last cell, an
``AO32x1`` that drives ten macro address pins (50 fF), takes about 375 ps,
and the layout buffers that net. Before it the path arrives at 587.4 ps in
synth-3 and 588.8 ps in synth-4. Stage 4 needs the macro's 239.8 ps to its
read data (with the 10% derate), five XOR levels for the syndrome and the
decode, and ends at 722.5 ps for the flags against the registers' 852 ps.
The groups of synth-3 without a path are those whose registers it does not
have, so its run of ``make merge_bank-stages`` fails, as it must.

Function checks
---------------

``signoff run ... --only lock,design,bench`` passed lock and design and 11
of the 12 bench runs at both levels. The ``registers`` run fails on five
checks, all of them the bench taking 0x30 and 0x34 as unmapped addresses,
which the interface now gives to ``TAG_CORRECTED`` and
``TAG_UNCORRECTABLE``:

.. code-block:: text

   BENCH ERROR cycle 829: unmapped write and read in one cycle
   BENCH ERROR cycle 879: read of unmapped 30: done 1 response 00 data 00000000
   BENCH ERROR cycle 887: write of unmapped 30: done 1 response 00
   BENCH ERROR cycle 895: read of unmapped 34: done 1 response 00 data 00000000
   BENCH ERROR cycle 903: write of unmapped 34: done 1 response 00

Coverage and mutants need every run to pass. Coverage stopped with that
error on this RTL, and mutants need the same. To measure the bank's RTL, both were run on a copy in which the
register block alone leaves 0x30 and 0x34 unmapped, and on commit 3b493fa.

================================= =================== ===================
Figure                            3b493fa             tag check, copy
================================= =================== ===================
Lines covered                     99.6% (465 of 467)  99.2% (497 of 501)
Branches covered                  98.9% (173 of 175)  98.3% (178 of 181)
Mutants caught, all               26 of 30 (pass)     23 of 30 (fail)
Mutants caught, control           18 of 20 (pass)     18 of 20 (pass)
================================= =================== ===================

The new uncovered line and branch is the lost way's clear in
``bank_valid_state``, which only an uncorrectable tag reaches. The
survivors of the copy are:

=========== =================================================================
Mutant      Place and change
=========== =================================================================
3           ``bank_merge.sv:81``, ``reset_n`` stuck at 1 for ``encode_valid``
4           ``bank_control.sv:86``, ``reset_n`` stuck at 1 for ``slot_even``
14          ``wbm_pkg.sv:101``, a bit of the tag encoder's XOR stuck at 1, in
            ``u_lookup.line_read_tag_check``
20          ``bank_lookup.sv:184``, ``!lookup_word_full[word]`` stuck at 1
27          ``bank_lookup.sv:219``, ``u_lookup.line_read_tag[26]`` stuck at 1
28          ``bank_merge.sv:81``, a constant bit of ``encode_word_write``
            inverted in reset
30          ``wbm_pkg.sv:123``, one tag column match inverted in the
            corrected flag
92, 111     ``bank_correct.sv:70``, ``reset_n`` stuck at 1 for
            ``correct_full`` and ``correct_alloc`` (control)
=========== =================================================================

Mutants 3, 4, 20, 28, 92 and 111 survived on 3b493fa as well. Mutants 14,
27 and 30 are new, and each changes only the tag check's own counts: a
stuck tag or check bit is written, read back and corrected, so the line is
still found and written to its own address, and the only sign is a
correction that no fault caused. No run reads ``TAG_CORRECTED``. A bench
that expects it, ``TAG_UNCORRECTABLE`` and ``STATUS.LINE_LOST`` to read 0
after fault-free traffic is the better test for these three, and a
fault-injection run in the tag macros for the rest of the tag logic.

Not run
-------

The layout flow, gate-level simulation, the equivalence check, the top's
synthesis, and coverage and mutants at the top level were not run. The
protocol model of the bank pipeline does not model tag errors.
