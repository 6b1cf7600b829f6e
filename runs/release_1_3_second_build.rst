Release 1.3, second build
=========================

The first build of release 1.3 (commit b8a0327, run record Release 1.3) was signed off, but it kept no slack for fixes from the spares: 11 decoder control flip-flops had less than the 60 ps that the specification gives one spare gate, and the record and color queues' handshake registers less than the 200 ps of a four-bit compare. A spare flip-flop could also start a chain, the spare flip-flops were free to be resized, and nothing checked their threshold voltage or the spare ties' fanout and wiring. Once the base layers are on masks none of this can change, so release 1.3 was built again from the same RTL before hand-off. This record gives what changed, the runs that led to it and the second build's figures against the first's.

Every figure of the second build comes from the clean clone of commit 77d9a4f described under Release run, unless a row names another run. Its final DEF is byte for byte that of the working build of 79cec8d, on which the spare power, unit power, reserve and revision figures were taken.

What changed
------------

* ``constraints/reserve.sdc``, read by the layout after its own constraints and again after the scan swap, gives every decoder control register a setup uncertainty 60 ps above the clock's and holds every path from a ``clk`` register into a handshake register to the period less 200 ps. Sign-off and the hand-off views do not read it.
* The scan stitch starts every chain on a flip-flop that is no spare, and counts inverters as wire when it looks for a synchronizer's first stage (section The crossings miss).
* The spare flip-flops are kept from resizing once the clock tree reaches them.
* The spare report fails a spare flip-flop that starts its chain, is not LVT or, once routed, is not kept, and a ``TIELOx1`` that drives more than 14 pins or, once routed, has no wiring. Each new check has a bad case.
* ``make reserve-report`` reports the slack kept for fixes on the routed layout.
* The views of the final database are written again after a new layout in the same make run (section The views miss).

Slack for fixes
---------------

The first trial put the 200 ps on every path into the handshake registers, the ports' paths included, as a clock uncertainty on those registers. The paths from ``rec_valid`` and ``col_ready`` cannot take it: their budgets are fixed and the hold delay that they need at FF, with a minimum input delay of 0, takes most of what is left at SS. Repair then traded slack away elsewhere, and the tree stage came out at -81.4 ps and -6.5 ns TNS at SS in the basis evaluator, against +16.7 ps in the first build. A trial with the decoder reserve alone left the color queue's ``count[1]`` 75.5 ps short of the 200 ps. The reserve that was kept limits the paths from registers only, and leaves the ports' paths at their budgets, as the specification now says (section Spare cells).

``make reserve-report`` on the second build, at SS on its own extraction (the flow's timing, not sign-off's):

.. code-block:: text

   reserve report: 1060 decoder control registers, 162 handshake registers
   reserve report: decoder control, every path                124.3 ps (u_front_end.g_decoder[0].u_decoder.residuals_left[0]$_SDFFE_PP0P_/QN to u_front_end.g_decoder[0].u_decoder.window[5]$_SDFFE_PP0P_/D)
   reserve report: handshake, from registers                  263.3 ps (u_front_end.g_decoder[0].u_decoder.store_assigned[0]$_SDFFE_PP0P_/QN to u_back_end.u_color_queue.count[2]$_SDFF_PP0_/D)
   reserve report: handshake, from ports (not held)            40.7 ps (rec_valid to u_front_end.u_record_queue.hold_data[88]$_DFFE_PP_/D)
   reserve report: all passed

.. list-table:: Worst setup slack at SS by the flow's timing of the routed layout
   :header-rows: 1

   * - Endpoints
     - First build
     - Second build
   * - Decoder control, 1,060 flip-flops (60 ps needed)
     - 44.9 ps, 11 under 60 ps
     - 124.3 ps, none under 60 ps
   * - Record queue, from registers (200 ps needed)
     - 132.5 ps (``ready_flop``)
     - 264.5 ps (``ready_flop``)
   * - Color queue, from registers (200 ps needed)
     - 136.4 ps (``output_data``)
     - 263.3 ps (``count``)
   * - Record queue, from ``rec_valid`` (not held)
     - 37.6 ps (``hold_data``)
     - 40.7 ps (``hold_data``)
   * - Color queue, from ``col_ready`` (not held)
     - 66.0 ps (``output_data``)
     - 49.3 ps (``output_data``)

