Honshu-SHD specification
========================

Honshu-SHD decodes the view-dependent color of each visible Gaussian for the splatting headset. It is a flat hard macro, ``honshu_shd``, in the ASAP7 kit, closed at 833 ps (1.2 GHz) from release 2.0 and at 941 ps (1.0625 GHz) up to release 1.4, at SS, 0.63 V, 100 C with 5% on-chip variation, and placed twice on the chip, once per eye. What is seen at the ports and registers is specified in the interface document (Honshu-SHD interface). This page is the plan of the block: its units, sizing, pipeline, clocks, floorplan, power and margins.

Data flow
---------

A record from the depth sorter names a codebook chunk and entry, the ring position of its residual codes, an ID and a view direction. The record queue resolves the chunk to a load number and the offset to a ring position, both in record order, and hands the record to decoder n mod 4. Each decoder expands the record's residual codes into 48 signed residuals and writes them into one of its two residual stores. When the oldest record's store is complete, its codebook load is ready and an output slot is free, the sequencer starts it: the codebook store reads the three words of its entry, the basis evaluator forms the 16 harmonics of its direction, and the lane array forms the 48 coefficients and three exact dot products. The color queue sends colors in record order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Record intake
     - ``shd_record_queue``
     - clk
     - Port register, four-entry FIFO with a registered ready, load and start resolution, dispatch to the decoders
   * - Residual buffer
     - ``shd_residual_buffer``
     - clk
     - Two 256x64 SRAMs as one ring of 256 lines of 128 bits, stream writer, write and free pointers with lap bits, line fetch for the decoders
   * - Residual decoders
     - ``shd_decoder`` (four copies)
     - clk
     - Shifting bit window, staging window for the next record, two 48-entry residual stores used in turn, each entry with its own clock gate
   * - Codebook store
     - ``shd_codebook``
     - clk
     - Six 256x128 SRAMs in banks 0 and 1 (red, green, blue), stream loader, bank states with load numbers, per-load pending counts
   * - Sequencer
     - ``shd_sequencer``
     - clk
     - Start decision, pipeline slot, release of residual stores
   * - Basis evaluator
     - ``shd_basis``
     - clk
     - 16 real harmonics of degrees 0 to 3 in Q1.15
   * - Dot-product array
     - ``shd_lane_array``
     - clk
     - L lanes of 12x16 signed multipliers, per-channel 16-term sums, rounding and clamp
   * - Color output
     - ``shd_color_queue``
     - clk
     - Output FIFO with credits, so the back end never stalls
   * - Registers
     - ``shd_regs``, ``shd_reg_bridge``
     - hclk, clk
     - AHB-Lite slave, counters in clk, request and acknowledge bridge

``shd_front_end`` groups the record queue, the residual buffer and the decoders, and ``shd_back_end`` groups the rest of the datapath. SRAMs, clock gates and synchronizers sit behind the wrappers ``shd_sram_256x128``, ``shd_sram_256x64``, ``shd_clock_gate``, ``shd_sync`` and ``shd_reset_sync``.

Sizing
------

The lane count L (parameter ``LANES``) sets the size. L is 12: of 12, 16 and 24, its count lay nearest 50,000 cells in the first synthesis (run record First synthesis and the lane count). ``LANES`` = 16 and 24 are not supported by this release.

One record completes every 48/L = 4 cycles. In cycle c (0 to 3) of a record, lane k forms product p = 12c + k, which takes codebook byte p, residual p and basis value p mod 16, so a lane's products cross channels and each lane selects among four codebook bytes and four basis values.

With four decoders and a record every 4 cycles, each decoder has 16 cycles per record and decodes one code per cycle. The ring's single 128-bit port carries at most two reads and one write per 4 cycles at 128 bits per record.

Decoder loop
------------

The decoder's bit pointer advances within one cycle for every code, so the loop from the window register back to itself is the block's hardest path. The window shifts left by the code length every cycle, so a code always starts at bit 0. The loop holds only the leading-zero count of the first 13 bits, the code length select and a shift of up to 25 bits. The end of a record is decided in the same cycle without decoding the run: for each prefix length that a run can have (at most 5 zeros, because a run is at most 48), the candidate run value is compared with the residuals left, in parallel with the count, and the count selects the result. The code's value and position are written to the residual store one cycle later, where the 48-residual count is checked again as a format check.

Budget. At 941 ps with 28 ps of setup uncertainty and 5% late derating of the data path, about 860 ps remain for clock-to-output, logic and setup. A window of 64 bits shifted by 0 to 25 positions is five levels of 2:1 muxes, and the 13-bit leading-zero count with its one-hot length select is about eight gate levels, so the loop is about 15 gate levels deep. The window and loop flip-flops may be LVT.

Residual stores
---------------

Each decoder holds two stores of 48 entries of 12 bits, one record each. Entry p holds residual p, in the order of the codes, which is also the product order of the lanes. An entry changes only when a level is written into it or when its store is cleared, so each entry has its own clock gate below the decoder's gate, and its flip-flops have no hold multiplexer. The gate of entry j of store s opens for one cycle when the write stage holds a level for position j of store s, when store s is freed, and in every cycle of the registered reset. Each store has its own 12-bit write bus, which carries the level while that store is written and zero otherwise, so that the same gates both write a level and clear a store. A level is written at positions 0 to 47 only, because a run that passes the 48th residual is a format error.

The lanes release a store in the cycle in which they read its last group, and the store is cleared at the end of the next cycle, its free cycle. Its decoder starts a record on it only once it is no longer held, and the write stage is one cycle behind the decode loop, so the next write into the store comes at least two cycles after the clear, and a store is never written while it is cleared. Every entry that a record does not write, behind a run or after the record's end, therefore reads as zero, and the read path needs no mask. The decoder's own gate opens for the free, for every write and end in the write stage, and for the reset, so a store is cleared and written even while its decoder is otherwise idle. The interface's minimum ``rst_n`` of 32 cycles covers the reset's part: the first reset edge clears the write stage, and every later reset edge writes zero into every entry.

