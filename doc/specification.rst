Honshu-SHD specification
========================

Honshu-SHD decodes the view-dependent color of each visible Gaussian for the splatting headset. It is a flat hard macro, ``honshu_shd``, in the ASAP7 kit, closed at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C with 5% on-chip variation, and placed twice on the chip, once per eye. What is seen at the ports and registers is specified in the interface document (Honshu-SHD interface). This page is the plan of the block: its units, sizing, pipeline, clocks, floorplan, power and margins.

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

The lane count L (parameter ``LANES``) sets the size. One record completes every 48/L cycles: 4 at L = 12, 3 at L = 16 and 2 at L = 24. At L = 16, lane k multiplies term k of red, green and blue in three successive cycles, so each lane needs byte k of each codebook word, residual k of each channel and basis value k, and no wide bus fans out to every lane. At L = 12 and 24 a lane's products cross channels, and each lane selects among two or three sources.

With four decoders and a record every 3 cycles, each decoder has 12 cycles, and so 12 codes, per record. The ring's single 128-bit port carries at most two reads and one write per 3 cycles at 128 bits per record.

L is chosen from the first synthesis: the count at L = 16 comes first, and L takes the value of 12, 16 and 24 whose count lies nearest 50,000 cells. The figures are in the run records (runs/), and this section gives the chosen value once it is fixed.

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

Load n goes to bank n mod 2 and waits until that bank is free. A ready bank that holds load s is freed when the oldest record that has not read its codebook words belongs to a later load. That record is taken from the codebook read delay line, or else from the issue port of the decoders. A count of dispatched records per load number would alias: with one record at each of loads 0, 3, 6, 9 and 12 dispatched before the first read, load 12 counts against load 0. Load numbers are kept modulo 8 inside the block, and the comparison (load - s) mod 8 in 1 to 4 cannot alias, because a record may be at most three loads ahead of the previous one. A 768-beat load then hides behind one chunk of at least 264 records at L = 16: the chunk lasts 3 x 264 = 792 cycles, which covers the 768 beats and 24 cycles of handshake between the free decision and the ready bank.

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
     - 941 ps
     - 5.0 ns
     - 28 ps
     - 8 ps
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - 5.0 ns
     - 75 ps
     - 8 ps

The clocks are asynchronous. Every crossing between them goes through the register bridge: a request and an acknowledge level, each through a two-flop synchronizer, qualify held address and data words, and the clk domain's reset state reaches hclk through a third synchronizer. A fourth two-flop synchronizer in the register unit takes the idle flag from one clk flip-flop to hclk. Every path between the clocks is bounded by a maximum delay of one ``clk`` period without clock latency (941 ps in ``func``), and their hold checks are false. The constraints set the bound from clock to clock, so the idle flag's crossing needed no new constraint.

``rst_n`` is sampled on both edges by two flip-flops in the clk domain, and only that registered reset drives the synchronous resets and the gating of the ready outputs. An asynchronous assertion would let ``rec_ready`` or ``col_valid`` change inside the neighbours' setup window. ``hresetn`` is synchronous to ``hclk`` and resets the hclk domain directly, so an AHB-Lite master and this slave leave reset on the same edge. No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has one. Every clock gate of the clk domain is held open while the domain is in reset, so an idle unit is cleared too.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are high, every clock gate is open through its ``SE`` pin, ``test_mode`` bypasses the two ``rst_n`` synchronizer stages, and both clocks run at 5 ns. Scan is full: every other flip-flop is a scan flip-flop, on 16 chains stitched by location after global placement, with one clock domain per chain. The spare flip-flops are on the chains of their domain.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers. Every input and output is registered at the edge, and the port registers sit on short, ungated branches of the clock tree balanced to the mean arrival, within sign-off's port skew window of 30 ps. With a 470 ps input budget, about 440 ps remain inside the block for the input buffer, the wire to the port register and its setup, and with the 380 ps output budget for colors, about 530 ps remain for clock-to-output and the output wire.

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

Idle standard-cell power, with both clocks running and no records or stream beats, must be at most 15% of the standard-cell power of the sustained workload. Both are measured on the routed database at the typical corner with extracted parasitics. Each unit, each decoder and each SRAM bank has its own clock gate. Register banks that change far less often than their unit's gate is open have gates of their own below it: each residual store entry, each record word, each staged line slot and the lanes' codebook words. Port registers, ready flip-flops and wake-up logic stay on the ungated clock, and each unit's gate opens from its input register's valid one cycle before the unit needs the clock. No counter runs while the block is idle.

Flip-flops off the critical loops, the clock tree, hold buffers and the hclk domain use RVT, the datapath LVT, and SLVT only where repair needs it. After timing closes, cells with slack are swapped to RVT until SLVT is at most 32% and RVT at least 35% of all standard cells except fill, tap and decap cells.

Margins
-------

Placed timing at SS, with scan flip-flops, clock gates, 5% OCV and the uncertainties above, must lie within 5% of the period (47 ps) before RTL freeze. The SRAM Liberty is typical only, so its arcs carry a 10% derate, and figures that rest on them are estimates.

Spare cells
-----------

Once the base layers are on masks, a fix can change only metal and vias, so the base carries spare cells for it. The spares stand in small modules, and each module holds the cells below. Every gate input and the flip-flop's D are tied low through the module's ``TIELOx1``, and every gate output is open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per module
     - Serves
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an extra term in a condition, an AND or OR of two enables
   * - ``INVx2``
     - 2
     - an inverted condition, the select of a multiplexer
   * - ``BUFx2``
     - 1
     - a repeater on a rerouted net
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with one inverter (the libraries in use have no multiplexer cell)
   * - ``OAI21x1``
     - 1
     - a set and clear term of a sticky bit
   * - ``XOR2x1``
     - 2
     - a compare of a few bits, with a ``NOR2x1`` or ``NAND2x1`` to join them
   * - ``SDFHx1``
     - 1
     - a register or a delay stage in the module's clock domain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the ties of the module, and a constant for a fix

