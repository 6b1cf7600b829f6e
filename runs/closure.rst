Closure
=======

This run closes every item that the first full pass left open. The project was cloned afresh at commit be076c7 with an empty build folder, and ``make signoff SIGNOFF_ARGS="-j 4 --record"`` built every stage from synthesis to GDS, the hand-off views and their check, ran the whole sign-off, which wrote ``runs/signoff.csv``, and then the own checks on the same routed database. The flow ran on 8 threads, the sign-off on 4.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 622 s
   PASS  slack        36 of 36 items passed, 623 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1891 s
   SIGNOFF PASS honshu_shd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock was not applicable because the clone had no copy of the locked limits beside it. The limits file in the clone is the locked one, which CI's lock check compares. Record was not applicable because this run wrote the record. The own checks then passed:

.. code-block:: text

   PASS: 16 chains shift end to end on build/honshu_shd/final.v (longest 866 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 7.4% (at most 32%), RVT 62.9% (at least 35%) of 83463 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd/final.odb
   PASS: idle 1.881 mW, workload 38.012 mW, ratio 4.9% (at most 15%), routed database, extracted parasitics
   PASS: 11 testbench bad cases each fail with their message

Each check's bad case failed with its own message in the same run.

Reset crossing
--------------

Before (first full pass): ``crossings reset/rst_n: rst_n reaches u_back_end.u_basis.u_gate.u_cell.ENA, which is no flip-flop ... and 1834 more``. After: ``reset/rst_n | 1 crossings``, which is the synchronizer's first stage.

Synthesis had written the ``test_mode ? ~rst_n : stage2`` bypass of the reset synchronizer as an OA222 whose third term, ``~rst_n & stage2``, is redundant. With ``test_mode`` held at 0 that term still passed ``rst_n`` to the core reset, so case analysis did not cut it from 1,855 synchronous-reset and clock-gate enable pins. The bypass is now built in the RTL from two inverters and an AO22, which is the kit's form of a two-input multiplexer because the kit has none, and synthesis keeps the three cells like the clock gates. Equivalence of the synthesized netlist with the RTL (CI's proof), of the routed netlist with the synthesized one (``equiv``), the RTL check and gatesim pass on the result. The hook that had rewritten the gate in the layout flow in the second full pass was not kept.

Synthesis gives 514 fewer cells with this RTL (70,528 against 71,042). The cause of that difference was not traced.

Port buffers
------------

Before: ``electrical port_buffers: 1 ports meet logic with no buffer or pad between: cb_tdata[16]``. After: ``port_buffers | 0 ports meet logic with no buffer or pad between``.

Timing repair after the clock tree had folded the inverter behind ``cb_tdata[16]`` into a rebuilt gate. The post-clock-tree hook marks every cell on a signal port don't-touch before that repair. The flow's log of this run reads ``548 cells at signal ports kept from timing repair``, which is every signal port but the two clocks, and the sign-off item shows that none lost its cell.

DRC
---

Before: ``drc rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (76.11, 82.48)``. After: ``deck | ran 258 rules``, with no judged marker (46,933 markers lie in the 14 rules that stock blocks break too).

The marker sat where the router had laid its own M1 wire over a cell's V0. Signals now route on M2 to M7 and reach the cells' M1 pins through V1. The routed layout has no M1 signal wire (``wire_length_M1_um = 0``) and the router reports no violation. The specification's grid and routing section now gives signals on M2 to M7 and straps on M5 to M7.

Record
------

``runs/signoff.csv`` was written by this run, with the main figures that later runs are held to within 2%.

Own clock report's bad case
---------------------------

The case moved a color-queue flip-flop's clock pin onto the ``clk`` port net but left the old wires, so on a routed database the port net was open and extraction stopped the timing run. The case now routes the two nets it changed again, so the copy is a complete layout in which only the tree is wrong, and the report names the flip-flops that hang on the port. Its log in this run:

.. code-block:: text

   result: SS: 1 flip-flop on clk straight on the port, with no buffer above (u_back_end.u_color_queue.color_error$_SDFF_PP0_)
   result: FF: 1 flip-flop on clk straight on the port, with no buffer above (u_back_end.u_color_queue.color_error$_SDFF_PP0_)
   ok: tests/cases/clock_flop_on_port.tcl fails with 'straight on the port, with no buffer above (u_back_end.u_color_queue'