A record with a format error stops at the faulty code and leaves the entries that it wrote. It is marked complete with its error flag, taken, formed and released like any other record, and its color is sent as 0 with the error bit, so those values are never used and its store is cleared at its free.

The two 82-bit record words (ID, load, entry and direction) are written only at dispatch, so each has a clock gate of its own too. A record is dispatched into a store once the back end has taken the store's previous record, and it waits in its decoder until that record has released the store. The back end copies the ID, error flag, load, entry and direction when it takes a record, so the next dispatch may overwrite the word while the record is still in the lanes.

The lanes read one group of L residuals per cycle. Each decoder selects entries Lc to Lc + L - 1 of the store at the form pointer, with c the lane cycle (``form_cycle``), and the front end selects the decoder, so 12L bits run to the lanes (144 at L = 12) in place of 576. Lane k takes residual k of the group.

Back end
--------

The back end is a fixed-latency pipeline with no stall. It starts a record only when that record's residual store is complete, its bank is ready and an output slot is reserved by a credit. The stages are the codebook read and capture, coefficient forming, two multiplier stages, two adder-tree stages and rounding. The basis evaluator starts at the same time and delivers its values when the coefficients arrive. Each coefficient is the codebook value times 16 plus its residual, saturated to signed 12 bits. Lane products are 28 bits, and each channel's 16 products are summed exactly in 32 bits before the offset of 0.5, rounding half to even and the clamp to 0 to 1023.

Codebook loads
--------------

Load n goes to bank n mod 2 and waits until that bank is free. A ready bank that holds load s is freed when the oldest record that has not read its codebook words belongs to a later load. That record is taken from the codebook read delay line, or else from the issue port of the decoders. A count of dispatched records per load number would alias: with one record at each of loads 0, 3, 6, 9 and 12 dispatched before the first read, load 12 counts against load 0. Load numbers are kept modulo 8 inside the block, and the comparison (load - s) mod 8 in 1 to 4 cannot alias, because a record may be at most three loads ahead of the previous one. A 768-beat load then hides behind one chunk of at least 198 records: the chunk lasts 4 x 198 = 792 cycles, which covers the 768 beats and 24 cycles of handshake between the free decision and the ready bank.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 833 ps (941 ps up to release 1.4)
     - 5.0 ns
     - 28 ps
     - 8 ps
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - 5.0 ns
     - 75 ps
     - 8 ps

The clocks are asynchronous. Every crossing between them goes through the register bridge: a request and an acknowledge level, each through a two-flop synchronizer, qualify held address and data words, and the clk domain's reset state reaches hclk through a third synchronizer. A fourth two-flop synchronizer in the register unit takes the idle flag from one clk flip-flop to hclk. Every path between the clocks is bounded by a maximum delay of one ``clk`` period without clock latency (833 ps in ``func``), and their hold checks are false. The constraints set the bound from clock to clock, so the idle flag's crossing needed no new constraint.

``rst_n`` is sampled on both edges by two flip-flops in the clk domain, and only that registered reset drives the synchronous resets and the gating of the ready outputs. An asynchronous assertion would let ``rec_ready`` or ``col_valid`` change inside the neighbours' setup window. ``hresetn`` is synchronous to ``hclk`` and resets the hclk domain directly, so an AHB-Lite master and this slave leave reset on the same edge. No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has one. Every clock gate of the clk domain is held open while the domain is in reset, so an idle unit is cleared too.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are high, every clock gate is open through its ``SE`` pin, ``test_mode`` bypasses the two ``rst_n`` synchronizer stages, and both clocks run at 5 ns. Scan is full: every other flip-flop is a scan flip-flop, on 16 chains stitched by location after global placement, with one clock domain per chain. The spare flip-flops are on the chains of their domain.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers. Every data input and output is registered at the edge, and the port registers sit on short, ungated branches of the clock tree balanced to the mean arrival, within sign-off's port skew window of 30 ps. A budget is the delay outside the block, which the constraints set as the port's maximum input or output delay. The minimum delay of every port is 0.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``rec_*``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``cb_*``, ``res_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``col_*``
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``hclk`` for chain 15
     - 380 ps
     - 380 ps

In ``shift`` every port has 2.0 ns of the 5 ns period. ``rst_n`` is asynchronous, so its wire to the reset synchronizer is bounded to one ``clk`` period and has no hold check. With a 470 ps input budget, about 440 ps remain inside the block for the input buffer, the wire to the port register and its setup, and with the 380 ps output budget for colors, about 530 ps remain for clock-to-output and the output wire.

Each ready port takes the budget of its interface. The three ready outputs leave their flip-flops through the gate that holds them low in reset. Up to release 1.4, ``col_ready`` drove the load enables of the color queue's output and count registers. From release 2.0 it drives only two flip-flops, and each valid input drives only the flip-flops of its handshake (section Release 2.0). The table gives the figures at 941 ps.

.. list-table:: Ready ports at 941 ps
   :header-rows: 1

   * - Port
     - Direction
     - Budget
     - Left inside the block
     - Path inside the block
   * - ``rec_ready``
     - output
     - 420 ps
     - about 490 ps
     - ready flip-flop, reset gate, output buffer and wire
   * - ``cb_tready``
     - output
     - 470 ps
     - about 440 ps
     - ready flip-flop, reset gate, output buffer and wire
   * - ``res_tready``
     - output
     - 470 ps
     - about 440 ps
     - ready flip-flop, reset gate, output buffer and wire
   * - ``col_ready``
     - input
     - 380 ps
     - about 530 ps, less the register's setup
     - input buffer, wire, and up to release 1.4 the enable logic of the color queue's output and count registers

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, sized at 54% utilization (standard cells and macros over the core) from the first synthesis and fixed at RTL freeze. The SRAMs stand unrotated in a row along the north edge, with their pins on one long edge facing a routing channel. The two residual SRAMs are stacked in one column near the west end, pins facing east over the fetch unit and the decoders. The red, green and blue codebook pairs are packed at the east end of the row, above the lanes, each with its bank 0 SRAM on the west (mirrored) and its bank 1 SRAM on the east across the shared pin channel. Neighbouring pairs abut back to back. The logic band below follows the data from west to east: record intake and stream loaders, the fetch unit and decoders, the basis evaluator, the lanes under the codebook channels, and the color queue at the east edge.