Every spare is LVT, like the flip-flops and the datapath, so a spare gate is as fast as the logic that it joins. A tied-off gate does not switch, and the leakage of all spares is given with the power figures in the run record of release 1.3.

Modules stand on a grid of 32 um over the standard-cell area, clear of the SRAMs by 2 um, and more are added near the control logic until every flip-flop of the register unit, the record queue, the decoders' control (every decoder register except the residual stores and the line data) and the color queue lies within 15 um, measured along x plus y, of a module with a flip-flop of its own clock domain. At least four modules carry an ``hclk`` flip-flop, so that a new status bit finds its synchronizer. Legalization and the clock tree move cells a little, so the built layout is held to 20 um. The spare flip-flop is a scan flip-flop on the ungated root of ``clk`` or ``hclk``, with ``SE`` on the scan enable, and is stitched into a chain of its domain. A fix that takes it therefore finds it clocked and scanned.

.. list-table:: Fixes that the spares serve
   :header-rows: 1

   * - Fix
     - Domain
     - Spares
   * - A new sticky ``STATUS`` bit, set by a clk event and read over AHB
     - clk and hclk
     - a clk flip-flop with an ``OAI21x1`` for set and clear, two hclk flip-flops as synchronizer, an ``AO22x1`` in the read multiplexer
   * - An extra term in a decoder's control, such as a further stall condition
     - clk
     - one ``NAND2x1`` or ``NOR2x1``, or an ``AO22x1`` for a choice
   * - A compare of a few bits on a handshake, such as a record field against a constant
     - clk
     - an ``XOR2x1`` for each bit from one or two modules, and a ``NOR2x1`` or ``NAND2x1`` to join them
   * - A one-cycle delay on a ready or valid
     - clk
     - the module's flip-flop, with a ``NAND2x1`` or ``AO22x1`` where only some cycles are delayed
   * - An inverted condition on the color port, such as the error flag of a color
     - clk
     - an ``INVx2``, or an ``XOR2x1`` with a tie cell where the polarity must stay selectable
   * - An extra address decode term in the register unit
     - hclk
     - one ``NAND2x1`` or ``NOR2x1``

A spare gate at the full reach adds two wires of up to 20 um and one gate to a path. From the platform's wire parasitics and the kit's SS tables, that is about 30 ps for the gate and about 25 ps for the wire load on an x1 driver, so a clk path needs about 60 ps of slack to take one spare gate at full reach, and less at the usual distance of a few microns. The run record of release 1.3 gives the slack that each unit's paths have. The hclk paths have far more than that. A fix that needs a flip-flop on a gated clock branch takes the ungated spare flip-flop with its ``AO22x1`` wired as a hold multiplexer on the enable, which behaves as a gated flip-flop and only costs its clock power.

The spares are made in the hook after the main global placement (``flow/spares.tcl``), ahead of the scan stitch, which runs there too so that the chains follow the final global placement. The gates, ties and their nets are kept from removal and resizing. The flip-flops are left free, because the tree builder must reach them. Detailed placement then legalizes each module close to its site. Every spare is named with the prefix ``spare_``: a module's cells are ``spare_NN_CELL_K``, its flip-flop ``spare_NN_flop_clk`` or ``spare_NN_flop_hclk``, its ties ``spare_NN_tie_low`` and ``spare_NN_tie_high``, and the revision's spare ties ``spare_revision_B``. ``make spare-report`` lists them on the built layout and checks the reach, the ties, the open outputs, the clock roots and the chains.

Each spare counts as a placed cell in the utilization and the threshold voltage mix, each spare flip-flop as a flip-flop of its chain in the scan check, and the spare flip-flops' clock pins in the clock report. The reset check sees them as ordinary flip-flops, which load 0 from their tied D on the first clock edge in reset. Equivalence takes the spare flip-flops, found by their prefix, out of the placed and routed netlists before the proof, since they have no partner in the synthesized netlist. Their output only reaches the next scan input, which ``scan_en`` = 0 ignores. Every other register must still find its partner.

Revision
--------

``ID`` bits 7:0 come from eight tie cells in ``shd_revision``, one for each bit, with the value that the parameter ``REVISION`` gives. Synthesis keeps the cells and their nets (dont-touch), and the floorplan stage sets them dont-touch in the database before it removes dead logic and repairs tie fanout, which would otherwise remove or rename them. The spare hook puts a tie cell of the other value, ``spare_revision_B``, beside each one, with its output open. A later revision moves a bit's net from its tie cell to the spare tie and routes that net again, which changes metal and vias only. The RTL holds the tie cells themselves, so equivalence still proves ``ID`` against the RTL, and a revision's RTL change is a new ``REVISION`` value.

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

Release 1.3 is the tapeout base. Its RTL holds release 1.2's function: the idle count, flag and synchronizer in the register unit, and the revision 0x02. Its floorplan, pins, SRAM places, power grid and clock plan are release 1.1's.

The idle flag is formed in the register unit from signals that already cross it. A 6-bit count, on the counters' clock gate, goes up on ``record_accepted`` and down on ``color_sent``, which are both registered pulses. The gate already opens on either event and while the domain is in reset, so the count needs no gate of its own. A flip-flop on the ungated ``clk`` holds ``idle``, which is 1 out of reset with a count of 0 and neither bank in the loading state, and a two-flop synchronizer on ``hclk`` takes it to the read multiplexer. The synchronizer has no reset, like the one of ``CLK_RESET``, and the bit that ``STATUS`` returns is the synchronized flag gated by ``CLK_RESET``.