The scan check's bad case also needed a change: with the hold buffers of the routed repair, the flip-flop whose scan enable is tied now captures a known value, so chain 15 reads 72 flip-flops long instead of delivering no known bit. Both are the planted fault, and the case now expects a chain 15 fault.

Congestion
----------

The map below is the router's global route of the clock-tree DEF with the flow's layer adjustments (``make pictures``). Each 0.57 um gcell shows the fullest layer's wires against the tracks left to them, after the usage of an empty routing is taken off. No gcell is over capacity, and global routing in the flow ended without overflow.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Gcells at 80% or more
     - At 90% or more
     - Over 100%
   * - M2
     - 14.8%
     - 376
     - 210
     - 0
   * - M3
     - 23.6%
     - 317
     - 50
     - 0
   * - M4
     - 30.8%
     - 945
     - 144
     - 0
   * - M5
     - 13.2%
     - 36
     - 2
     - 0
   * - M6
     - 28.2%
     - 3,034
     - 339
     - 0
   * - M7
     - 15.5%
     - 287
     - 3
     - 0

The only dense region is a strip at y = 62.7 to 65 um, just under the codebook SRAM row, where three runs of M6 gcells (x = 143 to 167, 178 to 189 and 198 to 208 um, 209 gcells in all) reach 100%, with M4 clusters at x = 147 to 154 um. The codebook read buses leave each SRAM pair downwards on M5 (42 to 44% of their wire), M4 and M3 to capture registers that sit under the pair at y = 60 to 69 um. The captured words then run east and west along that same strip on M4 (40 to 47%) and M6 (20 to 29%) to the lanes, which is what fills it. The basis vector stays short: it runs from the evaluator at x = 80 to 99 um to the lanes at x = 96 to 117 um on M3 to M6. The specification's track budget (section Floorplan, wide buses) holds over the whole band, but not in that strip, where the codebook words meet the lanes' inputs. Detailed routing cleared it with no violation, so no change was made.

.. image:: layout_congestion_1_0.png

The unit picture shows the data flow from west to east: record intake and loaders at the west edge, the residual ring SRAMs and their fetch above them, the four decoders under the ring, the basis evaluator in the southwest, the lanes in the middle under the codebook row, and the decoders' residual stores in the east half. Note that the color queue sits in two groups west of the lanes and near x = 130 um, far from the ``col_*`` pins on the east edge, and its output paths still meet their 380 ps budget.

.. image:: layout_units_1_0.png

Margins
-------

The RTL fix changed the placement, and the first layout of this RTL met setup by 25.1 ps at SS and hold by 7.2 ps at FF, both below the first full pass. The routed repair now works to 30 ps of setup and 10 ps of hold margin in the flow's own timing, which reads about 5 ps more pessimistic than sign-off's at SS. It resized 72 gates and added 1,568 hold buffers, and took setup to +37.2 ps and hold to +12.6 ps at sign-off. The static drop on VSS rose from 0.67% to 1.09%, at a repair buffer in the top row at (91.2, 152.8) um, beside the first codebook SRAM. It stays within the 3% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closure
   * - Setup WNS, func, SS
     - +27.2 ps
     - +37.2 ps
   * - Setup TNS, func, SS
     - 0
     - 0
   * - Hold, func, FF
     - +7.9 ps
     - +12.6 ps
   * - Hold, shift, FF
     - +7.9 ps
     - +12.6 ps
   * - Setup, shift, SS
     - +2,374 ps
     - +2,402 ps
   * - Port register skew from the mean, clk
     - 10.6 ps (SS)
     - 7.2 ps at SS, 9.9 ps at FF (limit 47 ps)
   * - Clock skew and insertion, clk, SS (own report)
     - 21.1 ps, 344 to 365 ps
     - 18.2 ps, 330 to 348 ps
   * - Router violations, judged deck markers
     - 0, 1
     - 0, 0
   * - Global route overflow
     - 0
     - 0
   * - Static drop, VDD and VSS
     - 0.83%, 0.67%
     - 0.83%, 1.09%
   * - Synthesized cells
     - 71,042
     - 70,528
   * - Placed cells, cell area, utilization
     - 84,022, 12,059 um2, 60.1%
     - 83,463, 12,006 um2, 60.0%
   * - Idle to full-load power
     - 5.1%
     - 4.9%
   * - Vt mix, SLVT and RVT
     - 6.1%, 63.9%
     - 7.4%, 62.9%
   * - Power on the workload, TT
     - 66.4 mW
     - 66.5 mW, 36.3 mW of it SRAMs (estimate)

