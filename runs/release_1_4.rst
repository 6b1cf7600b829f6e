Release 1.4
===========

Release 1.4 adds ``STATUS.ERROR``, a sticky summary of the two error counters beside ``IDLE``, and sets the revision to 0x03, as a change of metal and vias on release 1.3's routed layout, from the spare cells that release 1.3 placed for such fixes. Firmware then checks a view tile for errors with one zero-wait read of ``STATUS`` instead of two clk-register reads. No cell is added, removed, moved, resized or swapped, fill included. This record holds the change, the base and its fingerprint, the ECO's steps, the spares that it took, the frozen check's figures, timing, power and IR before and after, the new logic's worst paths, the own checks on the changed block and the release run.

Unless a section names another run, the figures come from the working build of the head, whose release 1.3 layout and changed layout are byte for byte those of the release run, and whose sign-off figures equal the release run's but for the simulation time (section Release run).

The change
----------

The interface (section Error flag) gives the bit and its bounds: set by every event that increments ``FORMAT_ERRORS`` or ``LOAD_ERRORS``, cleared by the clk domain's reset and by a write of 1 to ``CLEAR`` bit 0 with clear over set, formed in ``clk`` on the ungated root, taken to ``hclk`` through a two-stage synchronizer, read as 0 whenever ``CLK_RESET`` reads 1 and left alone by ``hresetn``. ``ID`` bits 7:0 read 0x03. Every other address reads as in release 1.3.

The specification's first recipe for this fix (section Spare cells) was short of it in three ways, and was corrected before the change was scripted: it had one set input for two events, its ``hclk`` select had no ``CLK_RESET`` term, and a select from the read strobe and address bits 3:2 alone would have shown the bit at unused addresses. A review of the change with fifteen concrete cases came before the script (design review, rows F1 to F12).

The base's RTL, constraints, flow scripts and synthesis settings stay as they were at 77d9a4f (``git diff 77d9a4f`` over ``design.json``, ``rtl/``, ``constraints/``, ``flow/`` and the synthesis script and settings shows nothing). make applies the patches in ``eco/`` to a copy of the sources in ``build/honshu_shd_r3/src/``:

* ``eco/error_flag_rtl.patch`` adds the flag to the register unit as its spare flip-flops hold it: ``u_regs.error_n`` holds the complement of the flag, 1 after reset and after ``CLEAR``, and ``u_regs.u_error_sync`` (a new wrapper, ``shd_sync_inverted``) holds the first stage true and the second as its complement, since the spare flip-flops have an inverted output only. ``STATUS`` bit 2 returns the synchronized flag gated by ``CLK_RESET``, and the revision constant becomes 0x03.
* ``eco/design_files.patch`` lists the new wrapper, ``eco/honshu_shd_tb.patch`` and ``eco/design.json.patch`` add the error test to the testbench copy, and ``eco/reset_xcheck_tb.patch`` makes the reset bench read ``STATUS`` and ``ID`` (Honshu-SHD verification and Honshu-SHD own checks, sections Release 1.4).

The patched RTL, synthesized as release 1.3's was (``make r3-synth``), has 56,913 cells and 12,690 registers (release 1.3: 57,156 and 12,687), because synthesis maps the whole design again. It is the reference of the sign-off's equivalence and rtl checks and is not placed.

The base and its fingerprint
----------------------------

The change starts from release 1.3 as it was signed off. ``scripts/layout_fingerprint.py`` reads a final DEF and hashes its floorplan, vias, pins, cells with their places, nets with their connections, wiring and supply wiring, and ``eco/release_1_3.fingerprint`` holds those hashes for release 1.3. It was written from a clean clone of 77d9a4f with an empty build folder and the locked files beside it, built by ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4"`` with the Makefile's eight threads and the tool versions of the tools notes, in 47 minutes beside other runs. That build reproduced release 1.3:

* Its sign-off passed 29 checks, ``rebuilt`` among them, which holds the committed views of 77d9a4f (release 1.3's) equal to the build. It failed ``record`` on the wire length only (505,653 um against 484,312 um recorded), because the ``runs/signoff.csv`` of 77d9a4f still held the first build's figures: the second build's were recorded after it, by c6e0116. Its figures equal c6e0116's ``honshu_shd`` rows in every one of the 17 recorded figures (setup +37.741 ps, hold +11.209 ps, 63.402 mW, 505,653 um, 57,156 synthesized cells and the rest).
* Every own check passed with the release's figures (16 chains, SLVT 8.4% and RVT 56.1% of 76,148 cells, idle 2.139 mW and workload 27.233 mW, the spare report), and each bad case failed with its message.

``make fingerprint-check`` holds every rebuilt base to the fingerprint before the change runs, and stops on a difference. Its bad case moves one spare tie and must fail with ``cells differ``. Three more builds of the base gave the same final DEF and passed: those of the two release runs' clones (section Release run), from empty build folders, and the working build, which took the 77d9a4f build's synthesis and redid every later stage. No build has given a different base so far; another machine's clean clone that did would stop at this check, and that would be a finding to record.

The ECO script
--------------

``eco/error_flag.tcl`` runs in the router on release 1.3's ``final.odb`` and ``final.def``, with the routines of ``flow/eco_query.tcl`` and its own in ``eco/eco_routines.tcl``. Its steps, each of which stops the run when a query does not find exactly one answer:

1. Find the two events by their registers: ``u_back_end.u_color_queue.color_error`` and ``u_back_end.u_codebook.load_framing_error`` hold their events true, so their ``QN`` nets (``_012554_``, ``_012556_``) carry them inverted.
2. Find the counters' clear as the one OR gate that joins the clk domain's reset, traced from the reset bypass multiplexer, with a net whose fan-in holds the bridge's held write data: ``_036708_``.
3. Find read data bit 2's register and its D (``_045840_``), and the read strobe of the ``hclk`` registers as the input of that D gate whose fan-in holds ``hresetn`` and address bits 11:4 and which reaches the D gates of other read data bits (``_036042_``, inverted on ``_036043_``). Find the inverted address bit 3 (``_016583_``), address bit 2 (``net225``) and ``CLK_RESET`` true (``_016390_``) by what drives them.
4. Take the spares nearest the logic that they join, a gate from any module and a flip-flop from a module of its domain (table below).
5. Take each used input off its module's tie net and connect the new nets: the set ``NAND2`` of the two inverted events, the active-low clear from an inverter on the counters' clear, the flag's ``OAI21`` of its own ``QN``, the set and the clear into the ``clk`` spare flip-flop's D, the ``hclk`` pair behind it, and the ``STATUS`` select (``OR4`` of the inverted strobe, inverted address bit 3, address bit 2 and ``CLK_RESET``, then an inverter) into an ``AO22`` that passes the old D or the synchronized flag to read data bit 2. The ``AO22``'s constant input takes the module's spare high tie. Unused inputs of a used gate stay on their tie.
6. Move the net of ``ID`` bit 0 from its low tie to the spare high tie beside it, after checking that the layout holds revision 0x02 in that bit.
7. Check that no pin of a used spare is open, write the list of used spares (which make then holds equal to the committed ``eco/spares_used.tsv``) and the list of touched nets, hold every other net as special wiring, and route the 26 touched nets on M2 to M5 alone: global route, then detailed route.
8. Splice the touched nets into release 1.3's DEF, with the block's pins in the base database's order, read the result back, check that every touched net has wiring and that the wiring has no fault, and run the router's check: 0 violations. Set the keep flags of 1,513 cells and 126 nets as the base database has them.

Timing met setup and hold with margin after the route (sections Timing, power and IR and Worst paths of the new logic), so no repair was made: there was none to make from the spares or the route, and no cell may be added.

.. list-table:: Spares used (``eco/spares_used.tsv``, as the script wrote it)
   :header-rows: 1

   * - Spare
     - Stands for
     - Distance from its target (along x plus y)
   * - ``spare_05_flop_clk_0``
     - ``u_regs.error_n``
     - 10.2 um from the mean of the two event registers and the clear gate
   * - ``spare_05_oai21_0``
     - the flag's next state
     - 1.6 um from the flag's flip-flop
   * - ``spare_46_nand2_0``
     - the set
     - 10.0 um from the mean of the two event registers
   * - ``spare_41_inv_0``
     - the active-low clear
     - 1.5 um from the clear gate
   * - ``spare_02_flop_hclk_0``, ``spare_02_flop_hclk_1``
     - ``u_regs.u_error_sync.stage1`` and ``stage2_n``
     - the ``hclk`` pair nearest read data bit 2
   * - ``spare_02_ao22_0``
     - read data bit 2's new D
     - 2.5 um from read data bit 2
   * - ``spare_02_or4_0``
     - the ``STATUS`` select, inverted
     - 0.9 um from the ``AO22``
   * - ``spare_02_inv_0``
     - the ``STATUS`` select
     - 0.8 um from the ``AO22``
   * - ``spare_02_tie_high``
     - the ``AO22``'s constant 1
     - the tie of module 02
   * - ``spare_revision_0``
     - ``ID`` bit 0 at 1
     - 1.30 um from the low tie of bit 0

The 26 touched nets are the seven new ones (set, clear, next state, the select and its complement, the constant 1, the new read data D), the eleven base nets that gain a load or change it (the two inverted events, the counters' clear, the three used flip-flops' ``QN``, the inverted strobe, the inverted address bit 3, address bit 2, ``CLK_RESET``, and the old D of read data bit 2, which now feeds the ``AO22``), the seven tie nets that lose the used inputs and the net of ``ID`` bit 0. Of these, 19 replaced nets of release 1.3's DEF and 7 were added.

Frozen check
------------

The configuration ``signoff/honshu_shd_r3.toml`` includes the locked limits. Its ``[frozen]`` table starts from release 1.3's final DEF as make rebuilt it, keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and holds every layer from V0 to Pad except the 26 touched nets, each named in the reason with its purpose. ``make r3-config-check`` holds that list equal to the nets that the script wrote.

.. code-block:: none

   PASS  frozen       27 of 27 items passed
         base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
         every layer V0 to Pad: 0 changes outside the excepted nets
         listed: 0 frozen.except names that match no change
         figures: cells_added 2, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 26
         notes: frozen.except allows 23 changes on M1 and V1, 26 on M2, V2 and M3, 12 on V3 and M4,
                4 on V4 and M5

The check counts 2 cells added and 1 removed, but does not name them. Its own rows of instances are the same in both layouts, 179,153 of them with name, cell, place and orientation, and ``base_layers`` shows 0 changes, so no cell moved or changed. In the netlists that the check writes from the two DEFs, exactly three cells go from no connection to some or back: the two spare ties that the change connected (``spare_02_tie_high`` and ``spare_revision_0``) and the low tie of ``ID`` bit 0, which it left without a load. That fits the counts, which then read connections rather than cells; this is a reading of the check's files, not something the check states. The LEF written from the changed block is release 1.3's byte for byte.

Timing, power and IR
--------------------

.. list-table:: Release 1.3 (sign-off of the clean build of 77d9a4f) and release 1.4 (sign-off of the changed block)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, func, SS
     - +37.7 ps
     - +37.7 ps (the same path, in the lanes)
   * - Hold, both modes, FF
     - +11.2 ps
     - +11.2 ps
   * - Hold, both modes, TT
     - +18.4 ps
     - +18.7 ps
   * - Setup, shift, SS
     - +2,360 ps
     - +2,354 ps
   * - Port skew
     - 8.8 ps
     - 8.8 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 353 to 375 ps, 22.4 ps
     - 353 to 375 ps, 22.4 ps
   * - Sign-off power, sustained window at TT
     - 63.402 mW
     - 63.402 mW (the configuration's goal: 62.768 to 64.036 mW)
   * - Standard-cell power, own ratio script
     - 27.233 mW
     - 27.233 mW (within 0.001 mW; the target is 1%)
   * - Idle standard-cell power and ratio
     - 2.139 mW, 7.9%
     - 2.139 mW, 7.9% (within 0.001 mW; the target is 1%)
   * - Static IR drop, VDD
     - 0.84%
     - 0.84%
   * - Vt mix
     - SLVT 8.4%, RVT 56.1% of 76,148 cells
     - the same cells
   * - Wire length, vias
     - 505,653 um, 739,322
     - 505,768 um (+115 um, on M2 to M5), 739,361
   * - Timed endpoints, crossings
     - 53,863, 1,098
     - 53,869, 1,104

The power runs' windows hold no error, so the used gates do not switch in them, and the flag's three flip-flops take clock power as the spare flip-flops did before. The figures therefore agree to the last digit shown. The flow's own timing of the changed block (``make r3-timing``) gives +31.5 ps setup at SS and +11.7 ps hold at FF, against +31.9 and +11.7 ps for release 1.3's last timed stage, its routed repair before fill.

Worst paths of the new logic
----------------------------

From ``eco/eco_paths.tcl`` on the changed block's extracted wires, functional mode, as ``make r3-timing`` prints them:

.. code-block:: none

   setup at SS
   spare_05_flop_clk_0/D (u_regs.error_n)       slack  579.8 ps from u_regs.u_bridge.held_index[2] (the CLEAR decode)
   spare_02_flop_hclk_0/D (stage1)              slack  816.2 ps from spare_05_flop_clk_0 (the crossing, held to 941 ps)
   spare_02_flop_hclk_1/D (stage2_n)            slack 2327.0 ps from spare_02_flop_hclk_0
   u_regs.read_data[2]/D                        slack  724.5 ps from u_regs.u_bridge.read_data[2]

   hold at FF
   spare_02_flop_hclk_1/D (stage2_n)            slack   15.1 ps from spare_02_flop_hclk_0
   u_regs.read_data[2]/D                        slack   19.0 ps from ahb_addr[2]
   spare_05_flop_clk_0/SI                       slack   23.7 ps from a decoder store register (its scan link, unchanged)
   spare_05_flop_clk_0/D (u_regs.error_n)       slack   32.9 ps from its own QN
   spare_02_flop_hclk_0/D (stage1)              no hold check: clk and hclk are asynchronous

The crossing into the first stage takes about 125 ps of its 941 ps bound, so the bounds of the Error flag table, which allow a whole clk period for it, hold with room. The link between the two ``hclk`` stages keeps 15.1 ps of hold at FF with no buffer, the design review's row F6 case.

Own checks on the changed block
-------------------------------

``make r3-own-checks`` ran on the working build of the head before the power comparison was added, and in full in the release run (section Release run):

.. code-block:: none

   PASS: 16 chains shift end to end on build/honshu_shd_r3/final.v (longest 844 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 8.4% (at most 32%), RVT 56.1% (at least 35%) of 76148 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd_r3/final.odb
   PASS: idle 2.139 mW, workload 27.233 mW, ratio 7.9% (at most 15%), routed database, extracted parasitics
   spare report: 11 spares used, 945 free
   spare report: all passed
   PASS: 14 testbench bad cases each fail with their message

The spare report lists each used spare with what it stands for, and holds the 945 others to every rule, with 956 spares in 59 modules as before. Each own check's bad case failed with its message, the two new spare cases and the reset case of the flag among them. The own proofs found the patched synthesized netlist equal to the patched RTL, and the changed routed netlist equal to the patched synthesized netlist, with the three used spare flip-flops kept under the names of the registers that they stand for and the 60 unused ones taken out. With the two synchronizer stages swapped in a copy of the list, the proof fails, and both stages and read data bit 2 are among the points that differ. The configuration check found the 26 touched nets excepted, each with its purpose, and the new crossing listed from ``spare_05_flop_clk_0``.

Layout
------

.. image:: layout_release_1_4.png

The picture is release 1.3's with the eleven used spares in yellow, ringed, and the routed segments of the 26 touched nets in black. The change lies in the south-west, within about 26 um by 34 um: the ``hclk`` module 02 and the revision ties by the register unit, the flag's module 05 and the clear's inverter of module 41 above them, and the set gate of module 46 in the color queue, 10 um from the color error register. The longest touched nets are the two inverted error events (51 and 46 um of wire), which now reach the set gate, and the flag's ``QN`` (24 um), which runs to the synchronizer. The picture below shows the change alone, with each used spare named.

.. image:: layout_release_1_4_change.png

Release run
-----------

The project was cloned afresh at commit f6b88ee, with an empty build folder and the locked files beside it, and ``make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"`` built every stage of release 1.3 from synthesis to GDS, checked the base against its fingerprint, copied and patched the sources, synthesized the patched RTL, ran the change script, built the changed block's views, ran the whole sign-off of ``signoff/honshu_shd_r3.toml``, which wrote the ``honshu_shd_r3`` rows of ``runs/signoff.csv``, and then the own checks on the same routed database. It ended with exit 0 after 69 minutes (4,116 s) on 15 cores, CI beside it for part of the time. The recorded rows came out the same as those already committed, so the clone stayed clean. Its release 1.3 layout and changed layout are byte for byte those of the working build.

.. code-block:: none

   layout fingerprint: PASS build/honshu_shd/final.def matches eco/release_1_3.fingerprint
   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       27 of 27 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed    100% of lines, 99.3% of branches
   PASS  mutants      2 of 2 items passed    28 of 30 caught, 20 of 20 in control
   PASS  goals        4 of 4 items passed    the power goal of release 1.4 among them
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS honshu_shd_r3: 30 passed; not applicable: antenna, levels, faults, record
   PASS: 16 chains shift end to end on build/honshu_shd_r3/final.v (longest 844 flip-flops)
   PASS: every control and data output known after reset on 2 netlists
   PASS: SLVT 8.4% (at most 32%), RVT 56.1% (at least 35%) of 76148 cells
   PASS: clock trees of clk, hclk reach every flip-flop at SS and FF on build/honshu_shd_r3/final.odb
   PASS: idle 2.139 mW, workload 27.233 mW, ratio 7.9% (at most 15%), routed database, extracted parasitics
   spare report: 11 spares used, 945 free
   spare report: all passed
   PASS: workload and idle standard-cell power within 1% of the base's
   PASS: 14 testbench bad cases each fail with their message
   eco config check: PASS

In the same run 37 bad cases failed with their messages: the fingerprint, LEF and view cases, the own checks' cases with the nine of the spare report, the power case against release 1.3, the reset case of the flag, the fourteen bench cases, the swapped-stages proof (``differs at u_regs.u_error_sync.stage1``) and the configuration case. The lock check judges two items for ``honshu_shd_r3``, the locked files and the pending rows; its third item, the include of a locked limits file of the configuration's own name, has no such file to judge, and the configuration includes ``signoff/honshu_shd.limits.toml`` as release 1.3's does. ``signoff run signoff/honshu_shd_r3.toml --release -j 4`` on the same build and commit then gave:

.. code-block:: none

   PASS  frozen       27 of 27 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS honshu_shd_r3: 31 passed; not applicable: antenna, levels, faults

An earlier release run, of a clean clone of 963542c, had given the same layouts, the same sign-off figures and SIGNOFF PASS with 30 checks, and wrote the rows that 45787f1 committed. Three things changed after it, so the release was run again: its swapped-stages proof case had matched its failure on the word ``Verdict``, which the proof prints when it passes as well (6896d45 makes it name the points that differ); the configuration had no target of release 1.4's own, and the own checks did not hold the power to release 1.3's (f6b88ee adds the goal and ``make r3-power-against``); and CI's floorplan check ran every sed case in ``tests/cases``, release 1.4's fingerprint and configuration cases among them, and failed on b4c6380 (015a271 limits it to ``floorplan_*.sed``).

A clean clone of f6b88ee with an empty HOME passed CI, all six steps, in 15 minutes (914 s), beside the release run on the same machine, and a clean clone of b4c6ef9, which changes only the tools notes, passed again in 942 s beside the ``--release`` run: the changed block's sign-off of the sources (lock, design, bench, coverage and mutants on the patched copy), then release 1.3's synthesis, placement, placement checks, floorplan check, early sign-off and the proof of the placed netlist. Release 1.3's own sources sign-off, unchanged since release 1.3, left CI to keep it within 20 minutes.

What failed or went unchecked
-----------------------------

* The figures agree with release 1.3's because the power windows hold no error. No power run exercises the flag.
* The bench runs at RTL and on netlists without delays, so it does not show how close the layout comes to the interface's bounds; the crossing's 125 ps and the clock latencies do.
* The SRAMs are black boxes with typical timing and power only, as in release 1.3.
* Mutant 30 of release 1.3's draw stays in the sign-off's pending list. The changed block's draw does not hold it, and its two survivors are release 1.3's mutants 22 and 26 under new numbers, which the verification plan's argument covers (section Equivalent mutants); the patched testbench needed no new test for a new survivor.
