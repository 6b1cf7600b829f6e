Release 1.3
===========

Release 1.3 is the tapeout base. Its RTL holds release 1.2's function (the idle flag and revision 0x02), with ``ID`` bits 7:0 on eight kept tie cells, and the layout is built again from that RTL with the floorplan, pins, SRAM places, grid and clock plan of release 1.1. Spare cells for fixes in metal are added after global placement. This record gives the spare plan's figures, the closure, power, drop and threshold voltage before and after the spares, the slack that fixes find, the trial metal-only change to revision 0x03, the layout with the spares marked, and the release run.

This first build was signed off and then built again before hand-off, with slack kept for fixes from the spares and the further spare checks of design review rows E6, E7 and E11. The second build is the release, and the run record Release 1.3, second build, gives it. The figures below are the first build's.

Every figure below comes from one build, the clean clone of commit b8a0327 described under Release run, unless a row names another run. The working build of the same commit gave a byte-identical ``final.def`` and identical views.

Spare plan and its figures
--------------------------

The spare hook builds 62 modules after global placement, 58 on ``clk`` and 4 on ``hclk`` (specification, section Spare cells). ``make spare-report`` on the routed database of the release build gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 1.3
   * - Modules
     - grid of 32 um, more near the control logic, at least 4 on ``hclk``
     - 62: 58 ``clk``, 4 ``hclk``
   * - Cells
     - about 1% of the placed cells
     - 1,004 of 74,682 standard cells (1.34%)
   * - Area
     - at most 2% of the standard-cell area
     - 109.4 of 11,224.7 um2 (0.97%)
   * - Gates, each module
     - 
     - ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``XOR2x1`` 2 each, ``BUFx2``, ``AO22x1``, ``OAI21x1``, ``OR4x1`` 1 each, all LVT
   * - Ties, each module
     - 
     - 2 ``TIELOx1``, 1 ``TIEHIx1``, LVT
   * - Spare flip-flops
     - 1 per ``clk`` module, 2 per ``hclk`` module
     - 66 ``SDFHx1`` (LVT): 58 on ``clk``, 8 on ``hclk``, all on the ungated roots and on chains
   * - Revision spare ties
     - one beside each revision tie
     - 8 (RVT), 0.32 to 0.81 um from their ties (limit 3 um)
   * - Farthest control flip-flop from a module of its clock
     - 15 um planned, 20 um held
     - 14.5 um (decoder 1 ``active_line[3]``); 14.0 to 14.5 um in every ``clk`` unit, 6.1 um on ``hclk``

The report passed, and both of its bad cases failed as they must (a spare flip-flop moved below a clock gate, and an ``hclk`` pair in reverse order). The pair case is new in this release. The stitch now puts each ``hclk`` pair on one chain, first stage then second, so that the pair can serve as a synchronizer (design review, row E6).

Closure
-------

The flow needed no new setting for the spares. The table gives the flow's own timing after each stage (SS setup and FF hold in ``func``, placement with ideal clocks) against release 1.2's build, whose stages were release 1.1's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (release 1.1's build)
     - Release 1.3
   * - Synthesis
     - 56,957 cells
     - 57,164 cells (the idle flag and the ties now in the RTL)
   * - Placement, setup at SS
     - -20.5 ps, TNS -172 ps
     - -16.7 ps, TNS -152 ps
   * - Clock tree, tree builder's latency of ``clk``
     - 425.6 to 433.2 ps, 30,090 um of wire
     - 360.9 to 374.7 ps, 26,381 um of wire
   * - Clock tree, setup SS and hold FF
     - +18.5 ps, +10.0 ps
     - +16.7 ps, +9.9 ps
   * - Global and detailed route
     - no overflow, 0 violations
     - no overflow, 0 violations
   * - Routed repair, setup SS and hold FF
     - +32.8 ps, +12.5 ps
     - +33.7 ps, +12.5 ps

No stage left a violation to burn down: placement's miss is the usual one before the tree, and the tree, routing and routed repair closed both corners with margins like release 1.1's. None of the sign-off's worst paths at SS and FF runs through a spare, so there was no class of violation that the spares caused to burn down. Their modules fill 62 small sites that detailed placement legalized around. The shorter ``clk`` tree comes from the new placement of the whole design, not from the spares, which add 66 sinks on the ungated roots.

