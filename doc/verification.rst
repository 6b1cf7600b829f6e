Honshu-SHD verification
=======================

The block is verified by a self-checking testbench, ``honshu_shd_tb``, against a bit-exact reference model. Both were written from the interface specification (Honshu-SHD interface) alone. The model builds complete test cases: codebook loads, the residual stream, records, the colors expected in order and the counter values expected at the end. The testbench drives the three input streams independently, takes every color and compares it with the model's, and checks the registers over an AHB-Lite master of its own.

Reference model
---------------

The model is ``model/shd_model.py``, in Python 3 with the standard library only. It computes the basis values, coefficients and color rounding, decodes run and level codes with every format error, resolves each record's load and start from the previous record, and follows the bank rules. It also holds the case builder that the generator uses.

You can run its self-test at any time:

.. code-block:: none

   python3 model/shd_model.py

The self-test checks the example codes of the specification (runs ``1``, ``010`` and ``00000110001``, levels ``010``, ``011`` and ``00100``), the level boundaries, every format error kind, a color worked out by hand, rounding half to even, record packing and the bank rules.

Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases/``. The generator uses fixed seeds, so a fresh run gives the committed files byte for byte. Run it again after you change the model or a case, and commit the result. Each file starts with a comment line that names the generator, and the testbench reads it with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Contents
   * - ``NAME.rec.hex``
     - record
     - gate (16 bits), pause (16 bits), ``rec_data``
   * - ``NAME.res.hex``
     - residual beat
     - gate, pause, ``res_tlast`` (4 bits), ``res_tdata``
   * - ``NAME.cb.hex``
     - codebook beat
     - gate, pause, ``cb_tlast`` (4 bits), ``cb_tdata``
   * - ``NAME.col.hex``
     - record
     - expected ``col_data``
   * - ``NAME.meta.hex``
     - 32-bit word
     - item counts, the six counters and BANKS expected at the end, the lane count of a workload case, and up to eight checkpoints

A stream offers an item only after the case has received ``gate`` colors, and then waits ``pause`` more cycles. This is how a case holds one stream back while another runs ahead. A checkpoint reads BANKS, or counts the residual beats accepted, at a given number of colors plus a delay.

The generator also writes thirteen of the testbench's bad cases, ``bench_NAME.edit``, which are described under Resets below. The idle flag's five cases and the revision's case are not generated (sections Release 1.2 and Release 1.3).

Testbench
---------

The top module is ``honshu_shd_tb`` in ``tb/honshu_shd_tb.sv``, with the block instantiated as ``dut``. It uses no DPI, writes no files, does not override ``LANES`` and reads nothing inside the block. It holds ``scan_en`` and ``scan_in`` low, and ``test_mode`` low except in one part of the ``core_reset`` run.

Most runs start with ``rst_n`` and ``hresetn`` low from time zero and nothing else initialized. The ``core_reset`` and ``reset_edge`` runs start with both resets high instead, so that the block runs from its start state for 24 ``clk`` cycles before the first reset. No output is judged before a reset has acted on it. Each stream driver follows the AXI4-Stream rule, adds random gaps where the run asks for them (seeded by ``+seed``) and drives random data while its valid is low. ``col_ready`` is high, random, or low for long stretches. The following checks apply in every run:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Colors
     - Every color equals the model's, in record order, including the ID and the error bit. No color comes after the last one expected.
   * - Color port
     - ``col_data`` holds the last color sent while ``col_valid`` is low, and is 0 after a reset. Valid and data stay unchanged until the handshake.
   * - Ports in reset
     - ``rec_ready``, ``cb_tready``, ``res_tready`` and ``col_valid`` are low from the second ``clk`` edge after ``rst_n`` falls to the second edge after it rises. With ``test_mode`` high, which bypasses the synchronizer, they are low from the second edge after ``rst_n`` falls to the last edge before it rises. Out of reset, an unknown value on a ready, on ``col_valid`` or on the data of a valid color fails the run.
   * - Ring limit
     - No residual beat is accepted more than 256 lines past the start of the newest record accepted (position 0 before the first record).
   * - AHB-Lite responses
     - ERROR takes two cycles. ``ahb_rdata`` is 0 except in the last cycle of an OKAY read. Outside data phases and during ``hresetn``, ``ahb_readyout`` is high and ``ahb_resp`` low. hclk registers answer without wait states. Wrong sizes and unaligned addresses end with ERROR. After the first ``hresetn``, an unknown value on an AHB output fails the run.
   * - Clock domain flag
     - A clk-register access ends with ERROR when ``CLK_RESET`` is known to be 1 and with OKAY when it is known to be 0. STATUS agrees with the clk domain. The testbench takes the flag as settled two ``clk`` and four ``hclk`` cycles after the clk domain enters or leaves reset, whatever ``hresetn`` does. That is one ``hclk`` cycle more than the specification states, to allow for the start of the transfer.
   * - Counters
     - Each counter read lies between the events seen before the transfer started and those seen when it ended, less the events around the last CLEAR. A quiet block gives exact values, which must equal the case's.
   * - Watchdog
     - A run fails when no item or color moves for 20,000 ``clk`` cycles, when an AHB transfer waits more than 100 ``hclk`` cycles, or after 400,000 ``clk`` cycles.

