Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and once more later on a reading of both. The residual stores of release 1.1 (rows T1 to T8) were reviewed before their RTL by a reviewer who had only the requirements, the specification and the change, and who worked seven cases through it: a store freed and reassigned in consecutive cycles, a run that places zeros through entry 47, a format error in mid-record, a core reset while a store is being cleared, scan shift through the gated entries, idle with every gate closed, and the first record after reset. The idle flag and revision of release 1.2 (rows I1 to I8) were reviewed in the same way before the patch was made, with eleven cases: a record accepted in the cycle in which the flag is sampled, a color held by ``col_ready`` low, a load stopped halfway, residual beats with no record, each reset and both together, a ``STATUS`` read right after ``hresetn`` with records held, ``clk`` stopped and restarted, ``rst_n`` or a clk-register access while ``clk`` is stopped, scan shift through the new flip-flops, the synchronizer in capture, and the bounds, order and count width. The spare cells and the revision's tie cells of release 1.3 (rows E1 to E11) were reviewed before release 1.3's build was recorded, by a reviewer who had only the requirements, the specification with the spare plan, and the interface, with eight cases: each listed fix made from the nearest spares at SS, a fix that needs a flip-flop on a gated branch, a spare flip-flop in shift and capture, the tie cells under the grid and the router, spares beside the lanes' near-critical paths, the spares' share of power, the revision change on a near-full track, and what the checks see of unused spares. The delays in those rows are the review's estimates from the plan's figures, and each row ends with what is done and what is open. ``STATUS.ERROR`` and revision 0x03 of release 1.4 (rows F1 to F12) were reviewed before the change was scripted, by a reviewer who had only the requirements, the specification, the interface, the RTL patch and the planned netlist of the change, with fifteen cases: an error and a ``CLEAR`` in the same clk cycle, both events in one cycle, reads of unused addresses with ``ERROR`` at 1, an error in the first clk cycle after reset, ``hresetn`` alone, a ``STATUS`` read in the hclk cycle in which the synchronizer changes and while ``clk`` is stopped, the pairing of registers in the proofs, the used spare flip-flops in shift and capture, hold at FF on the new short paths, setup at SS on the event nets, the read data path against the AHB budget, routing near full tracks, what the checks see of used spares, the bounds of the flag, and the order of a ``CLEAR`` write and a ``STATUS`` read. The reviewer also simulated the patched register unit beside a cycle model of the planned spare netlist. Row E12 is a finding of the reading of release 1.3 for the next base. The plan of release 2.0, the 1.2 GHz grade (rows G1 to G8), was reviewed before its RTL was changed, by a reviewer who had only the requirements, the specification with the grade's plan, the interface and the trial's timing reports, with twelve cases: the record port with ``rec_valid`` toggling in every cycle and ``rec_ready`` falling with a record in the port register, the color port with ``col_ready`` falling as a new color arrives, toggling and after a long stall, the ``IDLE`` and ``ERROR`` bounds, the clock gates of the new registers, the reset and its minimum length, the crossings and a ``STATUS`` read behind ``CLEAR`` at 833 ps, hold at FF, scan, the power window, IR drop and energy, the reserve table, the budget arithmetic, and the runs with ``hclk`` at 2.6 ns. Each row below is a fault that a concrete case showed, the fix that the specification now carries, and the test or run that covers it. Runs are the testbench runs listed in the verification plan (Honshu-SHD verification, section Runs), named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decoder 1 finishes a 2-code record while decoder 0 spends 12 cycles on its own, so decoder 1 starts its next record and overwrites residuals that the in-order back end has not read. A ``col_ready`` stall has the same effect.
     - high
     - Two 48-entry residual stores per decoder, used in turn, each with the record's ID, entry and direction. A decoder waits only while both hold records not yet released.
     - ``test=backpressure``, ``test=workload``
   * - R2
     - The ring is full with lines 40 to 295. A record ends at line 40 bit 60, and freeing "every record that starts at or before line 40" lets beat 296 overwrite line 40, where the next record starts.
     - high
     - Lines are live from the start of the oldest unfinished record, or of the newest record when all are finished. Only lines wholly behind it are rewritten.
     - ``test=ring``
   * - R3
     - The stream runs 300 beats ahead of the first record and overwrites lines 0 to 43. A record that arrives before its beats reads an unwritten line.
     - high
     - Write and free pointers with lap bits, ``res_tready`` falling early enough for the port pipeline, and every fetch waiting until the write pointer has passed its line.
     - ``test=ring``
   * - R4
     - ``rst_n`` falls 200 ps before an edge and a record is accepted on the edge that resets the intake. ``rst_n`` alone during an AHB read of a counter leaves ``ahb_readyout`` low forever. A blanket ready-low rule during ``hresetn`` breaks AHB-Lite.
     - high
     - Ready outputs gated by the registered reset after their flip-flops. Bridge halves reset by their own domain, with a synchronized clk-in-reset flag that ends waiting and new clk-register accesses with ERROR. ``ahb_readyout`` high during ``hresetn``.
     - ``test=core_reset``, ``test=bridge_reset``
   * - R5
     - The planned loop (pointer, 256-to-25 funnel shift, leading-zero count, info-bit extraction, run value plus position compared with 48) is about 42 FO4, 840 to 1,050 ps at SS, against 870 ps available.
     - high
     - A window that shifts by the code length every cycle, and an end decision from per-prefix-length run candidates computed in parallel with the count.
     - Placed timing of the decoder loop at SS in each run record
   * - R6
     - The stream ends inside line 90 and the last records end there too, but each staging window waits for line 91, which is not sent until the next frame.
     - medium
     - A valid flag per staged line. A decoder waits only when a code reaches an unwritten line, and ``res_tlast`` has no decoding meaning.
     - ``test=ring``
   * - R7
     - Loads A, B and C go to banks 0, 1 and 0. Chunk B has no records, so bank 0 is never freed, load C blocks, and chunk C decodes with A's coefficients.
     - medium
     - A chunk number in the record, numbered loads, banks that remember their load, and older banks freed when a later load's record arrives.
     - ``test=chunks``
   * - R8
     - A 768-beat load after its bank frees finishes at 770 cycles, while a 256-record chunk at L = 16 needs it at 771. At L = 24 the chunk lasts 512 cycles.
     - medium
     - The interface states the minimum chunk size, including the handshake cycles (198 records at L = 12).
     - ``test=workload``
   * - R9
     - At idle the intake's clock gate is closed. A record handshake completes with ``rec_ready`` high, but the input register gets no edge and the record is lost.
     - medium
     - Port registers, ready flip-flops and wake-up logic on the ungated clock, and each unit's gate opened from its input register's valid a cycle ahead.
     - ``test=wake``, idle power measurement
   * - R10
     - The 25-bit code of 12 zeros, a one and 12 zeros is +2048, and 4,095 of the 4,096 codes with a 12-zero prefix lie outside -2048 to 2047. A 12-bit store wraps +2048 to -2048.
     - medium
     - A level outside -2048 to 2047 is a format error.
     - ``test=format``
   * - R11
     - 9,700 scan flip-flops take 3,541 um2 of the planned 6,400 um2, leaving less than a BUFx2 for each other cell.
     - medium
     - Corrected cell and flip-flop estimates. The outline and L are set from the first synthesis count.
     - First synthesis record in runs/
   * - R12
     - The decoders and basis evaluator fill about 119 um of the band, so the lanes sit far from the red pair's channel and about 730 wires cross the basis-to-lane boundary.
     - medium
     - Codebook pairs packed at the east end over the lanes, the residual column at the west, and a track budget for the wide buses.
     - Global-route congestion map (``make pictures``), run records Closure and Release 1.1: no gcell over capacity, full M6 gcells only in a strip under the codebook row
   * - R13
     - With the clock root at the middle of the south edge, root, gate and subtree insertion of 240 to 400 ps plus clock-to-output miss a 470 ps output budget.
     - medium
     - Port budgets count from the mean clock arrival, and port registers sit on short ungated branches balanced to the mean, within the 30 ps port skew window.
     - Sign-off's port budget and port skew items in both modes
   * - S1
     - Loads 1, 2 and 3 have no records. The next record belongs to load 4, but its 2-bit chunk number is 0, so it matches bank 0, which still holds load 0, and decodes with stale coefficients.
     - high
     - Load numbers are kept modulo 8 inside the block and a record's load is resolved from the previous record's. The interface limits a record to three loads after the previous one, so at most two loads in a row may have no records.
     - ``test=chunks`` (two empty loads in a row)
   * - S2
     - A bit error shortens a record's final run, so it reads the next record's code as a level and ends late. The next record's offset, resolved against that end, points a whole ring ahead, and the block waits forever.
     - high
     - A record's start is resolved against the previous record's start, and lines are freed only behind the start of the oldest unfinished record. Only the damaged record's color can be wrong.
     - ``test=ring`` (corrupted bit)
   * - S3
     - An asynchronous assertion of ``rst_n`` just before an edge gates ``rec_ready`` inside the sorter's setup window, and synchronous resets change near the edge, so neighbours can go metastable.
     - high
     - ``rst_n`` is sampled on both edges by two flip-flops, and only that registered reset drives the resets and the ready gating. The minimum reset length includes the added latency.
     - ``test=core_reset``, sign-off timing of the ready outputs
   * - S4
     - ``hresetn`` rises before an ``hclk`` edge, the master's first write is sampled on the next edge, but the slave's synchronizer still holds it in reset, so the write gets OKAY and is lost.
     - high
     - ``hresetn`` is synchronous to ``hclk``, constrained as a timed input, and resets the slave directly.
     - ``test=reset_edge`` (access in the first cycle)
   * - S5
     - The block is idle with the codebook store's clock gate closed when ``rst_n`` is asserted alone. The store's synchronous resets see no edge, so the bank state and load counter survive the reset.
     - high
     - Every clk-domain clock gate is held open while the registered reset is active, from ungated logic, and the minimum reset length covers the gate opening.
     - ``test=core_reset`` (reset after idle)
   * - T1
     - At L = 16 a lane cycle needs 16 residuals, but a group of entries 12c to 12c + 11 leaves entries 36 to 47 unread, gives lanes 12 to 15 no residual, and adds green term 0's residual to green term 4.
     - high
     - Groups of L entries from Lc on a bus of 12L bits, with entry p holding residual p in the lanes' product order.
     - ``test=workload`` and every other run at L = 12, the only lane count built. L = 16 and 24 were not run.
   * - T2
     - A store is freed while its decoder is idle. The entry gates sit below the decoder's gate, which then stays closed, so the clear gets no edge and the next record on that store reads old levels in the entries that it does not write.
     - high
     - The decoder's gate opens for the free, which the front end registers a cycle ahead, as it does for every write and end of the write stage and for the reset.
     - ``bench_store_not_cleared`` (``workload`` fails), ``bench_free_asleep`` (``wake`` hangs)
   * - T3
     - A one-cycle registered reset starts while a level is in the write stage. The reset opens every entry gate of that store, which then takes the level.
     - medium
     - None in the RTL, because the interface's minimum ``rst_n`` is 32 cycles. The first reset edge clears the write stage, and every later reset edge writes zero into every entry. The specification states it.
     - ``test=core_reset`` (resets at their minimum length in mid-traffic). Shorter resets are not checked.
   * - T4
     - The specification did not say how a record with a format error leaves its store. If it bypassed the lanes, its store would never be released, and if its decoder freed the store itself, a level could land in it while it is cleared.
     - medium
     - The record stops at the faulty code, is marked complete with its error flag, and is taken, formed and released like any other, so its store is cleared at its free.
     - ``test=format``
   * - T5
     - A dispatch overwrites the record word of a store whose record is still waiting for its bank, or the ID after the release but before the color leaves.
     - medium
     - A record is dispatched into a store only after the back end has taken the previous one, and the back end copies the ID, error flag, load, entry and direction at the take.
     - ``test=backpressure`` with ``stall=75``, in which the stores stay full, and ``test=workload``
   * - T6
     - The decoder's gate closes one cycle after the last decode, with the last level still in the write stage, so that level is lost or written late.
     - medium
     - The write stage's level and end open the decoder's gate. The specification states it.
     - ``test=wake``, ``test=decode``
   * - T7
     - The specification did not tie the release to the last group read. A release at the start of forming would clear the store before the later groups are read.
     - low
     - The lanes release a store in the cycle in which they read its last group (``form_cycle`` = 48/L - 1), and it is cleared at the end of the next cycle.
     - ``test=workload`` and every run that checks colors
   * - T8
     - A record that ends in a run has no last write, so its completion cannot come from the write of entry 47. A run past the 48th residual, or a write at position 48 or more, would open no valid gate.
     - low
     - A record ends when its count reaches 48, decided in the decode loop, and the write stage passes the end on. A run past the 48th residual is a format error, and levels are written at positions 0 to 47 only.
     - ``test=format`` (runs past the 48th residual), ``test=decode``
   * - I1
     - The tile's last record is accepted at ``clk`` edge E0 after every earlier color has left. A ``STATUS`` read 2 ``hclk`` cycles after E0 (3 with a metastable first stage) still returns ``IDLE`` = 1, and firmware that stops ``clk`` on that read leaves the record decoding until the next tile.
     - high
     - The integration notes' sequence takes two reads at least 4 ``clk`` plus 4 ``hclk`` cycles apart, both with ``IDLE`` = 1, after the sources have stopped. The interface states why one read is not enough.
     - ``test=idle`` (reads inside the window may return either value, every read past the bound is judged)
   * - I2
     - The integration notes' scan table gave release 1.1's chains. Release 1.2 has 81 flip-flops on chain 15, and the ``clk`` chain that takes the count and flag gains 7 and changes polarity, so a test program built from the table fails on both.
     - medium
     - The table gives release 1.2's lengths and polarities, from the scan check's trace of the routed netlist, beside release 1.1's.
     - Own scan check on the routed netlist of release 1.2
   * - I3
     - ``CLEAR`` with three records in flight sets ``RECORDS`` and ``COLORS`` to 0 but not the count behind ``IDLE``, so ``IDLE`` reads 1 once the three colors have left, with ``RECORDS`` 0 and ``COLORS`` 3.
     - low
     - The interface limits the order rule to runs without a ``CLEAR`` while records are in flight, and lists the case under Where requests meet.
     - None: no run writes ``CLEAR`` with records in flight
   * - I4
     - A record accepted less than the bound before a read of ``IDLE`` = 1 is followed by reads with ``RECORDS`` one above ``COLORS``, against the wording "until the next record".
     - low
     - The interface counts the records accepted from one bound before the read.
     - None: a wording fault
   * - I5
     - The specification said that every crossing goes through the register bridge with three synchronizers. The idle flag's synchronizer lies outside the bridge, and the bounds of the Idle flag table rest on its crossing being bounded.
     - low
     - The specification lists the fourth synchronizer. The constraints bound every path from clock to clock, so the new crossing is bounded without a new constraint.
     - Sign-off ``crossings`` and ``slack`` on release 1.2
   * - I6
     - The interface gave no order of the two new stages on chain 15, and nothing written kept the ECO from ending the chain on the first stage.
     - low
     - The interface states that the first stage feeds the second and that neither ends a chain. The ECO puts both ahead of an existing ``hclk`` flip-flop.
     - Own scan check, sign-off ``crossings`` on release 1.2
   * - I7
     - The reviewer took the crossing bound as one ``hclk`` period (2.5 ns). With that delay and ``clk`` reaching its flip-flops about 280 ps after ``hclk`` at SS, the last stale read falls about 0.3 ns past a bound of 2 ``clk`` plus 4 ``hclk`` cycles.
     - low
     - The constraints hold the crossing to one ``clk`` period (941 ps), which the specification now says. The interface counts the bounds at the pins and gives 4 ``clk`` plus 4 ``hclk`` cycles, which covers that delay and the latency.
     - Sign-off ``slack`` on release 1.2
   * - I8
     - ``rst_n`` falls just before the poll, ``IDLE`` still reads 1, and ``clk`` stops about 8 cycles into the reset, short of its 32-cycle minimum.
     - low
     - The sequence holds ``rst_n`` high from the start of the poll until ``clk`` runs again.
     - None: a firmware rule
   * - E1
     - An extra stall term in a decoder's control acts on the window's shift or hold, so it lies inside the pointer loop. The plan fills that loop with about 15 gate levels in the 860 ps left after uncertainty and derating (about 57 ps a level), and the loop must close under the SLVT cap. A spare ``NAND2x1`` at full reach adds about 60 ps, which is a 16th level plus two wires, and an x1 LVT spare that joins SLVT-repaired loop logic is slower than that logic, so the fix fails unless the loop keeps 60 ps of slack, which the plan neither reserves nor states.
     - high
     - Build the hook into the RTL as an OR term on each decoder's stall decision, sized with the loop and driven by a kept tie cell like the revision ties, so a fix moves the hook's input from the tie to a registered condition. State the slack (at least 60 ps) that the other decoder control paths must keep for gate-level fixes. Done: the specification requires at least 60 ps of setup slack at SS on every path into a decoder control register (Honshu-SHD specification, section Spare cells), and the layout now keeps it with a setup uncertainty 60 ps above the clock's on those registers, which only the layout reads. The first build of release 1.3 had no such reserve and left 11 of the 1,060 flip-flops under 60 ps (worst 44.9 ps). The flow's timing of the rebuilt layout at SS, which is the flow's own estimate and not a sign-off figure, gives them a worst setup slack of 124.3 ps (``window[5]`` of decoder 0). Open: the RTL takes no hook, since release 1.3 changes the RTL only for the revision, and no trial ECO was run.
     - The flow's timing of the routed layout by register group (run record Release 1.3, second build, section Slack for fixes). A trial ECO that wires a condition into one decoder's control, with the sign-off's setup check at SS and the testbench on the changed netlist, was not run
   * - E2
     - A one-cycle delay on ``cb_tready`` or ``res_tready`` is a listed fix. It is made in the codebook store's stream loader or the residual buffer's stream writer, and the 15 um reach rule covers neither of these (nor the sequencer or the bank states), so the nearest clk spare flip-flop is bound only by the 32 um grid, up to 32 um along x plus y. Scaling the plan's wire figure, that costs about 80 ps, not 60 ps, and the Port timing section gives no budget for the ready outputs or the ``col_ready`` input, so a spare placed after one of those port registers has nothing to be timed against.
     - medium
     - Extend the reach rule to the stream loader, the stream writer, the ring pointers, the bank states and the sequencer. Give the budgets of ``rec_ready``, ``cb_tready``, ``res_tready`` and ``col_ready`` in Port timing. Done: the residual buffer, the codebook store and the sequencer are in the control list of the reach rule, and Port timing gives the budgets of the four ready ports as the constraints set them, with what remains inside the block.
     - The spare report's reach check with the extended unit list, and the sign-off's port budget check
   * - E3
     - A compare of four bits of a record field against a constant needs four ``XOR2x1``, which means two modules because each holds two. It also needs three two-input gates to join the bits (two ``NOR2x1`` and a ``NAND2x1``), not the single join gate that the table lists. The path then holds three spare gate levels and the wires between two modules on the 32 um grid, about 3 x 30 ps plus 25 to 40 ps for each of three wires, so 170 to 210 ps against the 60 ps that the plan budgets, and a compare of more than four bits needs a third module.
     - medium
     - Give the gate count and depth for each compare width, and add a four-input AND or NOR cell to the module so that up to four bits join in one level. State the slack that the handshake paths of the record queue and the color queue must keep for it. Done: each module holds two ``XOR2x1`` and an ``OR4x1``, so four bits join in one level, and the fix table gives the cells and levels for up to four and up to eight bits. With one ``OR4x1`` join the four-bit compare takes about 185 ps (200 ps with an inverter for an active-high match), because the ``OR4x1`` is about 25 ps slower than a two-input gate, against 170 to 210 ps with three two-input joins. The specification requires 200 ps at SS on every path from a clk register into a handshake register of the record queue and the color queue, and the layout keeps it with a path delay limit of the period less 200 ps on those paths, which only the layout reads. The paths from the ports are left out of the requirement: their budgets are fixed, and the hold delay that they need at FF takes much of the rest at SS, so a compare of a record field is made on the registered field. The first build of release 1.3 had no reserve and left ``ready_flop`` at 132.5 ps. The flow's timing of the rebuilt layout at SS, the flow's own estimate and not a sign-off figure, gives every register path into these registers at least 263.3 ps (the color queue's ``count``, and 264.5 ps into ``ready_flop``). Open: the port paths keep only a little, 40.7 ps from ``rec_valid`` into ``hold_data`` and 49.3 ps from ``col_ready`` into ``output_data`` (66.0 ps in the first build), so a fix on them must take the spares nearest to the port register. The trial ECO was not run.
     - The flow's timing of the routed layout by register group (run record Release 1.3, second build, section Slack for fixes). A trial ECO that builds a 4-bit compare on the registered record field from the nearest spares, timed at SS by the sign-off, was not run
   * - E4
     - The new sticky ``STATUS`` bit cannot be built from the cells listed for it. ``SDFHx1`` has only an inverted output, so the ``OAI21x1`` term (D = OAI21(QN, clear, not set)) needs an ``INVx2`` on the set, and the bit reaches the read ``AO22x1`` inverted after the two hclk stages, which needs another ``INVx2``. Nothing clears the bit on ``rst_n`` (that takes a ``NOR2x1`` and an ``INVx2`` to merge the reset into the clear), and a software clear is an hclk write that must cross into clk with a clk-side decode term, which neither the module list nor the fix table covers.
     - medium
     - List each fix with every cell that it takes, inverters included. Define the sticky bit as cleared by the clk domain's reset and by a bit of the clk-side ``CLEAR`` register, and put that decode term in the table. Done: the fix table lists every cell of each fix, inverters included. The bit's flip-flop holds the complement, so D = OAI21(``QN``, set, not clear) needs no inverter on the set, and the two hclk stages give the bit true again. The bit clears on the clk domain's reset and on a write of 1 to ``CLEAR`` bit 0, with the counters, since bit 0 is the only write-data bit that the bridge carries into clk. The term is tapped from the counters' clear through one ``INVx2``, or formed from the bridge's held registers and serve strobe with an ``OR4x1``, two ``NOR2x1``, a ``NAND2x1`` and an ``INVx2`` of the same module, and the table lists both. Open: the trial ECO was not run.
     - A trial ECO that adds the bit from the nearest spares, run through the testbench (set, read, clear, reset), the four-state reset simulation and the sign-off's crossings check
   * - E5
     - The hold multiplexer D = en ? d : q on an ungated spare ``SDFHx1`` needs the inverted enable for the ``AO22x1``'s second term and the true output, which the QN-only flip-flop lacks, so it uses both of the module's ``INVx2``. Below a second gate (a residual store entry, a record word, a staged line slot or the lanes' codebook words) the enable is the AND of the unit's and the register's enables, which takes one more ``NAND2x1`` and an ``INVx2`` from a second module. The unit gates' enables end at gates near the clock root in the middle of the south edge, and the plan does not say to tap them at their source in the unit, so the fix takes four or five spare cells and an unstated wire, not one ``AO22x1``.
     - medium
     - State the cells for this fix, both for a unit gate and for a second-level gate, and state that the enable is tapped where it is formed in the unit. Done: the fix table gives the cells for a unit gate (the ``AO22x1`` and both ``INVx2``, one for the true output and one for the inverted enable) and for a second-level gate (a ``NAND2x1`` more, which gives the inverted enable, all from one module), and the specification states that each enable is tapped where the unit forms it. Open: the trial ECO was not run.
     - A trial ECO that adds one flip-flop on a decoder's gated branch, checked by equivalence against the patched RTL and by the sign-off's timing
   * - E6
     - Because chains are stitched by location, a spare hclk flip-flop can be the last on the hclk chain, driving ``scan_out``, or it can follow the flip-flop that would become its second stage. A sticky bit's synchronizer built from two spare hclk flip-flops then either ends a chain on a synchronizer's first stage or puts the second stage ahead of the first, and both the crossings rule and the interface's rule for the ``IDLE`` synchronizer forbid that. Each module holds only one flip-flop, so the two stages come from two modules that the plan does not place together.
     - medium
     - Give each hclk spare module two hclk flip-flops side by side, stitched one after the other (first stage, then second), and keep every spare flip-flop off the ends of its chain. The spare report checks these positions. Done: each hclk module holds two hclk flip-flops (``spare_NN_flop_hclk_0`` and ``_1``). The scan stitch puts the second right after the first on one chain and starts and ends every chain on a flip-flop that is no spare. The spare report fails a pair out of order, as its bad case ``spare_pair_reversed`` shows, a spare flip-flop right after ``scan_in``, as ``spare_flop_first`` shows, and a spare flip-flop at the end of its chain.
     - The spare report's chain check with its bad cases ``spare_pair_reversed`` and ``spare_flop_first`` (the chain-end check has no bad case), the scan shift simulation, and the sign-off's crossings check on a trial ECO that uses a spare pair as a synchronizer, which was not run
   * - E7
     - Each module's ``TIELOx1`` drives 23 pins (four ``NAND2x1``, four ``NOR2x1``, two ``INVx2``, one ``BUFx2``, four ``AO22x1``, three ``OAI21x1`` and four ``XOR2x1`` inputs, plus the flip-flop's D). That is above the tie fanout of about 20, and the tie-fanout repair runs at the floorplan stage, before the spare hook makes these nets, which are then kept from resizing, so the sign-off's fanout check sees them unrepaired. All 23 pins must be reached through V1 from M2, whose tracks over the module's rows also carry the M2 power rails, so a compact module can leave pins without access, and a later fix must cut one branch of the tie net without leaving the other inputs floating.
     - medium
     - Tie each module through two ``TIELOx1``, or move part of the inputs to the ``TIEHIx1``, so that no tie drives more than about 12 pins. Have the spare report check tie fanout and that every spare input has a routed tie connection. Done: each module ties its inputs in turn through two ``TIELOx1`` cells, 13 or 14 pins each (27 pins in a clk module, 28 in an hclk module), and the spare report fails a gate input that is not on one of its module's tie nets, a ``TIELOx1`` that drives more than 14 pins (bad case ``spare_tie_overloaded``) and, on a routed layout, a tie net without wiring (bad case ``spare_tie_unrouted``). Open: the report does not check that the wiring reaches every pin, which is left to the router's check and sign-off's.
     - The sign-off's slew, capacitance and fanout check, the router's pin-access report on release 1.3, and the spare report's tie check
   * - E8
     - Modules are inserted after global placement at every 32 um grid point. Some fall in the lane array, in the strip just under the SRAM row (the 2 um clearance allows this) or in SRAM pin channels wider than 4 um, and each of these puts 14 cells into an area that global placement has already filled, with no density reserved for them. Detailed placement then moves lane cells off their timing-driven places on near-critical paths that already pull toward SLVT, and the modules under the strip add pins and nets to gcells whose M6 is already full, although no fix in the table uses spares in the lanes.
     - medium
     - Reserve each module's site before global placement, with fixed cells or a partial placement blockage. Take the lane array, the strip under the SRAM row and the SRAM pin channels off the grid, and put the lane area's modules at the edges of the lane array. Open: the modules are not reserved before global placement, and the grid still takes every point 2 um clear of the SRAMs, the lane array, the strip under the SRAM row and the SRAM pin channels included. Both builds of release 1.3, with 62 and 59 modules, routed with no overflow and 0 router violations.
     - Release 1.3's placed timing, SLVT share and congestion in the strip compared with release 1.1's in its run record, and the CI floorplan check of module sites
   * - E9
     - Every clk spare flip-flop is on the ungated root, so the ungated tree, which the plan otherwise keeps to the port registers, ready flip-flops and wake-up logic, must reach a module at every 32 um grid point and toggles at 1.0625 GHz through idle. The plan gives no figure for this, only a spare leakage figure that it defers to the release 1.3 record. Spare power P added to both measurements raises the idle ratio by about 0.85 P/F at the 15% limit, so spares at 1% of full-load power F use about 0.85 points of idle margin and half of the 2% limit on the workload power change, and the plan sets no bound on P. All spares are LVT, including those for hclk and register-unit fixes, whose paths have far more slack than a spare needs, so they add leakage for no timing gain.
     - medium
     - Put the clk spare flip-flops behind one spare clock gate near the root, with its enable formed from the registered reset ORed with a tie cell and its ``SE`` on ``scan_en``, so that unused spares draw no clock power in idle. Make the hclk-side spares RVT, and give the spares' clock and leakage power as a budget in the Power section. Open: the clk spare flip-flops stay on the ungated root, as the release asks, every module is LVT, the hclk modules included, and the specification sets no budget for the spares. ``make spare-power`` measures their power on release 1.3's routed build: 0.105 mW at TT in both windows, almost all of it the spare flip-flops' clock power, which is 0.39% of the workload's standard-cell power and 0.39 points of the idle ratio of 7.9% (run record Release 1.3, second build).
     - The idle and workload power measurement on the routed database, with the spares' share reported and held to that budget
   * - E10
     - The plan does not say where the eight ``shd_revision`` ties and their ``spare_revision_B`` partners are placed, or what a revision change may reroute. If a tie lands under the strip below the SRAM row, where M6 gcells are full and M4 carries the codebook words, moving an ID bit's net to the spare tie needs a V1 drop and free M2 and M3 tracks at the spare's pin plus a path out of the strip, and that can force other nets to move, including the near-critical codebook-to-lane wires. After the change, the spare report's open-output check also fails on the used ``spare_revision_B`` and on the original tie, which is now open.
     - medium
     - Place the sixteen revision ties as fixed cells beside the register unit's read multiplexer, clear of congested gcells. State that a metal-only change touches M2 to M7 and vias V1 to V6 only (no M1, cell, M8 or M9 shapes) and reroutes only the changed nets, and have the spare report accept a revision tie in either state. Done: the specification states that a change moves only the nets of the differing bits, holds every other net in place and routes the moved nets on M2 and M3 only, which is what the change script does, and the spare report checks a revision tie's value, distance and keep flag but not its output, so it accepts either state. Open: the revision ties are placed by the placer beside their loads, each spare tie within 3 um of its tie, and not as fixed cells beside the read multiplexer. Done: the trial runs as ``make revision-trial`` and passed on both builds of release 1.3, frozen 26 of 26 with ``base_layers`` held and equivalence 6 of 6 against the RTL with 0x03. The moved net's old and new wiring lie on M1 (the landing pads of the V1 vias on the tie pins), V1, M2, V2 and M3, so a change does touch M1 shapes at the pins, as the specification now says (run record Release 1.3).
     - ``make revision-trial``, which moves bit 0 to its spare tie (revision 0x02 to 0x03) on the release 1.3 routed database, checks the wiring and the router's rule check, streams the GDS, and runs the sign-off's frozen check (every layer held but that bit's net) and equivalence against the patched RTL. DRC, LVS and timing of the changed layout are not in it. Release 1.4's change makes the same move as part of its whole sign-off, DRC, LVS and timing included, and the trial's target is gone (run record Release 1.4).
   * - E11
     - Equivalence is planned on netlists from which the spare flip-flops have been removed by their ``spare_`` prefix. The proof therefore covers an edited netlist rather than the handed-off one, a register wrongly given that prefix would drop out unseen, and the edit is a wrapper around a sign-off check, which the requirements rule out. The RTL check that pairs each RTL register with a netlist register is not addressed and will report every ``spare_NN_flop_clk`` and ``spare_NN_flop_hclk`` unpaired, and the spare flip-flops are left free, so the threshold-voltage recovery can swap them to RVT because of their large slack, against the plan's statement that every spare is LVT, with no check to show it.
     - medium
     - Prove the whole netlist with ``scan_en`` and ``test_mode`` held at 0, under which the spare flip-flops reach no compared point, and give the pairing check exactly the spare report's list as its expected unpaired registers. Keep the spare flip-flops out of the Vt swap, or drop the LVT claim for them. Done in part: the sign-off's own equivalence and rtl checks judge the whole routed netlist with its spares, and both passed in release 1.3's sign-off run. The project's own proofs take the spare flip-flops out by prefix, and a spare flip-flop under another name fails the placed proof, as its bad case shows. The spare report fails a module's gate or tie of another Vt. The spare flip-flops are now kept once the clock tree reaches them, so repair leaves them LVT, and the spare report fails a spare flip-flop that is not LVT (bad case ``spare_flop_rvt``) or, on a routed layout, not kept (bad case ``spare_flop_free``). Open: the project's own proofs still cover an edited netlist.
     - The sign-off's equivalence on the routed netlist with spares, the pairing check's unpaired list compared with the spare report's count, and the Vt check's list of spare cells
   * - E12
     - ``constraints/reserve.sdc`` restates the clock's setup uncertainty as 28 ps when it raises the decoder control registers' uncertainty by 60 ps. If the clock constraints change the clock's uncertainty, the reserve drifts from them and no longer gives the 60 ps above the clock's that the specification asks for.
     - low
     - Take the clock's uncertainty from the clock constraints when the reserve is set. Done in release 2.0: the clock constraints set ``clk_setup_uncertainty``, and the reserve adds its 60 ps to that variable.
     - The reserve report on release 2.0's routed layout
   * - F1
     - The RTL patch wrote the flag's synchronizer as two bare registers in the register unit, because ``shd_sync`` holds both stages true while the spare pair holds the second stage inverted. The requirements put every synchronizer behind a wrapper, and a crossing check may not take two bare registers as a synchronizer.
     - medium
     - Done: the patch adds ``shd_sync_inverted``, a two-stage synchronizer whose second stage holds the first stage's complement, and the register unit takes the flag through it (``u_regs.u_error_sync``).
     - The sign-off's crossings check on the changed block, with the new crossing listed from the flag's spare flip-flop
   * - F2
     - The own proofs take every ``spare_`` flip-flop out of the routed netlist before the proof. On the changed block that leaves the flag's three registers without a partner and read data bit 2 fed by an open net, so the proof fails or ends without an answer, although the polarity of each pair is right.
     - high
     - Done: for the changed block, the used spare flip-flops take the names that synthesis gives their registers, from the committed list of used spares, and only the unused ones are taken out. A copy of the list with the two synchronizer stages swapped must fail the proof.
     - The own proof of the changed block's routed netlist against its synthesized netlist, with its bad case, and the sign-off's equivalence and rtl checks, which pair the renamed registers unaided
   * - F3
     - The spare report fails every used spare: its inputs are off the tie nets, its output drives a load, the ``hclk`` module's ``TIEHIx1`` drives the read multiplexer, and the flip-flops' D are no longer tied.
     - high
     - Done: the spare report of a changed layout reads the committed list of used spares, prints each with what it stands for, and holds it to every rule but the tie and open-output rules. A used spare must drive a load and take at least one input off the tie nets. Every spare that the list does not name keeps every rule.
     - The spare report of the changed layout, with bad cases ``r3_spare_unlisted`` (a spare gate that the list does not name taken off its tie) and ``r3_spare_unused`` (a listed gate without its load)
   * - F4
     - If the tapped read strobe lacks ``hresetn``, the select is high during the hclk reset whenever the bus holds 0x008, and the read data gate is open in reset, so ``ahb_rdata[2]`` would show the flag during and right after ``hresetn``.
     - medium
     - Done: the change script takes as the strobe only an input of read data bit 2's D gate whose fan-in holds ``hresetn`` and address bits 11:4 and which reaches the D gates of other read data bits. The release 1.3 layout's strobe holds ``hresetn`` through ``transfer``.
     - Equivalence of the changed block against the patched RTL, and the testbench's ``hresetn`` case of the error test
   * - F5
     - The select needs four nets of the base: the inverted read strobe, the inverted address bit 3, address bit 2 and ``CLK_RESET`` true. If the base held some of them in the other polarity only, one ``hclk`` module would lack inverters, and a net found by its name alone could hold another function.
     - medium
     - Done: the change script finds each net by what drives or reads it, and stops if a net is missing or has more than one inverter. The release 1.3 layout holds all four, so the select takes the module's ``OR4x1`` and one ``INVx2``. Equivalence against the patched RTL proves each tapped net's function.
     - Equivalence of the changed block against the patched RTL
   * - F6
     - Hold at FF on the new short paths: the link between the synchronizer's stages, the flag's own loop, and the paths into read data bit 2, which sits below the read data clock gate, from the second stage through the ``AO22x1`` and from ``ahb_addr[2]`` through three spare gates. No buffer can be added.
     - medium
     - Measured on the changed layout by the flow's timing at FF with extracted wires: 15.1 ps from the first stage to the second, 32.9 ps on the flag's loop, and 19.0 ps into read data bit 2 (from ``ahb_addr[2]``). The first stage's D has no hold check, since clk and hclk are asynchronous.
     - The sign-off's hold check at FF and TT on the changed block, and the path report of the used spares (run record Release 1.4)
   * - F7
     - The change taps both error events at their registers' inverted outputs. A long branch from the color queue's side would load the paths from those registers into the counters' clock gate enable, which keep no reserve.
     - low
     - Measured: the set gate lies 8 um from the color error register and 25 um from the load framing error register (along x plus y), and the flow's worst setup slack at SS stays 31.5 ps against 31.9 ps before the change. The worst setup path through the used gates keeps 579.8 ps at SS.
     - The sign-off's setup check at SS on the changed block
   * - F8
     - The ``AO22x1`` lies on every path into read data bit 2, the clk to hclk path from the bridge's read data (held to one clk period) and the address paths among them, and the ``OR4x1`` loads the inverted strobe.
     - low
     - Measured: read data bit 2 keeps 724.5 ps of setup slack at SS, from the bridge's read data.
     - The sign-off's setup check and maximum delay check at SS on the changed block
   * - F9
     - Every touched net of the base is routed again whole, the event nets and the address bit among them, and nothing would keep the router out of M1, off the full M6 strip under the codebook row, or from changing more masks than needed.
     - medium
     - Done: the touched nets are routed on M2 to M5 only, with every other net held as it is, so M1, M6 and M7 keep their wires. The frozen exceptions of the configuration must equal the nets that the change script wrote, each with its purpose in the reason.
     - The sign-off's frozen check with base_layers and every layer, the router's check of the changed layout (0 violations), and the own check of the configuration against the change, with bad case ``r3_config_net_missing``
   * - F10
     - The interface called the order of a ``STATUS`` read right behind a ``CLEAR`` write free, and asked firmware to wait. The flag and the bridge's acknowledge change at the same clk edge, and the acknowledge passes two stages and the ready register before the write completes, while the flag needs two stages within one hclk cycle of it, so the order is fixed while one clk period plus the clock skew is shorter than one hclk period.
     - low
     - Done: the interface states the order in section Error flag and in Where requests meet, and the integration notes' per-tile check relies on it.
     - The testbench's error test reads ``STATUS`` right behind each ``CLEAR`` write
   * - F11
     - The specification said that the reset check sees the spare flip-flops load 0 from their tied D. A used spare flip-flop loads what its new D gives (the flag's register loads 1), and the locked reset bench makes no AHB transfer, so it could not see the flag.
     - medium
     - Done: the reset check of the changed block runs a patched copy of the reset bench that reads ``STATUS`` and ``ID`` over AHB after each reset and after both, and fails on an unknown bit. Its bad case takes the clear off the flag's gate, so that the flag has no reset.
     - The reset check of the changed block on its synthesized and routed netlists, with bad case ``r3_reset_flag_unreset``
   * - F12
     - The Revision section said that a revision change stops unless the layout's revision is the current RTL's. For release 1.4 the layout holds the base's revision and the patched RTL the new one.
     - low
     - Done: the section names the base RTL's revision (0x02) as what the layout must hold and the patched RTL's (0x03) as the target. The change script stops unless ID bit 0 is on its low tie with a high spare beside it.
     - The change script's run, and the testbench's ``ID`` read

   * - G1
     - The plan changed the record and color ports only, but the streams' port paths lose as much from placement to routing. At 941 ps routed the residual stream kept +50.9 ps (``res_tvalid`` into the 128-bit load enable of ``beats``) and the codebook stream +89.4 ps (``cb_tvalid`` into ``beat_data``), so 108 ps tighter they miss by about 57 and 19 ps. The trial's ``res_tvalid`` path into the ready flip-flop kept only +27.2 ps before the tree and hold repair.
     - high
     - Done: both streams take the record port's change. The port register (``beat_data``, or the free entry of ``beats``) loads whenever the registered ready is high, and the ready flip-flop's two next values, with and without a beat taken, come from registers, so the valid only selects one of them. In the second placement at 833 ps the residual stream keeps +112.1 ps and the codebook stream +146.2 ps.
     - ``make path-classes`` on the placed and routed grade, and the testbench's ``ring``, ``chunks`` and ``codes`` runs, which pause both streams
   * - G2
     - The reserve table compared the reserves with placed figures. The handshake registers kept +189.5 ps at placement against a reserve of 200 ps, and decoder control, which lost 77 ps from placement to routing at 941 ps, would keep about 25 ps against 60 ps. A swap back to RVT that stops at 30 ps of slack could spend the reserve unseen.
     - medium
     - Done in part: the reserve stays a target of repair, and the reserve report judges each class on the routed layout. A class that keeps less is recorded with its figure, and a fix in it acts on a registered field a cycle later. Any swap to RVT is timed with the reserve constraints loaded, so it keeps each class's reserve. Open: the figures of the routed grade (run record Release 2.0).
     - ``make reserve-report`` on the routed grade
   * - G3
     - The plan let a fix on the pointer loop gate the loop's registers a cycle later. At that edge the loop has already consumed the code, so such a fix can only block that code's write or stall the decoder, and a gate on the loop's own enable would sit on a path that keeps 53.6 ps.
     - low
     - Done: the specification states that the loop takes no spare fix beyond a registered stall and a blocked write, both outside the loop.
     - None needed; the reserve report lists the loop's registers apart from decoder control
   * - G4
     - ``col_valid`` is low in the cycle after each transfer, so the port serves half of the cycles in which ``col_ready`` is high. With ``col_ready`` in the pattern 1, 1, 0, 0, 0, release 1.4 sends 2 colors in 5 cycles and release 2.0 sends 1, below the 1 in 4 that L = 12 needs.
     - low
     - Done: the interface and the integration notes state the gap after each color and the condition under which L = 12 keeps its rate (in every four consecutive cycles, ``col_ready`` high in at least one cycle that does not follow a transfer). The design keeps one output register, because a second one behind a select would put a multiplexer after the port registers.
     - The testbench's ``backpressure`` runs, which stall ``col_ready`` and check every color. No run measures the rate under a fixed ``col_ready`` pattern.
   * - G5
     - The plan did not say how the record port's handshake behaves in reset. ``ready_flop`` is set in reset and the port register loads there, so a valid or ``record_accepted`` formed from ``ready_flop`` without a reset of its own would count a record in the first cycle after reset, and ``IDLE`` would never read 1 again.
     - low
     - Holds: every handshake is formed from the ready output after its reset gate, and the valid flip-flops and ``record_accepted`` have a synchronous reset. The specification now says so.
     - The testbench's ``core_reset`` and ``reset_edge`` runs, with the first cycle after each reset
   * - G6
     - The plan put the pointer loop at 620 to 680 ps, while its worst placed path, from ``reload_fetch`` into ``extra_count[2]``, takes 728 ps.
     - low
     - Done: the specification quotes both paths.
     - ``make path-classes``
   * - G7
     - In release 1.4 the ``ERROR`` synchronizer was a spare pair, which the stitch puts first stage before second. Built from the RTL, its stages are ordinary flip-flops, and the interface gave an order rule for the ``IDLE`` synchronizer only.
     - low
     - No change to the stitch: it ends no chain on a flip-flop that samples the other domain within two gates, which covers the first stage of every synchronizer, and the order of the two stages along a chain changes neither shift nor capture. The interface now says that the order of both synchronizers' stages follows placement.
     - The sign-off's crossings check and the own scan check on the routed grade
   * - G8
     - The interface gave ``clk`` as 1.0625 GHz (941 ps), and the specification's port section still said that ``col_ready`` drives the load enables of the color queue's output and count registers, and its clock table and crossing bound said 941 ps.
     - low
     - Done: both documents give 833 ps for release 2.0 and 941 ps up to release 1.4, and the port section describes the new paths.
     - None needed

The reviewer found no fault in a store freed and reassigned in consecutive cycles, in scan shift through the gated entries (every gate is open through its ``SE`` pin while ``scan_en`` is high), or in the first record after reset. The scan check shifts through every chain of the routed netlist, the gated entries included, and the power ratio script measures idle with every gate closed (Honshu-SHD own checks).

For the idle flag the reviewer found no fault in a color held by ``col_ready`` low, a load stopped halfway, residual beats with no record, the resets, a ``STATUS`` read right after ``hresetn``, a stop and restart of ``clk``, a clk-register access while ``clk`` is stopped (it waits, and the sequence rules it out), or scan shift and capture through the new flip-flops, which behave like the three synchronizers before them. The count cannot wrap: the block holds at most 19 records.

For the error flag the reviewer found no fault in an error and a ``CLEAR`` in the same clk cycle (the clear wins), both events in one cycle (the flag sets once), reads of 0x038, 0x108, 0x048 and 0x808 with ``ERROR`` at 1 (they read 0, and ``CONFIG`` keeps its bit 2 of 1 at 12 lanes), an error in the first clk cycle after reset (it is counted and sets the flag), ``hresetn`` alone, a read in the cycle in which the synchronizer changes or while ``clk`` is stopped, the used spare flip-flops in shift and capture (shift and the chain order do not change), the bounds of the flag's table, the read data clock gate, and the polarity of the ``OAI21x1`` and the ``AO22x1``. The clear decode that the flag's inverter taps joins the bridge's held registers in an AND gate whose other input is the clk domain's serve term, so the hclk-side registers cannot make it glitch while no request is served, and the sign-off's crossings check takes it as qualified, as it does for the counters.

For the grade the reviewer found no fault in the record port with ``rec_valid`` toggling in every cycle or with ``rec_ready`` falling while a record waits in the port register, in the color port with ``col_ready`` falling as a new color arrives or after a long stall (valid and data stay until the transfer, and ``col_data`` holds the last color sent), in the ``IDLE`` and ``ERROR`` bounds (``color_sent`` and ``color_error`` keep release 1.4's timing), in the clock gates of the new registers, in the reset and its minimum length (32 ``clk`` cycles at 833 ps are 26.7 ns, more than 8 ``hclk`` cycles of 2.6 ns), in the crossings at 833 ps and the order of a ``STATUS`` read behind ``CLEAR``, in hold at FF, in scan (about 48 new flip-flops), in the energy and SRAM figures, in the budget arithmetic, or in the runs with ``hclk`` at 2.6 ns, which are slower than 400 MHz and whose phase moves by 101 ps in each ``hclk`` cycle. It left the IR drop and the closure of the basis evaluator and lanes to the routed grade.