.. list-table:: Sign-off, release 1.2 (its release run of d8d27af) and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, SS
     - +34.5 ps
     - +38.2 ps, TNS 0
   * - Hold, both modes, FF
     - +12.0 ps
     - +12.3 ps
   * - Setup, shift, SS
     - +2,352 ps
     - +2,317 ps
   * - Port register skew (worst corner)
     - 14.9 ps
     - 8.6 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 394 to 413 ps, 19.2 ps
     - 337 to 361 ps, 23.9 ps (12,664 sinks, 58 of them spares)
   * - ``hclk`` insertion and skew at SS (own clock report)
     - not recorded
     - 124 to 127 ps, 3.2 ps (89 sinks, 8 of them spares)
   * - Placed cells, cell area, utilization (sign-off placement)
     - 76,278, 11,310.2 um2, 58.1%
     - 74,682, 11,224.7 um2, 57.8%
   * - Wire length, router violations, DRC markers
     - 508,198 um, 0, 0
     - 484,312 um, 0, 0

The worst setup path at SS moved from the codebook input (``cb_tvalid`` to ``u_back_end.u_codebook.beat_data[18]``) into the basis evaluator, ``u_back_end.u_basis.yy_stage1[2]`` to ``sum11_stage2[18]``, at +38.2 ps. Hold at FF is worst on a scan link of the record queue (``entries[205]`` to ``entries[304]``, +12.3 ps). At TT the worst hold is the link between the two flip-flops of the first ``hclk`` spare pair (+20.5 ps), which the stitch now puts side by side. The output paths kept their margins: ``res_tready`` from the reset synchronizer has +174 ps of output setup at SS, and ``ahb_rdata[15]`` +40 ps of output hold at FF.

.. code-block:: text

   setup/func/SS        0.038241 ns, u_back_end.u_basis.yy_stage1[2]$_DFF_P_/QN to u_back_end.u_basis.sum11_stage2[18]$_DFF_P_/D
   hold/func/FF         0.012267 ns, u_front_end.u_record_queue.entries[205]$_DFFE_PP_/QN to u_front_end.u_record_queue.entries[304]$_DFFE_PP_/SI
   hold/func/TT         0.020504 ns, spare_00_flop_hclk_0/QN to spare_00_flop_hclk_1/SI
   setup/shift/SS       2.3166 ns, hresetn to u_regs.read_data[10]$_SDFF_PP0_/D

Power, drop and threshold voltage
---------------------------------

The standard-cell power of the sustained workload (own power ratio script, TT, routed, extracted) fell from 27.794 mW in release 1.2 to 26.803 mW, by 3.6%. The target band was within 2% of release 1.2's figure, so it is missed on the low side. ``make unit-power`` on both builds shows where, over the same window and workload (release 1.2's figures from its release build, read again with the same script):

.. list-table::
   :header-rows: 1

   * - Part, mW
     - Release 1.2
     - Release 1.3
   * - Clock (tree and gates charged to the registers below them)
     - 6.130
     - 5.604
   * - Sequential
     - 10.474
     - 10.579
   * - Combinational
     - 11.086
     - 10.523
   * - Leakage
     - 0.104
     - 0.098
   * - All standard cells
     - 27.794
     - 26.803

The clock tree of release 1.3 is about 60 ps shorter and has less wire (section Closure), and its clock power is 0.53 mW lower, 0.40 mW of it under the decoders' windows and line slots. The combinational logic of the fresh synthesis and placement takes 0.56 mW less, most of it in the lanes (-0.19 mW), the record intake (-0.16 mW), the decoders' windows (-0.09 mW) and the store entries (-0.09 mW). The spares add 0.108 mW. Release 1.2 was release 1.1's layout with an ECO, so the comparison is between two placements of nearly the same netlist, not a change of design.

``make spare-power`` gives the spares' share on the same build:

.. list-table::
   :header-rows: 1

   * - Spares, uW at TT
     - ``clk``
     - ``hclk``
     - All
   * - Flip-flops' internal power (clock)
     - 78.72
     - 4.09
     - 82.81
   * - Their clock pins' share of shared clock nets
     - 14.61
     - 0.75
     - 15.36
   * - Clock buffers that drive spares only
     - 4.07
     - 4.95
     - 9.03
   * - Leakage of gates, ties and flip-flops
     - 0.96
     - 0.08
     - 1.04
   * - Total, workload window
     - 98.4 (0.37%)
     - 9.9 (0.04%)
     - 108.2 (0.40%)
   * - Total, idle window
     - 98.3 (4.68%)
     - 9.9 (0.47%)
     - 108.2 (5.15%)