A run prints its progress as it goes. It ends with ``BENCH PASS`` when every check held, and otherwise prints ``BENCH FAIL`` with the reason (for a color, the case, the record index, the expected and actual fields and the cycle) and raises ``$error``.

Runs
----

A run is chosen by ``+test=NAME``. The sign-off adds ``+period_ns`` for ``clk`` last. ``hclk`` runs at 2.5 ns unless you give ``+hclk_ns``. Findings are named as in the Design review. The first run of the table is the sustained workload that gives the throughput figure and the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - Plusargs
     - What it covers
     - Finding or rule
     - What it does not check
   * - ``+test=workload``
     - Every input at full rate and no ``col_ready`` stall. L is read from CONFIG first, and the case runs five chunks of the minimum size (198 records), so four chunk switches. Three quarters of the records have 12 codes, and none has more than 12 codes or 128 bits. It prints ``FIGURE lanes``, ``FIGURE stream_gaussians`` (colors after the first) and ``FIGURE stream_cycles`` (``clk`` cycles from the first to the last color handshake). The run fails when stream_cycles times lanes is more than 48 times stream_gaussians, because the case meets every condition under which the interface promises one color every 4 cycles at L = 12.
     - R1, R8, Throughput
     - L values other than the one built. Latency.
   * - ``+test=backpressure +seed=2``
     - Random gaps on all three inputs (30, 30 and 20 percent) and ``col_ready`` low 40 percent of cycles with long stalls. Bursts of 1-code and 12-code records over three loads, some with directions at the extremes of Q1.15. Counter reads and a CLEAR in mid-traffic.
     - R1, Colors
     - Exact counter values in mid-traffic, which are bounded only.
   * - ``+test=backpressure +seed=11 +stall=75``
     - The same case with ``col_ready`` low 75 percent of cycles, so that the color and decoder stores stay full.
     - R1
     - As above.
   * - ``+test=format +seed=3``
     - Every kind of format error (13-zero prefixes in a run and in a level, level 0, +2048, -2049, +2049 and -4095, runs past the 48th residual, an error after 60 codes), each between good records and four in a row. Levels +2047, -2048, +2046, -2047 and ±1 at residuals 0, 17 and 47. Runs that end exactly at residual 48, a level at residual 47 followed by stray bits, a record of 48 levels of -2048 (25-bit codes), coefficient saturation at both ends.
     - R10, Residual codes
     - Error records whose faulty code reaches the end of the stream.
   * - ``+test=chunks +seed=4``
     - Seven loads: load 0 arrives 1,500 cycles after its records, load 1 has no records, loads 3 and 4 have none (the limit of the chunk rule), records of load 5 arrive before loads 4 and 5, and load 6 is ready 3,000 cycles before its records. Loads 2 and 6 carry wrong ``cb_tlast`` beats (missing on the 768th, extra on beats 0 and 100), counted in LOAD_ERRORS. BANKS is read before the first load, while load 6 waits for its records, and at the end.
     - R7, S1, Codebook stream and banks
     - Records that break the chunk rule, whose colors are undefined. The load field of a free bank.
   * - ``+test=ring +seed=5``
     - The stream a full ring ahead of the first record (exactly 256 beats accepted). Two records sharing a line across a 1,500-cycle pause in the records with the ring full (exactly 256 lines past their line). A record just under one ring after the previous start whose codes cross into the next lap. Records 156 lines ahead of a stream that pauses 1,000 cycles. Two records sharing a line across a pause in the stream. A corrupted bit that gives a format error, and one that makes a record read 21 bits into the next record. A stream that ends exactly at the last record's last code.
     - R2, R3, R6, S2, Residual stream and ring
     - The exact ``res_tready`` limit outside the two checkpoints, where only the upper bound is checked.
   * - ``+test=core_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6``
     - Both resets at their minimum length from the start state, falling together, with a fresh case offered in the first cycle after ``rst_n``. Then ``rst_n`` alone three times in the ``reset_traffic`` case, each when a color is held on the port, a record is offered, accepted records wait for their colors and both streams are part-way. SCRATCH is written and read during the reset and keeps its value. The fresh case after the reset is offered from inside it in the first round and from the first cycle after it in the others, and its counters must come out exact. Then a case that ends with bank 0 ready, an idle time, ``rst_n`` again, counters and BANKS read as 0, and a new load 0 used by chunk-0 records. Then three cases of eight lines, each after its own reset and each ending with records in line 7. In the second and third (``stale_high`` and ``stale_low``) the stream waits 400 cycles, so that every decoder holds a record before any line is written, and record 1 starts in line 6 and ends in line 7, or lies in line 7. A block that kept ring data across the reset gives wrong colors there. Last, with ``test_mode`` high, the backpressure case with ``col_ready`` low until the record port has been held off for 100 cycles, ``rst_n`` with every store full, and a fresh case from inside the reset with exact counters.
     - R4, S3, S5, Resets
     - Resets shorter than the minimum. Scan shift with ``test_mode`` high.
   * - ``+test=bridge_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7``
     - ``rst_n`` for its minimum length from each ``clk`` offset between 12 cycles before and 30 cycles after the address phase of a RECORDS read or a CLEAR write, then from every second offset up to 44. The reset thus meets every cycle of the request and acknowledge handshake, its return to zero and the RES_PACKETS read in the cycle after the access. Each access ends with OKAY or ERROR, a read with OKAY returns the value before the reset, a read after a CLEAR that ended with OKAY returns 0, and SCRATCH keeps its value. ``hresetn`` for four cycles from each of 13 ``hclk`` offsets after the address phase of a RECORDS read or of a CLEAR write with bit 0 low, followed by a read of another counter on the first edge with ``hresetn`` high. That read must end with OKAY and the counter's value, SCRATCH is 0 after it, and all six counters keep their values. ``hresetn`` pulses in mid-traffic during a COLORS read, each followed by a counter read in the first cycle after it, while every color is checked.
     - R4, Where requests meet
     - Offsets of less than one ``clk`` cycle.
   * - ``+test=reset_edge +seed=8 +verilator+rand+reset+2 +verilator+seed+8``
     - ``hresetn`` alone from the start state with a SCRATCH write on its first edge, then ``rst_n`` alone from the start state with a fresh case offered in the first cycle after it. CLEAR writes offered while ``hresetn`` is low, which must be ignored. An access whose address phase is on the first ``hclk`` edge with ``hresetn`` high (a SCRATCH write that must not be lost, an ID read, a RECORDS read that must end with OKAY, because ``hresetn`` leaves ``CLK_RESET`` alone). Accesses that start late in a ``rst_n`` reset and go on across its end: ERROR first, then OKAY once STATUS reads 0, never ERROR after OKAY. A CLEAR write in reset. A RECORDS read on the first ``hclk`` edge after the clk domain leaves reset, and a STATUS read on each of the next ten edges with a RECORDS read pipelined behind it, which must end with OKAY once STATUS has read 0. Both resets at their minimum length in mid-traffic with a COLORS read in flight, ``hresetn`` falling with ``rst_n``, inside it and rising with it. Last, ``hclk`` at 5.3 ``clk`` periods, where eight ``hclk`` cycles (39.9 ns) set the minimum length of ``rst_n``, and that reset from every third ``clk`` offset across a RECORDS read.
     - R4, S4, Resets
     - The exact cycle at which ``CLK_RESET`` falls.
   * - ``+test=registers +seed=9 +verilator+rand+reset+2 +verilator+seed+9``
     - Reset values with ``hresetn`` released before ``rst_n``. ID, CONFIG and STATUS, SCRATCH with walking ones and other patterns, writes to read-only and unmapped registers ignored, every wrong size and unaligned address, IDLE, BUSY and unselected transfers, a transfer held by another slave's HREADY, pipelined transfers. Counters and BANKS after a case with format errors, wrong ``cb_tlast`` beats, residual packets and six colors that fall exactly halfway between two values. CLEAR with a wrong size, with bit 0 low and with bit 0 high.
     - Registers, Color arithmetic
     - Counter wrap at 2\ :sup:`32`. Unspecified bits of CONFIG, STATUS and BANKS.
   * - ``+test=idle +seed=10``
     - First the wake sequence. After 3,000 idle cycles with both clocks running, a record, the first beat of a load and a residual beat offered in the same cycle. After 2,000 more, a record alone whose codes are already written, and then a residual beat alone for a record that waits for it. Then the phases of the idle flag (section Release 1.2). ``+test=wake +seed=10`` runs the wake sequence alone, and the sign-off's list does not hold it.
     - R9, Idle flag
     - Idle power, which is measured elsewhere. How close the layout comes to the flag's bounds.
   * - ``+test=decode +seed=12``
     - First ``spaced``, 360 records of at most 12 codes and 128 bits with every port at full rate, each at one of several bit offsets in its line with a spare line before it, so that no two records share a line. The run fails when the colors come slower than one every 48/L cycles, as in the workload. Then ``codes`` with random gaps and ``trickle``, in which every residual beat waits 2 to 40 cycles, so that the decoders stop at the end of the written stream with partial windows. Each of these two holds every code length (1 to 25 bits) starting at every bit position of a line, in records of up to 96 codes, many of them longer than two lines, over two laps of the ring and across its end.
     - R6, Residual codes, Throughput
     - Throughput of ``spaced`` at an L other than 12, for which the case is not built and the run fails.

