Release 1.1
===========

Release 1.1 is the same macro as release 1.0 with less power and fewer cells in the decoders' residual stores. This record holds the measurement that led to the change, the reconciliation of the two full-load figures of 1.0, the change, the placement experiment and the release run.

Power of release 1.0 by unit
----------------------------

Release 1.0 was rebuilt from commit aa148a0 in an empty build folder with ``make final`` and ``make power-ratio``. The rebuilt layout has the 83,463 logic cells and the 38.012 mW of the release. The unit power report (``make unit-power``, run on that build) reads the routed database, the parasitics extracted by the ratio script and the pin activity of its sustained workload window (796.086 to 4,518.682 ns, 3,956 cycles) at TT. It sums the timer's power of each instance by the units of the unit picture and splits the decoders further. Clock cells are charged to the units of the registers below them. The instance sum equals the timer's standard-cell total.

.. list-table:: Release 1.0, sustained workload window, mW at TT
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - Record intake and loaders
     - 3,972
     - 705
     - 0.321
     - 0.700
     - 1.375
     - 0.003
     - 2.399
   * - Residual ring and fetch
     - 3,414
     - 432
     - 0.242
     - 0.475
     - 0.340
     - 0.007
     - 1.064
   * - Decoder windows and codes
     - 20,277
     - 879
     - 0.628
     - 1.573
     - 2.738
     - 0.018
     - 4.958
   * - Decoder line slots
     - 2,064
     - 2,064
     - 1.256
     - 2.650
     - 0
     - 0.005
     - 3.912
   * - Residual store entries
     - 22,226
     - 4,992
     - 3.175
     - 6.118
     - 1.005
     - 0.017
     - 10.314
   * - Residual read path
     - 3,076
     - 0
     - 0
     - 0
     - 0.071
     - 0.003
     - 0.074
   * - Store record words and status
     - 829
     - 829
     - 0.646
     - 1.032
     - 0
     - 0.002
     - 1.680
   * - Sequencer
     - 174
     - 30
     - 0.031
     - 0.054
     - 0.025
     - 0
     - 0.109
   * - Basis evaluator
     - 11,245
     - 911
     - 0.586
     - 1.454
     - 1.531
     - 0.018
     - 3.589
   * - Lane codebook words
     - 384
     - 384
     - 0.248
     - 0.629
     - 0
     - 0.001
     - 0.878
   * - Lanes
     - 11,273
     - 1,215
     - 0.792
     - 2.867
     - 4.036
     - 0.019
     - 7.714
   * - Color queue
     - 1,658
     - 313
     - 0.246
     - 0.449
     - 0.217
     - 0.002
     - 0.914
   * - Registers and bridge
     - 1,662
     - 306
     - 0.096
     - 0.143
     - 0.018
     - 0.002
     - 0.259
   * - Clock tree and reset
     - 432
     - 2
     - 0.134
     - 0.003
     - 0
     - 0
     - 0.137
   * - Not traced
     - 777
     - 0
     - 0
     - 0
     - 0.010
     - 0.001
     - 0.011
   * - All standard cells
     - 83,463
     - 13,062
     - 8.399
     - 18.148
     - 11.367
     - 0.099
     - 38.012

The store entries are the entry registers (``store_values`` and the written flags ``store_nonzero``) with their hold multiplexers. The read path is the logic behind the entries that feeds no entry and meets no codebook word: the per-bit mask and the selection of one of eight stores. Its 3,076 cells take only 0.07 mW, because a store changes only while it is written.

The table points at three register banks that are clocked in every cycle in which their unit's gate is open, while they change far less often:

* The store entries take 10.3 mW, 27% of the block, for 4,992 registers of which at most one 12-bit entry changes in a cycle. Their clock and their hold multiplexers (6.1 mW sequential, 3.2 mW clock) are the cost, not the data.
* The record words and status of the stores take 1.7 mW for 829 registers that change once a record.
* The decoders' line slots take 3.9 mW. The staged slots change only when a broadcast line fills them. The active slots change when the decode loop shifts a line or switches records, and that enable comes from the end of the decode loop, the block's tightest path.
* The lanes' codebook words take 0.9 mW for 384 registers written once a record, every fourth cycle.

Full-load figures of release 1.0
--------------------------------

