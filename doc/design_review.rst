Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and once more later on a reading of both. The residual stores of release 1.1 (rows T1 to T8) were reviewed before their RTL by a reviewer who had only the requirements, the specification and the change, and who worked seven cases through it: a store freed and reassigned in consecutive cycles, a run that places zeros through entry 47, a format error in mid-record, a core reset while a store is being cleared, scan shift through the gated entries, idle with every gate closed, and the first record after reset. The idle flag and revision of release 1.2 (rows I1 to I8) were reviewed in the same way before the patch was made, with eleven cases: a record accepted in the cycle in which the flag is sampled, a color held by ``col_ready`` low, a load stopped halfway, residual beats with no record, each reset and both together, a ``STATUS`` read right after ``hresetn`` with records held, ``clk`` stopped and restarted, ``rst_n`` or a clk-register access while ``clk`` is stopped, scan shift through the new flip-flops, the synchronizer in capture, and the bounds, order and count width. Each row below is a fault that a concrete case showed, the fix that the specification now carries, and the test or run that covers it. Runs are the testbench runs listed in the verification plan (Honshu-SHD verification, section Runs), named by their plusargs.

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
     - The interface states the minimum chunk size for each L, including the handshake cycles (264, 198 and 392 records).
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

The reviewer found no fault in a store freed and reassigned in consecutive cycles, in scan shift through the gated entries (every gate is open through its ``SE`` pin while ``scan_en`` is high), or in the first record after reset. The scan check shifts through every chain of the routed netlist, the gated entries included, and the power ratio script measures idle with every gate closed (Honshu-SHD own checks).

For the idle flag the reviewer found no fault in a color held by ``col_ready`` low, a load stopped halfway, residual beats with no record, the resets, a ``STATUS`` read right after ``hresetn``, a stop and restart of ``clk``, a clk-register access while ``clk`` is stopped (it waits, and the sequence rules it out), or scan shift and capture through the new flip-flops, which behave like the three synchronizers before them. The count cannot wrap: the block holds at most 19 records.