A fix on a port path of the queues still has to take the spare nearest to the port register, or act one cycle later on the registered value.

The crossings miss
------------------

The clean-clone sign-off of commit 28c6008, the first with the reserve, failed the crossings check:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 142 s
           fail reset/u_reset_sync.stage2: u_reset_sync.stage2 to u_regs.u_bridge.u_reset_sync.stage1: stage 1 of 2 (u_regs.u_bridge.u_reset_sync.stage1) must feed

The new placement had put the first stage of the bridge's ``hclk`` reset synchronizer last on chain 15, so that it drove ``scan_out[15]``. The stitch keeps synchronizer stages off a chain's end, but it found them by a search of two gate levels that skipped buffers only. Here ``D`` comes from ``u_reset_sync.stage2`` through an inverter, the bypass multiplexer and a pair of inverters that placement repair had added, one level too many. The first build passed by the luck of its placement. The search now skips inverters as well, and chain 15 ends on ``u_regs.scratch_pending``.

The views miss
--------------

The clean-clone sign-off of commit 79cec8d failed the rebuilt check on the three Liberty views. They had been written from the working build of 28c6008, and the working build of 79cec8d had not written them again: the final DEF, database and netlist had a rule without a recipe, so make kept their old dates after the GDS stage and took every view of the final database as current. The same layout built in the clean clone gave other views. An empty recipe now makes make read the dates again, and the committed views are those of the clean build of 79cec8d, whose final DEF equals the working build's.

Closure
-------

The table gives the flow's own timing after each stage (SS setup and FF hold in ``func``; placement with ideal clocks).

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Second build
   * - Synthesis
     - 57,164 cells
     - 57,164 cells, the same netlist
   * - Spare modules
     - 62 (58 ``clk``, 4 ``hclk``), 1,004 cells
     - 59 (55 ``clk``, 4 ``hclk``), 956 cells
   * - Placement, setup at SS
     - -16.7 ps, TNS -152 ps
     - -59.6 ps, TNS -274 ps
   * - Clock tree, tree builder's latency of ``clk``
     - 360.9 to 374.7 ps, 26,381 um of wire
     - 374.0 to 384.6 ps, 26,904 um of wire
   * - Clock tree, setup SS and hold FF, hold buffers
     - +16.7 ps, +9.9 ps, 7,604
     - +12.4 ps, +10.0 ps, 8,364
   * - Global and detailed route
     - no overflow, 0 violations
     - no overflow, 0 violations
   * - Routed repair, setup SS and hold FF
     - +33.7 ps, +12.5 ps
     - +31.9 ps, +11.7 ps

Timed with the sign-off constraints, placement is 43 ps worse than in the first build, and the tree stage's repair wins it back. The second build has 760 more hold buffers and a tree about 12 ps longer. On its placement the reach rule needed three fewer modules.

.. list-table:: Sign-off, first and second build
   :header-rows: 1

   * - Figure
     - First build (b8a0327)
     - Second build (77d9a4f)
   * - Setup, func, SS
     - +38.2 ps, TNS 0
     - +37.7 ps, TNS 0
   * - Hold, both modes, FF
     - +12.3 ps
     - +11.2 ps
   * - Setup, shift, SS
     - +2,317 ps
     - +2,360 ps
   * - Port register skew (worst corner)
     - 8.6 ps
     - 8.8 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 337 to 361 ps, 23.9 ps (12,664 sinks, 58 of them spares)
     - 353 to 375 ps, 22.4 ps (12,661 sinks, 55 of them spares)
   * - ``hclk`` insertion and skew at SS (own clock report)
     - 124 to 127 ps, 3.2 ps
     - 122 to 126 ps, 3.2 ps (89 sinks, 8 of them spares)
   * - Placed cells, cell area, utilization (sign-off placement)
     - 74,682, 11,224.7 um2, 57.8%
     - 76,148, 11,323.9 um2, 58.1%
   * - Wire length, router violations, DRC markers
     - 484,312 um, 0, 0
     - 505,653 um, 0, 0