R5 is a timing finding. The testbench only exercises the decoder loop, in every run, and its timing is covered by placed timing at SS.

Resets
------

Every reset pulse after power-up has exactly its minimum length, and so do the first resets of ``core_reset`` and ``reset_edge``. The other runs hold both resets a few cycles longer from time zero. ``rst_n`` is low for 32 ``clk`` cycles or 8 ``hclk`` cycles, whichever is longer (30.112 ns at the nominal clocks), and it changes a quarter or three quarters of a cycle after a falling ``clk`` edge. ``hresetn`` comes from an ``hclk`` flip-flop and is low on exactly four edges. The table gives the runs that cover each reset rule.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Rule
     - Run
     - What is checked
   * - No port accepts a transfer in reset
     - every run
     - The clk ports are closed from the second ``clk`` edge after ``rst_n`` falls to the second edge after it rises. During ``hresetn`` the slave is idle and ignores CLEAR writes, and a clk-register access ends with ERROR while ``CLK_RESET`` is 1.
   * - ``rst_n`` alone in mid-traffic
     - ``core_reset``
     - Three resets, each with a color held on the port, a record offered, records waiting for colors, the residual stream part-way and a load part-way. Every color of the next case, its counters and BANKS are exact, and SCRATCH keeps its value.
   * - ``hresetn`` alone in mid-traffic
     - ``bridge_reset``
     - Pulses during a COLORS read while every color is checked. SCRATCH is 0 and counters keep counting.
   * - Record and stream beats in the first cycle after ``rst_n``
     - ``core_reset``, ``reset_edge``
     - A record, a residual beat and a codebook beat are offered in the first ``clk`` cycle after the reset, which the run checks. The case's colors and counters are exact, whether the block takes them in that cycle or later.
   * - AHB access in the first cycle after ``hresetn``
     - ``reset_edge``, ``bridge_reset``
     - SCRATCH writes, ID reads and counter reads on the first edge with ``hresetn`` high, also after a reset that cut a handshake at any cycle. Each ends with OKAY and the right value.
   * - clk-register access right after ``rst_n``
     - ``reset_edge``
     - A read on the first ``hclk`` edge after the clk domain leaves reset, and a STATUS read on each of the next ten edges with a read pipelined behind it. ERROR only while ``CLK_RESET`` is 1, OKAY once STATUS has read 0.
   * - Each reset alone at its minimum length
     - every reset run
     - Both lengths above. The 8-``hclk`` bound of ``rst_n`` is used in ``reset_edge`` with ``hclk`` at 5.3 ``clk`` periods.
   * - Both resets together at their minimum length
     - ``core_reset``, ``reset_edge``
     - Falling together from the start state, and in mid-traffic falling together, nested and rising together, with a COLORS read in flight.
   * - From a random start state
     - ``core_reset``, ``reset_edge``, ``bridge_reset``, ``registers``
     - The block runs from its start state before the first reset. The sign-off starts these runs random (below).
   * - A reset in each cycle of a register transfer
     - ``bridge_reset``, ``reset_edge``
     - ``rst_n`` from every ``clk`` offset across a read and a write and the read behind them, at both clock ratios. ``hresetn`` from every ``hclk`` offset across a read and a write.

