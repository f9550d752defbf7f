Merge bank: layout and sign-off with the tag check bits
=======================================================

These runs lay out the bank with the tag check bits (review row F6) and the
short supply pins (``runs/garmisch_wbm_supply_pins.rst``), from the shared
build at four threads, and sign it off. Each layout took about three
minutes from synthesis to its views.

Scan enable slew
----------------

The first whole sign-off of the new bank (``merge_bank-signoff-8``, stopped
once its timing groups had failed) read 82 scan enable pins over the slew
limit in every mode::

    fail slew/func/SS: 82 pins over; worst clockgate$_206/SE 0.4 ns (at most 0.32),
      u_encode.write_mask[53]$_DFF_P_/SE 0.3974 ns (at most 0.32)

The pins hang on ``rebuffer264``, an ``INVx1`` with nine loads in the scan
enable's tree. The placement stage repairs that tree with the ports under
case analysis included, but the route stage's repair ran with the func
mode's case analysis on ``scan_en`` and ``test_mode``, under which the
layout tool reads no slew on the tree, so it never saw them. The route
stage now lifts the case analysis for its repair of slew and load. In a
private build of the same RTL (``merge_bank-fix-1``) the sign-off's
electrical and slack groups then passed.

Outline
-------

The next whole run (``merge_bank-signoff-9``) passed every group but one::

    fail die_area_um2: 19110 (at most 18800)

The floorplan sizes a square core for 53% utilization from the synthesized
cell area, and the 1,187 cells of the tag check bits took it from 136.08 to
138.24 um square. The floorplan now holds the core at the largest step of
2.16 um within the outline goal, 136.134 x 136.08 um as before. In the
denser core the input pin registers of ``req_data`` lost setup against
their hold buffers:

========================================= ============ ============ ==========
Run                                       Setup, SS    Hold, FF     Endpoints
                                                                    missing
========================================= ============ ============ ==========
``merge_bank-se-1``, outline held         -1.9 ps      +10.5 ps     57
``merge_bank-se-2``, routed repair aims   -0.8 ps      +9.9 ps      16
at +3 ps and keeps any gain
``merge_bank-se-3``, aims at +6 ps        -1.0 ps      +10.0 ps     25
``merge_bank-se-4``, hold margin 8 ps     +0.7 ps      +8.3 ps      0
========================================= ============ ============ ==========

Each path is the port's buffer and two hold buffers into ``req_data_q``, so
setup at SS and hold at FF trade in steps of one buffer. A hold margin of
8 ps instead of 10 keeps the margin that flat timing at the top asks for
(review row F8) and leaves setup met. The figures are the sign-off's slack
and electrical groups only.

Whole run
---------

``merge_bank-signoff-10`` is the whole sign-off of the layout of
``merge_bank-se-4`` (commit 35aa757, with ``--record``)::

    SIGNOFF PASS merge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It reads 28,745 cells after synthesis, a die of 18,525 um2, setup +0.7 ps
at SS, hold +8.3 ps at FF and 85.6 mW. The bench, coverage, mutants and
gate-level runs include the fault-injection phases of the ``ecc`` run. The
shift variant of the bank was not run on this layout.
