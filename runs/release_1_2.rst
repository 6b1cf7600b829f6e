Release 1.2
===========

Release 1.2 adds ``STATUS.IDLE`` and the revision in ``ID`` bits 7:0 to release 1.1, as a functional ECO on its routed database. The power management firmware can then stop ``clk`` between view tiles once the flag reads 1, and tell the releases apart by the revision. This record holds the change, the ECO's steps, the frozen check's figures, timing, power and IR before and after, and the new logic's worst paths.

The change
----------

The RTL change is ``eco/shd_regs.patch``, in the register unit only. A 6-bit count of records without a color sits on the counters' clock gate, which already opens on ``record_accepted``, on ``color_sent`` and in reset. A flip-flop on the ungated ``clk`` holds ``idle`` (out of reset, count 0, no bank loading), a two-flop synchronizer without reset takes it to ``hclk``, and the read multiplexer returns it in ``STATUS`` bit 1, gated by ``CLK_RESET``. The identifier's last byte becomes 0x02. The interface (section Idle flag) gives the bounds and the order of events, and the integration notes the firmware's sequence. The design review (rows I1 to I8) lists what the review found before the patch.

The patched RTL, synthesized as release 1.1's was (``make r2-synth``), has 56,597 cells, 360 fewer than release 1.1's synthesis, because synthesis maps the whole design again. It is the reference of the sign-off's equivalence check and is not placed.

The ECO script
--------------

``flow/functional_eco.tcl`` reads release 1.1's ``final.odb`` and changes it in these steps:

1. Read the new registers and their clock branches from the patched synthesis's register record, and the clock port of each ungated one from the patched netlist.
2. Find every driver of the change by query: the record and color event flip-flops, the bank state flip-flops, ``ready``, the ``CLK_RESET`` synchronizer's last stage, the reset net nearest to the counters' gate in the reset synchronizer's buffer tree, each AHB input after its input and hold buffers, and the next-state nets of read data bits 0 and 1.
3. Take the fill out and open an incremental routing session.
4. Add nine scan flip-flops with the register names of the patched synthesis and 55 gates: the up and down count, its carries and borrows, the idle flag and the two synchronizer stages, and the address decode that sets ``ID`` bit 1, clears ``ID`` bit 0 and returns ``IDLE`` in ``STATUS`` bit 1. The old next-state gates of the two read data bits stay and feed the new gate in front of each flip-flop, so no cell of release 1.1 becomes dead.
5. Hang each new flip-flop on the nearest clock leaf whose branch, traced back through buffers, ends at the clock gate or port that synthesis gives it: ``clknet_leaf_3__013577_`` under the counters' gate for the count, ``clknet_leaf_48_clk`` for the flag and ``clknet_leaf_0_hclk`` for both stages.
6. Put each group of new flip-flops on a scan chain ahead of the nearest flip-flop of the same branch: the count ahead of ``u_regs.counters[52]``, the flag ahead of ``u_front_end.u_record_queue.record_accepted`` (both on chain 14) and the two stages, first then second, ahead of ``u_regs.read_loaded`` (chain 15). Each new link is then timed between leaves of one branch, as the link that it replaces was.
7. Start each new cell at the mean of the cells on its nets, lock every cell of the start, and legalize the new ones into the free sites. The two synchronizer stages are then put side by side in the nearest free gap of a row that fits both.
8. Destroy the wires of the 40 existing nets whose pins changed, end the routing session, which routes them and the 64 new nets globally, route in detail, fill and connect the supplies again.

The script found no repair to make: the new paths met setup and hold with margin after routing (section Timing), so no buffer was added. A first attempt put the flag's flip-flop on the count's chain link, between a leaf of the counters' gate and one of the ungated root, and its shift path held by 3.7 ps at FF. Putting each group ahead of a flip-flop of its own branch brought the worst hold of the block back to release 1.1's.

Frozen check
------------

The start is release 1.1's ``final.def`` as make rebuilds it, after fill. A trial on a copy of that DEF, with one fill cell taken out and a decap cell of another name put in its place, gave no change in any item and zero in every figure, so the check leaves fill and decap cells out. The ECO therefore removes all fill, places its cells and fills again, and the start can be the layout as it was handed off. ``keep`` holds ports, placement, pins, pin order, outline and the clock tree, with the nine new flip-flops excepted by name: the check counts an added sink as a change of the tree.

.. list-table:: Frozen check and the ECO's own counts
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (frozen check)
     - 64: 7 flip-flops of the count and the flag, 2 synchronizer stages with their inverter, 54 other gates, no repair cell
   * - Fill cells (own count from the two DEFs)
     - 131 taken out, 113 new, which the check leaves out. With them, 177 cells were added, within the limit of 200 and over the aim of 100.
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Nets rerouted
     - 113: the 64 new nets, the 40 existing nets whose pins changed, and 9 neighbouring nets that the router moved to make way
   * - Outline, pins, pin order, ports
     - unchanged. The LEF abstract written from the changed block equals release 1.1's byte for byte.

The 40 existing nets are the outputs of the AHB input buffers, the reset branch, the event and state flip-flops that the new logic reads, the two old next-state nets, the three clock leaves, and the scan links and enables of the two insertions. The 9 neighbours kept their pins and were moved by the router only.

Timing, power and IR
--------------------