The spare gates never switch, so the spares' power is their clock power and leakage, and it is the same in both windows. It gives 0.40 points of the idle ratio of 7.85% (idle 2.103 mW against 26.803 mW; release 1.2: 6.8%). The wire of shared clock nets and the buffers above them are not split among their sinks, so the spares' clock share is a lower bound. The spare ``clk`` flip-flops on the ungated root cost about 0.1 mW in idle, and a spare clock gate would save most of it (design review, row E9, open).

.. list-table:: Power, drop and threshold voltage
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Sign-off power, sustained window at TT
     - 63.97 mW
     - 63.02 mW (26.29 mW standard cells, 36.72 mW SRAMs)
   * - Standard-cell power, own ratio script
     - 27.794 mW
     - 26.803 mW (-3.6%), of which the spares 0.108 mW
   * - Idle standard-cell power and ratio
     - 1.896 mW, 6.8%
     - 2.103 mW, 7.8%
   * - Static IR drop, VDD
     - 0.83%
     - 0.84% (5.85 mV)
   * - Vt mix
     - SLVT 8.6%, RVT 60.8% of 76,278 cells
     - SLVT 7.3%, RVT 59.4% of 74,682 cells

The idle ratio rose by one point because the workload's figure fell while idle rose by 0.2 mW, half of it the spares' clock power. The drop is unchanged. The SLVT share fell with the shorter tree and the fresh repair, and every spare gate and tie is LVT, which takes no part in the RVT swap.

Slack for fixes
---------------

The specification asks for about 60 ps of setup slack at SS on a decoder control path that takes one spare gate at full reach, and about 200 ps on a record or color queue handshake path for a four-bit compare. The flow's timing of the release 1.3 routed database at SS (its own extraction, not sign-off's) gives the worst slack of each group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack
     - Worst path
   * - Decoder control (1,060 flip-flops)
     - 44.9 ps, 11 flip-flops under 60 ps
     - decoder 3 ``reload_fetch`` to ``extra_count[3]``
   * - Record queue
     - 37.6 ps
     - ``rec_valid`` to ``hold_data``, through its hold buffers; ``ready_flop`` has 132.5 ps
   * - Color queue
     - 66.0 ps
     - ``col_ready`` to ``output_data``; ``ready_count`` has 91.0 ps
   * - Register unit
     - 125.9 ps on ``clk``, 560.7 ps on ``hclk``
     - 

Most decoder control paths keep the 60 ps, but 11 flip-flops do not, and no handshake group keeps 200 ps at its worst endpoint. A fix on those endpoints has to take a spare closer than the full reach, split the logic over a cycle, or wait for a base-layer change. This build reserves no slack for fixes. The second build does (run record Release 1.3, second build, section Slack for fixes).

Trial metal-only change
-----------------------

``make revision-trial`` ran on the release build after its sign-off. It applied ``eco/revision_03.patch`` to a copy of the sources, synthesized it (56,782 cells) as the reference, and moved the net of ``ID`` bit 0 on a copy of the final DEF:

.. code-block:: text

   [INFO FLW-0108] layout revision 0x02, expected 0x02, new 0x03
   [INFO FLW-0110] bit 0: 0 to 1, net u_regs.revision\[0\] from u_regs.u_revision.g_bit\[0\].g_tie.u_tie/L to spare_revision_0/H (0.70 um apart)
   [INFO FLW-0111] 1 nets to reroute
   [INFO FLW-0112] 78687 nets held
   revision_splice: u_regs.revision\[0\]: 9 lines replaced by 9
   [INFO FLW-0116] no wiring faults and no routing violations
   [INFO FLW-0117] revision 0x03 written, 1 nets rerouted