The worst setup path at SS moved from the basis evaluator into the lanes, ``u_back_end.u_lane_array.coefficient_cycle[0]`` to ``g_lane[2].u_lane.low[21]``, at +37.7 ps. Hold at FF is worst on a scan link of the residual buffer, and at TT on the link between the two flip-flops of an ``hclk`` spare pair, as in the first build.

.. code-block:: text

   setup/func/SS        0.037741 ns, u_back_end.u_lane_array.coefficient_cycle[0]$_DFF_P_/QN to u_back_end.u_lane_array.g_lane[2].u_lane.low[21]$_DFF_P_/D
   hold/func/FF         0.011209 ns, u_front_end.u_residual_buffer.beats[234]$_DFFE_PP_/QN to u_front_end.u_residual_buffer.beats[243]$_DFFE_PP_/SI
   hold/func/TT         0.018404 ns, spare_02_flop_hclk_0/QN to spare_02_flop_hclk_1/SI
   setup/shift/SS       2.3601 ns, hresetn to u_regs.read_data[10]$_SDFF_PP0_/D
   port_skew/func/SS/clk 0.0087648 ns (at most 0.04705), 0 of 584 port registers over
   drop/VDD             0.83529 % (at most 3), 5.85 mV

Power, drop and threshold voltage
---------------------------------

The second build's only changes of input are the reserve, the stitch and the kept spare flip-flops, so the differences below come from the repair that holds the reserve and the placement that followed it. ``make unit-power`` and ``make spare-power`` ran on the working build of 79cec8d, whose final DEF equals the release build's.

.. list-table::
   :header-rows: 1

   * - Figure, TT, sustained workload window unless named
     - Release 1.2
     - First build
     - Second build
   * - Clock (tree and gates charged to the registers below them)
     - 6.130 mW
     - 5.604 mW
     - 5.921 mW
   * - Sequential
     - 10.474 mW
     - 10.579 mW
     - 10.533 mW
   * - Combinational
     - 11.086 mW
     - 10.523 mW
     - 10.670 mW
   * - Leakage
     - 0.104 mW
     - 0.098 mW
     - 0.108 mW
   * - All standard cells (own ratio script)
     - 27.794 mW
     - 26.803 mW (-3.6%)
     - 27.233 mW (-2.02%)
   * - Idle standard-cell power and ratio
     - 1.896 mW, 6.8%
     - 2.103 mW, 7.8%
     - 2.139 mW, 7.9%
   * - Spares, both windows
     - none
     - 0.108 mW
     - 0.105 mW (0.387% of the workload, 4.9% of idle)
   * - Sign-off power
     - 63.97 mW
     - 63.02 mW (26.29 mW standard cells)
     - 63.40 mW (26.68 mW standard cells, 36.72 mW SRAMs)
   * - Static IR drop, VDD
     - 0.83%
     - 0.84%
     - 0.84% (5.85 mV)
   * - Vt mix
     - SLVT 8.6%, RVT 60.8% of 76,278 cells
     - SLVT 7.3%, RVT 59.4% of 74,682 cells
     - SLVT 8.4%, RVT 56.1% of 76,148 cells

The workload's standard-cell power rose by 0.43 mW, most of it clock power (+0.32 mW) with a tree about 12 ps longer, and combinational power (+0.15 mW), which holds the 760 more hold buffers. It is still 2.02% below release 1.2's, so the release target, within 2% of release 1.2's figure, is missed on the low side by 0.005 mW. No setting was changed to move it. The repair that holds the reserve took 1.1 points more SLVT and 3.3 points less RVT, well inside the limits.