The sign-off builds the testbench with ``--x-initial unique`` and starts every variable at 0 unless the plusargs say otherwise. An all-zero start hides a flip-flop that a reset should clear to 0 but leaves alone. The four runs in the table above therefore add ``+verilator+rand+reset+2`` and a seed, so that every flip-flop, memory word and uninitialized variable starts random. The netlist runs of the sign-off add their own start after these plusargs. In a four-state simulator the block starts unknown. The checks compare with ``!==`` and fail on an unknown handshake or AHB output, so an unknown value never passes as 0 there.

Each check of this section has a bad case in ``tests/cases/bench_NAME.edit``. The first line of the file gives the message that the run must fail with, and the header names the file to edit, the run and the start. ``make bench-cases`` applies each case to a copy of the sources, runs the named plusargs in the simulator from the named start, and fails unless every case fails with its message. ``make signoff`` runs it with the own checks.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Bad case
     - Fault
     - Run
     - Start
   * - ``bench_port_unknown``
     - ``rec_ready``'s flip-flop left out of the clk reset
     - ``core_reset``
     - four-state
   * - ``bench_ahb_unknown``
     - The AHB response flip-flop left out of ``hresetn``
     - ``reset_edge``
     - four-state
   * - ``bench_scratch_unreset``
     - SCRATCH left out of ``hresetn``
     - ``core_reset``
     - four-state
   * - ``bench_first_write_lost``
     - The slave takes transfers only from the second edge after ``hresetn``
     - ``reset_edge``
     - zero
   * - ``bench_scratch_core_reset``
     - SCRATCH cleared by the clk reset
     - ``core_reset``
     - zero
   * - ``bench_first_cycle_late``
     - The testbench offers the fresh case a cycle late
     - ``core_reset``
     - zero
   * - ``bench_not_in_flight``
     - The testbench resets after every stream has ended
     - ``core_reset``
     - zero
   * - ``bench_stale_read``
     - A request rises while the previous acknowledge is still seen
     - ``bridge_reset``
     - zero
   * - ``bench_clear_ignored``
     - CLEAR ends with OKAY but clears nothing
     - ``bridge_reset``
     - zero
   * - ``bench_clear_any_data``
     - CLEAR clears whatever bit 0 holds
     - ``bridge_reset``
     - zero
   * - ``bench_status_early``
     - STATUS.CLK_RESET falls before the flag that ends clk-register accesses
     - ``reset_edge``
     - zero
   * - ``bench_store_not_cleared``
     - A residual store is cleared only in reset, not at its free
     - ``workload``
     - zero
   * - ``bench_free_asleep``
     - The decoder's clock gate does not open for a store's free
     - ``wake``
     - zero