The net was routed again on M2 and M3, with V1 vias down to the two tie pins, so its old and new wiring lie on M1 (the vias' landing pads), V1, M2, V2 and M3. The copy was streamed to GDS with the flow's merge and judged by the frozen and equivalence checks of ``signoff/honshu_shd_revision_03.toml``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  frozen       26 of 26 items passed, 134 s
           note: layer/M1: frozen.except allows 1 changes
           note: layer/V1: frozen.except allows 1 changes
           note: layer/M2: frozen.except allows 1 changes
           note: layer/V2: frozen.except allows 1 changes
           note: layer/M3: frozen.except allows 1 changes
   SIGNOFF PARTIAL honshu_shd_revision_03 (not signed off): 2 passed
   revision-trial: verdict PARTIAL frozen pass equiv pass

``base_layers``, ports, pins, pin order and outline had 0 changes, and every other layer held. Equivalence proved all 102 outputs and 12,750 registers' next states against the RTL with revision 0x03. The frozen check's figures give 1 cell added, 1 removed, 0 resized, 0 moved and 1 net rerouted: it counts cells by their connections, so the spare tie that now drives the net counts as added and the tie that no longer does as removed. The two DEFs' component sections are identical line for line, so no cell was placed, moved or removed. The trial ran no timing, DRC, LVS, testbench or spare report on the copy, and it is not a release.

Mutant 30
---------

``make mutant-30-proof`` ran on this checkout with 3 threads. The bad case (the change at bit 0 of the staged record) was found to differ in 1 s, as it must. The mutant itself ended undecided under both budgets: each run stopped after 852 s with the relation search's share used up and no difference found, and the tool's last candidate was a difference under a pairing of ``staged_window[5]`` that names do not give. The target therefore fails, and mutant 30 stays on the pending list. Runs in the previous round with other thread counts stopped at about 540 s, and at 2,158 s with the search given more time, with the same outcome.

Layout
------

.. image:: layout_release_1_3_first.png

The spares (magenta, each module ringed) stand on the 32 um grid over the logic band and in the pin channels between SRAM pairs, with more near the record intake, the decoders' control and the register unit in the south-west. The four ``hclk`` modules and the revision's spare ties sit by the register unit. The units themselves lie as in release 1.1.

.. image:: layout_congestion_1_3_first.png

Global-route congestion at the clock-tree stage is like release 1.1's. On M6, 289 gcells are at 90% or more (release 1.1: 415), and the three largest groups, 79, 41 and 38 gcells, lie in the strip under the codebook row at y = 62.7 to 65.5 um, where the captured codebook words run to the lanes. No gcell is over capacity.

Release run
-----------

The project was cloned afresh at commit b8a0327, with an empty build folder (a link to a new folder under ``/var/cache``) and the locked files beside it, and ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` built every stage from synthesis to GDS, the views, the whole sign-off of ``signoff/honshu_shd.toml``, which wrote ``runs/signoff.csv``, and then the own checks on the same routed database. It took 50 minutes and gave SIGNOFF PASS with 29 checks passed (rebuilt among them, since the committed views of b8a0327 were written from the working build, whose ``final.def`` and views came out byte for byte the same), record not applicable in the recording run, and every own check passing, each bad case failing with its message. The recorded file was committed as 8f48501, the clone was brought to that commit, and ``signoff run signoff/honshu_shd.toml --release -j 4`` on the same build passed, in 42 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1576 s
   PASS  bench        16 of 16 items passed, 1720 s
   PASS  clocks       16 of 16 items passed, 1985 s
   PASS  gatesim      24 of 24 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2351 s
   PASS  mutants      2 of 2 items passed, 2494 s    27 of 30 caught, 20 of 20 in control
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honshu_shd: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of the recording run:

.. code-block:: text

   PASS: 16 chains shift end to end on build/honshu_shd/final.v (longest 845 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 7.3% (at most 32%), RVT 59.4% (at least 35%) of 74682 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd/final.odb
   PASS: idle 2.103 mW, workload 26.803 mW, ratio 7.8% (at most 15%), routed database, extracted parasitics
   spare report: all passed
   PASS: 19 testbench bad cases each fail with their message

The scan check traced 12,751 scan flip-flops on 16 chains: chains 0 to 14 on ``clk`` with 844 or 845 flip-flops each (chains 7 and 14 invert), and chain 15 on ``hclk`` with 89, inverting. The utilization of the placed database is 55.0% (standard cells, taps and SRAMs over the core). ``make spare-power``, ``make revision-trial`` and ``make pictures`` ran on the same build after the recording run, and ``make unit-power`` on the working build of the same commit.

What failed or went unchecked
-----------------------------

- The workload's standard-cell power is 3.6% below release 1.2's, outside the 2% band of the target on the low side (section Power, drop and threshold voltage).
- The slack that the specification asks for gate-level fixes is not kept on 11 decoder control flip-flops or at the worst handshake endpoints (section Slack for fixes). These figures are the flow's timing, not sign-off's.
- Mutant 30 is not proved.
- No fix that takes spare cells was tried, beyond the revision trial. The trial's copy was not timed or simulated.
- The spare modules are not reserved before global placement, the spare ``clk`` flip-flops draw clock power in idle, and a spare flip-flop can be first on its chain (design review, rows E6, E8 and E9).