The sign-off's power check gave 30.2 mW of standard cells on the workload (14.5 sequential, 9.1 combinational, 6.6 clock) and the ratio script 38.0 mW (18.2, 11.4, 8.4). Both read the same routed database and the same workload run at TT. The difference is the window. The sign-off configuration gave no ``from_ns`` or ``to_ns``, so the check averaged the whole run (``workload_ns`` 4,797.218 ns), which includes reset, the first codebook load and the drain at the end. The ratio script averages from the first to the last color. The energies nearly agree: 30.2 mW over 4,797 ns is 144.9 nJ, and 38.0 mW over 3,723 ns is 141.5 nJ. The 1,075 ns outside the window add 3.4 nJ, about 3.2 mW, while the lanes and decoders are mostly idle.

A chip team budgets full load from the sustained window, since the block can run at that rate for as long as records arrive. The whole-run figure is an average over a run that is one quarter start-up. The sign-off configuration of release 1.1 therefore gives the power check the sustained window of the workload run (796.086 to 4,518.682 ns), so that sign-off's power and its static IR drop are taken at full load, and the README and the integration notes give that figure. Run on the rebuilt release 1.0 database with that window, the check gives 37.4 mW of standard cells (18.0 sequential, 11.2 combinational, 8.1 clock), against the ratio script's 38.0 mW. The SRAM figures of the two runs differ far more (36.3 mW in sign-off over the whole run, 15.6 mW in the ratio script over the window), because sign-off reads the SRAMs' power from its own views. Both are estimates, since the SRAM views are typical-only.

The change
----------

Each store entry has its own clock gate below its decoder's gate, and its flip-flops take their store's write bus with no hold multiplexer. A store is cleared through the same gates in its free cycle and through reset, so unwritten entries read as zero and the mask and the 384 written flags are gone. Each decoder selects the lane cycle's group of 12 residuals, the front end selects the decoder, and 144 bits run to the lanes, each lane taking one residual. The same reasoning gave gates of their own to the record words (written at dispatch), the staged line slots (written when a broadcast line fills them) and the lanes' codebook words (written once a record). The active line slots stay as they were, because their enable comes from the end of the decode loop and a clock gate's enable must arrive earlier than a flip-flop's data. The specification (section Residual stores) describes the stores, and the design review (rows T1 to T8) the findings of the review that preceded the RTL.

Three layout changes came with the release. The clock-gate hook placed every gate by the clock root and sent the 384 entry gates to the south-west corner, so it now moves only the gates on the root clock net. The new placement moved the south pins by about 10 um, so every signal pin is now placed from a pin plan generated from release 1.0's abstract. Timing-driven placement folded five input buffers into the logic behind them (``port_buffers`` of sign-off failed on ``cb_tdata[21]`` and four more in a first clean run), so the ports are now buffered before placement and the buffers kept.

Placement of the stores and the color queue
-------------------------------------------

The closure run's unit picture shows the residual stores in the east half beyond the lanes and the color queue in two groups far from the ``col_*`` pins on the east edge. The nets between units (``scripts/unit_picture.py --crossings`` on the final DEF) show what holds them there. On release 1.1's layout, the decoders reach the stores over 110 nets (2.5 mm of half-perimeter length), while the store entries feed the read selection, which the placer puts with the lanes, over 4,610 nets (12.3 mm). In release 1.0 the same two figures were 113 nets (1.7 mm) and 4,992 nets (19.0 mm). The stores therefore belong next to the lanes, and their write side is the narrow one. The color queue takes 196 nets from the stores' record words (the ID and error of the record at the issue pointer), 70 from the lanes and 33 from the basis evaluator, and drives 65 output ports.

