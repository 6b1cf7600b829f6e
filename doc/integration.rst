Honshu-SHD integration notes
============================

Honshu-SHD is delivered as a hard macro, ``honshu_shd``, placed twice on the chip, once per eye. This page gives what you need to place, supply, clock, time and test it. The behaviour at its ports is specified in the interface document (Honshu-SHD interface), and the plan of the block in the specification (Honshu-SHD specification).

Release 2.0 is the 1.2 GHz grade (``clk`` at 833 ps) of release 1.4's function and registers. It is built from the RTL, with its own layout inside release 1.4's outline, and its abstract is release 1.4's byte for byte, so it drops into the chip's slot for release 1.4. Its timing models, power and IR figures are its own, and this page gives them where they differ. Release 1.4 stays the 1.0625 GHz product.

Release 1.4 is release 1.3's layout with ``STATUS.ERROR`` and revision 0x03 made from its spare cells, in metal and vias only. Every cell, fill included, is where release 1.3 has it, so release 1.4's base layers are release 1.3's, and its LEF is release 1.3's byte for byte. Release 1.3 is the tapeout base. It is built again from the RTL with release 1.2's function, and it adds spare cells for fixes in metal after tapeout (section Spare cells). Release 1.1 has release 1.0's outline, pins, SRAM places and supply pins, and releases 1.2 to 1.4 keep them, so each release replaces the one before it without a change to the chip's floorplan. The figures on this page are release 1.3's, from its release run (run record Release 1.3, second build), unless they name another release. Release 1.4 changes them as its run record gives (run record Release 1.4).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Contents
   * - Layout
     - ``build/honshu_shd/views/honshu_shd.gds`` (``make signoff``)
     - The routed block with fill, streamed from the final database
   * - Abstract
     - ``views/honshu_shd.lef``
     - Outline, signal pins, the M9 supply pins and obstructions
   * - Timing
     - ``views/honshu_shd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - One timing model for each corner, each written in a session with only that corner loaded, from the functional mode's constraints without driving cells
   * - Netlist
     - ``build/honshu_shd/views/honshu_shd.v``
     - The routed netlist with the spare cells, for flat timing and gate-level simulation
   * - Parasitics
     - ``build/honshu_shd/views/honshu_shd.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Extracted from the routed block. The kit has one set of extraction rules, so the three files differ only in rounding.
   * - Constraints
     - ``build/honshu_shd/views/honshu_shd.func.sdc``, ``.shift.sdc``
     - The block's constraints of each mode, with the port budgets resolved to the built clock tree

The timing models carry the functional mode only. The SRAM views in the kit are typical only, so every arc through an SRAM is an estimate. The abstract and timing models committed in ``views/`` are release 2.0's, and its sign-off holds them equal to a fresh build. The abstract is byte for byte release 1.4's, 1.3's and 1.2's. The timing models are written at 833 ps from release 2.0's own layout, so they differ from release 1.4's in every arc. Release 1.4's views are those of its commit.

Outline and pins
----------------

The die is 246.312 x 155.445 um (38,288 um2), with the core inset by about 2 um on each side. The views are drawn in the R0 orientation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - 360: ``rec_*``, ``cb_*``, ``res_*``
     - y = 32.2 to 66.6 um
   * - East
     - M4
     - 66: ``col_*``
     - y = 0.8 to 66.6 um
   * - South
     - M5
     - 124: ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x = 0.8 to 215.7 um

Place each copy so that the depth sorter and the DMA reach its west edge and the blender its east edge with short wires, because the port budgets leave 420 to 470 ps of the 833 ps cycle outside the block (941 ps up to release 1.4).

The second copy can be mirrored about the vertical axis (MY) to face the other eye's sorter. Its record and stream pins then lie on the east edge and its color pins on the west edge, and the south pins run in the opposite order. The timing models do not depend on the orientation. A copy mirrored about the horizontal axis (MX) puts the SRAM row on the south side and needs its rows flipped, so keep both copies in R0 or MY.

Supplies and keep-outs
----------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shape
   * - ``VDD``
     - M9
     - 12 vertical straps, 1.6 um wide, on a 20 um pitch, over the full core height
   * - ``VSS``
     - M9
     - 12 vertical straps, interleaved with ``VDD``

