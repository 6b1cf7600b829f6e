Honshu-SHD own checks
=====================

Sign-off judges most of the Honshu-SHD macro. Six properties of the layout lie outside it, and the project's own checks cover them: the scan chains shift end to end, every output is known after the minimum resets, idle standard-cell power stays within 15% of the sustained workload, the threshold-voltage mix holds, the clock trees reach every flip-flop at SS and FF, and the spare cells stand ready for a fix in metal. The first five are short scripts in ``scripts/``. Each prints its progress, ends with a ``PASS:`` or ``FAIL:`` line and exits non-zero on failure. The spare report, ``flow/spare_report.tcl``, runs on the layout database, prints each failure on a ``spare report: FAIL`` line and ends with ``spare report: all passed`` or with its count of failures and a non-zero exit. A check that cannot run (a missing file, a line it cannot read, a crash of the simulator or the timer, a time-out) fails as well.

Running the checks
------------------

Each check is a make target. ``make own-checks`` runs all six and then the testbench's bad cases (``make bench-cases``), and ``make signoff`` runs them after the sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Typical run time
   * - ``make scan-check``
     - ``final.v``, else ``place.v``
     - 10 s
   * - ``make reset-check``
     - ``synth/synth.v`` and ``final.v``
     - 5 s
   * - ``make power-ratio``
     - ``final.v`` and ``final.odb``, else ``place.v`` and ``place.odb``
     - 2.5 min
   * - ``make vt-mix``
     - ``final.v``, else ``place.v``
     - 5 s
   * - ``make clock-report``
     - ``final.odb``, else ``cts.odb``, and ``place.odb``
     - 10 s
   * - ``make spare-report``
     - ``final.odb``, else ``place.odb``
     - 5 s

The files lie in ``build/honshu_shd/``. A target takes the routed views once both ``final.v`` and ``final.odb`` exist, and the placed views until then, and it prints which it read. No target starts a stage of the flow: build the views with the flow's own targets first. The scripts write their logs and intermediate files to ``build/honshu_shd/checks/``. The tool commands and their options are set in the make include (see ``tools/README.rst``).

You can check other views by overriding the make variables, for example ``make reset-check RESET_NETLISTS="build/honshu_shd/synth/synth.v build/honshu_shd/place.v"`` while the routed netlist is missing, or ``make clock-report CLOCK_DB=path/to/cts.odb``.

``make bench-cases`` runs every bad case of the testbench (``tests/cases/bench_NAME.edit``), as the verification plan describes (Honshu-SHD verification, section Resets).

Every target then runs its check once more on a bad copy of its input, kept in ``tests/cases/``, and the spare report on seven. Each such run must fail with the message named on the case's ``# expect:`` line, otherwise the target fails.

Netlist simulations
-------------------

The scan and reset checks, and the activity for power, simulate a gate-level netlist in four states with the kit's cell models and no timing checks. The kit ships RVT models only, so each netlist is simulated as a copy in which every cell is mapped to its RVT twin, which has the same function. Every register and SRAM word starts unknown.

The scan and reset checks use the kit's SRAM models. The workload needs SRAMs that replace a word on a write, which the kit's models do not (they OR the new word into the old one), so the power runs use ``tb/fakeram_models.sv`` instead.

Scan shift
----------

``scripts/scan_check.py`` first traces the chains in the netlist itself. Each chain is followed from ``scan_in[i]`` through the scan input and output of every scan flip-flop, and through buffers and inverters, until it reaches a scan output port. The trace records each chain's length, whether it inverts (each ``SDFHx`` stage inverts, because the cell has only ``QN``) and the clock domain of its flip-flops.

The trace fails on any of the following:

* a chain that stops, forks, runs into another chain or ends at ``scan_out[j]`` with j other than i,
* a scan flip-flop on no chain, or a plain flip-flop other than the two ``rst_n`` synchronizer stages (``u_reset_sync``),
* a chain with flip-flops of more than one clock, or on another clock than planned (chains 0 to 14 on ``clk``, chain 15 on ``hclk``).

The testbench ``tb/scan_shift_tb.sv`` then holds ``scan_en`` and ``test_mode`` high and shifts a pseudo-random pattern, different for every chain, through all chains of one clock at 5 ns while the other clock is stopped, first ``clk`` and then ``hclk``. Each domain shifts for twice its longest chain plus 64 cycles. Because the flip-flops start unknown, the first cycle in which ``scan_out[i]`` turns known gives the chain's measured length.

