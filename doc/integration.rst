Integration notes
=================

Garmisch-WBM is delivered as one hardened block, ``garmisch_wbm``, that
contains four instances of the merge bank partition ``merge_bank``. You
place one block per DDR5 channel, between a mesh stop on its south edge,
the channel's memory controller on its west edge, and the AXI4-Lite and
scan connections on its east edge. The ports and registers are specified
in the `interface specification <interface.html>`__, and the floorplan,
clocking and budgets in the `design plan <plan.html>`__.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/garmisch_wbm``
and ``build/handoff/merge_bank``, after the level's whole sign-off run, and
``make signoff`` builds them from a clean checkout. Each folder has a
``manifest.txt`` that gives every file with its size and SHA-256, the layout
run and sign-off run it came from, and the commits. The top's sign-off reads
the bank from its hand-off folder. ``LEVEL`` stands for ``garmisch_wbm`` or
``merge_bank`` below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - Level
     - Content
   * - ``LEVEL.gds``
     - both levels
     - the routed layout, the top's with ``u_bank0`` to ``u_bank3`` merged
       in. The SRAM macros have no layout in the kit and stay empty cells,
       as the manifest lists.
   * - ``merge_bank.lef``
     - ``merge_bank``
     - abstract: outline, pins on the south edge, routing blockages on M1
       to M6, supply pins on M7
   * - ``merge_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``merge_bank``
     - timing model of each corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C), each written with only its own corner loaded,
       from an SDC without ``set_driving_cell``, and timed from its
       extraction read back as SPEF
   * - ``LEVEL.v``
     - both levels
     - the sign-off run's routed Verilog netlist, scan included, without
       fill, tap and decap cells. The top's holds the banks as
       ``merge_bank`` cells.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - both levels
     - the sign-off run's extraction, with a bank's SPEF read at its
       instance path. The kit's extraction rules have one RC corner, so the
       three files of a level are identical.
   * - ``LEVEL_MODE_CORNER.sdc``
     - both levels
     - the resolved constraints, one file for each mode (``func``,
       ``capture``, ``shift``) and corner (``SS``, ``TT``, ``FF``), nine a
       level
   * - ``LEVEL_sdc_check.txt``
     - both levels
     - the results of the check of every resolved SDC, with its reference
       pins
   * - ``constraints/*.sdc``
     - both levels
     - the repository's own mode SDCs and the files they source, for
       reading only
   * - ``LEVEL_chains.txt``
     - both levels
     - every element of each chain in shift order, with its inversion (see
       the section Test)

Use the resolved SDCs to time the block. Each one holds the constraints of
one mode and corner exactly as the sign-off held them, written out by the
sign-off (``timing/MODE/CORNER/effective.sdc`` in its run folder) and
restated in ps and fF by ``flow/lib/resolve_sdc.py``. They are plain SDC:
every budget is a number, no file is sourced and no Tcl procedure or
variable is used, so any SDC reader can load them. Each port budget is set
with ``-reference_pin`` on the clock pin of one register, and counts from
the clock arrival there (see the section Clocks at the boundary). The
budgets move with that arrival, so the files differ between corners.

The sign-off's own files are handed off rather than constraints generated
afresh, because they are exactly what the sign-off timed. The repository's
SDCs choose the reference register in each timing session with
``at_mean_arrival`` from the sign-off command's helper, and another session
could choose another register. The files are restated because the sign-off
writes them in ns, while the ASAP7 Liberty is in ps, and OpenSTA's
``set_units`` checks the unit without scaling the values. Each file
therefore starts with ``set_units -time ps -capacitance fF``.

The write-out carries no comments. The reason for each clock, case
analysis and exception is given in the mode's SDC under ``constraints/``,
which is named in the file's header. Those files source the sign-off
command's ``sdc.tcl``, which is not handed off, so they load only on a
machine that has it.

To time a mode and corner in OpenSTA, read the views in this order:

.. code-block:: tcl

   read_liberty ...                  ;# the corner's cell and SRAM Liberty files
   read_liberty merge_bank_SS.lib    ;# at the top, the bank's view of the corner
   read_verilog garmisch_wbm.v
   link_design garmisch_wbm
   read_spef garmisch_wbm_SS.spef
   read_sdc garmisch_wbm_func_SS.sdc
   set_operating_conditions -analysis_type on_chip_variation
   set sta_recovery_removal_checks_enabled 1

The sign-off times with on-chip variation and with recovery and removal
checks on, and neither setting is part of the files. Loaded this way with
the kit's Liberty, ``merge_bank_func_SS.sdc`` gives the worst setup slack
that ``merge_bank-signoff-10`` reports, +0.7 ps at ``req_data_q[327]``. It times the top with
each bank as the ``merge_bank`` cell of the bank's Liberty view, and the
resolved files of the top were checked that way. Every clock is
propagated by the files themselves.

``make handoff`` checks every resolved SDC with ``flow/lib/check_sdc.py``
before it writes the manifest, and stops if one fails. The check requires
the following.

* The file is plain SDC as described above and starts with the
  ``set_units`` line.
* OpenSTA reads it with the level's netlist, the corner's SPEF and the
  corner's Liberty without a warning or an error. Warnings from the kit's
  own Liberty files are listed in the report but do not concern the SDC.
* It creates exactly the clocks that the repository's SDC of the mode
  creates, with the same periods.
* Every port is a clock source, constant under case analysis, has an input
  or output delay, or is bounded by ``set_max_delay``, unless it is named
  as unconstrained with a reason. Only ``scan_clk`` of the top is named, in
  ``func`` and ``capture``, where the group clock muxes keep it from every
  register.
* Written back by OpenSTA in ns, it gives the same commands as the sign-off
  run's ``effective.sdc``.

The SRAM macros have a typical timing view only, so timing through them
carries a 10% derate, and every figure that rests on them is an estimate.

Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 58

   * - Port
     - Dir
     - Place
     - Clock
   * - ``clk``
     - in
     - south-west corner
     - core clock, 909 ps, from the memory controller's clock spine
   * - ``scan_clk``
     - in
     - south-west corner
     - shift clock, 10 ns, asynchronous to ``clk``, from the tester
   * - ``axi_clk_out``
     - out
     - east edge
     - ``clk`` divided by two, forwarded from the block's own divider

Port budgets count from the mean arrival of ``clk`` at the block's
registers. Each resolved SDC sets every input and output delay on
``ev0_``, ``ev1_``, ``mcw_``, ``mcr_`` and ``mcd_`` against one register
clock pin (``-reference_pin``), the one whose clock arrival the sign-off
found nearest that mean at the file's corner. A budget of 480 ps on an
``ev0_`` input therefore means 480 ps after the clock edge reaches that
pin. The mesh stop and the memory controller must see their clock with
that pin's latency behind the ``clk`` port, to within the clock
uncertainty. The budgets themselves are in the plan (section Budgets).

.. list-table::
   :header-rows: 1
   :widths: 13 13 11 21 21 21

   * - Level
     - Mode
     - Clock
     - SS
     - TT
     - FF
   * - ``garmisch_wbm``
     - ``func``, ``capture``
     - ``core_clk``
     - ``u_rmw.s1_syndrome[10]$_DFFE_PP_/CLK``
     - ``u_ingress0.skid_data[477]$_DFFE_PP_/CLK``
     - ``u_rmw.slot_data[1786]$_DFFE_PP_/CLK``
   * - ``garmisch_wbm``
     - ``func``, ``capture``
     - ``axi_clk``
     - ``u_register_block.s_axi_rdata[31]$_DFFE_PP_/CLK``
     - the same pin
     - the same pin
   * - ``garmisch_wbm``
     - ``shift``
     - ``shift_top``
     - ``u_rmw.slot_data[1630]$_DFFE_PP_/CLK``
     - ``u_rmw.slot_data[7012]$_DFFE_PP_/CLK``
     - ``u_rmw.slot_data[104]$_DFFE_PP_/CLK``
   * - ``merge_bank``
     - every mode
     - ``core_clk``, ``shift_bank``
     - ``u_ops.entry_data[3][67]$_DFFE_PP_/CLK``
     - ``u_lines.line_data[322]$_DFF_P_/CLK``
     - ``u_queue.entry_data[2][473]$_DFFE_PP_/CLK``

The top's pins are those of ``garmisch_wbm-timing-11``, the sign-off run
of the slack and electrical checks on the layout ``garmisch_wbm-final-12``,
and the bank's are those of ``merge_bank-signoff-10``. Another layout gives
other pins, so take them from ``LEVEL_sdc_check.txt`` of the release you
integrate.

For the bank, ``merge_bank-signoff-10`` gives the mean clock arrival at the
registers as 191.7 ps at SS, 140.6 ps at TT and 112.6 ps at FF, in every
mode, with every port register within 7.9 ps of it at SS. For the top, the
present layout has no signed-off latency. ``garmisch_wbm-timing-11`` ran
the slack and electrical checks only, and they record no clock arrival, so
the latency of the top's reference pins is not given until a whole
sign-off of the top records it.

Clock your AXI4-Lite master from ``axi_clk_out``. The ``s_axi_`` ports are
timed against ``axi_clk`` at the reference pin in the table above, and the
offset between ``axi_clk_out`` at its pin and that arrival is given with
each release. The present layout has no signed-off figure for it either.

The divider keeps running through either reset. In functional mode
``axi_clk_out`` toggles at every rising edge of ``clk`` from the fourth edge
after power-up, except that it can stay low for one edge when the block
detects a power-on reset and when that reset ends. Before the fourth edge it
can keep its value, high or low, at any edge.
The block detects a power-on reset once both resets have been low together
for 15 cycles at the outputs of its synchronizers, and the end of a power-on
reset sets the phase of ``axi_clk_out``. Each of these edges falls while
``axi_aresetn`` is asserted or, at the end of a power-on reset, while the
block still holds the AXI4-Lite domain in reset.

Memory controller
-----------------

The block relies on the controller for the following.

* It completes requests to one line in the order in which it accepts them,
  so a read returns the data of every write to its line that it accepted
  earlier. The block never offers a read ahead of an older write to its
  line, but it does not wait for the write's completion.
* It stores data and check bytes exactly as written and returns them
  unchanged, errors included.
* It answers every read with one response within 8,000 cycles of ``clk``.
  Responses may return in any order, since each carries the tag of its
  request.
* It holds no read of the block across a power-on reset of the block
  (both resets together). The power-on reset sets the epoch to 0, so a
  response to a read issued before it could match a slot again after a
  few core resets. Reset the controller with the block, or let it answer
  every read first.

After a core reset, responses to reads issued before it carry an old epoch
and are dropped (counted in ``STALE_RESPONSES``). ``mcd_ready`` is 0
throughout a core reset.

Resets
------

The minimum lengths and the effect of each reset are given in the
interface specification (section Resets). For integration the rules are
these.

* A power-on asserts both resets together for at least 16 cycles of
  ``clk``, with ``clk`` running.
* A core reset (``rst_n`` alone) clears every resident line, and its data
  never reaches memory. Flush first: stop traffic, write ``CTRL.FLUSH`` and
  wait for ``STATUS.FLUSH_BUSY`` to read 0 before you assert ``rst_n``.
* An AXI4-Lite reset (``axi_aresetn`` alone) abandons the transfer in
  progress without a response, while the core domain and its traffic go
  on.
* No port accepts a transfer while the logic behind it is in reset, and a
  transfer accepted in the last cycle before a reset takes effect is
  discarded by it.

Test
----

The block has five shift groups, the top and each bank, with eight chains
each on ``scan_in[39:0]`` and ``scan_out[39:0]``. Every scan port is timed
against ``scan_clk`` with a budget of 4.0 ns. Inside the block the groups'
clocks are staggered by about 2.13 ns at SS and 1.27 ns at FF (the taps of
the interface specification, Test modes), so that the tester supply never
sees every flop switch at once. ``scan_out`` is 0 while ``scan_en`` is 0, and
``test_mode`` must be 0 in functional use.

The chain definitions (``garmisch_wbm_chains.txt``, with all 40 chains, and
the bank's ``merge_bank_chains.txt``) are traced from the routed layout.
Each chain line gives the chain number, shift group, group clock, ports,
number of scan cells and inversion, and is followed by the chain's scan
cells, port registers and lockup latches in shift order, each with its
inversion from ``scan_in``. The ``SDFH`` scan cells have only ``QN``, so
successive cells invert. A top chain has as many shift edges from
``scan_in`` to ``scan_out`` as it has cells. A bank chain passes a port
register and a lockup latch on its way in and on its way out, and has one
edge more. The format is described in full in
``scripts/scan_shift/README.rst``, and ``make scan-shift`` simulates the
handed-off files on the handed-off netlists.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Chains
     - Group clock
   * - ``top``
     - 0 to 7
     - ``shift_top``
   * - ``bank0``
     - 8 to 15
     - ``shift_bank0``
   * - ``bank1``
     - 16 to 23
     - ``shift_bank1``
   * - ``bank2``
     - 24 to 31
     - ``shift_bank2``
   * - ``bank3``
     - 32 to 39
     - ``shift_bank3``

The capture pulses are cut from ``clk`` by two clock gates at the south-west
corner, one on the clock port's net for the core and one on the divider's
output for the AXI4-Lite domain. The controller's own registers sit on the
balanced core tree, at the same arrival as every other core register, and
the gates' enables therefore change a tree delay after a ``clk`` edge, while
each gate's clock is low. Each gate samples its enable at the next rising
edge of its own clock, so a pulse leaves the corner whole, one cycle after
the controller's edge that enabled it, and reaches the registers a tree
delay later like any functional edge. The controller reads the divider's
phase from a register beside it on the same tree, which holds at each edge
the value that the divider held since the edge before. The tester sees none
of this, since it counts cycles of ``clk`` at the port.

Throughput
----------

With both mesh channels saturated on hashed addresses, a third of the
written lines needing an RMW, and ``mcw_ready`` and ``mcr_ready`` at 1, the
block accepts at least 980 evictions per 1000 cycles while the controller
answers each read within 8 cycles. At longer read latencies the 16 entries
of the ordering tracker limit the rate. The interface specification
(section Throughput and latency) gives the rate at each latency and its
formula for any RMW share.

This is a known limitation at typical DDR5 latencies. A row miss of about
55 cycles at the controller gives 48 / 69, about 0.70 evictions per cycle,
at a third of the lines needing an RMW. The requirements fix the tracker
at 16 entries, so the block is at full rate only while read latency stays
near row hits or the RMW share is lower.

Power
-----

The block has one supply, VDD and VSS, fed through bumps at 50 um pitch in
a checkerboard over the whole outline. Its IR analysis takes the bumps at
x = 17 + 50i and y = 21 + 50j um from the south-west corner, with VDD where
i + j is even. If the chip's bump grid lies otherwise over the block, the
IR analysis must be repeated on that grid. The block's static IR drop is
budgeted at 2.4% of the supply at peak power (1.6% in the top and 0.8% in
a bank), which is 3.0% at 1.25 times peak.

Each bump is taken to land on a 16 um x 16 um pad centred on it. The IR
analysis feeds a bump at points 2 um apart on the centre line of every M9
strap of its own net whose centre line crosses the pad, over the whole
height of the pad. On this grid that is one 1.8 um strap and nine points
for every bump, since the straps of one net are 12.5 um apart. The points
are generated from the routed DEF by ``scripts/bump_sources.py``, which
stops if a pad has no strap of its net. A pad of 20 um or more would also
reach the neighbouring strap of its net, and a smaller pad gives a higher
drop, so the analysis must be repeated if the chip's pads differ. Fed at
two points a bump, the top's worst drop on VDD was 3.24% of the supply
(``garmisch_wbm-ir-2``), and fed over the pad it was 2.77%
(``garmisch_wbm-ir-3``). With the bank's short supply pins and the top's
denser straps it was 1.34% in the trial build ``garmisch_wbm-pdn-trial-3``
(``garmisch_wbm-pdn-ir-3``). The grid itself was drawn for the array centred on
the outline, from (17.46, 21.21) um, and the same strap lies under every
pad with either origin.

The block routes signals on M1 to M7 and carries power on M8 and M9, so
chip-level signals must not cross it.

Values given with each release
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Value
     - Figure
   * - reference pin of each clock's port budgets, each mode and corner
     - in ``LEVEL_sdc_check.txt`` of the release (``garmisch_wbm-timing-11``
       in the section Clocks at the boundary)
   * - mean arrival of ``clk`` at the registers, SS and FF
     - no signed-off figure for the top's present layout
       (``garmisch_wbm-timing-11`` ran slack and electrical only)
   * - offset of ``axi_clk_out`` at its pin from ``axi_clk`` at the
       AXI4-Lite port registers, SS and FF
     - no signed-off figure for the top's present layout
   * - block outline
     - given with each release (planned about 584 x 292 um)
   * - chain lengths
     - given with each release