Worst paths
-----------

Setup in the functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +37.2 ps
     - ``cb_tvalid``
     - ``u_back_end.u_codebook.beat_last``
   * - +40.4 ps
     - ``u_back_end.u_lane_array.group_cycle[0]``
     - ``u_back_end.u_lane_array.carry[27]``
   * - +42.1 ps
     - ``u_back_end.u_basis.y_stage0[3]``
     - ``u_back_end.u_basis.yz_stage1[13]``
   * - +42.5 ps
     - ``u_back_end.u_lane_array.coefficient_cycle[1]``
     - ``u_back_end.u_lane_array.g_lane[7].u_lane.high[20]``
   * - +42.8 ps
     - ``u_back_end.u_basis.p7_stage3[0]``
     - ``u_back_end.u_basis.value[108]``

Hold in the functional mode at FF:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +12.6 ps
     - ``u_front_end.g_decoder[2].u_decoder.active_high_data[37]``
     - ``u_front_end.g_decoder[2].u_decoder.staged_high_data[69]``
   * - +12.9 ps
     - ``u_front_end.g_decoder[3].u_decoder.active_low_data[20]``
     - ``u_front_end.g_decoder[3].u_decoder.staged_high_data[20]``
   * - +13.0 ps
     - ``u_front_end.g_decoder[2].u_decoder.staged_low_data[21]``
     - ``u_front_end.g_decoder[2].u_decoder.staged_low_data[87]``
   * - +13.0 ps
     - ``u_front_end.g_decoder[2].u_decoder.staged_window[23]``
     - ``u_front_end.g_decoder[2].u_decoder.staged_window[7]``
   * - +13.0 ps
     - ``u_front_end.u_residual_buffer.accept_line[6]``
     - ``u_front_end.u_residual_buffer.accept_line[5]``

In scan shift, setup at SS is worst from ``ahb_addr[7]`` to ``u_regs.read_data[14]`` (+2,402 ps at 5 ns), and hold at FF is the same decoder path as in the functional mode (+12.6 ps).

CI time
-------

CI took 39 minutes, 38 of them in the proof of the synthesized netlist against the RTL. That proof's log showed that nearly all of its time went to 16 compare points, the data pins of ``u_back_end.u_basis.p10_stage3`` (the upper bits of ``xy_stage2 * z_stage2``). The direct search works on undecided points until about 60% of the wall budget has passed and never decides these, and only then does the proof climb the synthesis stages given as hints, which proves them in about three minutes. The wall time therefore followed the 3600 s budget, and more threads did not shorten it.

The proof now runs with a budget of 1200 s, and again with 3600 s if it ends without an answer. The job is otherwise unchanged: the same reference, netlist, hints and keys, with every output and register compared (102 outputs, 13,077 paired registers, 27,255 compare points), and a difference still fails at once. On this netlist the proof took 14 min 55 s on 6 threads, against 39 min 2 s with the old budget. A clean-clone CI run with an empty HOME on commit 2788784 then passed all six steps in 903 s (15 minutes), with the proof ending at the 14th minute beside the other steps.

Not checked
-----------

The DRC deck ran on 80 of the die's 400 windows, as sign-off draws them. The SRAMs are black boxes with typical timing only, so paths through them, their power and the drop are estimates. The RTL check proves 38,845 of 40,274 compare points and leaves 1,429 around the residual ring SRAM's inputs to 20,000 random cycles. The mutants check left three survivors in the decoders (22, 25 and 98). The verification plan gives the reason why no allowed input tells each apart from the RTL, backed by simulation, not by a proof. Only the functional and scan shift modes are signed off.