The check passes when, for every chain, the measured length equals the traced length, every bit after it equals the bit shifted in that many cycles before (inverted where the chain inverts), and the outputs of the stopped clock's chains never change. It reports each chain's traced and measured length.

The spare flip-flops are scan flip-flops like the others, so each is a flip-flop of its chain. It counts in the traced and measured length, and a spare flip-flop on no chain, or on a chain of the other clock, fails the trace. Where a spare stands on its chain is left to the spare report.

Reset from all-X
----------------

``scripts/reset_check.py`` runs ``tb/reset_xcheck_tb.sv`` on each netlist it is given. All inputs are held at idle values from time zero: no valid, no transfer on AHB-Lite (``ahb_ready`` high, ``ahb_trans`` IDLE), ``col_ready`` high, ``scan_en`` and ``test_mode`` low and all data 0. ``clk`` runs at the period of ``design.json`` (833 ps), which the script passes as ``+period_ns``, and ``hclk`` at 2.5 ns. The bench stops without that argument.

Both resets are held for their minimum lengths only. ``rst_n`` is low for 32 rising ``clk`` edges (26.7 ns, more than 8 ``hclk`` cycles) and rises a quarter cycle after a falling edge. ``hresetn`` is low for 4 rising ``hclk`` edges and rises just after the fourth, as from a flip-flop on ``hclk``.

From the third ``clk`` edge after ``rst_n`` rises, the testbench samples the outputs in the middle of each cycle for 200 ``clk`` cycles and the matching number of ``hclk`` cycles. The check fails on any X or Z bit of ``rec_ready``, ``cb_tready``, ``res_tready``, ``col_valid`` or ``col_data`` (on ``clk``), or of ``ahb_readyout``, ``ahb_resp`` or ``ahb_rdata`` (on ``hclk``), and on a netlist that is missing. It names the first unknown sample of each output. It also reads ``STATUS`` and ``ID`` over AHB after ``hresetn`` alone, after ``rst_n`` alone and after both, and fails on an unknown bit of either, since the flags behind ``STATUS`` reach no port without a read.

The synthesized netlist has no spare cells. In the routed netlist the spare flip-flops are ordinary flip-flops, which start unknown like every other register. Their ``D`` is tied low and their output reaches only the next scan input, so they reach no output that the check samples.

Idle power ratio
----------------