Connect every strap to the chip's grid over its whole length. The block has one supply at 0.63 V (SS). Its own static drop at full load is given in the table below. The specification allows 3% on each rail in all, and the drops of the block and of the chip's grid to its pins add, so the chip's grid must stay within the remainder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at full load (sustained workload window, first to last color), TT, release 2.0 at 833 ps
     - 73.8 mW, of which 32.4 mW in the standard cells and 41.4 mW in the SRAMs (an estimate from typical-only views, 3.4 and 1.7 mW each for IR), about 105 mA at 0.7 V (sign-off's power check). Release 1.4: 63.4 mW at 941 ps.
   * - Idle power of the standard cells, clock running and no records, TT
     - 2.597 mW, 7.9% of their 32.995 mW over the same window (own power ratio script). The spare cells' share was 0.105 mW in release 1.3 and was not measured again.
   * - Static drop inside the block at full load, VDD and VSS
     - VDD 0.95% (6.6 mV), VSS 0.75% (5.3 mV). Release 1.4: 0.84% and 0.69%.
   * - Left for the chip's grid, each rail
     - VDD 2.05%, VSS 2.25%

The abstract obstructs M1 to M8 over the whole outline, and M9 everywhere except the supply straps. Route no chip signal over the block. Keep other cells out of the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Insertion delay to the flip-flops, SS
     - Insertion delay, FF
     - Skew, SS
   * - ``clk``
     - 1.2 GHz (833 ps)
     - 347 to 376 ps, mean 367 ps
     - 189 to 211 ps, mean 202 ps
     - 29.6 ps
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 121 to 125 ps, mean 124 ps
     - 63 to 65 ps, mean 64 ps
     - 3.7 ps

At TT the mean arrival at the port registers is 257 ps on ``clk`` and 83 ps on ``hclk`` in release 2.0 (sign-off's clock report; 251 and 82 ps in release 1.4). The block's port budgets count from the mean arrival of its clock at the port registers (359 ps on ``clk`` at SS), which the timing models already contain as clock-to-output and setup times at the pin. Balance the chip's clock to each copy's ``clk`` pin. The clock arrives about 65 ps later inside the block than in release 1.0, because each residual store entry has a clock gate below its decoder's gate, and a chip balanced to release 1.0's views must be balanced again with release 1.1's. Hold at the ports depends on the chip's wires to them, which the models cannot see, so time the top flat with the routed netlist and SPEF as well as with the models.

The table gives release 2.0's trees (own clock report on its final layout). Release 1.4's ``clk`` tree reached its flip-flops from 353 to 375 ps at SS with 22.4 ps of skew, about the same mean, so a chip balanced to release 1.4's views keeps its balance within a few ps, but read the new timing models before you sign off the top.

Release 1.3's clock trees are built again, and they also reach the spare flip-flops, which stand on the ungated roots of ``clk`` and ``hclk``. The ``clk`` tree is about 40 ps shorter than in releases 1.1 and 1.2 (a mean of 405 ps at SS there), so a chip balanced to release 1.2's views must be balanced again with release 1.3's.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Minimum length
   * - ``rst_n``
     - Active low, asynchronous at the pin. The block samples both edges with two ``clk`` flip-flops.
     - 32 ``clk`` cycles and 8 ``hclk`` cycles
   * - ``hresetn``
     - Active low, synchronous to ``hclk``. Drive it from a flip-flop on ``hclk``, as the AHB-Lite master's reset.
     - 4 ``hclk`` cycles

At 833 ps the 32 ``clk`` cycles of ``rst_n`` take 26.7 ns, still more than 8 ``hclk`` cycles. Either reset can be asserted alone. While the clk domain is in reset, no stream or record port accepts a transfer and ``col_valid`` is low. Software polls ``STATUS.CLK_RESET`` after a core reset before it reads the counters.

Register map
------------

The AHB-Lite slave decodes ``ahb_addr[11:0]`` and takes word transfers only. Registers in the ``clk`` domain are reached through a handshake and add about six ``hclk`` wait states.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Domain
     - Access
   * - 0x000
     - ``ID``: 0x53484403 in release 1.4, 0x53484402 in releases 1.2 and 1.3 and 0x53484401 in releases 1.0 and 1.1, with the revision in bits 7:0
     - hclk
     - RO
   * - 0x004
     - ``CONFIG``: lane count and decoder count
     - hclk
     - RO
   * - 0x008
     - ``STATUS``: bit 0 ``CLK_RESET``, bit 1 ``IDLE`` (from release 1.2), bit 2 ``ERROR`` (from release 1.4)
     - hclk
     - RO
   * - 0x00C
     - ``SCRATCH``
     - hclk
     - RW
   * - 0x010 to 0x028
     - ``RECORDS``, ``COLORS``, ``FORMAT_ERRORS``, ``LOADS``, ``LOAD_ERRORS``, ``RES_PACKETS``, ``BANKS``
     - clk
     - RO
   * - 0x02C
     - ``CLEAR``
     - clk
     - WO

Stopping the clock
------------------

From release 1.2 you can stop ``clk`` at the chip's clock gate between view tiles, when ``STATUS.IDLE`` reads 1. Firmware tells the releases apart by ``ID`` bits 7:0 and uses ``IDLE`` only from revision 0x02 (Honshu-SHD interface, section Revision). Stop and restart the clock in this order:

1. Let the depth sorter send the tile's last record and the DMA finish the tile's codebook loads and residual beats, and keep all three sources from offering a transfer until the clock runs again.
2. Keep ``rst_n`` high from here until the clock runs again, since ``rst_n`` is sampled on ``clk`` edges and a reset cut short by the stop is no reset.
3. Poll ``STATUS`` until two reads at least 4 ``clk`` cycles plus 4 ``hclk`` cycles apart both return ``IDLE`` = 1 (6 ``hclk`` cycles at the nominal clocks). A single read can still show 1 just after the last record was accepted, and the second read catches that record. ``IDLE`` = 1 also means that ``CLK_RESET`` reads 0.
4. Stop ``clk`` with a glitch-free clock gate. While it is stopped, access no clk register (0x010 to 0x02C), because such an access holds ``ahb_readyout`` low until the clock runs again, and AHB-Lite has no time-out. ``hclk`` registers, ``STATUS`` among them, work as usual.
5. Start ``clk`` again. The block resumes with the state that it held, so the next records, loads and residual beats can follow on the first ``clk`` edge.

The sources of the record and stream ports and the sink of the color port must either take the same gated clock or hold valid low while the clock is stopped, since a source on a free-running clock would see ``rec_ready``, ``cb_tready`` or ``res_tready`` frozen high and take a transfer that the block never saw. Residual beats written ahead of the next tile's records stay in the ring while the clock is stopped, and ``IDLE`` does not wait for them. A codebook load that has started holds ``IDLE`` at 0 until its 768th beat.

Checking a view tile
--------------------

From release 1.4 firmware checks a view tile for errors with one zero-wait read of ``STATUS``, in place of reads of ``FORMAT_ERRORS`` and ``LOAD_ERRORS``, which cross to the clk domain with wait states each and cannot be made while ``clk`` is stopped. ``STATUS.ERROR`` is 1 once an error has been counted since the last ``CLEAR`` or clk reset (Honshu-SHD interface, section Error flag). Use it only from revision 0x03. A tile is checked in this order:

1. Before the tile, write 1 to ``CLEAR`` bit 0. This also clears the six counters. A ``STATUS`` read after the write has completed returns ``ERROR`` = 0 unless an error of the new tile has been counted.
2. Send the tile, and wait for its end as in Stopping the clock: two ``STATUS`` reads at least 4 ``clk`` cycles plus 4 ``hclk`` cycles apart that both return ``IDLE`` = 1.
3. Take ``ERROR`` from the second of those reads. A color error is counted one ``clk`` cycle after its color is taken and a load error two ``clk`` cycles after its beat, so every error of the tile has been counted by the time the first read returns ``IDLE`` = 1, and the second read, at least 4 ``clk`` cycles plus 4 ``hclk`` cycles later, is past the flag's bound of 2 ``clk`` cycles plus 4 ``hclk`` cycles. The same read tells you whether ``clk`` can be stopped.
4. Only if ``ERROR`` reads 1, read ``FORMAT_ERRORS`` and ``LOAD_ERRORS`` (with ``clk`` running) to tell the two kinds apart.

``ERROR`` reads 0 while ``CLK_RESET`` reads 1, and a clk reset clears it. ``hresetn`` alone does not change it.

Scan
----

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``hclk`` flip-flops. The scan flip-flops have only an inverted output, so some chains invert from input to output.

The table gives release 2.0's chains, from the scan check's trace of its routed netlist (12,802 flip-flops), beside release 1.3's, which release 1.4 keeps. Release 1.3 is stitched again by location after global placement, and its spare flip-flops are on the chains: the one of each ``clk`` module on a ``clk`` chain, and the pair of each ``hclk`` module on chain 15, the second right after the first. No chain starts or ends on a spare flip-flop, and each chain reaches its ``scan_out`` pin through a buffer of its own. Build release 2.0's test program from its own column, and release 1.4's from release 1.3's.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 2.0
     - Release 1.3
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk``
     - 847 flip-flops, inverting
     - 843 or 844
   * - 2, 4, 7, 9, 12, 14
     - ``clk``
     - 848 flip-flops, non-inverting
     - 844
   * - 15
     - ``hclk``
     - 91 flip-flops, inverting
     - 89, inverting

Hold ``test_mode`` high and ``scan_en`` high to shift, and shift one clock at a time at up to 200 MHz with the other clock stopped. ``test_mode`` bypasses the core reset synchronizer, so ``rst_n`` then resets the clk domain directly. In functional use tie both low. The two flip-flops of the reset synchronizer are on no chain. An unused spare flip-flop captures 0 from its tied ``D``.

Spare cells
-----------

The block holds spare cells for fixes in metal and vias after tapeout. Every spare's instance name begins with ``spare_``, so you find them by that prefix in the routed netlist and the layout database. They stand in modules spread over the standard-cell area and near the control logic of each clock domain, and the specification gives the rule for their places and the delay that a spare gate adds (Honshu-SHD specification, section Spare cells). Release 1.3 has 59 modules, 55 for ``clk`` and 4 for ``hclk``, and the ``hclk`` modules take the lowest numbers.

Module ``NN`` (two digits, from 00) holds the cells below. Every gate input and each flip-flop's ``D`` is tied low through one of the module's two ``TIELOx1``, whose nets are ``spare_NN_low_0`` and ``spare_NN_low_1``, and every gate output is open. The gates and ties are LVT (``_ASAP7_75t_L``) and kept from removal and resizing. The flip-flops are left free for the clock tree builder and kept from resizing once the tree reaches them.

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
   * - ``spare_NN_nand2_0``, ``_1``
     - ``NAND2x1``
   * - ``spare_NN_nor2_0``, ``_1``
     - ``NOR2x1``
   * - ``spare_NN_inv_0``, ``_1``
     - ``INVx2``
   * - ``spare_NN_buf_0``
     - ``BUFx2``
   * - ``spare_NN_ao22_0``
     - ``AO22x1``
   * - ``spare_NN_oai21_0``
     - ``OAI21x1``
   * - ``spare_NN_xor2_0``, ``_1``
     - ``XOR2x1``
   * - ``spare_NN_or4_0``
     - ``OR4x1``
   * - ``spare_NN_tie_low_0``, ``_1``
     - ``TIELOx1``, driving the module's inputs
   * - ``spare_NN_tie_high``
     - ``TIEHIx1``, with its output open
   * - ``spare_NN_flop_clk_0`` (a ``clk`` module)
     - ``SDFHx1`` on the ungated ``clk`` root, ``SE`` on the scan enable, on a ``clk`` chain
   * - ``spare_NN_flop_hclk_0``, ``_1`` (an ``hclk`` module)
     - ``SDFHx1`` pair on the ungated ``hclk`` root, ``SE`` on the scan enable, on chain 15 in that order

Beside each of the eight revision tie cells stands ``spare_revision_B``, a tie of the other value for ``ID`` bit B, with its output open. It has the threshold voltage of the tie beside it, which the RTL makes RVT.

``make spare-report`` checks the spares of the built layout and prints the count of each spare cell type, the modules of each clock, the farthest control flip-flop of each unit and each revision bit with its spare tie (Honshu-SHD own checks, section Spare report).

A fix after tapeout may change metal and vias only. No cell may be moved, added or removed, and the base layers stay as they are. The fix may change only the spare cells that it takes and the nets that it changes, and every other net keeps its wiring. To take a spare gate, cut the inputs that the fix uses from the module's tie net and connect them to the fix's nets, and leave the other inputs on the tie so that none floats. The scan chains keep their order unless the fix says otherwise, so a spare flip-flop that a fix takes stays on its chain and the chain lengths do not change. A fix that changes what firmware can see also sets a new revision, by moving each changed ``ID`` bit's net from its tie cell to the ``spare_revision_B`` beside it (Honshu-SHD interface, section Revision). Release 1.4 is such a change: it takes eleven spares, listed in ``eco/spares_used.tsv`` with what each stands for, and moves ``ID`` bit 0 to its spare tie (run record Release 1.4). A chip that uses release 1.4 finds the used spares by that list; the other spares stay free for the next fix.

Host rules
----------

The three input ports must be independent: never make one of them wait for another's ready. A record's load must lie within three loads of the previous record's, so at most two codebook loads in a row may have no records. Every load must be sent, in order. A record's residual codes must start at or after the end of the previous record's codes and less than one ring of 32768 bits after the previous record's start.

From release 2.0 the color port needs one cycle between colors: ``col_valid`` is low in the cycle after each transfer. At L = 12 the block produces a color every 4 cycles, and it keeps that rate as long as, in every four consecutive cycles, ``col_ready`` is high in at least one cycle that does not follow a transfer. A blender whose ready is high for two cycles and low for three (1, 1, 0, 0, 0) takes one color in five cycles from release 2.0, where it took two from release 1.4, and the records then back up. Give the blender a ready that is high in at least one of every two cycles, or a queue of its own.
