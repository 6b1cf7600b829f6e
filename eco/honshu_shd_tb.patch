--- a/tb/honshu_shd_tb.sv
+++ b/tb/honshu_shd_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_RES_PACKETS   = 12'h024;
   localparam logic [11:0] ADDR_BANKS         = 12'h028;
   localparam logic [11:0] ADDR_CLEAR         = 12'h02C;
-  localparam logic [31:0] BLOCK_ID           = 32'h5348_4401;
+  localparam logic [31:0] BLOCK_ID           = 32'h5348_4402;
   localparam int          COUNTERS           = 6;
 
   // Case storage
@@ -45,6 +45,7 @@
   logic hclk = 1'b0;
   logic rst_n = 1'b0;
   logic hresetn = 1'b0;
+  logic clk_running = 1'b1;
   real  clk_period = 0.941;
   real  clk_low_time = 0.470;
   real  hclk_period = 2.5;
@@ -496,6 +497,75 @@
     end
   end
 
+  // Work in flight behind STATUS.IDLE
+
+  // Every change of the work in flight is kept with the time of its clk edge,
+  // because a STATUS read is judged after its data phase, when later edges
+  // may already have changed the work.
+  localparam int IDLE_HISTORY  = 32;
+  localparam int WORK_STARTS   = 0;
+  localparam int WORK_ENDS     = 1;
+  localparam int DOMAIN_RESET  = 2;
+  localparam int DOMAIN_LEAVES = 3;
+  localparam int CLOCK_STOPS   = 4;
+
+  realtime idle_change_at [IDLE_HISTORY];
+  int      idle_change_kind [IDLE_HISTORY];
+  int      idle_changes = 0;
+  longint  work_records = 0;
+  longint  work_cb_beats = 0;
+  logic    work_busy = 1'b0;
+  logic    work_tracked = 1'b0;
+  realtime fabric_reset_rose_at = -1.0;
+
+  function automatic void note_idle_change(input int kind);
+    idle_change_at[idle_changes % IDLE_HISTORY] = $realtime;
+    idle_change_kind[idle_changes % IDLE_HISTORY] = kind;
+    idle_changes = idle_changes + 1;
+  endfunction
+
+  always @(posedge hresetn)
+    fabric_reset_rose_at = $realtime;
+
+  always @(posedge clk) begin
+    logic entering;
+    logic leaving;
+    logic busy;
+
+    if (test_mode) begin
+      entering = !rst_n && rst_n_seen;
+      leaving = rst_n && !rst_n_seen;
+    end else begin
+      entering = sync_second && !sync_first;
+      leaving = !sync_second && sync_first;
+    end
+
+    // Count records without a color and beats of an unfinished load
+    if (entering) begin
+      work_records = 0;
+      work_cb_beats = 0;
+      work_busy = 1'b0;
+      work_tracked = 1'b0;
+      note_idle_change(DOMAIN_RESET);
+    end else if (leaving) begin
+      work_tracked = 1'b1;
+      note_idle_change(DOMAIN_LEAVES);
+    end else if (work_tracked) begin
+      if (rec_valid && rec_ready)
+        work_records = work_records + 1;
+      if (col_valid && col_ready)
+        work_records = work_records - 1;
+      if (cb_tvalid && cb_tready)
+        work_cb_beats = work_cb_beats + 1;
+      busy = work_records > 0 || work_cb_beats % LOAD_BEATS != 0;
+      if (busy && !work_busy)
+        note_idle_change(WORK_STARTS);
+      else if (!busy && work_busy)
+        note_idle_change(WORK_ENDS);
+      work_busy = busy;
+    end
+  end
+
   // AHB-Lite monitor
 
   logic        ahb_armed = 1'b0;
@@ -699,6 +769,99 @@
     return 2.0 * clk_period + 4.0 * hclk_period;
   endfunction
 