The last two cases break the residual stores (specification, section Residual stores). A store that is not cleared at its free passes its residuals to the next record on it in every entry that the record does not write, and ``workload`` fails at its ninth color. A decoder whose gate stays closed for the free neither clears the store nor releases it, and ``wake`` hangs. A copy with the second fault also hangs ``chunks`` and ``ring``, and a copy with the first fails every run, when each was run through the sign-off's bench check.

The three four-state cases pass from an all-zero start. ``bench_scratch_unreset`` also fails ``core_reset`` from the sign-off's random start with seed 6, but not from every seed, because the start state can load 0 into SCRATCH before the first reset.

Equivalent mutants
------------------

The sign-off's mutants check leaves three mutants of the decoder that no input allowed by the interface can tell from the RTL. No test can catch them, so they are recorded here with the reason. Each was applied by hand to a copy of the RTL, in all four decoders, and every run of the list passed on that copy in the sign-off's bench check. No probe counted how often the runs reach the change. The first two are the changes of two of release 1.0's survivors. The third is new in release 1.1, whose testbench is locked, so it stands as an open item in the sign-off's pending list until a proof settles it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - ``rtl/shd_decoder.sv:320``, decoder 2
     - Bit 24 of ``barrel_window`` is no longer masked by ``barrel_count``
     - The bit differs only when ``barrel_count`` is 25 or less, so it lies past the end of the valid lines. The decoder then counts it as invalid in ``extra_after`` and ``extra_count``, and it enters the window only below ``window_count``. A reload takes ``ahead[49:25]`` and leaves the bit out. The choice between decode and stall, the code length, the level and the residual count depend on valid window bits alone. Invalid bits reach only ``residuals_left`` and ``write_magnitude`` after a format error, where the record has ended and no level is written.
   * - ``rtl/shd_decoder.sv:245``, decoder 3
     - The threshold ``2n + 26`` reads 46 instead of 44 for n = 9
     - With ``barrel_count`` at 45 or 46 after a 19-bit code, ``extra_count`` becomes 26 or 27 instead of 25 for one cycle. Every branch of the decode loop writes ``extra_count`` again on the next edge. In that cycle it is read only by ``extra_count >= 2n + 1``, whose right side is at most 25, and by the reload load, which never follows a decode cycle.
   * - ``rtl/shd_decoder.sv:332``, decoder 2
     - The valid mask of bit 44 of the staged record is inverted, so bit 5 of ``staged_window`` is 0 while it is valid and may be set past the record's valid bits
     - The staged window's low 25 bits become ``ahead[49:25]`` at the switch and serve as ``extra`` for the first decode of the record only, since ``ahead`` takes the barrel's bits on the next edge. That bit enters the window only with a shift of 21 bits or more, and the first code of a record is a run, which is at most 11 bits long without a format error. A longer first code ends the record with an error, whose window is never used again.

Release 1.2
-----------

Release 1.2 added ``STATUS.IDLE`` and revision 0x02. Its sign-off judged a patched copy of release 1.1's testbench, and from release 1.3 that copy is the testbench in ``tb/``, line for line. Beside the idle run, it changes two expected values of release 1.1's checks and nothing else. ``ID`` reads 0x53484402, and the pipelined ``STATUS`` read of the ``registers`` run, the only read of release 1.1's runs that compares bit 1, expects ``IDLE`` = 1, since nothing is in flight there. The ``bridge_reset`` run reads ``STATUS`` bit 0 only and is unchanged.

The sign-off takes at most twelve runs of a bench, and release 1.1 uses all twelve. The idle run therefore takes the place of the ``wake`` entry in the list, as ``+test=idle +seed=10``, and starts with the wake sequence unchanged. The other eleven entries are release 1.1's.

After the wake sequence, ``idle`` judges every ``STATUS`` read at its address phase against a model of the work in flight: records accepted on the record port less colors taken on the color port, and a bank loading from a load's first accepted beat to its 768th. ``IDLE`` must read 0 once work has been in flight for 4 ``clk`` plus 4 ``hclk`` cycles, must read 1 once nothing has been in flight for that long, may read either value in between, must not read 1 within 2 ``clk`` plus 1 ``hclk`` cycles of the end of the work, and must read 0 whenever ``CLK_RESET`` reads 1. Each phase also counts the reads that it held to 0 and to 1, and fails when too few were, so that no phase passes without judging anything. The phases are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - What it does
   * - Polled pauses
     - The ``wake`` case again, with ``STATUS`` read on every ``hclk`` edge through its pauses.
   * - Clock stops
     - ``clk`` held low for 300 ``hclk`` cycles in two of the pauses, each after a read has returned ``IDLE`` = 1, with every source quiet and ``STATUS`` read throughout the stop. After the first restart the record, residual beat and codebook beat that the case held back are offered on the first edges. All 66 colors of the case are checked bit for bit.
   * - ``col_ready`` stall
     - ``col_ready`` low with every record of a case accepted and decoded and no color taken. ``IDLE`` stays 0 until the colors leave.
   * - Load stopped halfway
     - The DMA stops a load after beat 384. ``IDLE`` stays 0 until the 768th beat. Then 10 residual beats arrive with no record, and ``IDLE`` stays 1.
   * - Resets
     - ``rst_n`` alone with nothing in flight and with records held, ``hresetn`` alone in both states with a ``STATUS`` read on the first ``hclk`` edge after it, and both resets at three relative alignments with records held, each at its minimum length. Records are held by a case whose load never comes.

