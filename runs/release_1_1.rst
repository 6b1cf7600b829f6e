Release 1.1
===========

Release 1.1 is the same macro as release 1.0 with less power and fewer cells in the decoders' residual stores. This record holds the measurement that led to the change and the reconciliation of the two full-load figures of 1.0.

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

A chip team budgets full load from the sustained window, since the block can run at that rate for as long as records arrive. The whole-run figure is an average over a run that is one quarter start-up. The sign-off configuration of release 1.1 therefore gives the power check the sustained window of the workload run (796.086 to 4,518.682 ns), so that sign-off's power and its static IR drop are taken at full load, and the README and the integration notes give that figure. The SRAM figures of the two runs differ far more (36.3 mW in sign-off over the whole run, 15.6 mW in the ratio script over the window), because sign-off reads the SRAMs' power from its own views. Both are estimates, since the SRAM views are typical-only.