To test the data-flow placement, one run at commit c68335a (before the pin plan and the port buffers) put the color queue in a fence at the east edge, 14 um wide from y = 8 to 62 um (``make cts PLACE_FENCES="color_queue u_back_end.u_color_queue.* 226 8 240 62"`` in a build folder of its own). The fence takes the queue's 311 named cells and the 848 logic cells that feed only them. Against the same RTL and flow without the fence, at the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placer's choice
     - Color queue fenced at the east edge
   * - Half-perimeter wire length after detailed placement
     - 430,133 um
     - 476,388 um (+10.8%)
   * - Setup at SS after the tree (flow timer)
     - +24.0 ps
     - +16.0 ps
   * - Hold at FF after the tree (flow timer)
     - +9.9 ps
     - +7.4 ps
   * - M6 gcells at 90% or more (congestion map of the tree's DEF)
     - 370
     - 1,448
   * - Gcells over capacity
     - 0
     - 4 (M2, M4, M6)

The fence pulls the record words' ID selection and the queue's storage to the edge, so the 197 nets from the stores and the lanes' 70 get long, and the stores are pushed out of the space under the codebook row. The output ports already meet their 380 ps budget without it. The release keeps the placer's choice and no fence (``PLACE_FENCES`` is empty in the flow settings), and no guide was tried for the stores, since their narrow side is the one towards the decoders.

Release run
-----------

The project was cloned afresh at commit c50f1cc, with an empty build folder and the locked files beside it, and ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` built every stage from synthesis to GDS and the hand-off views, ran the whole sign-off, which wrote ``runs/signoff.csv``, and then the own checks on the same routed database. ``make unit-power`` and ``make pictures`` then ran on that build.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 737 s
   PASS  slack        36 of 36 items passed, 740 s
   PASS  power        4 of 4 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  mutants      2 of 2 items passed, 2364 s
   SIGNOFF PASS honshu_shd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS: 16 chains shift end to end on build/honshu_shd/final.v (longest 840 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 8.6% (at most 32%), RVT 60.8% (at least 35%) of 76214 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd/final.odb
   PASS: idle 1.893 mW, workload 27.778 mW, ratio 6.8% (at most 15%), routed database, extracted parasitics
   PASS: 13 testbench bad cases each fail with their message

Each own check's bad case failed with its own message in the same run. ``signoff run signoff/honshu_shd.toml --release -j 4`` on that build then ended ``SIGNOFF PASS honshu_shd: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing 19 of 19 items against the new ``runs/signoff.csv``. A first clean run, at commit 29f1c97, had failed in two places. Sign-off's ``port_buffers`` item found five ``cb_tdata`` inputs without a buffer, which led to the port buffering before placement. The Vt mix bad case passed the check, because the new netlist has fewer AO32 gates to swap, and the case now swaps more cell types. An earlier clone was stopped when its ``rebuilt`` item showed that the pins had moved, which led to the pin plan.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run)
     - Release 1.1 (release run)
   * - Synthesized cells (sign-off ``size``)
     - 70,528
     - 56,957 (-13,571)
   * - Placed cells, fill, taps and decaps aside (own Vt count)
     - 83,463
     - 76,214 (-7,249)
   * - Registers
     - 13,062
     - 12,678
   * - Standard-cell power, sustained window, TT (ratio script)
     - 38.012 mW
     - 27.778 mW (73%)
   * - The same, by group: clock, sequential, combinational, leakage (unit power report)
     - 8.399, 18.148, 11.367, 0.099 mW
     - 6.128, 10.464, 11.082, 0.104 mW
   * - Standard-cell power, sustained window, TT (sign-off ``power``)
     - 37.4 mW (run on the rebuilt 1.0 database with the window)
     - 27.2 mW
   * - Idle standard-cell power and ratio
     - 1.881 mW, 4.9%
     - 1.893 mW, 6.8%
   * - Setup at SS, func, TNS
     - +37.2 ps, 0
     - +38.1 ps, 0
   * - Hold at FF
     - +12.6 ps
     - +12.0 ps
   * - Setup at SS, shift
     - +2,402 ps
     - +2,369 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 330 to 348 ps, 18.2 ps
     - 394 to 413 ps, 19.2 ps
   * - ``clk`` insertion and skew at FF
     - 181 to 199 ps
     - 200 to 229 ps, 28.6 ps
   * - Port register skew (sign-off ``clocks``, worst corner)
     - 9.9 ps
     - 14.9 ps (limit 47 ps)
   * - Static IR drop, VDD and VSS
     - 0.83%, 1.09% (whole-run average)
     - 0.83%, 0.66% (sustained window)
   * - Vt mix, SLVT and RVT
     - 7.4%, 62.9%
     - 8.6%, 60.8%
   * - Routed utilization
     - 60.0%
     - 58.1%
   * - Routed wire length
     - not recorded in the closure record
     - 507,879 um
   * - Outline, pins, SRAM places, supply pins
     - 38,288 um2
     - unchanged, and the LEF abstract is equal byte for byte

Setup held its margin, because the worst paths are the input ports ``cb_tvalid`` and ``res_tvalid`` and the basis evaluator, none of which changed. The insertion delay of ``clk`` rose by about 65 ps at SS, most likely because the new gates put a second gate level and its tree under each decoder's gate. The port registers sit on their own short branches balanced to the mean, so port skew stays at 14.9 ps against its 47 ps limit, and the port budgets count from the mean arrival, which the timing views carry. The chip's clock balance to the block's pin must allow for the later arrival (integration notes, section Clocks). Hold lost 0.6 ps, and its worst path is now inside a decoder's fetch position.

The idle ratio rose from 4.9% to 6.8% because the workload figure fell by 27% while idle power stayed at 1.9 mW.

Power by unit after the change
------------------------------

.. list-table:: Release 1.1, sustained workload window, mW at TT (``make unit-power`` on the release build)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
     - Release 1.0 total
   * - Record intake and loaders
     - 4,111
     - 705
     - 0.331
     - 0.687
     - 1.451
     - 0.005
     - 2.475
     - 2.399
   * - Residual ring and fetch
     - 3,481
     - 432
     - 0.247
     - 0.472
     - 0.391
     - 0.007
     - 1.117
     - 1.064
   * - Decoder windows and codes
     - 20,114
     - 879
     - 0.830
     - 1.584
     - 2.716
     - 0.016
     - 5.146
     - 4.958
   * - Decoder line slots
     - 2,064
     - 2,064
     - 1.004
     - 1.531
     - 0
     - 0.006
     - 2.541
     - 3.912
   * - Residual store entries
     - 14,113
     - 4,608
     - 1.332
     - 0.681
     - 0.642
     - 0.016
     - 2.670
     - 10.314
   * - Residual read path
     - 3,065
     - 0
     - 0
     - 0
     - 0.053
     - 0.001
     - 0.054
     - 0.074
   * - Store record words and status
     - 838
     - 830
     - 0.250
     - 0.310
     - 0
     - 0.002
     - 0.562
     - 1.680
   * - Sequencer
     - 164
     - 30
     - 0.026
     - 0.053
     - 0.031
     - 0
     - 0.111
     - 0.109
   * - Basis evaluator
     - 11,294
     - 911
     - 0.660
     - 1.442
     - 1.518
     - 0.018
     - 3.638
     - 3.589
   * - Lane codebook words
     - 384
     - 384
     - 0.084
     - 0.261
     - 0
     - 0.001
     - 0.346
     - 0.878
   * - Lanes
     - 11,479
     - 1,214
     - 0.844
     - 2.852
     - 4.029
     - 0.024
     - 7.749
     - 7.714
   * - Color queue
     - 1,775
     - 313
     - 0.271
     - 0.446
     - 0.233
     - 0.002
     - 0.952
     - 0.914
   * - Registers and bridge
     - 1,697
     - 306
     - 0.114
     - 0.143
     - 0.018
     - 0.004
     - 0.279
     - 0.259
   * - Clock tree and reset
     - 859
     - 2
     - 0.133
     - 0.003
     - 0
     - 0
     - 0.136
     - 0.137
   * - Not traced
     - 776
     - 0
     - 0
     - 0
     - 0
     - 0.001
     - 0.001
     - 0.011
   * - All standard cells
     - 76,214
     - 12,678
     - 6.128
     - 10.464
     - 11.082
     - 0.104
     - 27.778
     - 38.012

The store entries fall from 10.3 to 2.7 mW, their record words from 1.7 to 0.6 mW, the line slots from 3.9 to 2.5 mW and the codebook words from 0.9 to 0.3 mW. The store entries' 14,113 cells are 4,608 flip-flops, 384 clock gates and their write and clear logic. The read path keeps about 3,000 cells, because the group selection of 12 out of 96 entries replaces the mask and the selection of one of eight stores. The other units are within 0.3 mW of release 1.0.

Worst paths
-----------

Setup in the functional mode at SS (sign-off's timing report):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +38.1 ps
     - ``cb_tvalid``
     - ``u_back_end.u_codebook.beat_data[18]``
   * - +39.0 ps
     - ``cb_tvalid``
     - ``u_back_end.u_codebook.beat_data[35]``
   * - +39.4 ps
     - ``res_tvalid``
     - ``u_front_end.u_residual_buffer.beats[56]``
   * - +39.7 ps
     - ``cb_tvalid``
     - ``u_back_end.u_codebook.beat_data[12]``
   * - +40.1 ps
     - ``u_back_end.u_basis.yy_stage1[0]``
     - ``u_back_end.u_basis.sum11_stage2[18]``

Hold in the functional mode at FF:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +12.0 ps
     - ``u_front_end.g_decoder[2].u_decoder.fetch_position[0]``
     - ``u_front_end.g_decoder[2].u_decoder.fetch_position[6]``
   * - +12.5 ps
     - ``u_front_end.u_residual_buffer.beats[131]``
     - ``u_front_end.u_residual_buffer.beats[156]``
   * - +12.8 ps
     - ``u_front_end.u_record_queue.entries[266]``
     - ``u_front_end.u_record_queue.entries[167]``
   * - +13.0 ps
     - ``u_front_end.u_residual_buffer.beats[94]``
     - ``u_front_end.u_residual_buffer.beats[115]``
   * - +13.0 ps
     - ``u_back_end.u_lane_array.g_lane[7].u_lane.low[1]``
     - ``u_back_end.u_lane_array.g_lane[7].u_lane.product[6]``

In scan shift, setup at SS is worst from ``ahb_addr[4]`` to ``u_regs.read_data[22]`` (+2,369 ps at 5 ns), and hold is the same decoder path as in the functional mode.

Layout and congestion
---------------------

.. image:: layout_units_1_1.png

.. image:: layout_congestion_1_1.png

The unit pictures of release 1.0 and the congestion map drawn from its clock-tree DEF are kept as ``layout_units_1_0.png`` and ``layout_congestion_1_0.png`` beside these. In release 1.1 the stores take less room under the green and blue codebook pairs, and the lanes fill the rest of that band up to the east edge. The color queue still sits in two groups, south of the lanes at about x = 147 to 170 um and by the record intake at about x = 28 to 54 um.

.. list-table:: Global-route congestion at the clock-tree stage, M6
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - M6 gcells at 90% or more
     - 339
     - 415
   * - The three largest groups, all in the strip at y = 62.7 to 65.5 um
     - 99, 55 and 55 gcells (209), at x = 143 to 167, 178 to 189 and 198 to 208 um
     - 54, 53 and 38 gcells (145), at x = 148 to 161, 183 to 194 and 202 to 211 um
   * - Gcells over capacity, any layer
     - 0
     - 0

The strip under the codebook row is still the densest place, and for the same reason: the captured codebook words run east and west along it on M4 and M6 to the lanes. Its largest full runs of M6 shrank from 209 to 145 gcells, because 144 residual bits in place of 576 cross it. The number of M6 gcells at 90% or more over the whole block rose from 339 to 415, in more and smaller groups (270 gcells in 52 groups against 130 in 39 outside the three largest), where the lanes now reach the east edge. No gcell is over capacity, and detailed routing finished with no violation.

The two standard-cell figures of release 1.1
--------------------------------------------

Over the same sustained window of the same workload on the release build, sign-off's power check gives 27.2 mW of standard cells and the ratio script 27.778 mW. The gap of 0.59 mW (2.1%) was traced after the release run, on that build, by one-off timer runs at TT that read the release's routed database and swap one of the ratio script's three inputs at a time for the one that sign-off's power run read (its activity file, its parasitics and its port constraints, all in the build's sign-off folder). These runs are not part of ``make``.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Standard cells, mW
   * - The ratio script's own: the router's extraction, the functional mode's constraints, the simulation's pin activity
     - 27.759 (27.778 in the router's own timer)
   * - Sign-off's activity in place of the ratio script's
     - 27.760
   * - Sign-off's parasitics in place of the ratio script's
     - 27.415
   * - Sign-off's port constraints in place of the functional mode's (in the router's timer, the other timer stops without a clock for the activity file)
     - 27.549
   * - All three of sign-off's
     - 27.184

The activity agrees, so the two zero-delay simulations are not the cause. The parasitics account for 0.34 mW: on the same routed layout and the same extraction rules, the router's extraction gives every net more capacitance than sign-off's, by 10.0% at the median of the 81,034 nets (82.75 pF in all, against 75.25 pF). The constraints account for 0.23 mW: both drive the inputs through the same buffer and load each output with 5 fF, but the ratio script also reads the functional mode's clocks, case analysis and port delays, while sign-off's power run defines no clock. Which of these moves the figure was not split further. The timers differ by 0.02 mW. The three add up to the gap.

A chip team therefore budgets sign-off's figure, 27.2 mW of standard cells and 63.9 mW in all at full load, which the README and the integration notes give. The ratio script's 27.778 mW stays the figure on which the release target is stated, and its idle ratio is not affected, since both of its windows read the same parasitics and constraints.

What was not checked
--------------------

L = 16 and 24 were not built or simulated. The survivors of the mutants check (22, 26 and 30) are argued in the verification plan, not proved. Mutant 30 is new in this release, and since the testbench is locked it is listed in ``signoff/pending`` as ``tb:mutant_30``, a row of the project's own that names no sign-off check. ``signoff run signoff/honshu_shd.toml --release -j 4`` on the release build with that row in the pending list ended ``SIGNOFF PASS honshu_shd: 30 passed; not applicable: frozen, antenna, levels, faults``. The SRAM figures are estimates from typical-only views.