Each new check has a bad case in ``tests/cases/bench_idle_NAME.edit``. Each runs ``idle`` from a zero start, and ``make bench-cases`` runs them with the bad cases above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Fault
     - Fails with
   * - ``bench_idle_ignores_records``
     - ``IDLE`` leaves out the count of records without a color
     - ``STATUS.IDLE reads 1 with work in flight``, in the polled pauses
   * - ``bench_idle_ignores_loading``
     - ``IDLE`` leaves out the loading bank
     - the same message, in the load stopped halfway
   * - ``bench_idle_sync_fabric_reset``
     - The synchronizer is in the ``hresetn`` reset
     - ``STATUS.IDLE reads 0 with nothing in flight``, after ``hresetn`` alone
   * - ``bench_idle_in_reset``
     - ``IDLE`` is not gated by ``CLK_RESET``
     - ``STATUS.IDLE reads 1 while STATUS.CLK_RESET reads 1``
   * - ``bench_idle_unsynchronized``
     - The flag reaches ``STATUS`` without its flip-flop and synchronizer
     - ``STATUS.IDLE reads 1 only ... after the work in flight ended``

The bounds are the interface's, which allow for the crossing's delay and the clock latency at the pins. At RTL and on the netlists without delays the flag moves about 2 ``clk`` cycles plus 2 to 4 ``hclk`` cycles after the change, so the bench does not show how close the layout comes to the bound. The firmware sequence of the integration notes is not simulated, and neither is a ``CLEAR`` while records are in flight.

Release 1.3
-----------

Release 1.3 is built again from the RTL with release 1.2's function, so it is judged by the same locked testbench. The sign-off's bench check runs every entry of the list on the RTL, and its netlist runs repeat every entry on the synthesized netlist and on the routed netlist, which holds the spare cells. The spare gates have tied inputs and open outputs, and a spare flip-flop drives only the scan input of the next flip-flop on its chain, which ``scan_en`` low ignores, so nothing that a run checks depends on a spare. The run record Release 1.3 gives the results.

The bad cases of release 1.2 are ordinary bench cases now, and the revision's tie cells add one. ``bench_revision_tied_high`` gives the tie cell of ``ID`` bit 0 the other value in ``shd_revision``, as a move of that bit's net to its spare tie would. ``ID`` then reads 0x53484403, and the ``registers`` run from a zero start must fail with ``ID: register 0x000 reads 0x53484403, expected 0x53484402``. ``make bench-cases`` runs all nineteen cases.

The spare cells have no partner in the synthesized netlist, and each check treats them as below. Honshu-SHD own checks gives the details of the own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Spares
   * - Proofs of the placed and routed netlists (``make equivalence``, ``make equivalence-final``)
     - The scan flip-flops whose names begin with ``spare_`` are taken out and their outputs tied low before the proof. The spare gates and ties stay. Every other register must find its partner.
   * - Bad case of the placed proof, ``place_equivalence_extra_flop.edit``
     - ``spare_10_flop_clk_0`` is renamed ``extra_10_flop_clk_0``. It feeds the scan input of a lane register and stays in the netlist, so the proof must fail for want of its partner. The routed proof has no bad case of its own.
   * - Sign-off equivalence and rtl checks
     - They judge the routed layout as it is, spares included.
   * - Own scan check
     - Each spare flip-flop is a flip-flop of its chain.
   * - Own reset check
     - The spare flip-flops of the routed netlist are ordinary flip-flops. The synthesized netlist has none.
   * - Own power ratio, Vt mix and utilization
     - Each spare is a placed cell.
   * - Own clock report
     - The spare flip-flops' clock pins count among their clock's flip-flops.
   * - Spare report (``make spare-report``)
     - Checks the spares themselves, with seven bad cases.

Release 1.3 carried ``make revision-trial``, which set revision 0x03 on a copy of the routed layout, to show that a revision is a change of metal and vias. It applied the RTL change (``IDENTIFIER`` 0x53484403) to a copy of the sources and synthesized it as the reference. On a copy of the final DEF it moved the net of ``ID`` bit 0 from its low tie to the spare high tie beside it, routed that net alone on M2 and M3 while every other net was held as an obstacle, and spliced the new wiring into the DEF. The frozen check with the base layers kept and equivalence against the synthesized RTL with 0x03 both passed on the copy, which was not timed or simulated (run record Release 1.3). Release 1.4's change makes the same move, and the trial's target is gone.

``make mutant-30-proof`` tries to settle mutant 30 (section Equivalent mutants) with the equivalence tool. It maps one decoder and its clock gate to gates, with and without the change, each inside a wrapper that holds dispatch, take and free to the front end's order and leaves the line data free. The two are compared from reset, with free registers and ``scan_en`` held at 0. A bad case, the same change at bit 0 of the staged record, must differ first, and it fails at the wrapper's output ``form_residuals[0]``, as it should. The mutant itself must then be proved equal, under a budget of 1,200 s and then 3,600 s. Every run so far ended undecided with no difference found. The search for relations between the two sides' registers stopped at about the same time whatever the budget, and later, still without an answer, when it was given more time (the run record Release 1.3 gives the times). Mutant 30 therefore stays a survivor in the sign-off's pending list, and the argument of section Equivalent mutants stands without a proof.