Trial metal-only change
-----------------------

``make revision-trial`` ran again on the second build and passed, frozen and equivalence both:

.. code-block:: text

   [INFO FLW-0108] layout revision 0x02, expected 0x02, new 0x03
   [INFO FLW-0110] bit 0: 0 to 1, net u_regs.revision\[0\] from u_regs.u_revision.g_bit\[0\].g_tie.u_tie/L to spare_revision_0/H (1.30 um apart)
   [INFO FLW-0111] 1 nets to reroute
   [INFO FLW-0112] 80192 nets held
   [INFO FLW-0116] no wiring faults and no routing violations
   [INFO FLW-0117] revision 0x03 written, 1 nets rerouted
   revision-trial: verdict PARTIAL frozen pass equiv pass

Layout
------

.. image:: layout_release_1_3.png

The units lie as in the first build. The spares (magenta, each module ringed) stand on the 32 um grid and near the control logic, and the four ``hclk`` modules and the revision's spare ties sit by the register unit in the south-west.

.. image:: layout_congestion.png

The congestion map comes from a global route of the clock-tree stage, run by ``make pictures`` on the working build with 3 threads. On M6, 256 gcells are at 90% or more (first build: 289), and the two largest groups, 64 and 54 gcells, lie in the strip under the codebook row at y = 62.7 to 65.0 um, as before. No gcell is over capacity.

Release run
-----------

A clean clone of commit 77d9a4f, with an empty build folder and the locked files beside it, ran ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` in 52 minutes on 12 cores:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 402 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 2572 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS honshu_shd: 29 passed; not applicable: frozen, antenna, levels, faults,
   PASS: 16 chains shift end to end on build/honshu_shd/final.v (longest 844 flip-flops
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 8.4% (at most 32%), RVT 56.1% (at least 35%) of 76148 cells
   PASS: idle 2.139 mW, workload 27.233 mW, ratio 7.9% (at most 15%), routed database, extracted parasitics
   spare report: all passed
   PASS: 19 testbench bad cases each fail with their message

Every own check passed, and each bad case failed with its message, the seven of the spare report among them. The recorded ``runs/signoff.csv`` was committed as c6e0116. ``signoff run signoff/honshu_shd.toml --release -j 4`` on the same build then gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honshu_shd: 30 passed; not applicable: frozen, antenna, levels, faults

The committed Liberty views equal that build's, as its rebuilt check shows, and the LEF is byte for byte release 1.2's. A clean clone of c6e0116 with an empty HOME passed CI, all six steps, in 17 minutes (1,037 s) on 7 cores, beside the release run.

The spare report on that build: 59 modules, 55 on ``clk`` and 4 on ``hclk``, with 956 cells (1.26% of 76,148 standard cells) and 104.2 um2 (0.92% of the standard-cell area). The farthest control flip-flop is 14.9 um from a module of its clock (``store_held[1]`` of decoder 1, held to 20 um), and the revision's spare ties stand 0.16 to 1.40 um from their ties.

What failed or went unchecked
-----------------------------

- The standard-cell workload power is 2.02% below release 1.2's, outside the target's band of 2% on the low side by 0.005 mW.
- The paths from ``rec_valid`` and ``col_ready`` into the queues' handshake registers keep 40.7 and 49.3 ps, not the 200 ps of a compare, and the reserve does not cover them.
- The slack figures for fixes are the flow's own timing of the routed layout, not sign-off's. Sign-off times the same paths without the reserve.
- No fix that takes spare cells was tried beyond the revision trial, whose copy was not timed or simulated.
- The spare modules are still made after global placement (design review, row E8), the spare ``clk`` flip-flops still draw clock power in idle (E9), and the revision ties are placed by the placer (E10).
- Mutant 30 is not proved (run record Release 1.3, section Mutant 30). The proof was not run again, since the RTL did not change.