.. list-table:: Release 1.1 (sign-off run of the release build of c50f1cc) and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func, SS
     - +38.1 ps
     - +34.5 ps
   * - Hold, both modes, FF
     - +12.0 ps
     - +12.0 ps
   * - Setup, shift, SS
     - +2,369 ps
     - +2,352 ps
   * - Port skew
     - 14.9 ps
     - 14.9 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 394 to 413 ps, 19.2 ps
     - 394 to 413 ps, 19.2 ps (12,606 sinks)
   * - Sign-off power, sustained window at TT
     - 63.9 mW
     - 63.97 mW
   * - Standard-cell power, own ratio script
     - 27.778 mW
     - 27.794 mW (+0.06%)
   * - Idle standard-cell power and ratio
     - 1.893 mW, 6.8%
     - 1.896 mW, 6.8%
   * - Static IR drop, VDD
     - 0.83%
     - 0.83%
   * - Vt mix
     - SLVT 8.6%, RVT 60.8% of 76,214 cells
     - SLVT 8.6%, RVT 60.8% of 76,278 cells
   * - Utilization (sign-off placement)
     - 58.1%
     - 58.1%

Setup lost 3.6 ps at SS on the same worst path as in release 1.1, from ``cb_tvalid`` to ``u_back_end.u_codebook.beat_data[18]``, which the ECO did not touch. The input budgets count from the mean clock arrival at the registers, and sign-off takes as reference the clock pin that lies nearest that mean. With the new sinks and the three clock leaves routed again, that reference moved from 423.4 to 427.1 ps at SS, so the input's external delay ends 3.7 ps later:

.. code-block:: none

   release 1.1   0.4234 ^ u_front_end.g_decoder[0].u_decoder.staged_window[27]$_SDFF_PP0_/CLK
                 0.4700    0.8934 ^ input external delay
   release 1.2   0.4271 ^ u_front_end.g_decoder[2].u_decoder.g_store[1].g_entry[9].residual[9]$_SDFF_PP0_/CLK
                 0.4700    0.8971 ^ input external delay

The rest of the path is as it was. Hold is unchanged at FF.

Worst paths of the new logic
----------------------------

From ``flow/eco_paths.tcl`` on the changed block's extracted wires, functional mode:

.. code-block:: none

   setup at SS, through the new gates
   u_regs.read_data[0]$_SDFF_PP0_/D   max delay 941 ps   slack  690.0   (crossing from the bridge's read data)
   u_regs.in_flight[2]$_SDFF_PP0_/D   clk                slack  521.8
   u_regs.read_data[0]$_SDFF_PP0_/D   hclk               slack  596.6
   u_regs.u_idle_sync.stage1$_DFF_P_/D max delay 941 ps  slack  797.4   (the crossing)

   hold at FF, into the new and changed flip-flops
   u_regs.read_data[1]$_SDFF_PP0_/D   hclk               slack   23.4
   u_regs.u_idle_sync.stage2$_DFF_P_/D hclk              slack   25.0
   u_regs.in_flight[5]$_SDFF_PP0_/SI  clk (shift link)   slack   23.1
   u_regs.in_flight[4]$_SDFF_PP0_/D   clk                slack   41.9

The crossing into the first synchronizer stage takes 112 ps of its 941 ps bound, so the bounds of the Idle flag table, which allow the whole period, hold with room.

Layout
------

.. image:: layout_release_1_2.png

The added cells, drawn at least 2.5 um wide so that they show, lie in the south-west of the logic band, between the counters' gate and the AHB pins. The picture below shows their surroundings at full scale. The count sits beside the counters, the read path and the synchronizer by the read data flip-flops near the south edge, and the two bank state gates by the codebook loader.

.. image:: layout_release_1_2_zoom.png

Release run
-----------

The project was cloned afresh at commit d8d27af, with an empty build folder and the locked files beside it, and ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` built every stage of release 1.1 from synthesis to GDS, copied and patched the sources, synthesized the patched RTL, ran the functional ECO, built the changed block's views, ran the whole sign-off of ``signoff/honshu_shd_r2.toml``, which wrote the ``honshu_shd_r2`` rows of ``runs/signoff.csv``, and then the own checks on the same routed database. It took 53 minutes. The changed block's DEF came out byte for byte the same as in the working build from which this record's figures were first read, and the recorded figures were the same.

.. code-block:: none

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed    27 of 30 caught, 20 of 20 in control
   PASS  coverage     3 of 3 items passed    779 of 779 lines, 300 of 302 branches
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS honshu_shd_r2: 30 passed; not applicable: antenna, levels, faults, record
   PASS: 16 chains shift end to end on build/honshu_shd_r2/final.v (longest 847 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 8.6% (at most 32%), RVT 60.8% (at least 35%) of 76278 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd_r2/final.odb
   PASS: idle 1.896 mW, workload 27.794 mW, ratio 6.8% (at most 15%), routed database, extracted parasitics
   PASS: 6 testbench bad cases each fail with their message

Each own check's bad case failed with its own message in the same run. ``signoff run signoff/honshu_shd_r2.toml --release -j 4`` on that build then ended ``SIGNOFF PASS honshu_shd_r2: 31 passed; not applicable: antenna, levels, faults``, with ``record`` passing 19 of 19 items against the new ``runs/signoff.csv``. The mutants check drew the same 30 and 20 mutants as in release 1.1, and the same three survive (22, 26 and 30), so the patched testbench needed no new test for a survivor.

Not checked
-----------

The bench runs at RTL and on netlists without delays, so it does not show how close the layout comes to the interface's bounds; the crossing's 112 ps and the clock latencies do. The firmware sequence is not simulated, and no run writes ``CLEAR`` while records are in flight. The SRAM figures are estimates from typical-only views, as in release 1.1.
