// Honshu-SHD top-level testbench

module honshu_shd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH       = 12'h00C;
  localparam logic [11:0] ADDR_RECORDS       = 12'h010;
  localparam logic [11:0] ADDR_COLORS        = 12'h014;
  localparam logic [11:0] ADDR_FORMAT_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_LOADS         = 12'h01C;
  localparam logic [11:0] ADDR_LOAD_ERRORS   = 12'h020;
  localparam logic [11:0] ADDR_RES_PACKETS   = 12'h024;
  localparam logic [11:0] ADDR_BANKS         = 12'h028;
  localparam logic [11:0] ADDR_CLEAR         = 12'h02C;
  localparam logic [31:0] BLOCK_ID           = 32'h5348_4403;
  localparam int          COUNTERS           = 6;

  // Case storage
  localparam int MAX_RECORDS  = 2048;
  localparam int MAX_BEATS    = 2048;
  localparam int MAX_CB_BEATS = 6144;
  localparam int META_WORDS   = 56;
  localparam int LOAD_BEATS   = 768;

  // Limits
  localparam int AHB_TIMEOUT  = 100;
  localparam int STALL_LIMIT  = 20000;
  localparam int CYCLE_LIMIT  = 400000;

  // Streams for gaps and random numbers
  localparam int STREAM_REC = 0;
  localparam int STREAM_RES = 1;
  localparam int STREAM_CB  = 2;
  localparam int STREAM_COL = 3;
  localparam int STREAM_AHB = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic clk_running = 1'b1;
  real  clk_period = 0.941;
  real  clk_low_time = 0.470;
  real  hclk_period = 2.5;
  int   reset_cycles = 32;

  // Ports
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [95:0]  rec_data = '0;
  logic         cb_tvalid = 1'b0;
  logic         cb_tready;
  logic [127:0] cb_tdata = '0;
  logic         cb_tlast = 1'b0;
  logic         res_tvalid = 1'b0;
  logic         res_tready;
  logic [127:0] res_tdata = '0;
  logic         res_tlast = 1'b0;
  logic         col_valid;
  logic         col_ready = 1'b0;
  logic [63:0]  col_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;
  logic         other_slave_busy = 1'b0;

  // A single-slave bus: HREADY is this slave's own HREADYOUT unless another slave holds it
  assign ahb_ready = ahb_readyout && !other_slave_busy;

  honshu_shd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .cb_tvalid    (cb_tvalid),
    .cb_tready    (cb_tready),
    .cb_tdata     (cb_tdata),
    .cb_tlast     (cb_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_data     (col_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name = "";
  string added_test = "";
  int    seed = 1;
  int    failures = 0;
  longint clk_cycle = 0;
  logic [31:0] random_state [5];

  // Failure report
  function automatic void fail(input string reason);
    failures = failures + 1;
    $display("BENCH FAIL %s (clk cycle %0d, %0.3f ns)", reason, clk_cycle, $realtime);
    $error("%s", reason);
    if (failures >= 10)
      $finish;
  endfunction

  // Random numbers, one xorshift generator per stream
  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic logic [127:0] random_line(input int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  // Case data

  logic [127:0] rec_mem  [MAX_RECORDS];
  logic [163:0] res_mem  [MAX_BEATS];
  logic [163:0] cb_mem   [MAX_CB_BEATS];
  logic [63:0]  col_mem  [MAX_RECORDS];
  logic [31:0]  meta_mem [META_WORDS];

  string case_name = "none";
  int    rec_total = 0;
  int    res_total = 0;
  int    cb_total = 0;
  int    col_total = 0;
  logic  case_fresh = 1'b0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < META_WORDS; i++)
      meta_mem[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta_mem);
    rec_total = int'(meta_mem[0]);
    res_total = int'(meta_mem[1]);
    cb_total  = int'(meta_mem[2]);
    col_total = int'(meta_mem[3]);
    if (meta_mem[0] == 32'hFFFF_FFFF || rec_total > MAX_RECORDS || res_total > MAX_BEATS
        || cb_total > MAX_CB_BEATS || col_total > MAX_RECORDS || meta_mem[13] > 8) begin
      fail($sformatf("case %s is missing or too large for the testbench", name));
      return;
    end
    if (rec_total > 0)
      $readmemh({base, ".rec.hex"}, rec_mem, 0, rec_total - 1);
    if (res_total > 0)
      $readmemh({base, ".res.hex"}, res_mem, 0, res_total - 1);
    if (cb_total > 0)
      $readmemh({base, ".cb.hex"}, cb_mem, 0, cb_total - 1);
    if (col_total > 0)
      $readmemh({base, ".col.hex"}, col_mem, 0, col_total - 1);
    case_name = name;
  endtask

  // Stream drivers

  logic streams_live = 1'b0;
  int   gap_percent [3] = '{0, 0, 0};
  int   gap_longest [3] = '{1, 1, 1};
  int   col_stall_percent = 0;

  function automatic int gap_cycles(input int stream);
    if (gap_percent[stream] == 0)
      return 0;
    if (random_below(stream, 100) >= gap_percent[stream])
      return 0;
    return 1 + random_below(stream, gap_longest[stream]);
  endfunction

  // Record driver
  int   rec_index = 0;
  logic rec_offer = 1'b0;
  logic rec_started = 1'b0;
  int   rec_wait = 0;
  int   colors_seen = 0;

  always @(posedge clk) begin
    if (!streams_live) begin
      rec_offer = 1'b0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_offer = 1'b0;
        rec_started = 1'b0;
        rec_index = rec_index + 1;
      end
      if (!rec_offer && rec_index < rec_total) begin
        if (!rec_started && colors_seen >= int'(rec_mem[rec_index][127:112])) begin
          rec_started = 1'b1;
          rec_wait = int'(rec_mem[rec_index][111:96]) + gap_cycles(STREAM_REC);
        end
        if (rec_started) begin
          if (rec_wait == 0)
            rec_offer = 1'b1;
          else
            rec_wait = rec_wait - 1;
        end
      end
    end
    rec_valid <= rec_offer;
    rec_data <= rec_offer ? rec_mem[rec_index][95:0] : 96'(random_line(STREAM_REC));
  end

  // Residual driver
  int   res_index = 0;
  logic res_offer = 1'b0;
  logic res_started = 1'b0;
  int   res_wait = 0;

  always @(posedge clk) begin
    if (!streams_live) begin
      res_offer = 1'b0;
    end else begin
      if (res_tvalid && res_tready) begin
        res_offer = 1'b0;
        res_started = 1'b0;
        res_index = res_index + 1;
      end
      if (!res_offer && res_index < res_total) begin
        if (!res_started && colors_seen >= int'(res_mem[res_index][163:148])) begin
          res_started = 1'b1;
          res_wait = int'(res_mem[res_index][147:132]) + gap_cycles(STREAM_RES);
        end
        if (res_started) begin
          if (res_wait == 0)
            res_offer = 1'b1;
          else
            res_wait = res_wait - 1;
        end
      end
    end
    res_tvalid <= res_offer;
    res_tdata <= res_offer ? res_mem[res_index][127:0] : random_line(STREAM_RES);
    res_tlast <= res_offer ? res_mem[res_index][128] : 1'(random_word(STREAM_RES));
  end

  // Codebook driver
  int   cb_index = 0;
  logic cb_offer = 1'b0;
  logic cb_started = 1'b0;
  int   cb_wait = 0;

  always @(posedge clk) begin
    if (!streams_live) begin
      cb_offer = 1'b0;
    end else begin
      if (cb_tvalid && cb_tready) begin
        cb_offer = 1'b0;
        cb_started = 1'b0;
        cb_index = cb_index + 1;
      end
      if (!cb_offer && cb_index < cb_total) begin
        if (!cb_started && colors_seen >= int'(cb_mem[cb_index][163:148])) begin
          cb_started = 1'b1;
          cb_wait = int'(cb_mem[cb_index][147:132]) + gap_cycles(STREAM_CB);
        end
        if (cb_started) begin
          if (cb_wait == 0)
            cb_offer = 1'b1;
          else
            cb_wait = cb_wait - 1;
        end
      end
    end
    cb_tvalid <= cb_offer;
    cb_tdata <= cb_offer ? cb_mem[cb_index][127:0] : random_line(STREAM_CB);
    cb_tlast <= cb_offer ? cb_mem[cb_index][128] : 1'(random_word(STREAM_CB));
  end

  // Color sink
  int col_stall_left = 0;

  always @(posedge clk) begin
    if (col_stall_percent == 0) begin
      col_ready <= 1'b1;
    end else if (col_stall_left > 0) begin
      col_stall_left = col_stall_left - 1;
      col_ready <= 1'b0;
    end else begin
      if (random_below(STREAM_COL, 1000) < 4)
        col_stall_left = 20 + random_below(STREAM_COL, 200);
      col_ready <= random_below(STREAM_COL, 100) >= col_stall_percent;
    end
  end

  // Changes of STATUS.ERROR

  // Each change is kept with the earliest and the latest clk edge at which it
  // can act. The count of a load error follows its beat at a latency that the
  // interface leaves open, so its latest edge stays unknown (negative) until a
  // LOAD_ERRORS read shows the count. A change is sharp when its earliest edge
  // is the true one, and known when its value does not depend on the order of
  // overlapping changes.
  localparam int ERROR_HISTORY = 16;

  realtime error_from [ERROR_HISTORY];
  realtime error_until [ERROR_HISTORY];
  logic    error_value [ERROR_HISTORY];
  logic    error_known [ERROR_HISTORY];
  logic    error_sharp [ERROR_HISTORY];
  string   error_cause [ERROR_HISTORY];
  int      error_changes = 0;
  realtime error_color_at = -1.0;
  realtime error_beat_at = -1.0;
  realtime clk_rose_at = 0.0;

  logic    error_judged = 1'b0;
  string   error_phase = "start";
  int      error_reads = 0;
  int      error_reads_old = 0;
  int      error_reads_new = 0;
  int      error_reads_one = 0;
  int      error_reads_in_reset = 0;

  always @(posedge clk)
    clk_rose_at = $realtime;

  function automatic void note_error_change(input logic value, input realtime earliest, input realtime latest,
                                            input string cause, input logic sharp = 1'b1);
    int oldest;
    int place;
    int previous;
    logic known;

    // Keep the changes in the order of their earliest edges
    oldest = error_changes - ERROR_HISTORY + 1;
    if (oldest < 0)
      oldest = 0;
    place = error_changes;
    while (place > oldest && error_from[(place - 1) % ERROR_HISTORY] > earliest) begin
      error_from[place % ERROR_HISTORY] = error_from[(place - 1) % ERROR_HISTORY];
      error_until[place % ERROR_HISTORY] = error_until[(place - 1) % ERROR_HISTORY];
      error_value[place % ERROR_HISTORY] = error_value[(place - 1) % ERROR_HISTORY];
      error_known[place % ERROR_HISTORY] = error_known[(place - 1) % ERROR_HISTORY];
      error_sharp[place % ERROR_HISTORY] = error_sharp[(place - 1) % ERROR_HISTORY];
      error_cause[place % ERROR_HISTORY] = error_cause[(place - 1) % ERROR_HISTORY];
      place = place - 1;
    end

    // A change of the other value that may act before the previous one leaves the flag open
    known = 1'b1;
    if (place > oldest) begin
      previous = (place - 1) % ERROR_HISTORY;
      if (error_value[previous] != value && (error_until[previous] < 0.0 || earliest <= error_until[previous]))
        known = 1'b0;
    end
    error_from[place % ERROR_HISTORY] = earliest;
    error_until[place % ERROR_HISTORY] = latest;
    error_value[place % ERROR_HISTORY] = value;
    error_known[place % ERROR_HISTORY] = known;
    error_sharp[place % ERROR_HISTORY] = sharp;
    error_cause[place % ERROR_HISTORY] = cause;
    error_changes = error_changes + 1;
  endfunction

  // A LOAD_ERRORS read that ended at the given time showed every load error so far
  function automatic void note_load_errors_counted(input realtime at);
    for (int n = 0; n < ERROR_HISTORY && n < error_changes; n++)
      if (error_until[n] < 0.0)
        error_until[n] = at;
  endfunction

  // clk domain monitor

  // The bench follows the two-edge synchronizer of rst_n to know when the
  // domain is in reset: it enters on the second edge after rst_n falls and
  // leaves on the second edge after rst_n rises. With test_mode high rst_n
  // bypasses the synchronizer, so the ports are checked from the second edge
  // after rst_n falls and state is dropped at the first.
  logic    sync_first = 1'b1;
  logic    sync_second = 1'b1;
  logic    rst_n_seen = 1'b1;
  logic    clk_armed = 1'b0;
  logic    domain_in_reset = 1'b1;
  realtime reset_entered_at = 0.0;
  realtime reset_activity_at = 0.0;

  // What the input ports offer and take in the first clk cycle after a reset
  logic       first_cycle_due = 1'b0;
  logic       first_cycle_seen = 1'b0;
  logic [2:0] first_cycle_offer = '0;
  logic [2:0] first_cycle_taken = '0;

  // Event counts since the last clk reset, in counter register order
  longint  event_count [COUNTERS];
  longint  clear_floor [COUNTERS];
  longint  clear_ceiling [COUNTERS];
  longint  case_base [COUNTERS];
  longint  res_beats = 0;
  longint  newest_start = 0;
  longint  cb_beats = 0;

  // Color checks
  int          col_index = 0;
  logic [63:0] last_color = '0;
  logic        previous_normal = 1'b0;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  longint      first_color_cycle = -1;
  longint      last_color_cycle = -1;

  function automatic string color_text(input logic [63:0] value);
    return $sformatf("red %0d green %0d blue %0d id 0x%06h error %0d upper 0x%03h",
                     value[9:0], value[19:10], value[29:20], value[52:30], value[53], value[63:54]);
  endfunction

  always @(negedge rst_n)
    reset_activity_at = $realtime;

  always @(posedge clk) begin
    logic in_reset;
    logic entering;
    logic leaving;
    longint offset;

    if (test_mode) begin
      in_reset = !rst_n && !rst_n_seen;
      entering = !rst_n && rst_n_seen;
      leaving = rst_n && !rst_n_seen;
    end else begin
      in_reset = !sync_second;
      entering = sync_second && !sync_first;
      leaving = !sync_second && sync_first;
    end
    rst_n_seen <= rst_n;
    sync_first <= rst_n;
    sync_second <= sync_first;
    clk_cycle <= clk_cycle + 1;
    if (!rst_n || !sync_first || !sync_second)
      reset_activity_at = $realtime;

    // Check that every port is closed in reset
    if (in_reset)
      clk_armed = 1'b1;
    if (clk_armed && in_reset) begin
      if (rec_ready !== 1'b0 || cb_tready !== 1'b0 || res_tready !== 1'b0 || col_valid !== 1'b0)
        fail($sformatf("port open while the clk domain is in reset: rec_ready %b cb_tready %b res_tready %b col_valid %b",
                       rec_ready, cb_tready, res_tready, col_valid));
    end

    // Catch unknown handshakes, which a four-state start would otherwise pass
    if (clk_armed && !in_reset && ($isunknown({rec_ready, cb_tready, res_tready, col_valid})
                                   || (col_valid === 1'b1 && $isunknown(col_data))))
      fail($sformatf("unknown value on a clk port out of reset: rec_ready %b cb_tready %b res_tready %b col_valid %b col_data %h",
                     rec_ready, cb_tready, res_tready, col_valid, col_data));

    // Note the first cycle after a reset
    if (first_cycle_due && !in_reset) begin
      first_cycle_offer = {rec_valid, res_tvalid, cb_tvalid};
      first_cycle_taken = {rec_valid && rec_ready, res_tvalid && res_tready, cb_tvalid && cb_tready};
      first_cycle_due = 1'b0;
      first_cycle_seen = 1'b1;
    end

    // Check colors: order, value, hold and stability
    if (clk_armed && !in_reset && !entering) begin
      if (!col_valid && col_data !== last_color)
        fail($sformatf("col_data changed while col_valid is low: %s, last sent %s",
                       color_text(col_data), color_text(last_color)));
      if (previous_normal && previous_valid && !previous_ready
          && (!col_valid || col_data !== previous_data))
        fail($sformatf("color withdrawn or changed before its handshake: was %s", color_text(previous_data)));
    end
    if (clk_armed && !in_reset && col_valid && col_ready) begin
      if (col_index >= col_total)
        fail($sformatf("case %s: color beyond the %0d expected: %s", case_name, col_total, color_text(col_data)));
      else if (col_data !== col_mem[col_index])
        fail($sformatf("case %s record %0d: expected %s, got %s", case_name, col_index,
                       color_text(col_mem[col_index]), color_text(col_data)));
      col_index <= col_index + 1;
      colors_seen <= col_index + 1;
      event_count[1] = event_count[1] + 1;
      if (col_data[53]) begin
        event_count[2] = event_count[2] + 1;
        error_color_at = $realtime;
        note_error_change(1'b1, $realtime + clk_period, $realtime + clk_period, "a format error");
      end
      last_color = col_data;
      if (first_color_cycle < 0)
        first_color_cycle = clk_cycle;
      last_color_cycle = clk_cycle;
      if ((col_index + 1) % 256 == 0)
        $display("[%0d] %s: %0d of %0d colors", clk_cycle, case_name, col_index + 1, col_total);
    end
    previous_normal = clk_armed && !in_reset && !entering;
    previous_valid = col_valid;
    previous_ready = col_ready;
    previous_data = col_data;

    // Count records and follow record starts in the ring
    if (clk_armed && !in_reset && rec_valid && rec_ready) begin
      event_count[0] = event_count[0] + 1;
      offset = longint'(rec_data[72:58]);
      newest_start = newest_start + ((offset - (newest_start % 32768) + 32768) % 32768);
    end

    // Check the ring limit on residual beats
    if (clk_armed && !in_reset && res_tvalid && res_tready) begin
      res_beats = res_beats + 1;
      if (res_tlast)
        event_count[5] = event_count[5] + 1;
      if (res_beats > newest_start / 128 + 256)
        fail($sformatf("residual beat %0d accepted more than 256 lines past the newest record start (line %0d)",
                       res_beats - 1, newest_start / 128));
    end

    // Count codebook beats, loads and framing errors
    if (clk_armed && !in_reset && cb_tvalid && cb_tready) begin
      if (cb_tlast != (cb_beats % LOAD_BEATS == LOAD_BEATS - 1)) begin
        event_count[4] = event_count[4] + 1;
        error_beat_at = $realtime;
        note_error_change(1'b1, $realtime, -1.0, "a load error");
      end
      cb_beats = cb_beats + 1;
      if (cb_beats % LOAD_BEATS == 0)
        event_count[3] = event_count[3] + 1;
    end

    // Drop all state when the domain enters reset
    if (entering) begin
      reset_entered_at = $realtime;

      // The interface bounds ERROR in reset through CLK_RESET alone, so no read is held to the old value
      note_error_change(1'b0, $realtime, $realtime + clk_period, "the clk reset", 1'b0);
      domain_in_reset = 1'b1;
      for (int i = 0; i < COUNTERS; i++) begin
        event_count[i] = 0;
        clear_floor[i] = 0;
        clear_ceiling[i] = 0;
      end
      res_beats = 0;
      newest_start = 0;
      cb_beats = 0;
      last_color = '0;
      first_cycle_due = 1'b0;
      first_cycle_seen = 1'b0;
    end
    if (leaving) begin
      domain_in_reset = 1'b0;
      first_cycle_due = 1'b1;
    end
  end

  // Work in flight behind STATUS.IDLE

  // Every change of the work in flight is kept with the time of its clk edge,
  // because a STATUS read is judged after its data phase, when later edges
  // may already have changed the work.
  localparam int IDLE_HISTORY  = 32;
  localparam int WORK_STARTS   = 0;
  localparam int WORK_ENDS     = 1;
  localparam int DOMAIN_RESET  = 2;
  localparam int DOMAIN_LEAVES = 3;
  localparam int CLOCK_STOPS   = 4;

  realtime idle_change_at [IDLE_HISTORY];
  int      idle_change_kind [IDLE_HISTORY];
  int      idle_changes = 0;
  longint  work_records = 0;
  longint  work_cb_beats = 0;
  logic    work_busy = 1'b0;
  logic    work_tracked = 1'b0;
  realtime fabric_reset_rose_at = -1.0;

  function automatic void note_idle_change(input int kind);
    idle_change_at[idle_changes % IDLE_HISTORY] = $realtime;
    idle_change_kind[idle_changes % IDLE_HISTORY] = kind;
    idle_changes = idle_changes + 1;
  endfunction

  always @(posedge hresetn)
    fabric_reset_rose_at = $realtime;

  always @(posedge clk) begin
    logic entering;
    logic leaving;
    logic busy;

    if (test_mode) begin
      entering = !rst_n && rst_n_seen;
      leaving = rst_n && !rst_n_seen;
    end else begin
      entering = sync_second && !sync_first;
      leaving = !sync_second && sync_first;
    end

    // Count records without a color and beats of an unfinished load
    if (entering) begin
      work_records = 0;
      work_cb_beats = 0;
      work_busy = 1'b0;
      work_tracked = 1'b0;
      note_idle_change(DOMAIN_RESET);
    end else if (leaving) begin
      work_tracked = 1'b1;
      note_idle_change(DOMAIN_LEAVES);
    end else if (work_tracked) begin
      if (rec_valid && rec_ready)
        work_records = work_records + 1;
      if (col_valid && col_ready)
        work_records = work_records - 1;
      if (cb_tvalid && cb_tready)
        work_cb_beats = work_cb_beats + 1;
      busy = work_records > 0 || work_cb_beats % LOAD_BEATS != 0;
      if (busy && !work_busy)
        note_idle_change(WORK_STARTS);
      else if (!busy && work_busy)
        note_idle_change(WORK_ENDS);
      work_busy = busy;
    end
  end

  // AHB-Lite monitor

  logic        ahb_armed = 1'b0;
  logic        slave_in_reset = 1'b0;
  logic        phase_active = 1'b0;
  logic        phase_write = 1'b0;
  logic        phase_bad = 1'b0;
  logic        phase_hclk_register = 1'b0;
  logic        phase_error_first = 1'b0;
  logic [11:0] phase_address = '0;
  int          phase_waits = 0;

  always @(posedge hclk) begin
    // Check the slave outputs of the cycle that ends here
    if (ahb_armed && $isunknown({ahb_readyout, ahb_resp, ahb_rdata}))
      fail($sformatf("unknown value on the AHB outputs after hresetn: readyout %b resp %b rdata %h",
                     ahb_readyout, ahb_resp, ahb_rdata));
    if (ahb_armed) begin
      if (slave_in_reset || !phase_active) begin
        if ((ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0) && slave_in_reset)
          fail($sformatf("AHB slave not idle during hresetn: readyout %b resp %b rdata 0x%08h",
                         ahb_readyout, ahb_resp, ahb_rdata));
        else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0)
          fail($sformatf("AHB slave not idle outside a data phase: readyout %b resp %b rdata 0x%08h",
                         ahb_readyout, ahb_resp, ahb_rdata));
      end else if (!ahb_readyout) begin
        if (ahb_rdata != 32'h0)
          fail($sformatf("ahb_rdata 0x%08h in a wait state at 0x%03h", ahb_rdata, phase_address));
        if (phase_error_first)
          fail($sformatf("ERROR response at 0x%03h has no second cycle", phase_address));
        if (ahb_resp)
          phase_error_first = 1'b1;
        else
          phase_waits = phase_waits + 1;
      end else begin
        if (ahb_resp && !phase_error_first)
          fail($sformatf("ERROR response at 0x%03h has no first cycle", phase_address));
        if (!ahb_resp && phase_error_first)
          fail($sformatf("ERROR response at 0x%03h ends with OKAY", phase_address));
        if ((ahb_resp || phase_write) && ahb_rdata != 32'h0)
          fail($sformatf("ahb_rdata 0x%08h outside the last cycle of an OKAY read at 0x%03h", ahb_rdata, phase_address));
        if (phase_bad && !ahb_resp)
          fail($sformatf("transfer of wrong size or alignment at 0x%03h not answered with ERROR", phase_address));
        if (phase_hclk_register && !phase_bad && (phase_waits != 0 || ahb_resp))
          fail($sformatf("hclk register 0x%03h answered with %0d wait states and response %0d",
                         phase_address, phase_waits, ahb_resp));
      end
    end

    // Follow the bus into the next cycle
    if (!hresetn) begin
      ahb_armed <= 1'b1;
      slave_in_reset = 1'b1;
      phase_active = 1'b0;
      phase_error_first = 1'b0;
    end else begin
      slave_in_reset = 1'b0;
      if (!phase_active || ahb_readyout) begin
        phase_error_first = 1'b0;
        phase_active = ahb_sel && ahb_trans[1] && ahb_ready;
        phase_write = ahb_write;
        phase_address = ahb_addr;
        phase_bad = ahb_size != 3'd2 || ahb_addr[1:0] != 2'b00;
        phase_hclk_register = ahb_addr < ADDR_RECORDS;
        phase_waits = 0;
      end
    end
  end

  // AHB-Lite master

  // Tasks change the block's inputs shortly after a clock edge and read its
  // outputs in the middle of the cycle, because the simulator runs
  // nonblocking assignments in tasks as blocking ones.
  localparam real DRIVE_DELAY = 0.05;

  event        ahb_address_sampled;
  realtime     ahb_started_at = 0.0;
  logic        ahb_started_in_reset = 1'b0;
  logic        seen_readyout = 1'b1;
  logic        seen_resp = 1'b0;
  logic        seen_ready = 1'b1;
  logic        seen_resetn = 1'b0;
  logic [31:0] seen_rdata = '0;

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Sample the bus in the middle of the cycle, then step past the edge
  task automatic hclk_sample_step();
    @(negedge hclk);
    seen_readyout = ahb_readyout;
    seen_resp = ahb_resp;
    seen_ready = ahb_ready;
    seen_resetn = hresetn;
    seen_rdata = ahb_rdata;
    hclk_step();
  endtask

  // Drive IDLE, BUSY or unselected cycles with random contents
  task automatic ahb_drive_quiet();
    logic [31:0] noise;
    noise = random_word(STREAM_AHB);
    ahb_sel = noise[0];
    ahb_trans = {1'b0, noise[1]};
    ahb_write = noise[2];
    ahb_size = noise[5:3];
    ahb_addr = noise[17:6];
  endtask

  task automatic ahb_drive_address(input logic write, input logic [11:0] address, input logic [2:0] size);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
  endtask

  // One transfer. Call just after hclk_step.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output logic aborted);
    ahb_drive_address(write, address, size);
    hclk_sample_step();
    while (seen_resetn && !seen_ready)
      hclk_sample_step();
    ahb_data_phase(write, address, wdata, rdata, error, aborted);
  endtask

  // One word transfer whose address phase starts on the next hclk edge, from
  // any point in the cycle. In the low half of hclk the bus is already
  // stable, so it is sampled at once.
  task automatic ahb_transfer_at_next_edge(input logic write, input logic [11:0] address,
                                           input logic [31:0] wdata, output logic [31:0] rdata,
                                           output logic error, output logic aborted);
    ahb_drive_address(write, address, 3'd2);
    if (hclk) begin
      hclk_sample_step();
    end else begin
      seen_ready = ahb_ready;
      seen_resetn = hresetn;
      hclk_step();
    end
    while (seen_resetn && !seen_ready)
      hclk_sample_step();
    ahb_data_phase(write, address, wdata, rdata, error, aborted);
  endtask

  // The rest of a transfer. Call just after the edge of its address phase.
  task automatic ahb_data_phase(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error, output logic aborted);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    ahb_started_at = $realtime - DRIVE_DELAY;
    ahb_started_in_reset = domain_in_reset;
    ->ahb_address_sampled;
    ahb_drive_quiet();
    ahb_wdata = write ? wdata : random_word(STREAM_AHB);
    if (!seen_resetn) begin
      aborted = 1'b1;
      return;
    end

    // Data phase
    waits = 0;
    forever begin
      hclk_sample_step();
      if (!seen_resetn) begin
        aborted = 1'b1;
        break;
      end
      if (seen_readyout)
        break;
      waits = waits + 1;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to 0x%03h hung for %0d hclk cycles", address, waits));
        aborted = 1'b1;
        break;
      end
    end
    rdata = seen_rdata;
    error = seen_resp;
    ahb_wdata = random_word(STREAM_AHB);
  endtask

  function automatic string response_name(input logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic logic is_clk_register(input logic [11:0] address);
    return address >= ADDR_RECORDS && address <= ADDR_CLEAR;
  endfunction

  function automatic realtime flag_delay();
    return 2.0 * clk_period + 4.0 * hclk_period;
  endfunction

  // The interface bounds IDLE at the pins, with room for the crossing and
  // the clock latency, so the zero-delay bench holds it to the same bound.
  function automatic realtime idle_delay();
    return 4.0 * clk_period + 4.0 * hclk_period;
  endfunction

  // STATUS.IDLE against the work in flight
  int      idle_reads = 0;
  int      idle_reads_low = 0;
  int      idle_reads_high = 0;
  int      idle_reads_one = 0;
  int      idle_reads_in_reset = 0;
  int      idle_reads_after_fabric_reset = 0;
  logic    idle_judged = 1'b0;
  string   idle_phase = "start";
  realtime idle_last_high_at = -1.0;

  // The bounds count from the clk edge of the change to the address phase of
  // the read. A clock stop soon after a change leaves the flag where it was,
  // so such a read is not held to either value.
  task automatic judge_idle(input logic [31:0] rdata);
    realtime at;
    realtime since;
    realtime stop_at;
    logic    held_low;
    logic    held_high;
    logic    early_stop;
    int      oldest;
    int      n;

    at = ahb_started_at;
    held_low = 1'b0;
    held_high = 1'b0;
    idle_reads = idle_reads + 1;
    if (rdata[1])
      idle_reads_one = idle_reads_one + 1;
    if (rdata[0])
      idle_reads_in_reset = idle_reads_in_reset + 1;
    if (fabric_reset_rose_at >= 0.0 && at > fabric_reset_rose_at && at < fabric_reset_rose_at + hclk_period)
      idle_reads_after_fabric_reset = idle_reads_after_fabric_reset + 1;
    if (rdata[0] && rdata[1])
      fail({idle_phase, ": STATUS.IDLE reads 1 while STATUS.CLK_RESET reads 1"});

    // Find the last change at or before the address phase
    oldest = idle_changes - IDLE_HISTORY;
    if (oldest < 0)
      oldest = 0;
    stop_at = -1.0;
    n = idle_changes - 1;
    while (n >= oldest && (idle_change_at[n % IDLE_HISTORY] > at
                           || idle_change_kind[n % IDLE_HISTORY] == CLOCK_STOPS)) begin
      if (idle_change_kind[n % IDLE_HISTORY] == CLOCK_STOPS && idle_change_at[n % IDLE_HISTORY] <= at)
        stop_at = idle_change_at[n % IDLE_HISTORY];
      n = n - 1;
    end
    if (n < oldest)
      return;
    since = idle_change_at[n % IDLE_HISTORY];
    early_stop = stop_at >= 0.0 && stop_at < since + idle_delay();

    case (idle_change_kind[n % IDLE_HISTORY])
      WORK_STARTS:
        held_low = !early_stop && since + idle_delay() <= at;
      WORK_ENDS: begin
        held_high = !early_stop && since + idle_delay() <= at;
        if (n - 1 >= oldest && idle_change_kind[(n - 1) % IDLE_HISTORY] == WORK_STARTS)
          held_low = at < since + 2.0 * clk_period + hclk_period
                     && idle_change_at[(n - 1) % IDLE_HISTORY] + idle_delay() <= at;
      end
      DOMAIN_LEAVES:
        held_high = !early_stop && since + 3.0 * clk_period + 4.0 * hclk_period <= at;
      default: ;
    endcase

    if (held_low) begin
      idle_reads_low = idle_reads_low + 1;
      if (rdata[1] && idle_change_kind[n % IDLE_HISTORY] == WORK_STARTS)
        fail($sformatf("%s: STATUS.IDLE reads 1 with work in flight for %0.3f ns before the read at %0.3f ns",
                       idle_phase, at - since, at));
      else if (rdata[1])
        fail($sformatf("%s: STATUS.IDLE reads 1 only %0.3f ns after the work in flight ended, before 2 clk and 1 hclk cycles",
                       idle_phase, at - since));
    end
    if (held_high) begin
      idle_reads_high = idle_reads_high + 1;
      if (rdata[1])
        idle_last_high_at = at;
      if (!rdata[1])
        fail($sformatf("%s: STATUS.IDLE reads 0 with nothing in flight for %0.3f ns before the read at %0.3f ns",
                       idle_phase, at - since, at));
    end
  endtask

  // Check a response against the resets as the bench saw them. CLK_RESET
  // follows the clk domain within two clk and three hclk cycles, and the
  // bench allows one more hclk cycle for the start of the transfer. hresetn
  // leaves the flag alone.
  task automatic check_domain_rules(input logic [11:0] address, input logic [31:0] rdata,
                                    input logic error);
    logic flag_high;
    logic flag_low;
    flag_high = ahb_started_in_reset && reset_entered_at <= ahb_started_at - flag_delay();
    flag_low = !domain_in_reset && reset_activity_at < ahb_started_at - flag_delay();
    if (is_clk_register(address)) begin
      if (flag_high && !error)
        fail($sformatf("access to clk register 0x%03h ended with OKAY while CLK_RESET was 1", address));
      if (flag_low && error)
        fail($sformatf("access to clk register 0x%03h ended with ERROR out of reset", address));
    end else if (error) begin
      fail($sformatf("access to 0x%03h ended with ERROR", address));
    end
    if (address == ADDR_STATUS && !error) begin
      if (flag_high && domain_in_reset && !rdata[0])
        fail("STATUS.CLK_RESET reads 0 while the clk domain is in reset");
      if (flag_low && rdata[0])
        fail("STATUS.CLK_RESET reads 1 while the clk domain is out of reset");
      if (idle_judged)
        judge_idle(rdata);
      if (error_judged)
        judge_error(rdata);
    end
  endtask

  // Word access with all checks, leaving ERROR to the caller
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    hclk_step();
    reg_access_now(write, address, wdata, rdata, error);
  endtask

  // The same with the address phase on the next hclk edge. Call just after hclk_step.
  task automatic reg_access_now(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error);
    logic aborted;
    ahb_transfer(write, address, 3'd2, wdata, rdata, error, aborted);
    if (aborted)
      fail($sformatf("AHB access to 0x%03h aborted", address));
    check_domain_rules(address, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    reg_access(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("write of 0x%03h ended with ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // Transfer expected to end with ERROR
  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] value;
    logic error;
    logic aborted;
    hclk_step();
    ahb_transfer(write, address, size, random_word(STREAM_AHB), value, error, aborted);
    if (aborted || !error)
      fail($sformatf("%s: transfer at 0x%03h size %0d was not answered with ERROR", what, address, size));
  endtask

  // Counter read checked against the events seen by the bench
  task automatic check_counter(input int index, input string what, input logic now = 1'b0);
    logic [11:0] address;
    logic [31:0] value;
    logic error;
    longint low;
    longint high;
    address = ADDR_RECORDS + 12'(4 * index);
    low = event_count[index];
    if (!now)
      hclk_step();
    reg_access_now(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h ended with ERROR", what, address));
    low = low - clear_ceiling[index];
    high = event_count[index] - clear_floor[index];
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d to %0d", what, address, value, low, high));
  endtask

  task automatic clear_counters();
    longint snapshot [COUNTERS];
    for (int i = 0; i < COUNTERS; i++)
      snapshot[i] = event_count[i];
    reg_write(ADDR_CLEAR, 32'h1);
    for (int i = 0; i < COUNTERS; i++) begin
      clear_floor[i] = snapshot[i];
      clear_ceiling[i] = event_count[i];
    end
  endtask

  task automatic wait_clk_domain();
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      reg_read(ADDR_STATUS, value);
      if (!value[0])
        return;
    end
    fail("STATUS.CLK_RESET stays 1 after rst_n");
  endtask

  // Resets

  // rst_n changes a quarter cycle after a falling clk edge, away from both edges
  task automatic drive_core_reset(input logic value);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = value;
  endtask

  // The minimum length of rst_n is 32 clk cycles and 8 hclk cycles
  function automatic real core_reset_ns();
    if (8.0 * hclk_period > 32.0 * clk_period)
      return 8.0 * hclk_period;
    return 32.0 * clk_period;
  endfunction

  function automatic real clk_edge_distance(input real phase);
    real distance;
    distance = phase;
    if (clk_period - phase < distance)
      distance = clk_period - phase;
    if (phase > clk_low_time && phase - clk_low_time < distance)
      distance = phase - clk_low_time;
    if (phase <= clk_low_time && clk_low_time - phase < distance)
      distance = clk_low_time - phase;
    return distance;
  endfunction

  // rst_n low for exactly its minimum length. It falls a quarter or three
  // quarters of a cycle after a falling clk edge, whichever keeps both of its
  // edges further from the clk edges.
  task automatic pulse_core_reset();
    real length;
    real start;
    real early_end;
    real late_end;
    length = core_reset_ns();
    early_end = clk_period / 4.0 + length;
    late_end = 3.0 * clk_period / 4.0 + length;
    early_end = early_end - clk_period * $floor(early_end / clk_period);
    late_end = late_end - clk_period * $floor(late_end / clk_period);
    start = clk_period / 4.0;
    if (clk_edge_distance(late_end) > clk_edge_distance(early_end))
      start = 3.0 * clk_period / 4.0;
    @(negedge clk);
    #(start);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // hresetn comes from a flip-flop on hclk, as in an AHB-Lite system, and is
  // low for exactly four edges. It returns just after the last of them.
  task automatic pulse_fabric_reset();
    hclk_step();
    hresetn = 1'b0;
    repeat (4) hclk_step();
    hresetn = 1'b1;
  endtask

  // Both resets at their minimum length. hresetn falls on the first hclk edge
  // after rst_n falls (align 0), lies in the middle of rst_n (align 1), or
  // rises on the first hclk edge after rst_n rises (align 2).
  task automatic pulse_both_resets(input int align);
    fork
      pulse_core_reset();
      begin
        @(negedge rst_n);
        if (align == 1)
          #(core_reset_ns() / 2.0 - 2.0 * hclk_period);
        else if (align == 2)
          #(core_reset_ns() - 5.0 * hclk_period);
        pulse_fabric_reset();
      end
    join
  endtask

  task automatic wait_domain_reset();
    while (!domain_in_reset)
      @(negedge clk);
  endtask

  // Keep both resets high from time zero, so that the block runs from its
  // start state until a reset acts. Nothing is judged before then.
  task automatic run_from_start_state();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (24) @(negedge clk);
    $display("[%0d] start state, no reset yet: rec_ready %b cb_tready %b res_tready %b col_valid %b col_data %h ahb_readyout %b ahb_rdata %h",
             clk_cycle, rec_ready, cb_tready, res_tready, col_valid, col_data, ahb_readyout, ahb_rdata);
  endtask

  // Both resets asserted from time zero and released together
  task automatic bring_up();
    repeat (reset_cycles + 4) @(negedge clk);
    hclk_step();
    hresetn = 1'b1;
    drive_core_reset(1'b1);
    case_fresh = 1'b1;
    wait_clk_domain();
  endtask

  // Start a fresh case between the two clk edges that follow the rise of
  // rst_n, so that its first record and beats are offered in the first cycle
  // after the reset
  task automatic offer_case_after_core_reset(input string name);
    @(posedge rst_n);
    @(posedge clk);
    #(DRIVE_DELAY);
    case_fresh = 1'b1;
    start_case(name);
  endtask

  // Every input port must offer an item in the first cycle after rst_n
  task automatic check_first_cycle(input string what);
    wait (first_cycle_seen);
    if (first_cycle_offer != 3'b111)
      fail($sformatf("%s: record, residual and codebook ports offered %03b in the first clk cycle after rst_n, expected 111",
                     what, first_cycle_offer));
    else
      $display("[%0d] %s: record, residual and codebook offered in the first cycle after rst_n, taken %03b",
               clk_cycle, what, first_cycle_taken);
  endtask

  // Wait until accepted records wait for colors, a record is offered, both
  // streams are part-way and a color is on the port, then hold that color
  // there. A load takes at least 768 cycles, so it is still part-way a few
  // cycles later.
  function automatic string missing_in_flight();
    string missing;
    missing = "";
    if (!rec_valid || rec_index >= rec_total || event_count[0] <= event_count[1] + 1)
      missing = {missing, " records"};
    if (!res_tvalid || res_index == 0 || res_index >= res_total)
      missing = {missing, " residual stream"};
    if (!cb_tvalid || cb_beats % LOAD_BEATS == 0 || cb_index >= cb_total)
      missing = {missing, " codebook load"};
    if (!col_valid)
      missing = {missing, " color"};
    return missing;
  endfunction

  task automatic wait_in_flight(input int colors, input string what);
    string missing;
    int stall;
    stall = col_stall_percent;
    for (int i = 0; i < STALL_LIMIT && col_index < colors; i++)
      @(negedge clk);
    missing = missing_in_flight();
    for (int i = 0; i < 6000 && (missing != "" || col_stall_percent != 100); i++) begin
      if (missing == "" && col_stall_percent != 100) begin
        col_stall_percent = 100;
        repeat (3) @(negedge clk);
      end else begin
        col_stall_percent = stall;
        @(negedge clk);
      end
      missing = missing_in_flight();
    end
    if (missing != "" || col_ready) begin
      fail($sformatf("%s: not in flight:%s", what, missing));
      return;
    end
    $display("[%0d] %s: %0d colors sent, %0d records waiting, residual beat %0d of %0d, codebook beat %0d of load %0d, a color held on the port",
             clk_cycle, what, col_index, event_count[0] - event_count[1], res_index, res_total,
             cb_beats % LOAD_BEATS, cb_beats / LOAD_BEATS);
  endtask

  // Case control

  task automatic set_gaps(input int record_percent, input int residual_percent,
                          input int codebook_percent, input int color_stall_percent);
    gap_percent[STREAM_REC] = record_percent;
    gap_percent[STREAM_RES] = residual_percent;
    gap_percent[STREAM_CB] = codebook_percent;
    gap_longest[STREAM_REC] = 6;
    gap_longest[STREAM_RES] = 8;
    gap_longest[STREAM_CB] = 5;
    col_stall_percent = color_stall_percent;
  endtask

  // Start a case on a freshly reset clk domain. Call between clk edges.
  task automatic start_case(input string name, input logic from_files = 1'b1);
    if (!case_fresh)
      fail($sformatf("case %s started without a clk reset before it", name));
    case_fresh = 1'b0;
    streams_live = 1'b0;
    if (from_files) begin
      load_case(name);
    end else begin
      case_name = name;
      rec_total = 0;
      res_total = 0;
      cb_total = 0;
      col_total = 0;
    end
    rec_index = 0;
    rec_offer = 1'b0;
    rec_started = 1'b0;
    res_index = 0;
    res_offer = 1'b0;
    res_started = 1'b0;
    cb_index = 0;
    cb_offer = 1'b0;
    cb_started = 1'b0;
    col_index = 0;
    colors_seen = 0;
    first_color_cycle = -1;
    last_color_cycle = -1;
    for (int i = 0; i < COUNTERS; i++)
      case_base[i] = event_count[i];
    streams_live = 1'b1;
    $display("[%0d] case %s: %0d records, %0d residual beats, %0d codebook beats, %0d colors",
             clk_cycle, name, rec_total, res_total, cb_total, col_total);
  endtask

  function automatic logic case_complete();
    return rec_index >= rec_total && res_index >= res_total && cb_index >= cb_total
           && col_index >= col_total;
  endfunction

  function automatic longint progress_mark();
    return longint'(rec_index) + longint'(res_index) + longint'(cb_index) + longint'(col_index);
  endfunction

  // Wait until every item is sent and every color is back, with checkpoints
  task automatic wait_case_done();
    int     checkpoint;
    int     checkpoints;
    longint due;
    longint mark;
    longint idle_since;

    checkpoints = int'(meta_mem[13]);
    checkpoint = 0;
    due = -1;
    mark = -1;
    idle_since = clk_cycle;
    while (!case_complete() || checkpoint < checkpoints) begin
      @(negedge clk);

      // Watchdog on progress
      if (progress_mark() != mark) begin
        mark = progress_mark();
        idle_since = clk_cycle;
      end else if (clk_cycle - idle_since > STALL_LIMIT) begin
        fail($sformatf("watchdog: case %s made no progress for %0d cycles (records %0d/%0d, residual beats %0d/%0d, codebook beats %0d/%0d, colors %0d/%0d)",
                       case_name, STALL_LIMIT, rec_index, rec_total, res_index, res_total,
                       cb_index, cb_total, col_index, col_total));
        return;
      end

      // Checkpoints: BANKS reads and residual beat counts at quiet moments
      if (checkpoint < checkpoints) begin
        int base;
        base = 16 + 5 * checkpoint;
        if (due < 0 && col_index >= int'(meta_mem[base + 1]))
          due = clk_cycle + longint'(meta_mem[base + 2]);
        if (due >= 0 && clk_cycle >= due) begin
          if (meta_mem[base] == 32'd1) begin
            expect_register(ADDR_BANKS, meta_mem[base + 3], meta_mem[base + 4],
                            $sformatf("case %s checkpoint %0d", case_name, checkpoint));
            $display("[%0d] %s: checkpoint %0d, BANKS as expected", clk_cycle, case_name, checkpoint);
          end else begin
            if (res_beats != longint'(meta_mem[base + 3]))
              fail($sformatf("case %s checkpoint %0d: %0d residual beats accepted, expected %0d",
                             case_name, checkpoint, res_beats, meta_mem[base + 3]));
            $display("[%0d] %s: checkpoint %0d, %0d residual beats accepted", clk_cycle, case_name,
                     checkpoint, res_beats);
          end
          checkpoint = checkpoint + 1;
          due = -1;
        end
      end
    end

    // Look for stray colors
    repeat (100) @(negedge clk);
    streams_live = 1'b0;
    $display("[%0d] case %s: %0d colors checked", clk_cycle, case_name, col_index);
  endtask

  string counter_names [COUNTERS] = '{"RECORDS", "COLORS", "FORMAT_ERRORS", "LOADS", "LOAD_ERRORS",
                                       "RES_PACKETS"};

  // Events seen by the bench against the case
  task automatic check_case_events();
    for (int i = 0; i < COUNTERS; i++) begin
      if (event_count[i] - case_base[i] != longint'(meta_mem[4 + i]))
        fail($sformatf("case %s: %0d events for %s, the case expects %0d", case_name,
                       event_count[i] - case_base[i], counter_names[i], meta_mem[4 + i]));
    end
  endtask

  // Counters and banks once the case is quiet
  task automatic check_case_results();
    repeat (64) @(negedge clk);
    check_case_events();
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, $sformatf("case %s %s", case_name, counter_names[i]));
    expect_register(ADDR_BANKS, meta_mem[10], meta_mem[11], $sformatf("case %s BANKS", case_name));
    $display("[%0d] case %s: counters and BANKS as expected", clk_cycle, case_name);
  endtask

  task automatic run_case(input string name);
    @(negedge clk);
    start_case(name);
    wait_case_done();
    check_case_results();
  endtask

  // Fresh clk domain between cases
  task automatic core_reset_between_cases();
    pulse_core_reset();
    case_fresh = 1'b1;
    wait_clk_domain();
  endtask

  // Tests

  int lanes = 0;

  task automatic read_lanes(input logic figure = 1'b1);
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    lanes = int'(value[7:0]);
    if (figure)
      $display("FIGURE lanes %0d", lanes);
    else
      $display("[%0d] CONFIG gives L = %0d", clk_cycle, lanes);
    if (value[15:8] != 8'd4)
      fail($sformatf("CONFIG gives %0d decoders, expected 4", value[15:8]));
  endtask

  // One color every 48/L cycles from the first color handshake to the last
  task automatic check_throughput();
    longint cycles;
    longint colors;
    cycles = last_color_cycle - first_color_cycle;
    colors = longint'(col_total) - 1;
    if (colors < 1 || cycles * lanes > 48 * colors)
      fail($sformatf("case %s: %0d cycles for %0d colors after the first at L = %0d, slower than one color every 48/L cycles",
                     case_name, cycles, colors, lanes));
    else
      $display("[%0d] case %s: %0d cycles for %0d colors after the first, one every %0.2f cycles",
               clk_cycle, case_name, cycles, colors, real'(cycles) / real'(colors));
  endtask

  // Sustained workload at full rate
  task automatic test_workload();
    longint cycles;
    longint colors;
    bring_up();
    read_lanes();
    if (lanes != 12 && lanes != 16 && lanes != 24) begin
      fail($sformatf("no workload case for L = %0d", lanes));
      return;
    end
    set_gaps(0, 0, 0, 0);
    run_case($sformatf("workload_l%0d", lanes));
    cycles = last_color_cycle - first_color_cycle;
    colors = longint'(col_total) - 1;
    $display("FIGURE stream_gaussians %0d", colors);
    $display("FIGURE stream_cycles %0d", cycles);
    $display("workload: %0d cycles for %0d colors at L = %0d, %0.2f lane cycles per color (goal 48)",
             cycles, colors, lanes, real'(cycles) * lanes / real'(colors));
    check_throughput();
  endtask

  // Random gaps on every port with counter reads and a CLEAR in mid-traffic
  task automatic test_backpressure();
    int reads;
    int stall;
    bring_up();
    stall = 40;
    void'($value$plusargs("stall=%d", stall));
    set_gaps(30, 30, 20, stall);
    @(negedge clk);
    start_case("backpressure");
    reads = 0;
    while (!case_complete() && reads < 40) begin
      repeat (40 + random_below(STREAM_AHB, 100)) @(negedge clk);
      check_counter(random_below(STREAM_AHB, COUNTERS), "counter in mid-traffic");
      if (reads == 12) begin
        clear_counters();
        $display("[%0d] backpressure: counters cleared in mid-traffic", clk_cycle);
      end
      reads = reads + 1;
    end
    wait_case_done();
    repeat (64) @(negedge clk);
    check_case_events();
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, "counter after CLEAR in mid-traffic");
    expect_register(ADDR_BANKS, meta_mem[10], meta_mem[11], "backpressure BANKS");
  endtask

  task automatic test_format();
    bring_up();
    set_gaps(10, 10, 0, 10);
    run_case("format");
  endtask

  task automatic test_chunks();
    bring_up();
    set_gaps(0, 0, 0, 0);
    run_case("chunks");
  endtask

  task automatic test_ring();
    bring_up();
    set_gaps(0, 0, 0, 0);
    run_case("ring");
  endtask

  // Records spaced a line apart at full rate, then every code length at every
  // bit position, with the stream at full rate and then trickling in
  task automatic test_decode();
    bring_up();
    read_lanes(1'b0);
    set_gaps(0, 0, 0, 0);
    run_case("spaced");
    if (int'(meta_mem[12]) != lanes)
      fail($sformatf("case spaced is built for L = %0d, the block has L = %0d", meta_mem[12], lanes));
    else
      check_throughput();

    core_reset_between_cases();
    set_gaps(10, 20, 0, 10);
    run_case("codes");

    core_reset_between_cases();
    set_gaps(0, 0, 0, 0);
    run_case("trickle");
  endtask

  task automatic test_wake();
    bring_up();
    set_gaps(0, 0, 0, 0);
    run_case("wake");
  endtask

  // STATUS.IDLE

  logic poll_on = 1'b0;

  // Read STATUS in every other hclk cycle until poll_on falls. Reads that
  // hresetn drops are skipped.
  task automatic poll_status();
    logic [31:0] value;
    logic error;
    logic aborted;
    hclk_step();
    while (poll_on) begin
      ahb_transfer(1'b0, ADDR_STATUS, 3'd2, '0, value, error, aborted);
      if (!aborted)
        check_domain_rules(ADDR_STATUS, value, error);
    end
  endtask

  // The same with an address phase on every hclk edge, for phases without
  // hresetn. STATUS has no wait states, so each data phase ends on the next edge.
  task automatic poll_status_every_edge();
    realtime started;
    logic    started_in_reset;
    hclk_step();
    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
    hclk_sample_step();
    while (poll_on) begin
      started = $realtime - DRIVE_DELAY;
      started_in_reset = domain_in_reset;
      hclk_sample_step();
      ahb_started_at = started;
      ahb_started_in_reset = started_in_reset;
      check_domain_rules(ADDR_STATUS, seen_rdata, seen_resp);
    end
    started = $realtime - DRIVE_DELAY;
    started_in_reset = domain_in_reset;
    ahb_drive_quiet();
    hclk_sample_step();
    ahb_started_at = started;
    ahb_started_in_reset = started_in_reset;
    check_domain_rules(ADDR_STATUS, seen_rdata, seen_resp);
  endtask

  task automatic start_idle_phase(input string what);
    idle_phase = what;
    idle_reads = 0;
    idle_reads_low = 0;
    idle_reads_high = 0;
    idle_reads_one = 0;
    idle_reads_in_reset = 0;
    idle_reads_after_fabric_reset = 0;
  endtask

  // Print the reads of the phase and check that enough of them were held
  task automatic end_idle_phase(input int low_needed, input int high_needed, input int reset_needed = 0);
    $display("[%0d] idle: %s: %0d STATUS reads, %0d held to IDLE 0, %0d held to IDLE 1, %0d read IDLE 1, %0d read CLK_RESET 1",
             clk_cycle, idle_phase, idle_reads, idle_reads_low, idle_reads_high, idle_reads_one, idle_reads_in_reset);
    if (idle_reads_low < low_needed)
      fail($sformatf("%s: %0d STATUS reads held to IDLE 0, the test needs %0d", idle_phase, idle_reads_low,
                     low_needed));
    if (idle_reads_high < high_needed)
      fail($sformatf("%s: %0d STATUS reads held to IDLE 1, the test needs %0d", idle_phase, idle_reads_high,
                     high_needed));
    if (idle_reads_in_reset < reset_needed)
      fail($sformatf("%s: %0d STATUS reads with CLK_RESET 1, the test needs %0d", idle_phase, idle_reads_in_reset,
                     reset_needed));
  endtask

  // Stop clk once a read after the given color, held to IDLE 1, has returned
  // it. Hold clk low for a number of hclk cycles and start it again. With
  // release_paused set, the items that the case holds back are offered on the
  // first edge after the restart.
  task automatic stop_clock(input int colors, input int hclk_cycles, input logic release_paused);
    realtime after;
    int      reads;
    int      ones;
    int      waited;

    waited = 0;
    while (col_index < colors && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    after = $realtime;
    while (idle_last_high_at <= after && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("%s: IDLE never read 1 after color %0d", idle_phase, colors));
      return;
    end

    // Stop after a falling edge, with every source quiet
    @(negedge clk);
    if (rec_valid || res_tvalid || cb_tvalid)
      fail($sformatf("%s: a source offers a transfer as clk stops (rec %b res %b cb %b)", idle_phase,
                     rec_valid, res_tvalid, cb_tvalid));
    clk_running = 1'b0;
    note_idle_change(CLOCK_STOPS);
    reads = idle_reads;
    ones = idle_reads_one;
    repeat (hclk_cycles) @(posedge hclk);
    reads = idle_reads - reads;
    ones = idle_reads_one - ones;
    if (reads < hclk_cycles / 8)
      fail($sformatf("%s: %0d STATUS reads while clk was stopped", idle_phase, reads));

    // Start again
    if (release_paused) begin
      rec_wait = 0;
      res_wait = 0;
      cb_wait = 0;
    end
    @(negedge hclk);
    clk_running = 1'b1;
    $display("[%0d] idle: %s: clk stopped for %0d hclk cycles after color %0d, %0d STATUS reads while stopped, %0d of them IDLE 1",
             clk_cycle, idle_phase, hclk_cycles, colors, reads, ones);
  endtask

  // Wait until the case has sent at least the given items
  task automatic wait_for_items(input int records, input int residual_beats, input int codebook_beats);
    int waited;
    waited = 0;
    while ((rec_index < records || res_index < residual_beats || cb_index < codebook_beats)
           && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= STALL_LIMIT)
      fail($sformatf("%s: records %0d of %0d, residual beats %0d of %0d, codebook beats %0d of %0d after %0d cycles",
                     idle_phase, rec_index, records, res_index, residual_beats, cb_index, codebook_beats,
                     STALL_LIMIT));
  endtask

  // Hold the three records of case bridge_records in the block. Their load never comes.
  task automatic hold_records();
    @(negedge clk);
    start_case("bridge_records");
    wait_for_items(rec_total, res_total, 0);
    repeat (300) @(negedge clk);
  endtask

  // rst_n alone (align -1) or both resets at their minimum length, with
  // STATUS read in every other hclk cycle through them and after them
  task automatic reset_with_polling(input int align, input int high_needed);
    poll_on = 1'b1;
    fork
      poll_status();
      begin
        repeat (6) hclk_step();
        fork
          if (align < 0)
            pulse_core_reset();
          else
            pulse_both_resets(align);
          begin
            wait_domain_reset();
            streams_live = 1'b0;
          end
        join
        repeat (60) hclk_step();
        poll_on = 1'b0;
      end
    join
    case_fresh = 1'b1;
    end_idle_phase(0, high_needed, 2);
    if (align >= 0 && idle_reads_after_fabric_reset == 0)
      fail($sformatf("%s: no STATUS read on the first hclk edge after hresetn", idle_phase));
  endtask

  // hresetn alone at its minimum length, then STATUS reads from the first hclk edge after it
  task automatic fabric_reset_then_status(input logic busy);
    logic [31:0] value;
    logic error;
    pulse_fabric_reset();
    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
    $display("[%0d] idle: %s: STATUS reads 0x%08h on the first hclk edge after hresetn", clk_cycle, idle_phase, value);
    if (idle_reads_after_fabric_reset == 0)
      fail($sformatf("%s: no STATUS read on the first hclk edge after hresetn", idle_phase));
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_STATUS, value);
    end_idle_phase(busy ? 5 : 0, busy ? 0 : 5);
  endtask

  task automatic test_idle();
    idle_judged = 1'b1;
    start_idle_phase("case wake");
    test_wake();
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID of the release with IDLE");
    end_idle_phase(0, 0);

    // Case wake with STATUS polled through its pauses, stopping clk in two of them
    core_reset_between_cases();
    set_gaps(0, 0, 0, 0);
    start_idle_phase("case wake polled, clk stopped in its pauses");
    @(negedge clk);
    start_case("wake");
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        fork
          wait_case_done();
          begin
            stop_clock(40, 300, 1'b1);
            stop_clock(60, 300, 1'b0);
          end
        join
        poll_on = 1'b0;
      end
    join
    end_idle_phase(200, 200);
    check_case_results();

    // Colors held back by col_ready until every record is decoded
    core_reset_between_cases();
    set_gaps(0, 0, 0, 100);
    start_idle_phase("col_ready low with every record accepted");
    @(negedge clk);
    start_case("reset_reload");
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        wait_for_items(rec_total, res_total, cb_total);
        repeat (1500) @(negedge clk);
        if (col_index != 0)
          fail($sformatf("%s: %0d colors taken", idle_phase, col_index));
        end_idle_phase(200, 0);
        start_idle_phase("colors taken after the stall");
        col_stall_percent = 0;
        wait_case_done();
        poll_on = 1'b0;
      end
    join
    end_idle_phase(0, 5);
    check_case_results();

    // A load that the DMA stops halfway, then residual beats with no record.
    // The case's waits are lengthened once it is loaded.
    core_reset_between_cases();
    set_gaps(0, 0, 0, 0);
    start_idle_phase($sformatf("load 0 stopped after beat %0d", LOAD_BEATS / 2));
    @(negedge clk);
    start_case("reset_fresh");
    cb_mem[LOAD_BEATS / 2][147:132] = cb_mem[LOAD_BEATS / 2][147:132] + 16'd1500;
    rec_mem[0][111:96] = rec_mem[0][111:96] + 16'd4000;
    res_mem[0][147:132] = res_mem[0][147:132] + 16'd2800;
    for (int i = 1; i < res_total; i++)
      res_mem[i][147:132] = res_mem[i][147:132] + 16'd60;
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        wait_for_items(0, 0, LOAD_BEATS / 2);
        repeat (1000) @(negedge clk);
        if (cb_index != LOAD_BEATS / 2)
          fail($sformatf("%s: the load went on to beat %0d", idle_phase, cb_index));
        end_idle_phase(100, 0);
        start_idle_phase("load 0 resumed until its 768th beat");
        wait_for_items(0, 0, LOAD_BEATS);
        end_idle_phase(50, 0);
        start_idle_phase("load 0 ready, nothing in flight");
        wait_for_items(0, 1, 0);
        end_idle_phase(0, 30);
        start_idle_phase($sformatf("%0d residual beats with no record", res_total));
        wait_for_items(0, res_total, 0);
        if (rec_index != 0)
          fail($sformatf("%s: a record was sent before the last residual beat", idle_phase));
        end_idle_phase(0, 30);
        start_idle_phase("records of load 0");
        wait_case_done();
        poll_on = 1'b0;
      end
    join
    end_idle_phase(0, 0);
    check_case_results();

    // Resets at their minimum length, with nothing in flight and with records held
    start_idle_phase("rst_n alone, nothing in flight");
    reset_with_polling(-1, 10);
    hold_records();
    start_idle_phase("rst_n alone, records held");
    reset_with_polling(-1, 10);
    repeat (40) hclk_step();
    start_idle_phase("hresetn alone, nothing in flight");
    fabric_reset_then_status(1'b0);
    hold_records();
    start_idle_phase("hresetn alone, records held");
    fabric_reset_then_status(1'b1);
    for (int align = 0; align < 3; align++) begin
      if (align > 0)
        hold_records();
      start_idle_phase($sformatf("both resets, alignment %0d, records held", align));
      reset_with_polling(align, 10);
    end
    repeat (40) hclk_step();
    start_idle_phase("after the resets");
    expect_register(ADDR_STATUS, 32'h2, 32'h3, "STATUS after the resets");
    end_idle_phase(0, 1);
  endtask

  // rst_n alone in mid-traffic, three times. The fresh case is offered from
  // inside the reset in the first round and from the first cycle after it in
  // the others.
  task automatic core_reset_in_traffic(input int round);
    logic [31:0] value;
    logic error;
    logic [31:0] scratch;
    string what;
    what = $sformatf("rst_n in mid-traffic, round %0d", round);
    set_gaps(20, 20, 10, 20);
    @(negedge clk);
    start_case("reset_traffic");
    wait_in_flight(30 + 40 * round, what);
    scratch = 32'h600D_0000 | 32'(round);
    fork
      pulse_core_reset();
      begin
        wait_domain_reset();
        set_gaps(0, 0, 0, 0);
        col_stall_percent = 0;
        if (round == 0) begin
          case_fresh = 1'b1;
          start_case("reset_fresh");
        end else begin
          streams_live = 1'b0;
        end
        reg_write(ADDR_SCRATCH, scratch);
        expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, {what, ", SCRATCH written in rst_n"});
        reg_access(1'b0, ADDR_RECORDS, '0, value, error);
        reg_access(1'b0, ADDR_STATUS, '0, value, error);
      end
      if (round > 0)
        offer_case_after_core_reset("reset_fresh");
    join
    check_first_cycle(what);
    wait_case_done();
    check_case_results();
    expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, {what, ", SCRATCH after rst_n"});
  endtask

  task automatic test_core_reset();
    int held_off;

    // Both resets at their minimum length, falling together from the start state
    run_from_start_state();
    fork
      pulse_both_resets(0);
      offer_case_after_core_reset("reset_fresh");
    join
    check_first_cycle("both resets from the start state");
    wait_case_done();
    check_case_results();
    expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after both resets");

    for (int round = 0; round < 3; round++) begin
      core_reset_between_cases();
      core_reset_in_traffic(round);
    end

    // Banks must be cleared by a reset after the block has gone idle
    core_reset_between_cases();
    run_case("reset_banks");
    repeat (300) @(negedge clk);
    core_reset_between_cases();
    for (int i = 0; i < COUNTERS; i++)
      expect_register(ADDR_RECORDS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "counter after rst_n");
    expect_register(ADDR_BANKS, 32'h0, 32'hFFFF_FFFF, "BANKS after rst_n");
    run_case("reset_reload");

    // Records that wait for lines which held other codes before the reset
    core_reset_between_cases();
    run_case("stale_before");
    core_reset_between_cases();
    run_case("stale_high");
    core_reset_between_cases();
    run_case("stale_low");

    // Bypass the synchronizer and reset with every store of the block full
    core_reset_between_cases();
    test_mode = 1'b1;
    $display("[%0d] test_mode high", clk_cycle);
    @(negedge clk);
    start_case("backpressure");
    while (col_index < 60)
      @(negedge clk);
    col_stall_percent = 100;
    held_off = 0;
    for (int i = 0; i < 4000 && held_off < 100; i++) begin
      @(negedge clk);
      held_off = (rec_valid && !rec_ready) ? held_off + 1 : 0;
    end
    if (held_off < 100)
      fail("record port not held off with col_ready low for 4000 cycles");
    $display("[%0d] core reset in test mode with the block full after %0d colors", clk_cycle, col_index);
    fork
      pulse_core_reset();
      begin
        wait_domain_reset();
        col_stall_percent = 0;
        case_fresh = 1'b1;
        start_case("reset_fresh");
      end
    join
    wait_case_done();
    check_case_results();
    test_mode = 1'b0;
    $display("[%0d] test_mode low", clk_cycle);
  endtask

  // rst_n at a clk offset from the address phase of a RECORDS read or a
  // CLEAR write, with a RES_PACKETS read in the cycle after it. A negative
  // offset starts the reset before the access, so that it waits while
  // CLK_RESET rises.
  task automatic core_reset_in_transfer(input logic write, input int offset);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] next_value;
    logic error;
    logic next_error;
    logic aborted;
    string what;
    address = write ? ADDR_CLEAR : ADDR_RECORDS;
    what = $sformatf("rst_n at clk offset %0d of a RECORDS read", offset);
    if (write)
      what = $sformatf("rst_n at clk offset %0d of a CLEAR write", offset);
    reg_write(ADDR_SCRATCH, 32'h5EED_0000 | 32'(offset + 64) | (32'(write) << 8));
    fork
      begin
        if (offset < 0) begin
          @(negedge rst_n);
          repeat (-offset) @(negedge clk);
        end
        hclk_step();
        ahb_transfer(write, address, 3'd2, 32'h1, value, error, aborted);
        if (!aborted && !write && !error && value != 32'd3)
          fail($sformatf("%s: read returned %0d, expected 3 or ERROR", what, value));
        check_domain_rules(address, value, error);
        ahb_transfer(1'b0, ADDR_RES_PACKETS, 3'd2, '0, next_value, next_error, aborted);
        if (!aborted && !next_error && write && !error && next_value != 32'd0)
          fail($sformatf("%s: RES_PACKETS read behind it returned %0d, expected 0 after the CLEAR", what, next_value));
        else if (!aborted && !next_error && next_value != 32'd0 && next_value != 32'd1)
          fail($sformatf("%s: RES_PACKETS read behind it returned %0d, expected 1 before the reset or 0 after it",
                         what, next_value));
        check_domain_rules(ADDR_RES_PACKETS, next_value, next_error);
      end
      begin
        if (offset >= 0) begin
          @(ahb_address_sampled);
          repeat (offset) @(negedge clk);
        end
        pulse_core_reset();
      end
    join
    $display("[%0d] %s: access ended with %s (%0d), the read behind it with %s (%0d)", clk_cycle, what,
             response_name(error), value, response_name(next_error), next_value);
    case_fresh = 1'b1;
    wait_clk_domain();
    expect_register(ADDR_RECORDS, 32'h0, 32'hFFFF_FFFF, {what, ", RECORDS after rst_n"});
    expect_register(ADDR_SCRATCH, 32'h5EED_0000 | 32'(offset + 64) | (32'(write) << 8), 32'hFFFF_FFFF,
                    {what, ", SCRATCH after rst_n"});
    run_case("bridge_records");
  endtask

  // hresetn for four cycles from an hclk offset after the address phase of
  // a RECORDS read or of a CLEAR write with bit 0 low, then a read of
  // another counter whose address phase is on the first edge with hresetn
  // high. The counters keep the bridge_records values throughout.
  task automatic fabric_reset_in_transfer(input logic write, input int offset);
    logic [11:0] address;
    logic [11:0] next_address;
    logic [31:0] next_expected;
    logic [31:0] value;
    logic [31:0] next_value;
    logic error;
    logic next_error;
    logic aborted;
    logic next_aborted;
    string what;
    address = write ? ADDR_CLEAR : ADDR_RECORDS;
    next_address = write ? ADDR_RECORDS : ADDR_RES_PACKETS;
    next_expected = write ? 32'd3 : 32'd1;
    what = $sformatf("hresetn at hclk offset %0d of a RECORDS read", offset);
    if (write)
      what = $sformatf("hresetn at hclk offset %0d of a CLEAR write", offset);
    reg_write(ADDR_SCRATCH, 32'hC0DE_0000 | 32'(offset) | (32'(write) << 8));
    fork
      begin
        hclk_step();
        ahb_transfer(write, address, 3'd2, 32'h0, value, error, aborted);
        if (!aborted && error)
          fail($sformatf("%s: access ended with ERROR", what));
        else if (!aborted && !write && value != 32'd3)
          fail($sformatf("%s: read returned %0d, expected 3", what, value));
      end
      begin
        @(ahb_address_sampled);
        repeat (offset) hclk_step();
        hresetn = 1'b0;
        repeat (4) hclk_step();
        hresetn = 1'b1;
        ahb_transfer(1'b0, next_address, 3'd2, '0, next_value, next_error, next_aborted);
        if (next_aborted || next_error || next_value != next_expected)
          fail($sformatf("%s: read of 0x%03h in the first cycle after it ended with error %0d aborted %0d value %0d, expected OKAY and %0d",
                         what, next_address, next_error, next_aborted, next_value, next_expected));
        check_domain_rules(next_address, next_value, next_error);
      end
    join
    if (aborted)
      $display("[%0d] %s: access dropped, then 0x%03h read %0d in the first cycle after it", clk_cycle, what,
               next_address, next_value);
    else
      $display("[%0d] %s: access completed, then 0x%03h read %0d in the first cycle after it", clk_cycle, what,
               next_address, next_value);
    expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, {what, ", SCRATCH after hresetn"});
    for (int i = 0; i < COUNTERS; i++)
      expect_register(ADDR_RECORDS + 12'(4 * i), meta_mem[4 + i], 32'hFFFF_FFFF,
                      $sformatf("%s, %s after hresetn", what, counter_names[i]));
  endtask

  task automatic test_bridge_reset();
    logic [31:0] value;
    logic error;
    logic aborted;
    int offset;
    bring_up();
    set_gaps(0, 0, 0, 0);
    run_case("bridge_records");

    // rst_n over the whole handshake of a read and of a write, return to zero
    // included, then more coarsely over the read behind it
    for (int write = 0; write < 2; write++)
      for (int offset = -12; offset <= 44; offset += offset < 30 ? 1 : 2)
        core_reset_in_transfer(1'(write), offset);

    // hresetn over the same handshakes
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= 12; offset++)
        fabric_reset_in_transfer(1'(write), offset);

    // hresetn alone in mid-traffic during a COLORS read, then a counter read
    // in the first cycle after it, while every color is checked
    core_reset_between_cases();
    set_gaps(20, 20, 10, 30);
    @(negedge clk);
    start_case("backpressure");
    while (!case_complete()) begin
      repeat (100 + random_below(STREAM_AHB, 300)) @(negedge clk);
      offset = random_below(STREAM_AHB, 8);
      fork
        begin
          hclk_step();
          ahb_transfer(1'b0, ADDR_COLORS, 3'd2, '0, value, error, aborted);
          if (!aborted && error)
            fail("COLORS read ended with ERROR around hresetn in mid-traffic");
        end
        begin
          @(ahb_address_sampled);
          repeat (offset) hclk_step();
          hresetn = 1'b0;
          repeat (4) hclk_step();
          hresetn = 1'b1;
          check_counter(random_below(STREAM_AHB, COUNTERS), "counter in the first cycle after hresetn in mid-traffic", 1'b1);
        end
      join
      expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after hresetn in mid-traffic");
    end
    wait_case_done();
    check_case_results();
  endtask

  // A RECORDS read whose address phase is on the first hclk edge after the clk
  // domain leaves reset (step -1), or a STATUS read on edge step + 1 with a
  // RECORDS read pipelined behind it. Once STATUS has read 0, the read must
  // end with OKAY, because CLK_RESET does not rise again.
  task automatic access_after_core_reset(input int step);
    logic [31:0] status;
    logic [31:0] value;
    logic error;
    logic aborted;
    string what;
    status = 32'h1;
    fork
      pulse_core_reset();
      begin
        @(posedge rst_n);
        repeat (2) @(posedge clk);
        #(DRIVE_DELAY / 5.0);
        if (step < 0) begin
          ahb_transfer_at_next_edge(1'b0, ADDR_RECORDS, '0, value, error, aborted);
        end else begin
          repeat (step) hclk_step();
          ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
          hclk_step();
          ahb_drive_address(1'b0, ADDR_RECORDS, 3'd2);
          hclk_sample_step();
          while (!seen_readyout)
            hclk_sample_step();
          status = seen_rdata;
          ahb_data_phase(1'b0, ADDR_RECORDS, '0, value, error, aborted);
        end
        check_domain_rules(ADDR_RECORDS, value, error);
        if (!aborted && !status[0] && error)
          fail($sformatf("RECORDS read %0d edges after the clk reset ended with ERROR after STATUS read CLK_RESET 0",
                         step + 2));
      end
    join
    if (step < 0)
      what = "RECORDS read on the first hclk edge after the clk reset";
    else
      what = $sformatf("STATUS read on hclk edge %0d after the clk reset gave %0d, RECORDS read behind it", step + 1,
                       status[0]);
    $display("[%0d] %s ended with %s", clk_cycle, what, response_name(error));
    case_fresh = 1'b1;
    wait_clk_domain();
  endtask

  // Both resets at their minimum length in mid-traffic, with a COLORS read
  // in flight when they start, a SCRATCH write on the first edge after
  // hresetn and a fresh case offered in the first cycle after rst_n
  task automatic both_resets_in_traffic(input int align);
    logic [31:0] value;
    logic [31:0] scratch;
    logic error;
    logic aborted;
    string what;
    what = $sformatf("both resets in mid-traffic, alignment %0d", align);
    scratch = 32'hB0B0_0000 | 32'(align);
    core_reset_between_cases();
    set_gaps(20, 20, 10, 20);
    @(negedge clk);
    start_case("reset_traffic");
    wait_in_flight(50 + 30 * align, what);
    fork
      begin
        hclk_step();
        ahb_transfer(1'b0, ADDR_COLORS, 3'd2, '0, value, error, aborted);
        if (aborted)
          $display("[%0d] %s: COLORS read in flight dropped by hresetn", clk_cycle, what);
        else
          $display("[%0d] %s: COLORS read in flight ended with %s", clk_cycle, what, response_name(error));
        @(posedge hresetn);
        reg_access_now(1'b1, ADDR_SCRATCH, scratch, value, error);
        expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, {what, ", SCRATCH written in the first cycle after hresetn"});
      end
      begin
        @(ahb_address_sampled);
        pulse_both_resets(align);
      end
      begin
        wait_domain_reset();
        streams_live = 1'b0;
        set_gaps(0, 0, 0, 0);
        col_stall_percent = 0;
      end
      offer_case_after_core_reset("reset_fresh");
    join
    check_first_cycle(what);
    wait_case_done();
    check_case_results();
    expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, {what, ", SCRATCH at the end"});
  endtask

  // Accesses in the first cycle after each reset
  task automatic test_reset_edge();
    logic [31:0] value;
    logic error;
    logic aborted;
    logic [11:0] first_address [3];
    logic        first_write [3];
    logic        seen_okay;
    logic        flag_low;
    real         nominal_hclk;

    // hresetn alone, then rst_n alone, each at its minimum length from the start state
    run_from_start_state();
    pulse_fabric_reset();
    reg_access_now(1'b1, ADDR_SCRATCH, 32'h5747_0001, value, error);
    expect_register(ADDR_SCRATCH, 32'h5747_0001, 32'hFFFF_FFFF, "SCRATCH written in the first cycle after hresetn");
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after hresetn alone");
    set_gaps(0, 0, 0, 0);
    fork
      pulse_core_reset();
      offer_case_after_core_reset("reset_fresh");
    join
    check_first_cycle("rst_n alone from the start state");
    wait_case_done();
    check_case_results();
    expect_register(ADDR_SCRATCH, 32'h5747_0001, 32'hFFFF_FFFF, "SCRATCH after rst_n alone");
    core_reset_between_cases();
    run_case("bridge_records");

    // Offer CLEAR writes during hresetn, which must be ignored, then put an
    // address phase on the first hclk edge with hresetn high. CLK_RESET
    // follows the clk domain, so a clk register answers with OKAY.
    first_address = '{ADDR_SCRATCH, ADDR_ID, ADDR_RECORDS};
    first_write = '{1'b1, 1'b0, 1'b0};
    for (int i = 0; i < 3; i++) begin
      hclk_step();
      hresetn = 1'b0;
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr = ADDR_CLEAR;
      ahb_write = 1'b1;
      ahb_size = 3'd2;
      ahb_wdata = 32'h1;
      repeat (4) hclk_step();
      hresetn = 1'b1;
      ahb_transfer(first_write[i], first_address[i], 3'd2, 32'hFACE_0000 | i, value, error, aborted);
      check_domain_rules(first_address[i], value, error);
      if (aborted || error)
        fail($sformatf("first access after hresetn to 0x%03h ended with error %0d aborted %0d",
                       first_address[i], error, aborted));
      else if (first_address[i] == ADDR_ID && value != BLOCK_ID)
        fail($sformatf("first read of ID after hresetn returned 0x%08h", value));
      else if (first_address[i] == ADDR_RECORDS && value != 32'd3)
        fail($sformatf("first read of RECORDS after hresetn returned %0d", value));
      if (first_write[i])
        expect_register(ADDR_SCRATCH, 32'hFACE_0000, 32'hFFFF_FFFF, "SCRATCH written in the first cycle after hresetn");
      wait_clk_domain();
      expect_register(ADDR_RECORDS, 32'd3, 32'hFFFF_FFFF, "RECORDS after hresetn");
      $display("[%0d] first access after hresetn to 0x%03h ended with %s", clk_cycle, first_address[i],
               response_name(error));
    end

    // Accesses from late in a clk reset: ERROR until CLK_RESET falls, then OKAY
    for (int round = 0; round < 3; round++) begin
      drive_core_reset(1'b0);
      repeat (reset_cycles - 6) @(negedge clk);
      case_fresh = 1'b1;
      seen_okay = 1'b0;
      flag_low = 1'b0;
      fork
        begin
          repeat (5) @(negedge clk);
          drive_core_reset(1'b1);
        end
        for (int i = 0; i < 24; i++) begin
          hclk_step();
          if (round == 2 && i == 0)
            ahb_transfer(1'b1, ADDR_CLEAR, 3'd2, 32'h1, value, error, aborted);
          else
            ahb_transfer(1'b0, ADDR_RECORDS, 3'd2, '0, value, error, aborted);
          check_domain_rules(ADDR_RECORDS, value, error);
          if (i == 0 && !error)
            fail("clk-register access started in rst_n ended with OKAY");
          if (flag_low && error)
            fail("clk-register access ERROR after STATUS.CLK_RESET read 0");
          if (seen_okay && error)
            fail("clk-register access ERROR after an OKAY one");
          if (!error && value != 32'd0)
            fail($sformatf("RECORDS reads %0d after rst_n", value));
          seen_okay = seen_okay || !error;
          reg_access(1'b0, ADDR_STATUS, '0, value, error);
          if (seen_okay && value[0])
            fail("STATUS.CLK_RESET reads 1 after an OKAY clk-register access");
          flag_low = flag_low || !value[0];
        end
      join
      if (!seen_okay)
        fail("clk registers never answered with OKAY after rst_n");
      $display("[%0d] accesses across the end of rst_n: ERROR, then OKAY (round %0d)", clk_cycle, round);
    end
    run_case("reset_fresh");

    // clk-register accesses from each hclk edge after the clk reset ends
    for (int step = -1; step < 10; step++)
      access_after_core_reset(step);

    // Both resets together, falling together, nested and rising together
    for (int align = 0; align < 3; align++)
      both_resets_in_traffic(align);

    // With hclk slower than a quarter of clk, eight hclk cycles outlast 32 clk
    // cycles and set the minimum length of rst_n. Sweep a reset of that
    // length over a read handshake.
    nominal_hclk = hclk_period;
    hclk_period = 5.3 * clk_period;
    repeat (4) hclk_step();
    $display("[%0d] hclk at %0.3f ns, rst_n low for %0.3f ns", clk_cycle, hclk_period, core_reset_ns());
    core_reset_between_cases();
    run_case("bridge_records");
    for (int offset = -12; offset <= 60; offset += 3)
      core_reset_in_transfer(1'b0, offset);
    hclk_period = nominal_hclk;
    repeat (4) hclk_step();
  endtask

  // Registers, responses and counters after a known case
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] scratch;
    logic error;
    logic aborted;
    logic [11:0] unmapped [6];
    logic [11:0] pipe_address [5];
    logic        pipe_write [5];
    logic [31:0] pipe_data [5];
    logic [31:0] pipe_expect [5];

    // Reset values with the clk domain still in reset
    repeat (reset_cycles + 4) @(negedge clk);
    hclk_step();
    hresetn = 1'b1;
    repeat (4) hclk_step();
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS in reset");
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");
    reg_access(1'b0, ADDR_RECORDS, '0, value, error);
    if (!error)
      fail("RECORDS read in clk reset ended with OKAY");
    reg_access(1'b1, ADDR_CLEAR, 32'h1, value, error);
    if (!error)
      fail("CLEAR write in clk reset ended with OKAY");
    expect_register(12'h100, 32'h0, 32'hFFFF_FFFF, "unmapped address in clk reset");
    drive_core_reset(1'b1);
    case_fresh = 1'b1;
    wait_clk_domain();
    read_lanes();
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS after reset");
    for (int i = 0; i <= 7; i++)
      expect_register(ADDR_RECORDS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "clk register after reset");
    $display("[%0d] reset values as expected", clk_cycle);

    // SCRATCH patterns and writes that must be ignored
    for (int i = 0; i < 36; i++) begin
      scratch = i < 32 ? 32'h1 << i : (i == 32 ? 32'hFFFF_FFFF : (i == 33 ? 32'h0 : random_word(STREAM_AHB)));
      reg_write(ADDR_SCRATCH, scratch);
      expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH pattern");
    end
    scratch = 32'h5A5A_0F0F;
    reg_write(ADDR_SCRATCH, scratch);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i <= 6; i++)
      reg_write(ADDR_RECORDS + 12'(4 * i), 32'hFFFF_FFFF);
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after write");
    expect_register(ADDR_CONFIG, 32'(lanes) | 32'h400, 32'h0000_FFFF, "CONFIG after write");
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS after write");
    for (int i = 0; i <= 7; i++)
      expect_register(ADDR_RECORDS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "clk register after write");

    // Unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h80C, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    $display("[%0d] read-only, write and unmapped accesses as expected", clk_cycle);

    // Wrong sizes and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, ADDR_ID, 3'(size), "wrong size");
      expect_error(1'b1, ADDR_SCRATCH, 3'(size), "wrong size");
      expect_error(1'b0, ADDR_RECORDS, 3'(size), "wrong size");
      expect_error(1'b1, ADDR_CLEAR, 3'(size), "wrong size");
      expect_error(1'b0, 12'h200, 3'(size), "wrong size");
    end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, ADDR_SCRATCH | 12'(low), 3'd2, "unaligned");
      expect_error(1'b0, ADDR_COLORS | 12'(low), 3'd2, "unaligned");
      expect_error(1'b1, ADDR_CLEAR | 12'(low), 3'd2, "unaligned");
      expect_error(1'b0, 12'h300 | 12'(low), 3'd2, "unaligned");
    end
    expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH after ERROR writes");
    $display("[%0d] wrong sizes and unaligned addresses answered with ERROR", clk_cycle);

    // IDLE, BUSY and unselected cycles must not write
    for (int i = 0; i < 4; i++) begin
      hclk_step();
      ahb_sel = i < 2;
      ahb_trans = i[0] ? 2'b01 : (i < 2 ? 2'b00 : 2'b10);
      ahb_addr = ADDR_SCRATCH;
      ahb_write = 1'b1;
      ahb_size = 3'd2;
      hclk_step();
      ahb_drive_quiet();
      ahb_wdata = 32'hDEAD_BEEF;
      hclk_step();
      ahb_wdata = random_word(STREAM_AHB);
    end
    expect_register(ADDR_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH after IDLE, BUSY and unselected writes");

    // Another slave holds HREADY low over an address phase
    hclk_step();
    other_slave_busy = 1'b1;
    fork
      begin
        repeat (3) hclk_step();
        other_slave_busy = 1'b0;
      end
      ahb_transfer(1'b0, ADDR_RECORDS, 3'd2, '0, value, error, aborted);
    join
    if (aborted || error || value != 32'h0)
      fail($sformatf("read held by HREADY ended with error %0d aborted %0d value %0d", error, aborted, value));
    $display("[%0d] IDLE, BUSY, unselected and held transfers as expected", clk_cycle);

    // Pipelined transfers, each address phase in the previous data phase
    pipe_address = '{ADDR_ID, ADDR_SCRATCH, ADDR_CONFIG, ADDR_RECORDS, ADDR_STATUS};
    pipe_write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    pipe_data = '{32'h0, 32'h0BAD_F00D, 32'h0, 32'h0, 32'h0};
    pipe_expect = '{BLOCK_ID, 32'h0, 32'(lanes) | 32'h400, 32'h0, 32'h2};
    hclk_step();
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = pipe_address[0];
    ahb_write = pipe_write[0];
    ahb_size = 3'd2;
    hclk_sample_step();
    for (int i = 0; i < 5; i++) begin
      ahb_wdata = pipe_write[i] ? pipe_data[i] : random_word(STREAM_AHB);
      if (i < 4) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = pipe_address[i + 1];
        ahb_write = pipe_write[i + 1];
        ahb_size = 3'd2;
      end else begin
        ahb_drive_quiet();
      end
      for (int waits = 0; ; waits++) begin
        hclk_sample_step();
        if (seen_readyout)
          break;
        if (waits > AHB_TIMEOUT) begin
          fail("pipelined transfer hung");
          break;
        end
      end
      if (seen_resp)
        fail($sformatf("pipelined transfer to 0x%03h ended with ERROR", pipe_address[i]));
      else if (!pipe_write[i] && seen_rdata != pipe_expect[i] && pipe_address[i] != ADDR_CONFIG)
        fail($sformatf("pipelined read of 0x%03h returned 0x%08h, expected 0x%08h",
                       pipe_address[i], seen_rdata, pipe_expect[i]));
      else if (pipe_address[i] == ADDR_CONFIG && seen_rdata[15:0] != pipe_expect[i][15:0])
        fail($sformatf("pipelined read of CONFIG returned 0x%08h", seen_rdata));
    end
    ahb_wdata = random_word(STREAM_AHB);
    expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH after pipelined write");
    $display("[%0d] pipelined transfers as expected", clk_cycle);

    // Counters after a known case
    set_gaps(10, 10, 10, 10);
    run_case("registers");

    // CLEAR: wrong size and bit 0 low do nothing, bit 0 high clears all six
    expect_error(1'b1, ADDR_CLEAR, 3'd1, "CLEAR with wrong size");
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, "counter after CLEAR without bit 0");
    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR read");
    clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      expect_register(ADDR_RECORDS + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "counter after CLEAR");
    expect_register(ADDR_BANKS, meta_mem[10], meta_mem[11], "BANKS after CLEAR");
    expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH at the end");
    $display("[%0d] CLEAR as expected", clk_cycle);
  endtask

  // STATUS.ERROR against the counted errors

  // A read sees the old value when its address phase comes less than one hclk
  // cycle after the earliest edge of a change, and the new one from 2 clk and
  // 4 hclk cycles after the latest edge. Reads between the bounds are free.
  task automatic judge_error(input logic [31:0] rdata);
    realtime at;
    int      oldest;
    int      first;
    int      last;
    int      previous;
    int      n;

    at = ahb_started_at;
    error_reads = error_reads + 1;
    if (rdata[2])
      error_reads_one = error_reads_one + 1;
    if (rdata[0])
      error_reads_in_reset = error_reads_in_reset + 1;
    if (rdata[0] && rdata[2])
      fail({error_phase, ": STATUS.ERROR reads 1 while STATUS.CLK_RESET reads 1"});

    // Find the last change at or before the address phase
    oldest = error_changes - ERROR_HISTORY;
    if (oldest < 0)
      oldest = 0;
    n = error_changes - 1;
    while (n >= oldest && error_from[n % ERROR_HISTORY] > at)
      n = n - 1;
    if (n < oldest)
      return;
    last = n % ERROR_HISTORY;

    // Too early for the first of the changes that came in the last hclk cycle
    if (at < error_from[last] + hclk_period) begin
      while (n - 1 >= oldest && at < error_from[(n - 1) % ERROR_HISTORY] + hclk_period)
        n = n - 1;
      first = n % ERROR_HISTORY;
      if (n - 1 < oldest || !error_sharp[first])
        return;
      previous = (n - 1) % ERROR_HISTORY;
      if (!error_known[previous] || error_until[previous] < 0.0
          || error_until[previous] + flag_delay() > error_from[first])
        return;
      error_reads_old = error_reads_old + 1;
      if (rdata[2] != error_value[previous])
        fail($sformatf("%s: STATUS.ERROR reads %0d only %0.3f ns after %s, before 1 hclk cycle",
                       error_phase, rdata[2], at - error_from[first], error_cause[first]));
      return;
    end

    // Late enough for the last change
    if (error_known[last] && error_until[last] >= 0.0 && error_until[last] + flag_delay() <= at) begin
      error_reads_new = error_reads_new + 1;
      if (rdata[2] != error_value[last])
        fail($sformatf("%s: STATUS.ERROR reads %0d at %0.3f ns, %0.3f ns after %s, expected %0d",
                       error_phase, rdata[2], at, at - error_until[last], error_cause[last], error_value[last]));
    end
  endtask

  task automatic start_error_phase(input string what);
    error_phase = what;
    error_reads = 0;
    error_reads_old = 0;
    error_reads_new = 0;
    error_reads_one = 0;
    error_reads_in_reset = 0;
  endtask

  // Print the reads of the phase and check that enough of them were held to a bound
  task automatic end_error_phase(input int old_needed, input int new_needed, input int reset_needed = 0);
    $display("[%0d] error: %s: %0d STATUS reads, %0d held to the old value, %0d to the new, %0d read ERROR 1, %0d read CLK_RESET 1",
             clk_cycle, error_phase, error_reads, error_reads_old, error_reads_new, error_reads_one,
             error_reads_in_reset);
    if (error_reads_old < old_needed)
      fail($sformatf("%s: %0d STATUS reads held to the old ERROR, the test needs %0d", error_phase,
                     error_reads_old, old_needed));
    if (error_reads_new < new_needed)
      fail($sformatf("%s: %0d STATUS reads held to the new ERROR, the test needs %0d", error_phase,
                     error_reads_new, new_needed));
    if (error_reads_in_reset < reset_needed)
      fail($sformatf("%s: %0d STATUS reads with CLK_RESET 1, the test needs %0d", error_phase,
                     error_reads_in_reset, reset_needed));
  endtask

  // Error traffic

  localparam logic [22:0] ERROR_ID_BASE = 23'h45_0000;

  // Append codebook beats with the right cb_tlast, or a wrong one on the last beat
  function automatic void add_beats(input int count, input logic wrong_last);
    logic last;
    for (int i = 0; i < count; i++) begin
      last = cb_total % LOAD_BEATS == LOAD_BEATS - 1;
      if (wrong_last && i == count - 1)
        last = !last;
      cb_mem[cb_total] = {35'd0, last, random_line(STREAM_CB)};
      cb_total = cb_total + 1;
    end
  endfunction

  // Append records of load 0, each starting a zero residual line of its own. A
  // code with more than 12 leading zeros is a format error, so every color is
  // zero with the error bit set.
  function automatic void add_error_records(input int count);
    logic [22:0] id;
    for (int i = 0; i < count; i++) begin
      id = ERROR_ID_BASE + 23'(rec_total);
      rec_mem[rec_total] = {32'd0, id, 15'(128 * rec_total), 2'd0, 8'(random_word(STREAM_REC)),
                            48'(random_line(STREAM_REC))};
      col_mem[col_total] = {10'd0, 1'b1, id, 30'd0};
      rec_total = rec_total + 1;
      col_total = col_total + 1;
    end
    while (res_total < rec_total + 2) begin
      res_mem[res_total] = '0;
      res_total = res_total + 1;
    end
  endfunction

  task automatic wait_error_color();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!col_valid && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!col_valid)
      fail($sformatf("%s: no color on the port after %0d cycles", error_phase, STALL_LIMIT));
  endtask

  // Take an error color on clk edge color_step and a beat with a wrong cb_tlast
  // on edge beat_step, counting edges from now and each from 2 on, or neither
  // when 0. The color must be on the port and the codebook driver idle.
  task automatic errors_at(input int color_step, input int beat_step);
    int last_step;
    last_step = color_step > beat_step ? color_step : beat_step;
    for (int step = 1; step <= last_step; step++) begin
      if (step == color_step - 1)
        col_stall_percent = 0;
      if (step == beat_step - 1)
        add_beats(1, 1'b1);
      @(posedge clk);
      #(DRIVE_DELAY);
      col_stall_percent = 100;
    end
  endtask

  // A load error on the next edges, settled and shown by LOAD_ERRORS
  task automatic set_error(input string what);
    realtime taken;
    taken = error_beat_at;
    @(negedge clk);
    add_beats(1, 1'b1);
    repeat (8) @(negedge clk);
    if (error_beat_at == taken)
      fail($sformatf("%s: the beat with a wrong cb_tlast was not taken", what));
    check_counter(4, what);
    note_load_errors_counted($realtime - DRIVE_DELAY);
    repeat (6) hclk_step();
  endtask

  task automatic clear_error();
    clear_counters();
    note_error_change(1'b0, ahb_started_at, $realtime - DRIVE_DELAY, "a CLEAR");
  endtask

  // Poll STATUS on every hclk edge while the task body runs
  task automatic polled_errors(input int color_step, input int beat_step, input int hclk_cycles);
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        repeat (4) @(posedge hclk);
        if (color_step > 0)
          wait_error_color();
        errors_at(color_step, beat_step);
        repeat (hclk_cycles) @(posedge hclk);
        poll_on = 1'b0;
      end
    join
  endtask

  // Step to an hclk edge 0.50 to 0.55 ns after a clk edge. From there no hclk
  // edge of the next 12 comes within 0.09 ns of a clk edge at the bench's
  // clocks, so every trial that starts there sees the same order of edges, and
  // the CLEAR of each is served on the same clk edge after its address phase.
  task automatic align_to_clk();
    align_ahead(0, 0.50, 0.55);
  endtask

  // Step to an hclk edge from which the edge a given number of hclk cycles
  // later comes low to high ns after a clk edge. clk must keep running.
  task automatic align_ahead(input int cycles, input realtime low, input realtime high);
    realtime lag;
    for (int i = 0; i < 1000; i++) begin
      hclk_step();
      lag = $realtime - DRIVE_DELAY - clk_rose_at + cycles * hclk_period;
      lag = lag - clk_period * $floor(lag / clk_period);
      if (lag >= low && lag < high)
        return;
    end
    fail($sformatf("no hclk edge %0.3f to %0.3f ns after a clk edge", low, high));
  endtask

  // Time of an edge behind the last clk edge. Call within a clk cycle of the edge.
  function automatic realtime clk_lag(input realtime at);
    realtime lag;
    lag = at - clk_rose_at;
    return lag - clk_period * $floor(lag / clk_period);
  endfunction

  // A CLEAR write and an error color taken on clk edge color_step after its
  // address phase. ERROR is set before and read once both have settled.
  task automatic clear_against_error(input int color_step, output logic counted);
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    logic aborted;
    longint snapshot [COUNTERS];
    realtime address_at;
    realtime color_before;
    string what;
    what = $sformatf("CLEAR with a format error taken on clk edge %0d after its address phase", color_step);
    set_error(what);
    wait_error_color();

    // The flag is open while the two race
    error_judged = 1'b0;
    for (int i = 0; i < COUNTERS; i++)
      snapshot[i] = event_count[i];
    color_before = error_color_at;
    align_to_clk();
    fork
      begin
        ahb_transfer(1'b1, ADDR_CLEAR, 3'd2, 32'h1, value, error, aborted);
        if (aborted || error)
          fail($sformatf("%s: the write ended with error %0d aborted %0d", what, error, aborted));
      end
      begin
        @(ahb_address_sampled);
        address_at = ahb_started_at;
        errors_at(color_step, 0);
      end
    join
    for (int i = 0; i < COUNTERS; i++) begin
      clear_floor[i] = snapshot[i];
      clear_ceiling[i] = event_count[i];
    end
    if (error_color_at == color_before
        || $rtoi((error_color_at - address_at) / clk_period + 0.999) != color_step)
      fail($sformatf("%s: the color was taken %0.3f ns after the address phase", what,
                     error_color_at - address_at));

    // ERROR is 1 exactly when FORMAT_ERRORS counted the color
    repeat (12) hclk_step();
    reg_read(ADDR_FORMAT_ERRORS, value);
    check_counter(2, what);
    check_counter(4, what);
    reg_read(ADDR_STATUS, status);
    counted = value != 32'd0;
    $display("[%0d] error: %s: FORMAT_ERRORS %0d, ERROR %0d", clk_cycle, what, value, status[2]);
    if (status[2] != counted)
      fail($sformatf("%s: STATUS.ERROR reads %0d with FORMAT_ERRORS at %0d", what, status[2], value));
    note_error_change(counted, $realtime, $realtime, {"the end of ", what}, 1'b0);
    error_judged = 1'b1;
  endtask

  // STATUS, CLEAR and STATUS back to back, each address phase on the edge that
  // ends the transfer before it. ERROR is set before the first read, and the
  // CLEAR's address phase falls in the given eighth of the clk cycle.
  task automatic status_around_clear(input int eighth, output int eighth_seen);
    logic [31:0] ahead;
    logic [31:0] behind;
    logic [31:0] format_errors;
    logic [31:0] load_errors;
    logic        ahead_resp;
    logic        clear_resp;
    logic        behind_resp;
    logic        clear_done;
    logic        in_reset [3];
    longint      snapshot [COUNTERS];
    realtime     ahead_at;
    realtime     clear_at;
    realtime     behind_at;
    realtime     lag;
    int          waits;
    string       what;

    what = $sformatf("STATUS right behind a CLEAR in eighth %0d of the clk cycle", eighth);
    set_error(what);
    for (int i = 0; i < COUNTERS; i++)
      snapshot[i] = event_count[i];
    align_ahead(2, eighth * clk_period / 8.0, (eighth + 1) * clk_period / 8.0);

    // STATUS, with the CLEAR's address behind it
    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
    hclk_sample_step();
    ahead_at = $realtime - DRIVE_DELAY;
    in_reset[0] = domain_in_reset;
    ahb_wdata = random_word(STREAM_AHB);
    ahb_drive_address(1'b1, ADDR_CLEAR, 3'd2);
    hclk_sample_step();
    clear_at = $realtime - DRIVE_DELAY;
    in_reset[1] = domain_in_reset;
    lag = clk_lag(clear_at);
    ahead = seen_rdata;
    ahead_resp = seen_resp || !seen_readyout;

    // CLEAR, with the next STATUS address held through its wait states
    ahb_wdata = 32'h1;
    ahb_drive_address(1'b0, ADDR_STATUS, 3'd2);
    waits = 0;
    hclk_sample_step();
    while (!seen_readyout && waits < AHB_TIMEOUT) begin
      hclk_sample_step();
      waits = waits + 1;
    end
    behind_at = $realtime - DRIVE_DELAY;
    in_reset[2] = domain_in_reset;
    clear_done = seen_readyout;
    clear_resp = seen_resp;

    // STATUS right behind the CLEAR
    ahb_drive_quiet();
    ahb_wdata = random_word(STREAM_AHB);
    hclk_sample_step();
    behind = seen_rdata;
    behind_resp = seen_resp || !seen_readyout;
    if (!clear_done || clear_resp) begin
      fail($sformatf("%s: the CLEAR write ended with ready %0d and response %0d after %0d wait states", what,
                     clear_done, clear_resp, waits));
      return;
    end

    // Judge the three like any other access
    for (int i = 0; i < COUNTERS; i++) begin
      clear_floor[i] = snapshot[i];
      clear_ceiling[i] = event_count[i];
    end
    note_error_change(1'b0, clear_at, behind_at, "a CLEAR");
    ahb_started_at = ahead_at;
    ahb_started_in_reset = in_reset[0];
    check_domain_rules(ADDR_STATUS, ahead, ahead_resp);
    ahb_started_at = clear_at;
    ahb_started_in_reset = in_reset[1];
    check_domain_rules(ADDR_CLEAR, '0, clear_resp);
    ahb_started_at = behind_at;
    ahb_started_in_reset = in_reset[2];
    check_domain_rules(ADDR_STATUS, behind, behind_resp);

    // The order holds only when no error came after the CLEAR
    reg_read(ADDR_FORMAT_ERRORS, format_errors);
    reg_read(ADDR_LOAD_ERRORS, load_errors);
    eighth_seen = $rtoi(8.0 * lag / clk_period);
    $display("[%0d] error: %s: CLEAR %0.3f ns after a clk edge with %0d wait states, ERROR %0d before it and %0d right behind it, FORMAT_ERRORS %0d, LOAD_ERRORS %0d",
             clk_cycle, what, lag, waits, ahead[2], behind[2], format_errors, load_errors);
    if (!ahead[2])
      fail($sformatf("%s: STATUS.ERROR reads 0 in the read right before the CLEAR", what));
    if (format_errors != 0 || load_errors != 0)
      fail($sformatf("%s: an error was counted after the CLEAR (FORMAT_ERRORS %0d, LOAD_ERRORS %0d)", what,
                     format_errors, load_errors));
    else if (behind[2])
      fail($sformatf("%s: STATUS.ERROR reads 1 in the read right behind the CLEAR, with no error counted after it",
                     what));
  endtask

  // hclk edges within one clk cycle after the clk domain enters reset, where
  // CLK_RESET can rise before the flag's synchronizer has taken the reset
  int reset_mask_edges = 0;

  always @(posedge hclk)
    if (domain_in_reset && $realtime > reset_entered_at && $realtime <= reset_entered_at + clk_period)
      reset_mask_edges = reset_mask_edges + 1;

  task automatic test_error();
    logic [31:0] value;
    logic [11:0] unused [12];
    logic error;
    logic counted;
    logic seen_kept;
    logic seen_counted;
    int   serve_step;
    int   mask_rounds;
    int   edges;
    int   eighth_seen;
    logic [7:0] phases_seen;

    // Assert both resets again when another test ran before
    idle_judged = 1'b0;
    streams_live = 1'b0;
    error_changes = 0;
    hclk_step();
    hresetn = 1'b0;
    drive_core_reset(1'b0);

    error_judged = 1'b1;
    start_error_phase("both resets");
    bring_up();
    read_lanes(1'b0);
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID of the release with ERROR");
    expect_register(ADDR_STATUS, 32'h0, 32'h4, "STATUS after both resets");
    end_error_phase(0, 1);

    // Load 0, then records whose colors wait on col_ready
    set_gaps(0, 0, 0, 100);
    @(negedge clk);
    start_case("error", 1'b0);
    add_beats(LOAD_BEATS, 1'b0);
    add_error_records(60);
    wait_for_items(0, 0, LOAD_BEATS);
    wait_error_color();
    check_counter(4, "load 0 with the right cb_tlast");

    // Each event alone, then more while the flag is set
    start_error_phase("a format error alone");
    polled_errors(4, 0, 24);
    end_error_phase(1, 5);
    check_counter(2, error_phase);
    check_counter(4, error_phase);

    start_error_phase("format and load errors with ERROR at 1");
    polled_errors(4, 9, 4);
    polled_errors(3, 0, 4);
    polled_errors(0, 3, 16);
    end_error_phase(0, 0);
    if (error_reads < 30)
      fail($sformatf("%s: %0d STATUS reads, the test needs 30", error_phase, error_reads));
    else if (error_reads_one != error_reads)
      fail($sformatf("%s: %0d of %0d STATUS reads give ERROR 0", error_phase, error_reads - error_reads_one,
                     error_reads));
    check_counter(2, error_phase);
    check_counter(4, error_phase);
    note_load_errors_counted($realtime - DRIVE_DELAY);

    start_error_phase("CLEAR with ERROR at 1");
    clear_error();
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        repeat (24) @(posedge hclk);
        poll_on = 1'b0;
      end
    join
    end_error_phase(0, 10);
    check_counter(2, error_phase);
    check_counter(4, error_phase);

    start_error_phase("a load error alone");
    polled_errors(0, 3, 24);
    check_counter(4, error_phase);
    note_load_errors_counted($realtime - DRIVE_DELAY);
    check_counter(2, error_phase);
    repeat (12) hclk_step();
    for (int i = 0; i < 3; i++)
      reg_read(ADDR_STATUS, value);
    end_error_phase(1, 3);

    // Every other address reads as before
    start_error_phase("other registers with ERROR at 1");
    unused = '{12'h038, 12'h108, 12'h030, 12'h034, 12'h03C, 12'h048, 12'h088, 12'h0F8, 12'h208, 12'h408,
               12'h808, 12'hFF8};
    foreach (unused[i])
      expect_register(unused[i], 32'h0, 32'hFFFF_FFFF, "unused address with ERROR at 1");
    expect_register(ADDR_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID with ERROR at 1");
    expect_register(ADDR_CONFIG, 32'(lanes) | 32'h400, 32'hFFFF_FFFF, "CONFIG with ERROR at 1");
    reg_write(ADDR_SCRATCH, 32'hE770_0000);
    expect_register(ADDR_SCRATCH, 32'hE770_0000, 32'hFFFF_FFFF, "SCRATCH with ERROR at 1");
    expect_register(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR read with ERROR at 1");
    expect_register(ADDR_BANKS, 32'h502, 32'hFFFF_FFFF, "BANKS with load 0 ready and load 1 loading");
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, "counter with ERROR at 1");
    expect_register(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS with ERROR at 1 and records in flight");
    end_error_phase(0, 1);

    // clk stopped with the flag set
    start_error_phase("clk stopped with ERROR at 1");
    poll_on = 1'b1;
    fork
      poll_status_every_edge();
      begin
        @(negedge clk);
        clk_running = 1'b0;
        repeat (40) @(posedge hclk);
        @(negedge hclk);
        clk_running = 1'b1;
        repeat (4) @(posedge hclk);
        poll_on = 1'b0;
      end
    join
    end_error_phase(0, 40);

    // hresetn alone leaves the flag as it is, set or clear
    start_error_phase("hresetn alone with ERROR at 1");
    pulse_fabric_reset();
    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
    $display("[%0d] error: %s: STATUS reads 0x%08h on the first hclk edge after hresetn", clk_cycle, error_phase,
             value);
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_STATUS, value);
    end_error_phase(0, 5);
    clear_error();
    repeat (8) hclk_step();
    start_error_phase("hresetn alone with ERROR at 0");
    pulse_fabric_reset();
    reg_access_now(1'b0, ADDR_STATUS, '0, value, error);
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_STATUS, value);
    end_error_phase(0, 5);

    // A format error and a load error close together, one pair in the same clk cycle
    for (int offset = -3; offset <= 3; offset++) begin
      start_error_phase($sformatf("format error and load error, the beat %0d clk cycles after the color", offset));
      polled_errors(6, 6 + offset, 24);
      if ($rtoi((error_beat_at - error_color_at) / clk_period + (offset < 0 ? -0.5 : 0.5)) != offset)
        fail($sformatf("%s: the beat was taken %0.3f ns after the color", error_phase,
                       error_beat_at - error_color_at));
      check_counter(2, error_phase);
      check_counter(4, error_phase);
      note_load_errors_counted($realtime - DRIVE_DELAY);
      repeat (12) hclk_step();
      reg_read(ADDR_STATUS, value);
      end_error_phase(1, 1);
      clear_error();
      repeat (8) hclk_step();
    end

    // CLEAR against an error color, one clk edge later in each trial. The
    // first trial whose color is counted follows the serve edge by one, so
    // the trial before it had its error on the serve edge.
    seen_kept = 1'b0;
    seen_counted = 1'b0;
    serve_step = 0;
    for (int step = 2; step <= 9; step++) begin
      clear_against_error(step, counted);
      if (!counted && seen_counted)
        fail($sformatf("CLEAR against an error: the color of edge %0d dropped after a counted one", step));
      if (!counted)
        serve_step = step + 1;
      seen_kept = seen_kept | !counted;
      seen_counted = seen_counted | counted;
    end
    if (!seen_kept || !seen_counted)
      fail("CLEAR against an error: no trial had its error on the serve edge of the CLEAR");
    else
      $display("[%0d] error: the CLEAR is served on clk edge %0d after its address phase, the edge that counts the color of edge %0d",
               clk_cycle, serve_step, serve_step - 1);

    // A STATUS read right behind a CLEAR, the CLEAR in each eighth of the clk cycle
    start_error_phase("STATUS right behind a CLEAR");
    phases_seen = '0;
    for (int eighth = 0; eighth < 8; eighth++) begin
      status_around_clear(eighth, eighth_seen);
      if (eighth_seen >= 0 && eighth_seen < 8)
        phases_seen[eighth_seen] = 1'b1;
    end
    end_error_phase(0, 8);
    if (phases_seen != 8'hFF)
      fail($sformatf("STATUS right behind a CLEAR: the CLEARs covered the eighths %08b of the clk cycle, the test needs all",
                     phases_seen));

    // rst_n with the flag set, the fresh streams giving a load error in the
    // first cycle after it from the fifth round on
    set_error("ERROR at 1 before rst_n");
    mask_rounds = 0;
    for (int round = 0; round < 8; round++) begin
      start_error_phase($sformatf("rst_n with ERROR at 1, round %0d", round));
      edges = reset_mask_edges;
      poll_on = 1'b1;
      fork
        poll_status_every_edge();
        begin
          repeat (2 + 3 * round) @(negedge clk);
          fork
            pulse_core_reset();
            begin
              wait_domain_reset();
              streams_live = 1'b0;
            end
            begin
              @(posedge rst_n);
              @(posedge clk);
              #(DRIVE_DELAY);
              case_fresh = 1'b1;
              start_case("error", 1'b0);
              if (round >= 4)
                add_beats(1, 1'b1);
            end
          join
          repeat (60) @(posedge hclk);
          poll_on = 1'b0;
        end
      join
      if (reset_mask_edges != edges)
        mask_rounds = mask_rounds + 1;
      if (round >= 4) begin
        check_counter(4, error_phase);
        note_load_errors_counted($realtime - DRIVE_DELAY);
        repeat (12) hclk_step();
        reg_read(ADDR_STATUS, value);
        end_error_phase(0, 2, 2);
      end else begin
        end_error_phase(0, 10, 2);
        set_error(error_phase);
      end
    end
    $display("[%0d] error: %0d of 8 resets had an hclk edge within one clk cycle after the domain entered reset",
             clk_cycle, mask_rounds);
    if (mask_rounds < 2)
      fail($sformatf("rst_n with ERROR at 1: %0d resets had an hclk edge within one clk cycle of entering reset, the test needs 2",
                     mask_rounds));
  endtask

  // Main

  initial begin
    realtime clk_high;

    // Read the run's arguments
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("also=%s", added_test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    for (int i = 0; i < 5; i++)
      random_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i + 1) * 32'h85EB_CA6B | 32'h1;
    for (int i = 0; i < COUNTERS; i++) begin
      event_count[i] = 0;
      clear_floor[i] = 0;
      clear_ceiling[i] = 0;
      case_base[i] = 0;
    end
    reset_cycles = 32;
    while (reset_cycles * clk_period < 8.0 * hclk_period)
      reset_cycles = reset_cycles + 1;
    $display("run %s: seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    // Start both clocks, hclk out of phase
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low_time = clk_period - clk_high;
    fork
      forever begin
        #(clk_low_time);

        // Hold clk low while it is stopped, then give it a full low phase
        if (!clk_running) begin
          wait (clk_running);
          #(clk_low_time);
        end
        clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(0.313);
        forever begin
          #(hclk_period / 2.0) hclk = ~hclk;
        end
      end
      begin
        while (clk_cycle < CYCLE_LIMIT)
          @(negedge clk);
        fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, CYCLE_LIMIT));
        $finish;
      end
    join_none

    // Run the test
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "format":       test_format();
      "chunks":       test_chunks();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "bridge_reset": test_bridge_reset();
      "reset_edge":   test_reset_edge();
      "registers":    test_registers();
      "wake":         test_wake();
      "idle":         test_idle();
      "decode":       test_decode();
      "error":        test_error();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);

    // Run the added test once the run's own test has passed
    if (added_test != "" && failures != 0) begin
      $display("[%0d] run %s: %s not run after %0d failures", clk_cycle, test_name, added_test, failures);
    end else if (added_test != "") begin
      $display("[%0d] run %s passed its checks, %s follows", clk_cycle, test_name, added_test);
      case (added_test)
        "error": test_error();
        default: fail($sformatf("unknown test %s", added_test));
      endcase
      repeat (20) @(negedge clk);
    end

    $display("run %s finished after %0d clk cycles", test_name, clk_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