Release 1.4
-----------

Release 1.4 adds ``STATUS.ERROR`` and revision 0x03 in metal only (specification, section Release 1.4). Release 1.4 judged its changed block with a patched copy of release 1.3's testbench, and that patched testbench is now ``tb/honshu_shd_tb.sv`` itself, as the lock holds it. The patch changes the expected ``ID`` to 0x53484403, notes each counted error for the new test, and adds the test ``error``. No expected value of release 1.3's ``STATUS`` reads needed a change: every released run passes unchanged on the patched RTL and netlists, as the sign-off's bench and gatesim checks show. The sign-off takes at most twelve runs, so the error test runs inside the ``idle`` entry, as ``+test=idle +seed=10 +also=error``, once the idle test has passed. The bench check runs every entry on the RTL, and the netlist runs repeat every entry on the synthesized and the routed netlist. In release 1.4 the routed netlist was the changed one, in which the used spares carry the flag.

The error test keeps a list of the changes of the flag, each with the earliest and the latest ``clk`` edge at which it can act, and judges every ``STATUS`` read at its address phase: it must return the old value when it comes less than one ``hclk`` cycle after the earliest edge, the new one from 2 ``clk`` plus 4 ``hclk`` cycles after the latest edge, and may return either in between, the interface's bounds. ``ERROR`` must read 0 whenever ``CLK_RESET`` reads 1. Each phase counts the reads that it held to a bound and fails when too few were. The phases are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - What it does
   * - Both resets
     - ``ID`` reads 0x53484403 and ``STATUS`` bit 2 reads 0.
   * - Each event alone
     - A color with the format error bit (``color_error``) sets the flag, with ``STATUS`` polled on every ``hclk`` edge. After a ``CLEAR``, a codebook beat with a wrong ``cb_tlast`` (``load_framing_error``) sets it again. More errors of both kinds with the flag at 1 keep it at 1 in every read.
   * - ``CLEAR``
     - A write of 1 to ``CLEAR`` bit 0 clears the flag, polled on every edge.
   * - Other registers
     - Twelve unused addresses (0x038, 0x108, 0x030, 0x034, 0x03C, 0x048, 0x088, 0x0F8, 0x208, 0x408, 0x808, 0xFF8) read 0, and ``ID``, ``CONFIG``, ``SCRATCH``, ``CLEAR``, ``BANKS`` and the six counters read as in release 1.3, with the flag at 1.
   * - ``clk`` stopped
     - ``clk`` held low for 40 ``hclk`` cycles with the flag at 1, ``STATUS`` read on every edge.
   * - ``hresetn`` alone
     - With the flag at 1 and at 0, ``STATUS`` read on the first ``hclk`` edge after the reset and four times more; the flag keeps its value.
   * - Both events close together
     - A format error and a load error taken 3 to 0 ``clk`` cycles apart in each order, one pair in the same cycle. The flag sets once in each.
   * - ``CLEAR`` against an error
     - A ``CLEAR`` and an error color on edges 2 to 9 after its address phase, one edge later in each trial. The flag is 1 exactly when ``FORMAT_ERRORS`` counted the color, and the trial whose error falls on the ``CLEAR``'s serve edge must leave the flag at 0 with the count at 0 (clear over set).
   * - ``STATUS`` behind ``CLEAR``
     - ``STATUS``, ``CLEAR`` and ``STATUS`` back to back with the flag at 1, the ``CLEAR``'s address phase in each eighth of the ``clk`` cycle. The read right behind the ``CLEAR`` must return 0 (interface, section Error flag).
   * - ``rst_n``
     - ``rst_n`` with the flag set, ``STATUS`` read on the ``hclk`` edges right after the clk domain enters reset (where ``CLK_RESET`` can rise before the synchronizer has taken the reset), and, from the fifth round on, a load error in the first ``clk`` cycle after the reset, which must be counted and set the flag.

Each new check has a bad case in ``tests/cases/bench_NAME.edit``, an edit of the RTL. ``make bench-cases`` runs them with the older cases, each from a zero start, and each must fail with the message on its ``# expect:`` line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Fault
   * - ``bench_error_format_only``, ``bench_error_load_only``
     - The flag is set by one of the two events only.
   * - ``bench_error_clear_ignored``
     - ``CLEAR`` does not clear the flag.
   * - ``bench_error_fabric_reset``
     - ``hresetn`` clears the flag.
   * - ``bench_error_set_wins``
     - An error in the cycle of a ``CLEAR`` sets the flag (set over clear).
   * - ``bench_error_same_cycle_lost``
     - The two events in one cycle cancel.
   * - ``bench_error_in_reset``
     - ``STATUS`` shows the flag without the ``CLK_RESET`` term.
   * - ``bench_error_aliased``
     - Every ``hclk`` address whose bits 3:2 are 2 shows the flag.
   * - ``bench_error_unsynchronized``, ``bench_error_late``
     - The flag reaches ``STATUS`` without its synchronizer, or four ``hclk`` stages late.
   * - ``bench_error_read_behind_clear``
     - Two more stages keep the flag inside its bounds, but the read right behind a ``CLEAR`` sees 1.
   * - ``bench_status_early``
     - ``STATUS.CLK_RESET`` falls before the flag that ends clk-register accesses.
   * - ``bench_revision_02``, ``bench_revision_tied_low``
     - The revision stays 0x02, in the RTL constant or on the tie cell of bit 0.