Records and both streams enter on the west edge, colors leave on the east edge, and the AHB port, clocks, resets and scan pins are on the south edge. The clock enters at the middle of the south edge, and the unit clock gates sit near the root, so an idle unit stops its whole subtree.

Wide buses. Three groups of wires cross the logic band: 144 residual bits from the decoders to the lanes, 256 basis bits from the evaluator to the lanes, and 384 codebook read bits from the SRAM channels down to the lanes. Across a vertical cut of the logic band, about 57 um tall under a 141 um core, the horizontal layers M2, M4 and M6 offer about 1,580, 1,190 and 890 tracks (pitches of 36, 48 and 64 nm), less the power straps. The 400 bits from decoders and evaluator to the lanes therefore use about a tenth of them. The codebook bits run vertically from each channel on M3, M5 and M7, close to their own lanes. M6 also runs over the SRAM row. ``make pictures`` draws the global-route congestion map, which is read against this budget. In the closed layout no gcell is over capacity, but the codebook words, once captured under their SRAM pair, run east and west to the lanes along a strip just under the SRAM row on M4 and M6, and that strip's M6 gcells are full (run records Closure and Release 1.1).

Power grid
----------

The grid has rails on M1 and M2, straps on M5, M6 and M7 (M5 crosses the SRAMs' M4 pins, and M7 joins M6 to the mesh) and a mesh on M8 and M9. The block's supply pins are its M9 straps. Signals route on M2 to M7 and reach the cells' M1 pins through V1, because the router's own M1 wires broke the kit's V0 rule (V0.M1.AUX.3) beside some cell pins. For IR analysis each 256x128 SRAM adds 3 mW and each 256x64 SRAM 1.5 mW at full rate, and the static drop must stay within 3% on each rail. The block's share of the chip's drop budget is that 3%, because the chip's own drop to the block's pins adds to it.

Power and threshold voltage
---------------------------

Idle standard-cell power, with both clocks running and no records or stream beats, must be at most 15% of the standard-cell power of the sustained workload. Both are measured on the routed database at the typical corner with extracted parasitics. Each unit, each decoder and each SRAM bank has its own clock gate. Register banks that change far less often than their unit's gate is open have gates of their own below it: each residual store entry, each record word, each staged line slot and the lanes' codebook words. Port registers, ready flip-flops, wake-up logic and the spare flip-flops stay on the ungated clock, and each unit's gate opens from its input register's valid one cycle before the unit needs the clock. No counter runs while the block is idle. The spare flip-flops therefore take clock power in both measurements, while the tied spare gates only leak. The run record Release 1.3 gives the spares' clock and leakage power, and no budget is set for it yet.

Every flip-flop is LVT, because synthesis uses only LVT flip-flops and the scan swap after the floorplan maps each one to the LVT scan cell of its size. Repair takes a few to SLVT. The clock tree, hold buffers and the hclk domain's logic use RVT, the datapath LVT, and SLVT only where repair needs it. After timing closes, cells with slack are swapped to RVT until SLVT is at most 32% and RVT at least 35% of all standard cells except fill, tap and decap cells.

Margins
-------

Placed timing at SS, with scan flip-flops, clock gates, 5% OCV and the uncertainties above, must lie within 5% of the period (47 ps) before RTL freeze. The SRAM Liberty is typical only, so its arcs carry a 10% derate, and figures that rest on them are estimates.

Spare cells
-----------

Once the base layers are on masks, a fix can change only metal and vias, so the base carries spare cells for it. The spares stand in small modules, each of one clock domain. A clk module holds one spare flip-flop and an hclk module two, and both hold the same gates and ties. Every gate input and every flip-flop's D is tied low, in turn through the module's two ``TIELOx1``, so each tie drives 13 or 14 pins. Every gate output and the ``TIEHIx1`` output are open.

.. list-table:: Cells of a module
   :header-rows: 1

   * - Cell
     - Per module
     - Serves
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an extra term in a condition, an AND or OR of two enables
   * - ``INVx2``
     - 2
     - an inverted condition or select, the true output of a spare flip-flop
   * - ``BUFx2``
     - 1
     - a repeater on a rerouted net
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with an inverted select (the libraries in use have no multiplexer cell), or an AND term ORed into a signal, with the ``TIEHIx1`` on one input
   * - ``OAI21x1``
     - 1
     - the set and clear of a sticky bit
   * - ``XOR2x1``
     - 2
     - one bit of a compare, or a polarity that a tie selects
   * - ``OR4x1``
     - 1
     - the join of up to four compared bits in one level
   * - ``SDFHx1``
     - 1 in a clk module, 2 in an hclk module
     - a register or a delay stage, and in an hclk module the two stages of a synchronizer
   * - ``TIELOx1``
     - 2
     - the ties of the module's inputs
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a fix

The gates and ties of a module are LVT, like the datapath, so a spare gate is as fast as the logic that it joins. The spare flip-flops are placed LVT like every other flip-flop and left free until the clock tree reaches them. From then on they are kept, so that repair neither resizes them nor changes their threshold voltage. The revision's spare ties take the threshold voltage of the tie beside which they stand (section Revision). A tied-off gate does not switch.

Clk modules stand on a grid of 32 um over the core, at every grid point that lies at least 2 um from an SRAM. More clk modules are then added near the control logic until every clk control flip-flop lies within 15 um, measured along x plus y, of a clk module. Each added module goes to the mean place of the uncovered flip-flops near the first uncovered one, or to that flip-flop's place where the mean falls out of reach or on an SRAM. Hclk modules are placed the same way around the hclk control flip-flops, and more are added at the hclk control flip-flop farthest from them until there are at least four, so that a new status bit finds its synchronizer. The control flip-flops are every register of the register unit, the record queue, the residual buffer, the decoders' control (every decoder register except the residual stores and the line data), the codebook store, the sequencer and the color queue. Legalization and the clock tree move cells a little, so the built layout is held to 20 um. The release 1.3 layout has 59 modules, 55 clk and 4 hclk.

Each spare flip-flop is a scan flip-flop on the ungated root of ``clk`` or ``hclk``, with ``SE`` on the scan enable, and the scan stitch takes it into a chain of its domain. The stitch puts the two flip-flops of an hclk module on one chain, the first stage right before the second, so that the pair shifts as a synchronizer would. It starts every chain on a flip-flop that is no spare, and ends it on one that is no spare and samples its own domain. A fix that takes a spare flip-flop therefore finds it clocked and scanned.

.. list-table:: Fixes that the spares serve
   :header-rows: 1

   * - Fix
     - Domain
     - Spares
   * - A new sticky ``STATUS`` bit (bit 2), set by a clk event, cleared by the clk domain's reset and by ``CLEAR``, and read over AHB
     - clk and hclk
     - In a clk module, the ``SDFHx1``, which holds the bit's complement with a reset value of 1, so that its ``QN`` is the bit, with D = OAI21(``QN``, set, not clear) on the ``OAI21x1``, and an ``INVx2`` that makes the active-low clear from the net that carries the counters' clear ORed with the reset. A single set event goes to the ``OAI21x1`` directly. Two events are joined by a ``NAND2x1`` of their inverted nets (the ``QN`` of their registers), or by the ``OR4x1`` with its other inputs tied low where the layout holds them true only. In an hclk module, both ``SDFHx1`` as the synchronizer: the first stage takes the bit from the clk flip-flop's ``QN`` and holds it, and the second takes the first stage's ``QN`` and holds its complement, so that its own ``QN`` gives the bit true. The ``AO22x1`` drives the D of bit 2 of the read data, with the old D and the ``TIEHIx1`` on one term and the bit and the ``STATUS`` select on the other. The select is high for a read of the hclk registers (a local read with address bits 11:4 at 0), address bit 3 at 1, address bit 2 at 0 and ``CLK_RESET`` at 0. The ``OR4x1`` of the same module forms its complement from the inverted read strobe, the inverted address bit 3, address bit 2 and ``CLK_RESET``, and the module's ``INVx2`` turns it into the select. An ``XOR2x1`` with one input on the ``TIEHIx1`` gives a term that the layout holds in the wrong polarity only.
   * - An extra term in a decoder's control, such as a further stall condition
     - clk
     - a ``NAND2x1`` or ``NOR2x1``, with an ``INVx2`` where the term's polarity does not fit, or the ``AO22x1`` and an ``INVx2`` for the inverted select where the fix chooses between two conditions
   * - A compare of up to four bits on a handshake, such as a record field against a constant
     - clk
     - an ``XOR2x1`` for each bit against the other value or a tie, from two modules for three or four bits, joined in one ``OR4x1`` whose output is high on a mismatch, and an ``INVx2`` where the match must be high. Five to eight bits take the ``XOR2x1`` of four modules, two ``OR4x1`` and a ``NOR2x1``, whose output is the match, in three levels.
   * - A one-cycle delay on a ready or valid
     - clk
     - the module's ``SDFHx1`` with an ``INVx2`` on its ``QN``, ahead of the port's own register so that the port keeps its budget. Where only some cycles are delayed, the ``AO22x1`` chooses between the delayed and the direct signal, with the second ``INVx2`` for the inverted select.
   * - An inverted condition on the color port, such as the error flag of a color
     - clk
     - an ``INVx2``, or an ``XOR2x1`` with its second input on a tie where the polarity must stay selectable (``TIELOx1`` passes, ``TIEHIx1`` inverts)
   * - An extra address decode term in the register unit
     - hclk
     - a ``NAND2x1`` or ``NOR2x1``, with an ``INVx2`` where the polarity does not fit
   * - A flip-flop on a branch below a unit's clock gate
     - clk
     - the ``SDFHx1`` with the ``AO22x1`` as its hold multiplexer, which passes the new value while the enable is high and the flip-flop's own value q otherwise, one ``INVx2`` that gives q from ``QN`` for the multiplexer and the loads, and the other ``INVx2`` for the inverted enable
   * - A flip-flop on a branch below a second-level gate (a residual store entry, a record word, a staged line slot or the lanes' codebook words)
     - clk
     - the same cells and a ``NAND2x1`` of the unit's and the register's enables, which gives the inverted enable, with one ``INVx2`` turning it into the enable and the other giving q, all from one module

Release 1.4 makes this fix as ``STATUS.ERROR``, with the two error counters' events as the set, and the release 1.3 layout holds every net that the recipe above taps (section Release 1.4). The recipe's first form had one set input, no ``CLK_RESET`` term in the select, and a select from the read strobe without address bits 11:4, so it would have shown the bit at unused addresses such as 0x038 and, for about one ``hclk`` cycle after the clk domain enters reset, together with ``CLK_RESET`` = 1. It was corrected before the change was scripted.

The sticky bit clears on the clk domain's registered reset and on a write of 1 to bit 0 of ``CLEAR``, together with the counters, because bit 0 is the only write-data bit that the register bridge carries into clk. The decode term is the bridge's serve strobe ANDed with a write, clk register index 7 (``CLEAR``) and write-data bit 0. The register unit ORs it with the reset to clear its counters, and the release 1.3 layout carries that OR on one net, which the ``INVx2`` taps. Where a layout does not, the same clk module forms the active-low clear from the bridge's held index, data bit and write flag with the ``OR4x1`` and a ``NOR2x1``, joins the serve strobe with a ``NAND2x1`` and an ``INVx2``, and merges the reset in the second ``NOR2x1``, whose output goes to the ``OAI21x1`` directly. The synchronizer has no reset, like the one of ``IDLE``.

A spare flip-flop on the ungated root with a hold multiplexer behaves as a gated flip-flop and costs only its clock power. Its enable must be tapped where the unit forms it, not at the unit's gate near the clock root, and the enable so taken includes the reset term that holds every gate open in reset.

A spare gate at the full reach adds two wires of up to 20 um and one gate to a path. From the platform's wire parasitics and the kit's SS tables, that is about 30 ps for the gate and about 25 ps for the wire load on an x1 driver, so a path needs about 60 ps of slack to take one spare gate at full reach, and less at the usual distance of a few microns. A four-bit compare has two spare levels and three wires. The wire from the field to an ``XOR2x1`` takes about 25 ps, the ``XOR2x1`` about 40 ps, the wire from the second module to the ``OR4x1`` (up to the 32 um pitch) about 40 ps, the ``OR4x1`` about 55 ps, because its four-high stack makes it about 25 ps slower than a two-input gate at the same load, and the wire to the load about 25 ps. That is about 185 ps, and about 200 ps with an ``INVx2`` for a match that must be high.

.. list-table:: Setup slack at SS in ``func`` that a gate-level fix needs
   :header-rows: 1

   * - Paths
     - Fix
     - Slack
   * - Every path into a decoder control register (every decoder register except the residual stores and the line data)
     - one spare gate
     - at least 60 ps
   * - Every path from a clk register into a handshake register of the record queue or the color queue (their port, ready, valid and count registers)
     - a compare of up to four bits
     - at least 200 ps

The hclk paths have far more than that. The paths from the ports into the handshake registers are not held to the table. Their budgets are those of section Port timing, and the hold delay that a port path needs at FF, with a minimum input delay of 0, takes much of what the budget leaves at SS, so ``rec_valid`` reaches ``hold_data`` with about 40 ps. A compare of a record field is therefore made on the registered field, one cycle later, and a fix on a port path must take the spare nearest to the port register.

The layout keeps the table's slack with constraints of its own (``constraints/reserve.sdc``), which it reads after the layout constraints. They give every decoder control register a setup uncertainty 60 ps above the clock's, and hold every path from a clk register into a handshake register to the period less 200 ps, clock latency, uncertainty and setup included. Sign-off and the hand-off views time the same paths with the mode's constraints only. Release 1.3's first build had no reserve, and 11 of its decoder control flip-flops kept less than 60 ps (run record Release 1.3, section Slack for fixes).

The spares are made in the hook after the main global placement (``flow/spares.tcl``), ahead of the scan stitch, which runs there too so that the chains follow the final global placement. The gates, ties and their nets are kept from removal and resizing. The flip-flops are left free, because the tree builder must reach them. Detailed placement then legalizes each module close to its site. Every spare is named with the prefix ``spare_``, and modules are numbered from 00, the hclk modules first.

.. list-table:: Names of the spares
   :header-rows: 1

   * - Cells
     - Names
   * - Gates
     - ``spare_NN_CELL_K``, with CELL the cell name in lower case without its drive (``nand2``, ``nor2``, ``inv``, ``buf``, ``ao22``, ``oai21``, ``xor2``, ``or4``) and K counted from 0
   * - Flip-flop of a clk module
     - ``spare_NN_flop_clk_0``
   * - Flip-flops of an hclk module
     - ``spare_NN_flop_hclk_0`` (first stage) and ``spare_NN_flop_hclk_1`` (second stage)
   * - Ties
     - ``spare_NN_tie_low_0``, ``spare_NN_tie_low_1`` and ``spare_NN_tie_high``
   * - Tie nets
     - ``spare_NN_low_0`` and ``spare_NN_low_1``
   * - Spare ties of the revision
     - ``spare_revision_B``, with B the ``ID`` bit

``make spare-report`` lists the spares of the built layout and fails on any of the checks below. It also runs on seven bad copies, one for each kind of fault that the checks below name, and each must fail.

.. list-table:: Checks of the spare report
   :header-rows: 1

   * - Check
     - Limit
   * - Area of all spares
     - at most 2% of the standard-cell area, without fill, taps and decap
   * - Gates and ties of a module
     - LVT and kept, every input on one of the module's tie nets, every output open but those of the ``TIELOx1``, at most 14 pins on each ``TIELOx1``, and each tie net routed
   * - Flip-flops of a module
     - one in a clk module and two in an hclk module, each LVT, kept once routed, on the ungated root of its domain and on a chain, at neither end of its chain, and each second stage right behind its first
   * - Reach
     - every control flip-flop within 20 um, along x plus y, of the centre of a module of its domain
   * - Revision ties
     - eight spare ties, each of the opposite value to its revision tie, within 3 um of it, and both kept

Each spare counts as a placed cell in the utilization and the threshold voltage mix, each spare flip-flop as a flip-flop of its chain in the scan check, and the spare flip-flops' clock pins in the clock report. The reset check sees them as ordinary flip-flops, which load 0 from their tied D on the first clock edge in reset. A spare flip-flop that a change has taken loads what its new D gives, so the reset check of a changed block reads the new register over AHB after each reset (section Release 1.4). Equivalence takes the spare flip-flops, found by their prefix, out of the placed and routed netlists before the proof, since they have no partner in the synthesized netlist. Their output only reaches the next scan input, which ``scan_en`` = 0 ignores. Every other register must still find its partner, and a spare flip-flop under another name fails the placed proof.

Revision
--------

``ID`` bits 7:0 come from eight tie cells in ``shd_revision``, one for each bit, with the value that the parameter ``REVISION`` gives. The register unit sets ``REVISION`` from the low byte of its ``IDENTIFIER``, so a revision's RTL change is a new low byte there. Synthesis keeps the cells and their nets (dont-touch), and the floorplan stage sets them dont-touch in the database before it removes dead logic and repairs tie fanout, which would otherwise remove or rename them. The spare hook puts a kept tie cell of the other value and the same threshold voltage (RVT), ``spare_revision_B``, at the place of each one, with its output open, and detailed placement leaves it beside its tie. The RTL holds the tie cells themselves, so equivalence still proves ``ID`` against the RTL.

A later revision changes the nets of the differing bits and nothing else. The change reads the revision from the layout, in which each bit is driven by exactly one of its two ties, and stops unless that revision is the base RTL's (0x02 for release 1.4, whose patched RTL gives 0x03). It moves the net of each differing bit to the bit's other tie, holds every other net in place, routes the moved nets again on M2 and M3 only, and fails on open wiring or a routing violation. Cells, fill included, stay where they are, and the change lies within M1 to M3 and their vias. The spare report checks a revision tie's value, distance and keep flag but not its output, so it passes on either state of a bit.

Release 1.3 carried a trial of such a change, which moved bit 0 to its spare high tie and passed the frozen check and equivalence against a patched RTL (run record Release 1.3). Release 1.4 makes the same move as part of its change (section Release 1.4), and the trial's make target is gone.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Implementation
   * - 1.0
     - first hand-off
     - from the RTL
   * - 1.1
     - power and area recovery in the decoders' residual stores
     - from the RTL
   * - 1.2
     - ``STATUS.IDLE`` and revision 0x02
     - functional ECO on release 1.1's routed database
   * - 1.3
     - spare cells and the tie-cell revision, with release 1.2's function in the RTL
     - from the RTL, as the tapeout base
   * - 1.4
     - ``STATUS.ERROR`` and revision 0x03
     - metal-only ECO on release 1.3's routed layout, from its spare cells
   * - 2.0
     - the 1.2 GHz grade (833 ps) of release 1.4's function and abstract
     - from the RTL, with the port registers and lanes pipelined for 833 ps

Release 1.3 is the tapeout base. Its RTL holds release 1.2's function: the idle count, flag and synchronizer in the register unit, and the revision 0x02. Its floorplan, pins, SRAM places, power grid and clock plan are release 1.1's, and its layout adds the spare modules and the revision's spare ties (sections Spare cells and Revision). A revision after tapeout is a metal-only change of this layout.

The idle flag is formed in the register unit from signals that already cross it. A 6-bit count, on the counters' clock gate, goes up on ``record_accepted`` and down on ``color_sent``, which are both registered pulses. The gate already opens on either event and while the domain is in reset, so the count needs no gate of its own. A flip-flop on the ungated ``clk`` holds ``idle``, which is 1 out of reset with a count of 0 and neither bank in the loading state, and a two-flop synchronizer on ``hclk`` takes it to the read multiplexer. The synchronizer has no reset, like the one of ``CLK_RESET``, and the bit that ``STATUS`` returns is the synchronized flag gated by ``CLK_RESET``.

Release 1.4
-----------

Release 1.4 adds ``STATUS.ERROR`` (Honshu-SHD interface, section Error flag) and sets the revision to 0x03, in metal and vias only, on release 1.3's routed layout. No cell is added, removed, moved, resized or swapped, fill included. The patches, scripts and configuration that this section names lie in release 1.4's commit, ``f6b88ee``. From release 2.0 the function is in the ordinary sources, and those files have left the head.

A change after tapeout follows one rule. The base's RTL, constraints, flow scripts and synthesis settings stay as they are, so that make rebuilds the base's routed database exactly. The change is a script on that database, and the RTL and test changes are patches in ``eco/`` that make applies to a copy of the sources. The changed block has a sign-off configuration of its own, named for its revision, with the same locked limits, a frozen table that holds the base's cells and every wire but those of the touched nets, and its own targets. The base's final layout has a fingerprint (every cell, place, net and wire), taken once on a clean build of the base and committed, and make checks each rebuilt base against it before the change runs.

The RTL patch (``eco/error_flag_rtl.patch``) writes each new register as its spare flip-flop holds it, because the spare flip-flops have an inverted output only:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Holds
     - Input
   * - ``u_regs.error_n``
     - ``clk``
     - the complement of the flag, 1 after reset and ``CLEAR``
     - OAI21 of the flag (its own ``QN``), the set and the active-low clear
   * - ``u_regs.u_error_sync.stage1``
     - ``hclk``
     - the flag
     - ``QN`` of ``u_regs.error_n``
   * - ``u_regs.u_error_sync.stage2_n``
     - ``hclk``
     - the complement of the first stage
     - ``QN`` of ``u_regs.u_error_sync.stage1``

The ECO script finds every net that it joins by query on the base layout: the two events by the registers that drive them (``u_back_end.u_color_queue.color_error`` and ``u_back_end.u_codebook.load_framing_error``, whose ``QN`` nets carry them inverted), the counters' clear as the OR gate that joins the reset with the ``CLEAR`` decode of the bridge's held registers, the D of ``u_regs.read_data[2]``, the read strobe of the hclk registers, the address bits and ``CLK_RESET`` by what drives them. It takes each spare gate from the nearest module that still has one, and the flip-flops from the nearest module of their domain, and writes which spare stands for which register or gate in ``eco/spares_used.tsv``. It moves ``ID`` bit 0 to its spare high tie. It takes each used input off its tie net, connects the new nets, and leaves the unused inputs of a used gate on their tie. Only the touched nets are routed again, with every other wire held in place.

Release 1.4's targets are release 1.3's limits, which its configuration includes, and three of its own: the frozen check passes with the base layers, ports, pins, pin order, outline and clock tree kept and every layer held but the touched nets; the standard-cell power of the power ratio's workload and idle windows stays within 1% of release 1.3's (27.233 and 2.139 mW); and the sign-off power of the workload window stays within 1% of release 1.3's 63.402 mW, a goal of the configuration.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block for the chip's faster product. It holds release 1.4's function and registers (``STATUS.ERROR``, revision 0x03) and release 1.4's abstract, so it drops into the chip's slot for release 1.4, and it is closed with ``clk`` at 833 ps in ``func``. Every other target stays as it was: the uncertainties, 5% OCV, the corners, ``hclk`` at 2.5 ns, scan shift at 5 ns, the port budgets in ps, IR drop, the Vt mix, the idle ratio, the outline, pins and supply pins. Its limits are the grade's locked limits, which differ from release 1.4's only in the ``clk`` period and in the SRAM power for IR analysis at full rate at 1.2 GHz (3.4 mW per 256x128 and 1.7 mW per 256x64 SRAM). Its sign-off configuration is ``signoff/honshu_shd_1200.toml``. Release 1.4 stays the 1.0625 GHz product and is built from its commit.

Budget. At 833 ps with 28 ps of setup uncertainty, 5% late derating on a path of about 760 ps and a setup time of about 25 ps, about 740 ps remain for clock-to-output and logic, 100 ps less than at 941 ps. The port budgets are flight times to the sorter, the DMA and the blender, which do not shrink with the clock, so inside the block each ``clk`` port keeps 108 ps less than at 941 ps.

Trial. Release 1.4's RTL with the release 1.4 flow, at 833 ps, was taken to detailed placement with the scan flip-flops, the clock gates, OCV and the uncertainties in. Its setup slack at SS in the functional mode, with placement parasitics and ideal clocks, is given by class of path below (``make path-classes``), beside the same report on release 1.4's own layout at 941 ps after placement and after routing, with extracted wires behind the built tree (run record Release 2.0).

.. list-table:: Worst setup slack by class at SS, ``func`` (ps)
   :header-rows: 1

   * - Class
     - 941 ps, placed
     - 941 ps, routed
     - 833 ps trial, placed
     - Failing endpoints in the trial
   * - Color port (``col_ready`` into the color queue)
     - -19.2
     - +49.3
     - -74.7
     - 27
   * - Basis evaluator
     - -59.6
     - +31.5
     - -39.0
     - 88
   * - Lanes
     - -5.7
     - +33.4
     - -34.6
     - 33
   * - Scan ports
     - +151.3
     - +184.5
     - +25.6
     - 0
   * - Residual stream
     - +178.6
     - +50.9
     - +27.2
     - 0
   * - Paths into the SRAMs
     - +41.0
     - +35.7
     - +41.3
     - 0
   * - Record queue
     - +107.5
     - +94.5
     - +48.0
     - 0
   * - Decoders' pointer loop
     - +108.9
     - +124.3
     - +53.6
     - 0
   * - Codebook stream
     - +137.7
     - +89.4
     - +66.9
     - 0
   * - Residual buffer
     - +74.3
     - +37.2
     - +69.0
     - 0
   * - Decoders' data and stores
     - +103.0
     - +64.9
     - +72.8
     - 0
   * - Decoders' other control
     - +139.0
     - +62.0
     - +102.1
     - 0
   * - Record port (``rec_*``)
     - +187.7
     - +40.7
     - +126.5
     - 0
   * - Crossings (one ``clk`` period)
     - +214.5
     - +305.1
     - +210.7
     - 0
   * - Paths from the SRAMs, AHB side
     - above +350
     - above +350
     - above +250
     - 0

The placed figures hide what the clock tree does to the port paths. A port's budget counts from the mean arrival, its register can sit on an earlier branch, and hold repair puts delay cells on its input paths, so the record port lost 147 ps from placement to routing at 941 ps, where the color port gained 69 ps from repair. At 941 ps the record port's worst path ran from ``rec_valid`` through the handshake into the load enable of the 96-bit port register (two buffers with 59 and 58 loads), and the color port's from ``col_ready`` through the output load into the pointers, the counts and the 54-bit output register. Taken 108 ps tighter, these paths miss by about 67 and 59 ps after routing.

RTL changes. Each change names the path that calls for it. The trial's worst paths and each change's figures are in the run record Release 2.0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Path that calls for it
   * - ``shd_record_queue``
     - The port register loads whenever the registered ready is high, and its valid takes the handshake. ``rec_valid`` then drives three flip-flops: the port register's valid, ``record_accepted`` and the select of the ready flip-flop's next value.
     - ``rec_valid`` to ``hold_data``, +40.7 ps at 941 ps routed
   * - ``shd_codebook``, ``shd_residual_buffer``
     - The stream's port register (``beat_data``, or the free entry of ``beats``) loads whenever the registered ready is high, and the ready flip-flop's two next values, with and without a beat taken, come from registers, so that the valid only selects one of them.
     - ``res_tvalid`` and ``cb_tvalid`` into the ready flip-flops (+27.2 and +66.9 ps in the trial) and into the 128-bit load enables, which at 941 ps routed kept +50.9 and +89.4 ps and would miss by about 57 and 19 ps at 833 ps
   * - ``shd_color_queue``
     - The handshake is registered (``color_sent``), and the queue's read index, counts and output register act on it one cycle later. ``col_valid`` is the output register's valid with ``color_sent`` and the reset gated after it, so a color leaves at most every second cycle. ``col_ready`` then drives two flip-flops, ``color_sent`` and ``color_error``.
     - ``col_ready`` to ``ready_count``, -74.7 ps in the trial
   * - ``shd_lane``
     - Each lane holds its own one-hot select of the basis value for the multiply cycle, loaded from ``form_cycle`` with its coefficient, in place of the array's shared ``coefficient_cycle``.
     - ``coefficient_cycle`` through about 290 ps of select decoding and buffering into the multiplier, -34.6 ps in the trial

A color every second cycle is twice the rate that the back end produces at L = 12 (one every 4 cycles), so the sustained throughput stays 48 lane cycles per Gaussian, and the interface leaves the latency and the gaps between colors free. After a ``col_ready`` stall the queue drains at one color every second cycle. The cycle after each transfer is lost to the blender, so with ``col_ready`` in a pattern such as 1, 1, 0, 0, 0 the port sends one color in 5 cycles where release 1.4 sent two. The rate of L = 12 holds as long as, in every four consecutive cycles, ``col_ready`` is high in at least one cycle that does not follow a transfer (Honshu-SHD integration notes). A second output register behind a select would keep every cycle, but it puts a multiplexer after the port registers. The record port and both streams keep their rate of one transfer per cycle.

The handshakes are formed from the ready outputs after their reset gates, and every valid flip-flop of a port register and ``record_accepted`` have a synchronous reset. A port register loads in reset, since its ready flip-flop is set there, but nothing counts or enters the queues until a handshake after the reset.

The basis evaluator and the decoders are not changed. The basis evaluator's worst path, the square of ``y`` in its first stage, is within the 42 ps bound at placement, and at 941 ps the repair after the clock tree took it from -59.6 ps placed to +31.5 ps routed. The decoders' pointer loop keeps +53.6 ps at placement without any change.

Decoder loop. Each decoder still decodes one code per cycle, and its bit pointer advances within that cycle. At 833 ps the loop's worst path runs from the reload flag ``reload_fetch`` through the fetch position and the extra-bit select into ``extra_count``, 728 ps at placement, and the window count's own loop (``window_count`` through the leading-zero count and the length select) takes 677 ps. It kept +53.6 ps at placement in the trial with 9.7% SLVT cells over the whole block, so it closes under the SLVT cap without a change. The window and loop flip-flops stay LVT.

Slack reserve. The grade keeps the reserve for spare fixes that the trial allows, and ``constraints/reserve.sdc`` stays a target of repair at 833 ps with these values:

.. list-table::
   :header-rows: 1

   * - Class
     - Reserve at 941 ps
     - Reserve at 833 ps
     - Trial, placed
   * - Paths into decoder control registers, except the pointer loop
     - 60 ps
     - 60 ps
     - +102.1 ps
   * - Paths into the pointer loop's registers (``window``, ``window_count``, ``ahead``, ``extra``, ``extra_count``, ``position``, ``fetch_position``, ``expect_level``, ``residuals_left``)
     - 60 ps
     - none
     - +53.6 ps
   * - Paths from registers into the queues' handshake registers
     - 200 ps
     - 200 ps
     - +189.5 ps (the record queue's ready flip-flop)
   * - Paths from the ports into the handshake registers
     - none
     - none
     - the port budgets

The loop's registers keep no reserve, because the loop can't be split and 60 ps there would cost SLVT for a margin kept only for later fixes. A spare fix that must act on the loop acts a cycle later on a registered value: a spare flip-flop registers the condition, and in the next cycle the fix blocks the write of the code just decoded or stalls the decoder from that flip-flop, on the store's write enable or the decoder's stall, which lie outside the loop. No fix can take back a code that the loop has already consumed, so the loop takes no spare fix beyond a registered stall and a blocked write. The placed reserves of the table are the trial's. The reserve report judges them on the routed layout, and a class that keeps less is recorded there with its figure, and a fix in it then acts on a registered field a cycle later, as the port paths do. The reserve's clock uncertainty is now taken from the clock constraints, so it follows them. Repair spends no SLVT beyond the cap on the reserve: if the Vt mix misses with the reserve as a target, the reserve is reduced in the class that holds the SLVT cells, and the reserve report says so.

Threshold voltage. At 941 ps, 6.8% of the placed cells were SLVT and 8.4% of the final ones, with 56.1% RVT. The trial's placed design has 9.7% SLVT and 41.4% RVT, because synthesis at 833 ps takes more LVT and SLVT cells. The grade needs SLVT only where repair puts it, on the lanes, the basis evaluator and the ports, and the clock tree and hold buffers stay RVT, which raises the RVT share from placement to the final layout as at 941 ps. If the final mix misses, cells with setup slack are swapped to RVT in order of their slack, largest first, and never on a path left with less than the routed repair's 30 ps margin with the reserve constraints loaded, until SLVT is at most 32% and RVT at least 35%.

IR drop. The SRAMs' load for the drop rises from 21.0 to 23.8 mW and the standard cells' by up to about 24%, on the same grid. Release 1.4's worst rail dropped 0.84%, so the grade's figure is expected near 1%, against 3%.

Power. The headset budgets energy per color. Release 1.4 takes 27.233 mW of standard-cell power in the sustained workload at 941 ps, one Gaussian every 4 cycles, which is 102.5 pJ per Gaussian. The grade may take at most 10% more, 112.8 pJ per Gaussian, which is 33.8 mW at 833 ps (the own ratio script, sustained window, TT, routed, extracted). The clock alone gives 30.8 mW at the same energy, and the rest covers the new registers (about 1.5 uW each at 833 ps), upsizing, SLVT and hold buffers. Idle stays at most 15% of full load. Sign-off power and the IR drop are reported with the grade's SRAM figures.

Simulation. Every simulation of the grade runs at design.json's ``clk`` period of 833 ps: the testbench takes it from ``+period_ns``, and the idle bench, the reset bench, the power ratio's runs and the bench cases take the same value. The sign-off configuration's power window is taken from the workload run at 833 ps, which prints it. At 833 ps, ``hclk``'s 2.5 ns is three ``clk`` periods and 1 ps, so its phase against ``clk`` barely moves within a run. Some runs therefore take ``hclk`` at 2.6 ns (``+hclk_ns``), whose phase moves by 100 ps in each ``hclk`` cycle, and the others keep 2.5 ns.