+  // The interface bounds IDLE at the pins, with room for the crossing and
+  // the clock latency, so the zero-delay bench holds it to the same bound.
+  function automatic realtime idle_delay();
+    return 4.0 * clk_period + 4.0 * hclk_period;
+  endfunction
+
+  // STATUS.IDLE against the work in flight
+  int      idle_reads = 0;
+  int      idle_reads_low = 0;
+  int      idle_reads_high = 0;
+  int      idle_reads_one = 0;
+  int      idle_reads_in_reset = 0;
+  int      idle_reads_after_fabric_reset = 0;
+  logic    idle_judged = 1'b0;
+  string   idle_phase = "start";
+  realtime idle_last_high_at = -1.0;
+
+  // The bounds count from the clk edge of the change to the address phase of
+  // the read. A clock stop soon after a change leaves the flag where it was,
+  // so such a read is not held to either value.
+  task automatic judge_idle(input logic [31:0] rdata);
+    realtime at;
+    realtime since;
+    realtime stop_at;
+    logic    held_low;
+    logic    held_high;
+    logic    early_stop;
+    int      oldest;
+    int      n;
+
+    at = ahb_started_at;
+    held_low = 1'b0;
+    held_high = 1'b0;
+    idle_reads = idle_reads + 1;
+    if (rdata[1])
+      idle_reads_one = idle_reads_one + 1;
+    if (rdata[0])
+      idle_reads_in_reset = idle_reads_in_reset + 1;
+    if (fabric_reset_rose_at >= 0.0 && at > fabric_reset_rose_at && at < fabric_reset_rose_at + hclk_period)
+      idle_reads_after_fabric_reset = idle_reads_after_fabric_reset + 1;
+    if (rdata[0] && rdata[1])
+      fail({idle_phase, ": STATUS.IDLE reads 1 while STATUS.CLK_RESET reads 1"});
+
+    // Find the last change at or before the address phase
+    oldest = idle_changes - IDLE_HISTORY;
+    if (oldest < 0)
+      oldest = 0;
+    stop_at = -1.0;
+    n = idle_changes - 1;
+    while (n >= oldest && (idle_change_at[n % IDLE_HISTORY] > at
+                           || idle_change_kind[n % IDLE_HISTORY] == CLOCK_STOPS)) begin
+      if (idle_change_kind[n % IDLE_HISTORY] == CLOCK_STOPS && idle_change_at[n % IDLE_HISTORY] <= at)
+        stop_at = idle_change_at[n % IDLE_HISTORY];
+      n = n - 1;
+    end
+    if (n < oldest)
+      return;
+    since = idle_change_at[n % IDLE_HISTORY];
+    early_stop = stop_at >= 0.0 && stop_at < since + idle_delay();
+
+    case (idle_change_kind[n % IDLE_HISTORY])
+      WORK_STARTS:
+        held_low = !early_stop && since + idle_delay() <= at;
+      WORK_ENDS: begin
+        held_high = !early_stop && since + idle_delay() <= at;
+        if (n - 1 >= oldest && idle_change_kind[(n - 1) % IDLE_HISTORY] == WORK_STARTS)
+          held_low = at < since + 2.0 * clk_period + hclk_period
+                     && idle_change_at[(n - 1) % IDLE_HISTORY] + idle_delay() <= at;
+      end
+      DOMAIN_LEAVES:
+        held_high = !early_stop && since + 3.0 * clk_period + 4.0 * hclk_period <= at;
+      default: ;
+    endcase
+
+    if (held_low) begin
+      idle_reads_low = idle_reads_low + 1;
+      if (rdata[1] && idle_change_kind[n % IDLE_HISTORY] == WORK_STARTS)
+        fail($sformatf("%s: STATUS.IDLE reads 1 with work in flight for %0.3f ns before the read at %0.3f ns",
+                       idle_phase, at - since, at));
+      else if (rdata[1])
+        fail($sformatf("%s: STATUS.IDLE reads 1 only %0.3f ns after the work in flight ended, before 2 clk and 1 hclk cycles",
+                       idle_phase, at - since));
+    end
+    if (held_high) begin
+      idle_reads_high = idle_reads_high + 1;
+      if (rdata[1])
+        idle_last_high_at = at;
+      if (!rdata[1])
+        fail($sformatf("%s: STATUS.IDLE reads 0 with nothing in flight for %0.3f ns before the read at %0.3f ns",
+                       idle_phase, at - since, at));
+    end
+  endtask
+
   // Check a response against the resets as the bench saw them. CLK_RESET
   // follows the clk domain within two clk and three hclk cycles, and the
   // bench allows one more hclk cycle for the start of the transfer. hresetn
@@ -722,6 +885,8 @@
         fail("STATUS.CLK_RESET reads 0 while the clk domain is in reset");
       if (flag_low && rdata[0])
         fail("STATUS.CLK_RESET reads 1 while the clk domain is out of reset");
+      if (idle_judged)
+        judge_idle(rdata);
     end
   endtask
 
@@ -1253,6 +1418,309 @@
     run_case("wake");
   endtask
 