``scripts/power_ratio.py`` simulates two windows of the same netlist and takes the power of both from the same database at the typical corner (TT Liberty of the three threshold voltages, and the SRAMs' typical views).

.. list-table::
   :header-rows: 1

   * - Window
     - Testbench
     - Start and length
   * - Workload
     - ``tb/power_workload_tb.sv`` around the testbench's run ``+test=workload``
     - From the first color handshake to the last, with every color checked
   * - Idle
     - ``tb/power_idle_tb.sv``
     - 200 ``clk`` cycles after both resets, for as many ``clk`` cycles as the workload window, with both clocks running and every input idle

The simulator dumps the nets of the netlist. ``scripts/vcd_pins.py`` gives each cell pin its net's activity and starts the window's time at zero, so that the timer sees the window alone. ``scripts/power.tcl`` then reads the database, estimates parasitics from placement or, on the routed database, extracts them, reads each activity file and reports power by group.

Standard-cell power is the total less the SRAM macros. The check passes when the idle standard-cell power is at most 15% of the workload's, and at least 99% of the pins have activity from the simulation in both windows. The specification asks for the routed database with extracted parasitics. On the placed database the figures use estimated parasitics and ideal clocks, and the script says so in its verdict.

The spares are placed cells of the netlist and the database, so their power counts in both windows. The spare flip-flops stand on the ungated clock roots, and their clock pins toggle in the idle window as in the workload, while the tied gates do not switch. The ratio gives no separate figure for the spares. ``make spare-power`` does, after the power check, from the same parasitics and activity. It reports, for each window and clock domain, the spare flip-flops' internal power, their clock pins' share of the shared clock nets' switching power, the clock buffers that drive spares only and the spares' leakage, and fails when it finds no spare or cannot read a figure (bad case ``spare_power_renamed.edit``). It sets no limit and is not part of ``make own-checks``.

Threshold-voltage mix
---------------------

``scripts/vt_mix.py`` counts the standard cells of a netlist or DEF by the threshold voltage in their names (``_L``, ``_R``, ``_SL``). Tap, fill and decap cells and the SRAMs are left out. It passes when SLVT is at most 32% and RVT at least 35% of the cells counted, and fails on any other cell name.

Every spare is counted as a placed cell, by the threshold voltage of its cell. The module gates and ties are LVT, and the revision's spare ties take the threshold voltage of the tie beside them.

Clock trees
-----------

``scripts/clock_report.py`` runs ``scripts/clock_report.tcl`` on a database with a built tree, once with the SS and once with the FF Liberty. Clocks are propagated and the OCV derates of the constraints are removed, so that the figures are plain arrivals. On ``cts.odb`` the parasitics are estimated from placement, and on ``final.odb`` they are extracted.

For each clock it takes the late arrival of the rising edge at every flip-flop clock pin and reports the minimum, mean and maximum, the skew (maximum less minimum), the number of clock buffers and the range of buffer levels above the flip-flops. Clock gates are followed but not counted as levels. It also reports the utilization of ``place.odb``: standard cells, taps and SRAMs over the core area, fill left out.

The clock pins of the spare flip-flops count among the flip-flops of their clock, in the arrivals, the skew and the levels, and in the rule below that the two clocks reach every flip-flop. They hang on the ungated roots. In the utilization every spare counts as a placed standard cell.

The specification sets no skew or insertion limit beyond sign-off's port window, so the figures are reported without a bar. The check fails when a clock has no flip-flops or no buffers, when a flip-flop has no arrival or hangs on the clock port with no buffer above it, or when ``clk`` and ``hclk`` together do not reach every flip-flop of the design.

Spare report
------------

``flow/spare_report.tcl`` reads the placed or routed database and groups every cell whose name begins with ``spare_`` by its module (``spare_NN_``), with the revision's spare ties (``spare_revision_B``) apart. Its limits are the ``SPARE_`` settings of ``flow/config.mk``, which the make target passes in. It prints the number of spare cells and their share of the standard cells and of their area, the count of each spare cell type, the number of modules with a flip-flop of each clock, the farthest control flip-flop of each unit and clock, and each revision bit with its tie, its spare and the distance between them.

The report fails on any of the following:

* a spare that belongs to no module, or no module at all,
* spares over 2% of the standard-cell area (fill, taps and decap left out),
* a spare gate or tie that is not LVT or not kept, an input that is not on one of its module's low tie nets (``spare_NN_low_0`` and ``_1``), or an output with a load, except on the low ties,
* a low tie that drives more than 14 pins, or, on a routed database, whose net has no wiring,
* a spare flip-flop whose clock does not come from the port of its own clock through buffers and inverters alone, that is on no chain, follows its chain's ``scan_in`` or drives its ``scan_out``, that is the second of an ``hclk`` pair (``spare_NN_flop_hclk_1``) and does not directly follow the first, that is not LVT, or, on a routed database, that is not kept,
* a module with other than one flip-flop (``clk``) or two (``hclk``),
* a control flip-flop more than 20 um, along x plus y, from the centre of the nearest module with a flip-flop of its clock,
* a revision bit with no spare tie, with a spare tie of the same value or more than 3 um away, or with either cell not kept, and other than eight spare revision ties.

The control flip-flops are those of the register unit, the record queue, the residual buffer, the decoders (except their residual stores and line data), the codebook store, the sequencer and the color queue. The report reads names, places, connections and whether a net has wiring. It does not route or time anything. The spare flip-flops are kept only from the clock tree stage on, so on a placed database the report says that it checks neither their keep flag nor the tie nets' wiring.

``make reserve-report`` (``flow/reserve_report.tcl``) gives the setup slack that the routed layout keeps for fixes from the spares. It extracts the final database, reads the functional constraints and the layout's reserve (``constraints/reserve.sdc``), and reports at SS the worst path into the decoder control registers and the worst path into the record and color queues' handshake registers, from registers and from the ports. It fails when either of the first two keeps less than its reserve (60 and 200 ps), or when a group has no timed path. The ports' paths are reported only. Its bad case, ``reserve_raised.env``, raises every requirement by 1 ns and must fail with ``keeps less than``. The figures are the flow's timing, not sign-off's, and the report is not part of ``make own-checks``.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Expected failure
   * - ``scan_enable_tied.edit``
     - ``SE`` of one ``hclk`` scan flip-flop (``u_regs.scratch[5]``) tied low
     - chain 15 fails: no known bit reaches ``scan_out[15]``, or the chain is shorter than the netlist's, depending on whether the captured ``D`` is known
   * - ``reset_open_output.edit``
     - ``col_valid`` cut from its driver in the synthesized netlist
     - ``col_valid`` is Z after reset
   * - ``reset_flag_unreset.edit``
     - The error flag's register takes its own inverted output as its D in the synthesized netlist, so that no reset defines it
     - ``STATUS.ERROR after both resets reads x``
   * - ``power_gates_open.edit``
     - The unit clock gates of the basis evaluator, the lane array and the four decoders enabled for good, with the gates below them left alone
     - idle power above 15% of the workload
   * - ``vt_mix_slvt.edit``
     - The RVT ``INVx1``, ``INVxp33``, ``BUFx2``, ``BUFx4`` and ``AO32x1`` cells swapped to SLVT
     - SLVT above 32%
   * - ``clock_flop_on_port.tcl``
     - One color-queue flip-flop moved from the tree to the ``clk`` port net
     - a flip-flop straight on the port, named in the message. On a routed database the case routes the two nets it changed again, so that the timing run completes.
   * - ``spare_flop_gated.tcl``
     - The clock pin of one ``clk`` spare flip-flop moved from the ungated root to the output of a clock gate
     - ``is not on the ungated root of clk``
   * - ``spare_pair_reversed.tcl``
     - The names of the two flip-flops of the first ``hclk`` spare pair swapped, so that the second stage shifts first
     - ``does not follow``, naming the pair
   * - ``spare_flop_first.tcl``
     - The scan input of the first ``clk`` spare flip-flop moved onto ``scan_in[0]``
     - ``starts its chain``
   * - ``spare_flop_rvt.tcl``
     - The first ``clk`` spare flip-flop swapped to its RVT twin
     - ``flop_clk_0 is not of Vt``
   * - ``spare_tie_overloaded.tcl``
     - Every input of module 00 moved onto its first low tie, which then drives 27 pins
     - ``above the tie fanout``
   * - ``spare_flop_free.tcl``
     - The keep flag of the first ``clk`` spare flip-flop cleared (routed database only)
     - ``flop_clk_0 is not kept``
   * - ``spare_tie_unrouted.tcl``
     - The wiring of ``spare_00_low_0`` removed (routed database only)
     - ``is not routed``

The ``.edit`` cases are sed scripts applied to a copy of the netlist. The ``.tcl`` cases edit a copy of the database. The spare cases change a connection, a name, a cell, a flag or one net's wiring, and lift a kept cell's flag only for their edit, so their copies are not routed again. On a placed database the last two cases are not run, and the target says so.

Release 2.0
-----------

Release 2.0 is built from the RTL, so the checks run on its own layout as on release 1.3's, with three changes. Every simulation runs at the period of ``design.json``, 833 ps. The reset bench is release 1.4's, which reads ``STATUS`` and ``ID`` after each reset, and its bad case for the error flag is now an edit of the synthesized netlist. ``make views`` holds the built LEF equal to the committed one, release 1.4's abstract, byte for byte, and its bad case ``views_lef_changed.sed`` moves a pin and must fail with ``differ``. Release 1.4's own checks of its changed block (the fingerprint of the base, the list of used spares, the power against release 1.3, the proofs with renamed spares and the check of its configuration) left with its patched copy, and release 1.4 is built from its commit.

``make path-classes`` and ``make path-classes-final`` report setup slack by class of path at SS in the functional mode, on the placed design and on the routed one with extracted wires. They set no bar and are not part of ``make own-checks``.

What is not checked
-------------------

* Shift timing. The simulations have no delays, so the chains are checked for connection and order, and hold on the shift paths is left to timing sign-off.
* Capture through the functional logic in test mode. Only shifting is simulated.
* Resets longer than the minimum, or released in other orders and at other offsets.
* Glitch power. Activity comes from a simulation without delays.
* The SRAMs' own power, which the ratio leaves out as the specification does.
* The threshold voltage of the revision's spare ties, which the spare report does not check.
* Whether the wiring of a spare tie net reaches every pin. The report only checks that the net has wiring, and leaves open connections to the router's check and sign-off's.
* A fix from the spares. The grade's layout has every spare free.
