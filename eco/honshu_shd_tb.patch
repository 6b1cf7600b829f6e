--- a/tb/honshu_shd_tb.sv
+++ b/tb/honshu_shd_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_RES_PACKETS   = 12'h024;
   localparam logic [11:0] ADDR_BANKS         = 12'h028;
   localparam logic [11:0] ADDR_CLEAR         = 12'h02C;
-  localparam logic [31:0] BLOCK_ID           = 32'h5348_4402;
+  localparam logic [31:0] BLOCK_ID           = 32'h5348_4403;
   localparam int          COUNTERS           = 6;
 
   // Case storage
@@ -120,6 +120,7 @@
 
   // Run state
   string test_name = "";
+  string added_test = "";
   int    seed = 1;
   int    failures = 0;
   longint clk_cycle = 0;
@@ -324,6 +325,83 @@
     end
   end
 
+  // Changes of STATUS.ERROR
+
+  // Each change is kept with the earliest and the latest clk edge at which it
+  // can act. The count of a load error follows its beat at a latency that the
+  // interface leaves open, so its latest edge stays unknown (negative) until a
+  // LOAD_ERRORS read shows the count. A change is sharp when its earliest edge
+  // is the true one, and known when its value does not depend on the order of
+  // overlapping changes.
+  localparam int ERROR_HISTORY = 16;
+
+  realtime error_from [ERROR_HISTORY];
+  realtime error_until [ERROR_HISTORY];
+  logic    error_value [ERROR_HISTORY];
+  logic    error_known [ERROR_HISTORY];
+  logic    error_sharp [ERROR_HISTORY];
+  string   error_cause [ERROR_HISTORY];
+  int      error_changes = 0;
+  realtime error_color_at = -1.0;
+  realtime error_beat_at = -1.0;
+  realtime clk_rose_at = 0.0;
+
+  logic    error_judged = 1'b0;
+  string   error_phase = "start";
+  int      error_reads = 0;
+  int      error_reads_old = 0;
+  int      error_reads_new = 0;
+  int      error_reads_one = 0;
+  int      error_reads_in_reset = 0;
+
+  always @(posedge clk)
+    clk_rose_at = $realtime;
+
+  function automatic void note_error_change(input logic value, input realtime earliest, input realtime latest,
+                                            input string cause, input logic sharp = 1'b1);
+    int oldest;
+    int place;
+    int previous;
+    logic known;
+
+    // Keep the changes in the order of their earliest edges
+    oldest = error_changes - ERROR_HISTORY + 1;
+    if (oldest < 0)
+      oldest = 0;
+    place = error_changes;
+    while (place > oldest && error_from[(place - 1) % ERROR_HISTORY] > earliest) begin
+      error_from[place % ERROR_HISTORY] = error_from[(place - 1) % ERROR_HISTORY];
+      error_until[place % ERROR_HISTORY] = error_until[(place - 1) % ERROR_HISTORY];
+      error_value[place % ERROR_HISTORY] = error_value[(place - 1) % ERROR_HISTORY];
+      error_known[place % ERROR_HISTORY] = error_known[(place - 1) % ERROR_HISTORY];
+      error_sharp[place % ERROR_HISTORY] = error_sharp[(place - 1) % ERROR_HISTORY];
+      error_cause[place % ERROR_HISTORY] = error_cause[(place - 1) % ERROR_HISTORY];
+      place = place - 1;
+    end
+
+    // A change of the other value that may act before the previous one leaves the flag open
+    known = 1'b1;
+    if (place > oldest) begin
+      previous = (place - 1) % ERROR_HISTORY;
+      if (error_value[previous] != value && (error_until[previous] < 0.0 || earliest <= error_until[previous]))
+        known = 1'b0;
+    end
+    error_from[place % ERROR_HISTORY] = earliest;
+    error_until[place % ERROR_HISTORY] = latest;
+    error_value[place % ERROR_HISTORY] = value;
+    error_known[place % ERROR_HISTORY] = known;
+    error_sharp[place % ERROR_HISTORY] = sharp;
+    error_cause[place % ERROR_HISTORY] = cause;
+    error_changes = error_changes + 1;
+  endfunction
+
+  // A LOAD_ERRORS read that ended at the given time showed every load error so far
+  function automatic void note_load_errors_counted(input realtime at);
+    for (int n = 0; n < ERROR_HISTORY && n < error_changes; n++)
+      if (error_until[n] < 0.0)
+        error_until[n] = at;
+  endfunction
+
   // clk domain monitor
 
   // The bench follows the two-edge synchronizer of rst_n to know when the
@@ -435,8 +513,11 @@
       col_index <= col_index + 1;
       colors_seen <= col_index + 1;
       event_count[1] = event_count[1] + 1;
-      if (col_data[53])
+      if (col_data[53]) begin
         event_count[2] = event_count[2] + 1;
+        error_color_at = $realtime;
+        note_error_change(1'b1, $realtime + clk_period, $realtime + clk_period, "a format error");
+      end
       last_color = col_data;
       if (first_color_cycle < 0)
         first_color_cycle = clk_cycle;
@@ -468,8 +549,11 @@
 
     // Count codebook beats, loads and framing errors
     if (clk_armed && !in_reset && cb_tvalid && cb_tready) begin
-      if (cb_tlast != (cb_beats % LOAD_BEATS == LOAD_BEATS - 1))
+      if (cb_tlast != (cb_beats % LOAD_BEATS == LOAD_BEATS - 1)) begin
         event_count[4] = event_count[4] + 1;
+        error_beat_at = $realtime;
+        note_error_change(1'b1, $realtime, -1.0, "a load error");
+      end
       cb_beats = cb_beats + 1;
       if (cb_beats % LOAD_BEATS == 0)
         event_count[3] = event_count[3] + 1;
@@ -478,6 +562,9 @@
     // Drop all state when the domain enters reset
     if (entering) begin
       reset_entered_at = $realtime;
+
+      // The interface bounds ERROR in reset through CLK_RESET alone, so no read is held to the old value
+      note_error_change(1'b0, $realtime, $realtime + clk_period, "the clk reset", 1'b0);
       domain_in_reset = 1'b1;
       for (int i = 0; i < COUNTERS; i++) begin
         event_count[i] = 0;
@@ -887,6 +974,8 @@
         fail("STATUS.CLK_RESET reads 1 while the clk domain is out of reset");
       if (idle_judged)
         judge_idle(rdata);
+      if (error_judged)
+        judge_error(rdata);
     end
   endtask
 
@@ -1166,12 +1255,20 @@
   endtask
 
   // Start a case on a freshly reset clk domain. Call between clk edges.
-  task automatic start_case(input string name);
+  task automatic start_case(input string name, input logic from_files = 1'b1);
     if (!case_fresh)
       fail($sformatf("case %s started without a clk reset before it", name));
     case_fresh = 1'b0;
     streams_live = 1'b0;
-    load_case(name);
+    if (from_files) begin
+      load_case(name);
+    end else begin
+      case_name = name;
+      rec_total = 0;
+      res_total = 0;
+      cb_total = 0;
+      col_total = 0;
+    end
     rec_index = 0;
     rec_offer = 1'b0;
     rec_started = 1'b0;
@@ -2383,6 +2480,621 @@
     $display("[%0d] CLEAR as expected", clk_cycle);
   endtask
 
+  // STATUS.ERROR against the counted errors
+
+  // A read sees the old value when its address phase comes less than one hclk
+  // cycle after the earliest edge of a change, and the new one from 2 clk and
+  // 4 hclk cycles after the latest edge. Reads between the bounds are free.
+  task automatic judge_error(input logic [31:0] rdata);
+    realtime at;
+    int      oldest;
+    int      first;
+    int      last;
+    int      previous;
+    int      n;
+
+    at = ahb_started_at;
+    error_reads = error_reads + 1;
+    if (rdata[2])
+      error_reads_one = error_reads_one + 1;
+    if (rdata[0])
+      error_reads_in_reset = error_reads_in_reset + 1;
+    if (rdata[0] && rdata[2])
+      fail({error_phase, ": STATUS.ERROR reads 1 while STATUS.CLK_RESET reads 1"});
+
+    // Find the last change at or before the address phase
+    oldest = error_changes - ERROR_HISTORY;
+    if (oldest < 0)
+      oldest = 0;
+    n = error_changes - 1;
+    while (n >= oldest && error_from[n % ERROR_HISTORY] > at)
+      n = n - 1;
+    if (n < oldest)
+      return;
+    last = n % ERROR_HISTORY;
+
+    // Too early for the first of the changes that came in the last hclk cycle
+    if (at < error_from[last] + hclk_period) begin
+      while (n - 1 >= oldest && at < error_from[(n - 1) % ERROR_HISTORY] + hclk_period)
+        n = n - 1;
+      first = n % ERROR_HISTORY;
+      if (n - 1 < oldest || !error_sharp[first])
+        return;
+      previous = (n - 1) % ERROR_HISTORY;
+      if (!error_known[previous] || error_until[previous] < 0.0
+          || error_until[previous] + flag_delay() > error_from[first])
+        return;
+      error_reads_old = error_reads_old + 1;
+      if (rdata[2] != error_value[previous])
+        fail($sformatf("%s: STATUS.ERROR reads %0d only %0.3f ns after %s, before 1 hclk cycle",
+                       error_phase, rdata[2], at - error_from[first], error_cause[first]));
+      return;
+    end
+
+    // Late enough for the last change
+    if (error_known[last] && error_until[last] >= 0.0 && error_until[last] + flag_delay() <= at) begin
+      error_reads_new = error_reads_new + 1;
+      if (rdata[2] != error_value[last])
+        fail($sformatf("%s: STATUS.ERROR reads %0d at %0.3f ns, %0.3f ns after %s, expected %0d",
+                       error_phase, rdata[2], at, at - error_until[last], error_cause[last], error_value[last]));
+    end
+  endtask
+
+  task automatic start_error_phase(input string what);
+    error_phase = what;
+    error_reads = 0;
+    error_reads_old = 0;
+    error_reads_new = 0;
+    error_reads_one = 0;
+    error_reads_in_reset = 0;
+  endtask
+
+  // Print the reads of the phase and check that enough of them were held to a bound
+  task automatic end_error_phase(input int old_needed, input int new_needed, input int reset_needed = 0);
+    $display("[%0d] error: %s: %0d STATUS reads, %0d held to the old value, %0d to the new, %0d read ERROR 1, %0d read CLK_RESET 1",
+             clk_cycle, error_phase, error_reads, error_reads_old, error_reads_new, error_reads_one,
+             error_reads_in_reset);
+    if (error_reads_old < old_needed)
+      fail($sformatf("%s: %0d STATUS reads held to the old ERROR, the test needs %0d", error_phase,
+                     error_reads_old, old_needed));
+    if (error_reads_new < new_needed)
+      fail($sformatf("%s: %0d STATUS reads held to the new ERROR, the test needs %0d", error_phase,
+                     error_reads_new, new_needed));
+    if (error_reads_in_reset < reset_needed)
+      fail($sformatf("%s: %0d STATUS reads with CLK_RESET 1, the test needs %0d", error_phase,
+                     error_reads_in_reset, reset_needed));
+  endtask
+
+  // Error traffic
+
+  localparam logic [22:0] ERROR_ID_BASE = 23'h45_0000;
+
+  // Append codebook beats with the right cb_tlast, or a wrong one on the last beat
+  function automatic void add_beats(input int count, input logic wrong_last);
+    logic last;
+    for (int i = 0; i < count; i++) begin
+      last = cb_total % LOAD_BEATS == LOAD_BEATS - 1;
+      if (wrong_last && i == count - 1)
+        last = !last;
+      cb_mem[cb_total] = {35'd0, last, random_line(STREAM_CB)};
+      cb_total = cb_total + 1;
+    end
+  endfunction
+
+  // Append records of load 0, each starting a zero residual line of its own. A
+  // code with more than 12 leading zeros is a format error, so every color is
+  // zero with the error bit set.
+  function automatic void add_error_records(input int count);
+    logic [22:0] id;
+    for (int i = 0; i < count; i++) begin
+      id = ERROR_ID_BASE + 23'(rec_total);
+      rec_mem[rec_total] = {32'd0, id, 15'(128 * rec_total), 2'd0, 8'(random_word(STREAM_REC)),
+                            48'(random_line(STREAM_REC))};
+      col_mem[col_total] = {10'd0, 1'b1, id, 30'd0};
+      rec_total = rec_total + 1;
+      col_total = col_total + 1;
+    end
+    while (res_total < rec_total + 2) begin
+      res_mem[res_total] = '0;
+      res_total = res_total + 1;
+    end
+  endfunction
+
+  task automatic wait_error_color();
+    int waited;
+    waited = 0;
+    @(negedge clk);
+    while (!col_valid && waited < STALL_LIMIT) begin
+      @(negedge clk);
+      waited = waited + 1;
+    end
+    if (!col_valid)
+      fail($sformatf("%s: no color on the port after %0d cycles", error_phase, STALL_LIMIT));
+  endtask
+
+  // Take an error color on clk edge color_step and a beat with a wrong cb_tlast
+  // on edge beat_step, counting edges from now and each from 2 on, or neither
+  // when 0. The color must be on the port and the codebook driver idle.
+  task automatic errors_at(input int color_step, input int beat_step);
+    int last_step;
+    last_step = color_step > beat_step ? color_step : beat_step;
+    for (int step = 1; step <= last_step; step++) begin
+      if (step == color_step - 1)
+        col_stall_percent = 0;
+      if (step == beat_step - 1)
+        add_beats(1, 1'b1);
+      @(posedge clk);
+      #(DRIVE_DELAY);
+      col_stall_percent = 100;
+    end
+  endtask
+
+  // A load error on the next edges, settled and shown by LOAD_ERRORS
+  task automatic set_error(input string what);
+    realtime taken;
+    taken = error_beat_at;
+    @(negedge clk);
+    add_beats(1, 1'b1);
+    repeat (8) @(negedge clk);
+    if (error_beat_at == taken)
+      fail($sformatf("%s: the beat with a wrong cb_tlast was not taken", what));
+    check_counter(4, what);
+    note_load_errors_counted($realtime - DRIVE_DELAY);
+    repeat (6) hclk_step();
+  endtask
+
+  task automatic clear_error();
+    clear_counters();
+    note_error_change(1'b0, ahb_started_at, $realtime - DRIVE_DELAY, "a CLEAR");
+  endtask
+
+  // Poll STATUS on every hclk edge while the task body runs
+  task automatic polled_errors(input int color_step, input int beat_step, input int hclk_cycles);
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        repeat (4) @(posedge hclk);
+        if (color_step > 0)
+          wait_error_color();
+        errors_at(color_step, beat_step);
+        repeat (hclk_cycles) @(posedge hclk);
+        poll_on = 1'b0;
+      end
+    join
+  endtask
+
+  // Step to an hclk edge 0.50 to 0.55 ns after a clk edge. From there no hclk
+  // edge of the next 12 comes within 0.09 ns of a clk edge at the bench's
+  // clocks, so every trial that starts there sees the same order of edges, and
+  // the CLEAR of each is served on the same clk edge after its address phase.
+  task automatic align_to_clk();
+    align_ahead(0, 0.50, 0.55);
+  endtask
+
+  // Step to an hclk edge from which the edge a given number of hclk cycles
+  // later comes low to high ns after a clk edge. clk must keep running.
+  task automatic align_ahead(input int cycles, input realtime low, input realtime high);
+    realtime lag;
+    for (int i = 0; i < 1000; i++) begin
+      hclk_step();
+      lag = $realtime - DRIVE_DELAY - clk_rose_at + cycles * hclk_period;
+      lag = lag - clk_period * $floor(lag / clk_period);
+      if (lag >= low && lag < high)
+        return;
+    end
+    fail($sformatf("no hclk edge %0.3f to %0.3f ns after a clk edge", low, high));
+  endtask
+
+  // Time of an edge behind the last clk edge. Call within a clk cycle of the edge.
+  function automatic realtime clk_lag(input realtime at);
+    realtime lag;
+    lag = at - clk_rose_at;
+    return lag - clk_period * $floor(lag / clk_period);
+  endfunction
+
+  // A CLEAR write and an error color taken on clk edge color_step after its
+  // address phase. ERROR is set before and read once both have settled.
+  task automatic clear_against_error(input int color_step, output logic counted);
+    logic [31:0] value;
+    logic [31:0] status;
+    logic error;
+    logic aborted;
+    longint snapshot [COUNTERS];
+    realtime address_at;
+    realtime color_before;
+    string what;
+    what = $sformatf("CLEAR with a format error taken on clk edge %0d after its address phase", color_step);
+    set_error(what);
+    wait_error_color();
+
+    // The flag is open while the two race
+    error_judged = 1'b0;
+    for (int i = 0; i < COUNTERS; i++)
+      snapshot[i] = event_count[i];
+    color_before = error_color_at;
+    align_to_clk();
+    fork
+      begin
+        ahb_transfer(1'b1, ADDR_CLEAR, 3'd2, 32'h1, value, error, aborted);
+        if (aborted || error)
+          fail($sformatf("%s: the write ended with error %0d aborted %0d", what, error, aborted));
+      end
+      begin
+        @(ahb_address_sampled);
+        address_at = ahb_started_at;
+        errors_at(color_step, 0);
+      end
+    join
+    for (int i = 0; i < COUNTERS; i++) begin
+      clear_floor[i] = snapshot[i];
+      clear_ceiling[i] = event_count[i];
+    end
+    if (error_color_at == color_before
+        || $rtoi((error_color_at - address_at) / clk_period + 0.999) != color_step)
+      fail($sformatf("%s: the color was taken %0.3f ns after the address phase", what,
+                     error_color_at - address_at));
+
+    // ERROR is 1 exactly when FORMAT_ERRORS counted the color
+    repeat (12) hclk_step();
+    reg_read(ADDR_FORMAT_ERRORS, value);
+    check_counter(2, what);
+    check_counter(4, what);
+    reg_read(ADDR_STATUS, status);
+    counted = value != 32'd0;
+    $display("[%0d] error: %s: FORMAT_ERRORS %0d, ERROR %0d", clk_cycle, what, value, status[2]);
+    if (status[2] != counted)
+      fail($sformatf("%s: STATUS.ERROR reads %0d with FORMAT_ERRORS at %0d", what, status[2], value));
+    note_error_change(counted, $realtime, $realtime, {"the end of ", what}, 1'b0);
+    error_judged = 1'b1;
+  endtask
+
+  // STATUS, CLEAR and STATUS back to back, each address phase on the edge that
+  // ends the transfer before it. ERROR is set before the first read, and the
+  // CLEAR's address phase falls in the given eighth of the clk cycle.
+  task automatic status_around_clear(input int eighth, output int eighth_seen);
+    logic [31:0] ahead;
+    logic [31:0] behind;
+    logic [31:0] format_errors;
+    logic [31:0] load_errors;
+    logic        ahead_resp;
+    logic        clear_resp;
+    logic        behind_resp;
+    logic        clear_done;
+    logic        in_reset [3];
+    longint      snapshot [COUNTERS];
+    realtime     ahead_at;
+    realtime     clear_at;
+    realtime     behind_at;
+    realtime     lag;
+    int          waits;
+    string       what;
+
+    what = $sformatf("STATUS right behind a CLEAR in eighth %0d of the clk cycle", eighth);
+    set_error(what);
+    for (int i = 0; i < COUNTERS; i++)
+      snapshot[i] = event_count[i];
+    align_ahead(2, eighth * clk_period / 8.0, (eighth + 1) * clk_period / 8.0);
+
+    // STATUS, with the CLEAR's address behind it
+    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
+    hclk_sample_step();
+    ahead_at = $realtime - DRIVE_DELAY;
+    in_reset[0] = domain_in_reset;
+    ahb_wdata = random_word(STREAM_AHB);
+    ahb_drive_address(1'b1, ADDR_CLEAR, 3'd2);
+    hclk_sample_step();
+    clear_at = $realtime - DRIVE_DELAY;
+    in_reset[1] = domain_in_reset;
+    lag = clk_lag(clear_at);
+    ahead = seen_rdata;
+    ahead_resp = seen_resp || !seen_readyout;
+
+    // CLEAR, with the next STATUS address held through its wait states
+    ahb_wdata = 32'h1;
+    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
+    waits = 0;
+    hclk_sample_step();
+    while (!seen_readyout && waits < AHB_TIMEOUT) begin
+      hclk_sample_step();
+      waits = waits + 1;
+    end
+    behind_at = $realtime - DRIVE_DELAY;
+    in_reset[2] = domain_in_reset;
+    clear_done = seen_readyout;
+    clear_resp = seen_resp;
+
+    // STATUS right behind the CLEAR
+    ahb_drive_quiet();
+    ahb_wdata = random_word(STREAM_AHB);
+    hclk_sample_step();
+    behind = seen_rdata;
+    behind_resp = seen_resp || !seen_readyout;
+    if (!clear_done || clear_resp) begin
+      fail($sformatf("%s: the CLEAR write ended with ready %0d and response %0d after %0d wait states", what,
+                     clear_done, clear_resp, waits));
+      return;
+    end
+
+    // Judge the three like any other access
+    for (int i = 0; i < COUNTERS; i++) begin
+      clear_floor[i] = snapshot[i];
+      clear_ceiling[i] = event_count[i];
+    end
+    note_error_change(1'b0, clear_at, behind_at, "a CLEAR");
+    ahb_started_at = ahead_at;
+    ahb_started_in_reset = in_reset[0];
+    check_domain_rules(ADDR_STATUS, ahead, ahead_resp);
+    ahb_started_at = clear_at;
+    ahb_started_in_reset = in_reset[1];
+    check_domain_rules(ADDR_CLEAR, '0, clear_resp);
+    ahb_started_at = behind_at;
+    ahb_started_in_reset = in_reset[2];
+    check_domain_rules(ADDR_STATUS, behind, behind_resp);
+
+    // The order holds only when no error came after the CLEAR
+    reg_read(ADDR_FORMAT_ERRORS, format_errors);
+    reg_read(ADDR_LOAD_ERRORS, load_errors);
+    eighth_seen = $rtoi(8.0 * lag / clk_period);
+    $display("[%0d] error: %s: CLEAR %0.3f ns after a clk edge with %0d wait states, ERROR %0d before it and %0d right behind it, FORMAT_ERRORS %0d, LOAD_ERRORS %0d",
+             clk_cycle, what, lag, waits, ahead[2], behind[2], format_errors, load_errors);
+    if (!ahead[2])
+      fail($sformatf("%s: STATUS.ERROR reads 0 in the read right before the CLEAR", what));
+    if (format_errors != 0 || load_errors != 0)
+      fail($sformatf("%s: an error was counted after the CLEAR (FORMAT_ERRORS %0d, LOAD_ERRORS %0d)", what,
+                     format_errors, load_errors));
+    else if (behind[2])
+      fail($sformatf("%s: STATUS.ERROR reads 1 in the read right behind the CLEAR, with no error counted after it",
+                     what));
+  endtask
+
+  // hclk edges within one clk cycle after the clk domain enters reset, where
+  // CLK_RESET can rise before the flag's synchronizer has taken the reset
+  int reset_mask_edges = 0;
+
+  always @(posedge hclk)
+    if (domain_in_reset && $realtime > reset_entered_at && $realtime <= reset_entered_at + clk_period)
+      reset_mask_edges = reset_mask_edges + 1;
+
+  task automatic test_error();
+    logic [31:0] value;
+    logic [11:0] unused [12];
+    logic error;
+    logic counted;
+    logic seen_kept;
+    logic seen_counted;
+    int   serve_step;
+    int   mask_rounds;
+    int   edges;
+    int   eighth_seen;
+    logic [7:0] phases_seen;
+
+    // Assert both resets again when another test ran before
+    idle_judged = 1'b0;
+    streams_live = 1'b0;
+    error_changes = 0;
+    hclk_step();
+    hresetn = 1'b0;
+    drive_core_reset(1'b0);
+
+    error_judged = 1'b1;
+    start_error_phase("both resets");
+    bring_up();
+    read_lanes(1'b0);
+    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID of the release with ERROR");
+    expect_register(ADDR_STATUS, 32'h0, 32'h4, "STATUS after both resets");
+    end_error_phase(0, 1);
+
+    // Load 0, then records whose colors wait on col_ready
+    set_gaps(0, 0, 0, 100);
+    @(negedge clk);
+    start_case("error", 1'b0);
+    add_beats(LOAD_BEATS, 1'b0);
+    add_error_records(60);
+    wait_for_items(0, 0, LOAD_BEATS);
+    wait_error_color();
+    check_counter(4, "load 0 with the right cb_tlast");
+
+    // Each event alone, then more while the flag is set
+    start_error_phase("a format error alone");
+    polled_errors(4, 0, 24);
+    end_error_phase(1, 5);
+    check_counter(2, error_phase);
+    check_counter(4, error_phase);
+
+    start_error_phase("format and load errors with ERROR at 1");
+    polled_errors(4, 9, 4);
+    polled_errors(3, 0, 4);
+    polled_errors(0, 3, 16);
+    end_error_phase(0, 0);
+    if (error_reads < 30)
+      fail($sformatf("%s: %0d STATUS reads, the test needs 30", error_phase, error_reads));
+    else if (error_reads_one != error_reads)
+      fail($sformatf("%s: %0d of %0d STATUS reads give ERROR 0", error_phase, error_reads - error_reads_one,
+                     error_reads));
+    check_counter(2, error_phase);
+    check_counter(4, error_phase);
+    note_load_errors_counted($realtime - DRIVE_DELAY);
+
+    start_error_phase("CLEAR with ERROR at 1");
+    clear_error();
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        repeat (24) @(posedge hclk);
+        poll_on = 1'b0;
+      end
+    join
+    end_error_phase(0, 10);
+    check_counter(2, error_phase);
+    check_counter(4, error_phase);
+
+    start_error_phase("a load error alone");
+    polled_errors(0, 3, 24);
+    check_counter(4, error_phase);
+    note_load_errors_counted($realtime - DRIVE_DELAY);
+    check_counter(2, error_phase);
+    repeat (12) hclk_step();
+    for (int i = 0; i < 3; i++)
+      reg_read(ADDR_STATUS, value);
+    end_error_phase(1, 3);
+
+    // Every other address reads as before
+    start_error_phase("other registers with ERROR at 1");
+    unused = '{12'h038, 12'h108, 12'h030, 12'h034, 12'h03C, 12'h048, 12'h088, 12'h0F8, 12'h208, 12'h408,
+               12'h808, 12'hFF8};
+    foreach (unused[i])
+      expect_register(unused[i], 32'h0, 32'hFFFF_FFFF, "unused address with ERROR at 1");
+    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID with ERROR at 1");
+    expect_register(ADDR_CONFIG, 32'(lanes) | 32'h400, 32'hFFFF_FFFF, "CONFIG with ERROR at 1");
+    reg_write(ADDR_SCRATCH, 32'hE770_0000);
+    expect_register(ADDR_SCRATCH, 32'hE770_0000, 32'hFFFF_FFFF, "SCRATCH with ERROR at 1");
+    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR read with ERROR at 1");
+    expect_register(ADDR_BANKS, 32'h502, 32'hFFFF_FFFF, "BANKS with load 0 ready and load 1 loading");
+    for (int i = 0; i < COUNTERS; i++)
+      check_counter(i, "counter with ERROR at 1");
+    expect_register(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS with ERROR at 1 and records in flight");
+    end_error_phase(0, 1);
+
+    // clk stopped with the flag set
+    start_error_phase("clk stopped with ERROR at 1");
+    poll_on = 1'b1;
+    fork
+      poll_status_every_edge();
+      begin
+        @(negedge clk);
+        clk_running = 1'b0;
+        repeat (40) @(posedge hclk);
+        @(negedge hclk);
+        clk_running = 1'b1;
+        repeat (4) @(posedge hclk);
+        poll_on = 1'b0;
+      end
+    join
+    end_error_phase(0, 40);
+
+    // hresetn alone leaves the flag as it is, set or clear
+    start_error_phase("hresetn alone with ERROR at 1");
+    pulse_fabric_reset();
+    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
+    $display("[%0d] error: %s: STATUS reads 0x%08h on the first hclk edge after hresetn", clk_cycle, error_phase,
+             value);
+    for (int i = 0; i < 4; i++)
+      reg_read(ADDR_STATUS, value);
+    end_error_phase(0, 5);
+    clear_error();
+    repeat (8) hclk_step();
+    start_error_phase("hresetn alone with ERROR at 0");
+    pulse_fabric_reset();
+    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
+    for (int i = 0; i < 4; i++)
+      reg_read(ADDR_STATUS, value);
+    end_error_phase(0, 5);
+
+    // A format error and a load error close together, one pair in the same clk cycle
+    for (int offset = -3; offset <= 3; offset++) begin
+      start_error_phase($sformatf("format error and load error, the beat %0d clk cycles after the color", offset));
+      polled_errors(6, 6 + offset, 24);
+      if ($rtoi((error_beat_at - error_color_at) / clk_period + (offset < 0 ? -0.5 : 0.5)) != offset)
+        fail($sformatf("%s: the beat was taken %0.3f ns after the color", error_phase,
+                       error_beat_at - error_color_at));
+      check_counter(2, error_phase);
+      check_counter(4, error_phase);
+      note_load_errors_counted($realtime - DRIVE_DELAY);
+      repeat (12) hclk_step();
+      reg_read(ADDR_STATUS, value);
+      end_error_phase(1, 1);
+      clear_error();
+      repeat (8) hclk_step();
+    end
+
+    // CLEAR against an error color, one clk edge later in each trial. The
+    // first trial whose color is counted follows the serve edge by one, so
+    // the trial before it had its error on the serve edge.
+    seen_kept = 1'b0;
+    seen_counted = 1'b0;
+    serve_step = 0;
+    for (int step = 2; step <= 9; step++) begin
+      clear_against_error(step, counted);
+      if (!counted && seen_counted)
+        fail($sformatf("CLEAR against an error: the color of edge %0d dropped after a counted one", step));
+      if (!counted)
+        serve_step = step + 1;
+      seen_kept = seen_kept | !counted;
+      seen_counted = seen_counted | counted;
+    end
+    if (!seen_kept || !seen_counted)
+      fail("CLEAR against an error: no trial had its error on the serve edge of the CLEAR");
+    else
+      $display("[%0d] error: the CLEAR is served on clk edge %0d after its address phase, the edge that counts the color of edge %0d",
+               clk_cycle, serve_step, serve_step - 1);
+
+    // A STATUS read right behind a CLEAR, the CLEAR in each eighth of the clk cycle
+    start_error_phase("STATUS right behind a CLEAR");
+    phases_seen = '0;
+    for (int eighth = 0; eighth < 8; eighth++) begin
+      status_around_clear(eighth, eighth_seen);
+      if (eighth_seen >= 0 && eighth_seen < 8)
+        phases_seen[eighth_seen] = 1'b1;
+    end
+    end_error_phase(0, 8);
+    if (phases_seen != 8'hFF)
+      fail($sformatf("STATUS right behind a CLEAR: the CLEARs covered the eighths %08b of the clk cycle, the test needs all",
+                     phases_seen));
+
+    // rst_n with the flag set, the fresh streams giving a load error in the
+    // first cycle after it from the fifth round on
+    set_error("ERROR at 1 before rst_n");
+    mask_rounds = 0;
+    for (int round = 0; round < 8; round++) begin
+      start_error_phase($sformatf("rst_n with ERROR at 1, round %0d", round));
+      edges = reset_mask_edges;
+      poll_on = 1'b1;
+      fork
+        poll_status_every_edge();
+        begin
+          repeat (2 + 3 * round) @(negedge clk);
+          fork
+            pulse_core_reset();
+            begin
+              wait_domain_reset();
+              streams_live = 1'b0;
+            end
+            begin
+              @(posedge rst_n);
+              @(posedge clk);
+              #(DRIVE_DELAY);
+              case_fresh = 1'b1;
+              start_case("error", 1'b0);
+              if (round >= 4)
+                add_beats(1, 1'b1);
+            end
+          join
+          repeat (60) @(posedge hclk);
+          poll_on = 1'b0;
+        end
+      join
+      if (reset_mask_edges != edges)
+        mask_rounds = mask_rounds + 1;
+      if (round >= 4) begin
+        check_counter(4, error_phase);
+        note_load_errors_counted($realtime - DRIVE_DELAY);
+        repeat (12) hclk_step();
+        reg_read(ADDR_STATUS, value);
+        end_error_phase(0, 2, 2);
+      end else begin
+        end_error_phase(0, 10, 2);
+        set_error(error_phase);
+      end
+    end
+    $display("[%0d] error: %0d of 8 resets had an hclk edge within one clk cycle after the domain entered reset",
+             clk_cycle, mask_rounds);
+    if (mask_rounds < 2)
+      fail($sformatf("rst_n with ERROR at 1: %0d resets had an hclk edge within one clk cycle of entering reset, the test needs 2",
+                     mask_rounds));
+  endtask
+
   // Main
 
   initial begin
@@ -2391,6 +3103,7 @@
     // Read the run's arguments
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("also=%s", added_test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("hclk_ns=%f", hclk_period));
@@ -2450,10 +3163,23 @@
       "wake":         test_wake();
       "idle":         test_idle();
       "decode":       test_decode();
+      "error":        test_error();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
-
     repeat (20) @(negedge clk);
+
+    // Run the added test once the run's own test has passed
+    if (added_test != "" && failures != 0) begin
+      $display("[%0d] run %s: %s not run after %0d failures", clk_cycle, test_name, added_test, failures);
+    end else if (added_test != "") begin
+      $display("[%0d] run %s passed its checks, %s follows", clk_cycle, test_name, added_test);
+      case (added_test)
+        "error": test_error();
+        default: fail($sformatf("unknown test %s", added_test));
+      endcase
+      repeat (20) @(negedge clk);
+    end
+
     $display("run %s finished after %0d clk cycles", test_name, clk_cycle);
     if (failures == 0)
       $display("BENCH PASS");