+  // STATUS.IDLE
+
+  logic poll_on = 1'b0;
+
+  // Read STATUS in every other hclk cycle until poll_on falls. Reads that
+  // hresetn drops are skipped.
+  task automatic poll_status();
+    logic [31:0] value;
+    logic error;
+    logic aborted;
+    hclk_step();
+    while (poll_on) begin
+      ahb_transfer(1'b0, ADDR_STATUS, 3'd2, '0, value, error, aborted);
+      if (!aborted)
+        check_domain_rules(ADDR_STATUS, value, error);
+    end
+  endtask
+
+  // The same with an address phase on every hclk edge, for phases without
+  // hresetn. STATUS has no wait states, so each data phase ends on the next edge.
+  task automatic poll_status_every_edge();
+    realtime started;
+    logic    started_in_reset;
+    hclk_step();
+    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
+    hclk_sample_step();
+    while (poll_on) begin
+      started = $realtime - DRIVE_DELAY;
+      started_in_reset = domain_in_reset;
+      hclk_sample_step();
+      ahb_started_at = started;
+      ahb_started_in_reset = started_in_reset;
+      check_domain_rules(ADDR_STATUS, seen_rdata, seen_resp);
+    end
+    started = $realtime - DRIVE_DELAY;
+    started_in_reset = domain_in_reset;
+    ahb_drive_quiet();
+    hclk_sample_step();
+    ahb_started_at = started;
+    ahb_started_in_reset = started_in_reset;
+    check_domain_rules(ADDR_STATUS, seen_rdata, seen_resp);
+  endtask
+
+  task automatic start_idle_phase(input string what);
+    idle_phase = what;
+    idle_reads = 0;
+    idle_reads_low = 0;
+    idle_reads_high = 0;
+    idle_reads_one = 0;
+    idle_reads_in_reset = 0;
+    idle_reads_after_fabric_reset = 0;
+  endtask
+
+  // Print the reads of the phase and check that enough of them were held
+  task automatic end_idle_phase(input int low_needed, input int high_needed, input int reset_needed = 0);
+    $display("[%0d] idle: %s: %0d STATUS reads, %0d held to IDLE 0, %0d held to IDLE 1, %0d read IDLE 1, %0d read CLK_RESET 1",
+             clk_cycle, idle_phase, idle_reads, idle_reads_low, idle_reads_high, idle_reads_one, idle_reads_in_reset);
+    if (idle_reads_low < low_needed)
+      fail($sformatf("%s: %0d STATUS reads held to IDLE 0, the test needs %0d", idle_phase, idle_reads_low,
+                     low_needed));
+    if (idle_reads_high < high_needed)
+      fail($sformatf("%s: %0d STATUS reads held to IDLE 1, the test needs %0d", idle_phase, idle_reads_high,
+                     high_needed));
+    if (idle_reads_in_reset < reset_needed)
+      fail($sformatf("%s: %0d STATUS reads with CLK_RESET 1, the test needs %0d", idle_phase, idle_reads_in_reset,
+                     reset_needed));
+  endtask
+
+  // Stop clk once a read after the given color, held to IDLE 1, has returned
+  // it. Hold clk low for a number of hclk cycles and start it again. With
+  // release_paused set, the items that the case holds back are offered on the
+  // first edge after the restart.
+  task automatic stop_clock(input int colors, input int hclk_cycles, input logic release_paused);
+    realtime after;
+    int      reads;
+    int      ones;
+    int      waited;
+
+    waited = 0;
+    while (col_index < colors && waited < STALL_LIMIT) begin
+      @(negedge clk);
+      waited = waited + 1;
+    end
+    after = $realtime;
+    while (idle_last_high_at <= after && waited < STALL_LIMIT) begin
+      @(negedge clk);
+      waited = waited + 1;
+    end
+    if (waited >= STALL_LIMIT) begin
+      fail($sformatf("%s: IDLE never read 1 after color %0d", idle_phase, colors));
+      return;
+    end
+
+    // Stop after a falling edge, with every source quiet
+    @(negedge clk);
+    if (rec_valid || res_tvalid || cb_tvalid)
+      fail($sformatf("%s: a source offers a transfer as clk stops (rec %b res %b cb %b)", idle_phase,
+                     rec_valid, res_tvalid, cb_tvalid));
+    clk_running = 1'b0;
+    note_idle_change(CLOCK_STOPS);
+    reads = idle_reads;
+    ones = idle_reads_one;
+    repeat (hclk_cycles) @(posedge hclk);
+    reads = idle_reads - reads;
+    ones = idle_reads_one - ones;
+    if (reads < hclk_cycles / 8)
+      fail($sformatf("%s: %0d STATUS reads while clk was stopped", idle_phase, reads));
+
+    // Start again
+    if (release_paused) begin
+      rec_wait = 0;
+      res_wait = 0;
+      cb_wait = 0;
+    end
+    @(negedge hclk);
+    clk_running = 1'b1;
+    $display("[%0d] idle: %s: clk stopped for %0d hclk cycles after color %0d, %0d STATUS reads while stopped, %0d of them IDLE 1",
+             clk_cycle, idle_phase, hclk_cycles, colors, reads, ones);
+  endtask
+
+  // Wait until the case has sent at least the given items
+  task automatic wait_for_items(input int records, input int residual_beats, input int codebook_beats);
+    int waited;
+    waited = 0;
+    while ((rec_index < records || res_index < residual_beats || cb_index < codebook_beats)
+           && waited < STALL_LIMIT) begin
+      @(negedge clk);
+      waited = waited + 1;
+    end
+    if (waited >= STALL_LIMIT)
+      fail($sformatf("%s: records %0d of %0d, residual beats %0d of %0d, codebook beats %0d of %0d after %0d cycles",
+                     idle_phase, rec_index, records, res_index, residual_beats, cb_index, codebook_beats,
+                     STALL_LIMIT));
+  endtask
+
+  // Hold the three records of case bridge_records in the block. Their load never comes.
+  task automatic hold_records();
+    @(negedge clk);
+    start_case("bridge_records");
+    wait_for_items(rec_total, res_total, 0);
+    repeat (300) @(negedge clk);
+  endtask
+
+  // rst_n alone (align -1) or both resets at their minimum length, with
+  // STATUS read in every other hclk cycle through them and after them
+  task automatic reset_with_polling(input int align, input int high_needed);
+    poll_on = 1'b1;
+    fork
+      poll_status();
+      begin
+        repeat (6) hclk_step();
+        fork
+          if (align < 0)
+            pulse_core_reset();
+          else
+            pulse_both_resets(align);
+          begin
+            wait_domain_reset();
+            streams_live = 1'b0;
+          end
+        join
+        repeat (60) hclk_step();
+        poll_on = 1'b0;
+      end
+    join
+    case_fresh = 1'b1;
+    end_idle_phase(0, high_needed, 2);
+    if (align >= 0 && idle_reads_after_fabric_reset == 0)
+      fail($sformatf("%s: no STATUS read on the first hclk edge after hresetn", idle_phase));
+  endtask
+
+  // hresetn alone at its minimum length, then STATUS reads from the first hclk edge after it
+  task automatic fabric_reset_then_status(input logic busy);
+    logic [31:0] value;
+    logic error;
+    pulse_fabric_reset();
+    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
+    $display("[%0d] idle: %s: STATUS reads 0x%08h on the first hclk edge after hresetn", clk_cycle, idle_phase, value);
+    if (idle_reads_after_fabric_reset == 0)
+      fail($sformatf("%s: no STATUS read on the first hclk edge after hresetn", idle_phase));
+    for (int i = 0; i < 4; i++)
+      reg_read(ADDR_STATUS, value);
+    end_idle_phase(busy ? 5 : 0, busy ? 0 : 5);
+  endtask
+
+  task automatic test_idle();
+    idle_judged = 1'b1;
+    start_idle_phase("case wake");
+    test_wake();
+    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID of the release with IDLE");
+    end_idle_phase(0, 0);
+
+    // Case wake with STATUS polled through its pauses, stopping clk in two of them
+    core_reset_between_cases();
+    set_gaps(0, 0, 0, 0);
+    start_idle_phase("case wake polled, clk stopped in its pauses");
+    @(negedge clk);
+    start_case("wake");
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        fork
+          wait_case_done();
+          begin
+            stop_clock(40, 300, 1'b1);
+            stop_clock(60, 300, 1'b0);
+          end
+        join
+        poll_on = 1'b0;
+      end
+    join
+    end_idle_phase(200, 200);
+    check_case_results();
+
+    // Colors held back by col_ready until every record is decoded
+    core_reset_between_cases();
+    set_gaps(0, 0, 0, 100);
+    start_idle_phase("col_ready low with every record accepted");
+    @(negedge clk);
+    start_case("reset_reload");
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        wait_for_items(rec_total, res_total, cb_total);
+        repeat (1500) @(negedge clk);
+        if (col_index != 0)
+          fail($sformatf("%s: %0d colors taken", idle_phase, col_index));
+        end_idle_phase(200, 0);
+        start_idle_phase("colors taken after the stall");
+        col_stall_percent = 0;
+        wait_case_done();
+        poll_on = 1'b0;
+      end
+    join
+    end_idle_phase(0, 5);
+    check_case_results();
+
+    // A load that the DMA stops halfway, then residual beats with no record.
+    // The case's waits are lengthened once it is loaded.
+    core_reset_between_cases();
+    set_gaps(0, 0, 0, 0);
+    start_idle_phase($sformatf("load 0 stopped after beat %0d", LOAD_BEATS / 2));
+    @(negedge clk);
+    start_case("reset_fresh");
+    cb_mem[LOAD_BEATS / 2][147:132] = cb_mem[LOAD_BEATS / 2][147:132] + 16'd1500;
+    rec_mem[0][111:96] = rec_mem[0][111:96] + 16'd4000;
+    res_mem[0][147:132] = res_mem[0][147:132] + 16'd2800;
+    for (int i = 1; i < res_total; i++)
+      res_mem[i][147:132] = res_mem[i][147:132] + 16'd60;
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        wait_for_items(0, 0, LOAD_BEATS / 2);
+        repeat (1000) @(negedge clk);
+        if (cb_index != LOAD_BEATS / 2)
+          fail($sformatf("%s: the load went on to beat %0d", idle_phase, cb_index));
+        end_idle_phase(100, 0);
+        start_idle_phase("load 0 resumed until its 768th beat");
+        wait_for_items(0, 0, LOAD_BEATS);
+        end_idle_phase(50, 0);
+        start_idle_phase("load 0 ready, nothing in flight");
+        wait_for_items(0, 1, 0);
+        end_idle_phase(0, 30);
+        start_idle_phase($sformatf("%0d residual beats with no record", res_total));
+        wait_for_items(0, res_total, 0);
+        if (rec_index != 0)
+          fail($sformatf("%s: a record was sent before the last residual beat", idle_phase));
+        end_idle_phase(0, 30);
+        start_idle_phase("records of load 0");
+        wait_case_done();
+        poll_on = 1'b0;
+      end
+    join
+    end_idle_phase(0, 0);
+    check_case_results();
+
+    // Resets at their minimum length, with nothing in flight and with records held
+    start_idle_phase("rst_n alone, nothing in flight");
+    reset_with_polling(-1, 10);
+    hold_records();
+    start_idle_phase("rst_n alone, records held");
+    reset_with_polling(-1, 10);
+    repeat (40) hclk_step();
+    start_idle_phase("hresetn alone, nothing in flight");
+    fabric_reset_then_status(1'b0);
+    hold_records();
+    start_idle_phase("hresetn alone, records held");
+    fabric_reset_then_status(1'b1);
+    for (int align = 0; align < 3; align++) begin
+      if (align > 0)
+        hold_records();
+      start_idle_phase($sformatf("both resets, alignment %0d, records held", align));
+      reset_with_polling(align, 10);
+    end
+    repeat (40) hclk_step();
+    start_idle_phase("after the resets");
+    expect_register(ADDR_STATUS, 32'h2, 32'h3, "STATUS after the resets");
+    end_idle_phase(0, 1);
+  endtask
+
   // rst_n alone in mid-traffic, three times. The fresh case is offered from
   // inside the reset in the first round and from the first cycle after it in
   // the others.
@@ -1857,7 +2325,7 @@
     pipe_address = '{ADDR_ID, ADDR_SCRATCH, ADDR_CONFIG, ADDR_RECORDS, ADDR_STATUS};
     pipe_write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
     pipe_data = '{32'h0, 32'h0BAD_F00D, 32'h0, 32'h0, 32'h0};
-    pipe_expect = '{BLOCK_ID, 32'h0, 32'(lanes) | 32'h400, 32'h0, 32'h0};
+    pipe_expect = '{BLOCK_ID, 32'h0, 32'(lanes) | 32'h400, 32'h0, 32'h2};
     hclk_step();
     ahb_sel = 1'b1;
     ahb_trans = 2'b10;
@@ -1944,7 +2412,14 @@
     clk_low_time = clk_period - clk_high;
     fork
       forever begin
-        #(clk_low_time) clk = 1'b1;
+        #(clk_low_time);
+
+        // Hold clk low while it is stopped, then give it a full low phase
+        if (!clk_running) begin
+          wait (clk_running);
+          #(clk_low_time);
+        end
+        clk = 1'b1;
         #(clk_high) clk = 1'b0;
       end
       begin
@@ -1973,6 +2448,7 @@
       "reset_edge":   test_reset_edge();
       "registers":    test_registers();
       "wake":         test_wake();
+      "idle":         test_idle();
       "decode":       test_decode();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