In release 1.4, equivalence and the rtl check of the sign-off proved the new registers, clear over set included, against the patched RTL, with the used spare flip-flops under their own names in the routed netlist. From release 2.0 the flag's registers are ordinary registers of the RTL and are proved as every other register is.

Release 2.0
-----------

Release 2.0 runs every entry at 833 ps: the sign-off adds ``+period_ns`` from ``design.json``, and the idle bench, the reset bench, the power ratio's runs and the bench cases take the same value from it. The testbench is release 1.4's, unchanged, and the lock holds it. It already checks the color port against the handshake rule, so the gap after each color that the grade's color port adds needs no change, and the workload's throughput figure stays 3,956 cycles for 989 colors, 48 lane cycles per Gaussian.

At 833 ps, 2.5 ns is three ``clk`` periods and 1 ps, so the phase of ``hclk`` against ``clk`` barely moves in a run. The entries ``bridge_reset`` and ``registers`` therefore take ``+hclk_ns=2.6``, whose phase moves by 101 ps in each ``hclk`` cycle, and the others keep 2.5 ns, so that some run applies the nominal period. The ``idle`` entry keeps 2.5 ns: its error test needs two clk resets with an ``hclk`` edge within one ``clk`` cycle of the reset's start, and with ``hclk`` at 2.55 to 2.7 ns it found fewer and failed its own count, while 2.5 and 2.75 ns passed.

Coverage and mutants run with the locked testbench at each RTL change of the grade, because at ``--release`` only the locked testbench counts. On the grade's RTL the mutants check passed with 27 of 30 drawn mutants and every control mutant caught. Its survivors are in the decoders (section Equivalent mutants), and one of them is release 1.3's mutant 30, which the pending list keeps.

The bad cases run at 833 ps as well. One of them, ``bench_stale_read``, in which the bridge raises a new request while the previous acknowledge is still seen in ``hclk``, fails the ``bridge_reset`` entry at 941 ps but passes every entry at 833 ps, with ``bridge_reset`` seeds 1 to 21 and ``hclk`` from 2.5 to 3.0 ns. At 833 ps three ``clk`` cycles of the acknowledge's path fit in one ``hclk`` period, so the acknowledge probably falls before the testbench's next access reaches the bridge. Whether another access pattern at the grade's clocks shows the fault is not settled. The testbench is locked, so the case stays in ``tests/cases`` as a miss that the pending list names, and ``make bench-cases`` reports it as such.

What is not checked
-------------------

These are left out of every run, beyond the items in the table:

* Throughput in the other cases, whose pauses, gaps, stalls or long records lie outside the conditions of the specification's rate.
* The exact cycle in which a counter event meets a CLEAR or a read in the same ``clk`` cycle. The testbench checks bounds only.
* Latency, and the number of wait states of a clk-register access beyond the 100-cycle limit.
* Resets shorter than their minimum length, and the 8-``hclk`` bound of ``rst_n`` at clock ratios other than 5.3.
* A reset of the bridge's acknowledge synchronizer by ``hresetn``. The RTL keeps it out of reset, but the testbench cannot see the difference at the nominal clocks, because the acknowledge of a cut handshake leaves the synchronizer before the first access after ``hresetn``.
* Scan shift and ``scan_out``.
* Traffic that breaks the host's rules (records beyond the chunk rule, codes that overlap the previous record's, starts a ring or more apart).
* Clock ratios other than the nominal ones, outside the last part of ``reset_edge``, unless you give ``+period_ns`` and ``+hclk_ns`` yourself.
* A fix from the spares. Release 1.4's netlist runs simulated its changed routed netlist; the grade's layout has every spare free.
* The rate of the color port under a fixed ``col_ready`` pattern. The ``backpressure`` entries stall ``col_ready`` and check every color, but no entry measures colors per cycle while it stalls.
* The exact ``clk`` edge on which a ``CLEAR`` is served against an error of the same cycle, beyond the order that the ``CLEAR`` against an error phase checks.

Running the testbench
---------------------

The sign-off runs every entry of the bench's plusargs list in its own simulation, from the project's root. While you work, you can build the testbench with Verilator and run one entry at a time. The kit's cell and SRAM models must be on the file list, and the simulation must start in the project's root so that it finds ``tests/cases``. The platform's SRAM models OR each write into the stored word, so use copies that write the word plainly, or every case fails:

.. code-block:: none

   verilator --binary --timing --top-module honshu_shd_tb -Mdir build/tb \
       tb/honshu_shd_tb.sv rtl/*.sv CELL_AND_SRAM_MODELS
   build/tb/Vhonshu_shd_tb +test=ring +seed=5 +period_ns=0.833

Every run of the list takes well under a second of simulation at RTL. The plusargs of a reset run include its random start, so the same entry repeats the sign-off's run.
