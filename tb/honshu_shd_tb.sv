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
  localparam logic [31:0] BLOCK_ID           = 32'h5348_4401;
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
  real  clk_period = 0.941;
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
      if (rec_ready || cb_tready || res_tready || col_valid)
        fail($sformatf("port open while the clk domain is in reset: rec_ready %0d cb_tready %0d res_tready %0d col_valid %0d",
                       rec_ready, cb_tready, res_tready, col_valid));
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
      if (col_data[53])
        event_count[2] = event_count[2] + 1;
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
      if (cb_tlast != (cb_beats % LOAD_BEATS == LOAD_BEATS - 1))
        event_count[4] = event_count[4] + 1;
      cb_beats = cb_beats + 1;
      if (cb_beats % LOAD_BEATS == 0)
        event_count[3] = event_count[3] + 1;
    end

    // Drop all state when the domain enters reset
    if (entering) begin
      reset_entered_at = $realtime;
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
    end
    if (leaving) begin
      domain_in_reset = 1'b0;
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
    if (ahb_armed) begin
      if (slave_in_reset || !phase_active) begin
        if ((!ahb_readyout || ahb_resp || ahb_rdata != 32'h0) && slave_in_reset)
          fail($sformatf("AHB slave not idle during hresetn: readyout %0d resp %0d rdata 0x%08h",
                         ahb_readyout, ahb_resp, ahb_rdata));
        else if (!ahb_readyout || ahb_resp || ahb_rdata != 32'h0)
          fail($sformatf("AHB slave not idle outside a data phase: readyout %0d resp %0d rdata 0x%08h",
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

  // One transfer. Call just after hclk_step.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output logic aborted);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    // Address phase
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    hclk_sample_step();
    while (seen_resetn && !seen_ready)
      hclk_sample_step();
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
    end
  endtask

  // Word access with all checks, leaving ERROR to the caller
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic aborted;
    hclk_step();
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
  task automatic check_counter(input int index, input string what);
    logic [11:0] address;
    logic [31:0] value;
    longint low;
    longint high;
    address = ADDR_RECORDS + 12'(4 * index);
    low = event_count[index];
    reg_read(address, value);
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

  task automatic pulse_core_reset();
    drive_core_reset(1'b0);
    repeat (reset_cycles - 1) @(negedge clk);
    drive_core_reset(1'b1);
  endtask

  // hresetn comes from a flip-flop on hclk, as in an AHB-Lite system
  task automatic pulse_fabric_reset();
    hclk_step();
    hresetn = 1'b0;
    repeat (4) hclk_step();
    hresetn = 1'b1;
  endtask

  task automatic wait_domain_reset();
    while (!domain_in_reset)
      @(negedge clk);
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
  task automatic start_case(input string name);
    if (!case_fresh)
      fail($sformatf("case %s started without a clk reset before it", name));
    case_fresh = 1'b0;
    streams_live = 1'b0;
    load_case(name);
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

  // rst_n alone in mid-traffic, then a fresh case from the first cycle
  task automatic test_core_reset();
    logic [31:0] value;
    logic error;
    int held_off;
    bring_up();
    reg_write(ADDR_SCRATCH, 32'h600D_CAFE);
    set_gaps(20, 20, 10, 20);
    @(negedge clk);
    start_case("backpressure");
    while (col_index < 100)
      @(negedge clk);

    // Hold a color on the port so that the reset meets a pending color
    col_stall_percent = 100;
    repeat (20 + random_below(STREAM_AHB, 8)) @(negedge clk);
    if (!col_valid)
      fail("no color waits on the port when rst_n is asserted");
    $display("[%0d] core reset in mid-traffic after %0d colors, one waiting on the port", clk_cycle, col_index);
    fork
      pulse_core_reset();
      begin
        wait_domain_reset();
        set_gaps(0, 0, 0, 0);
        case_fresh = 1'b1;
        start_case("reset_fresh");
        reg_access(1'b0, ADDR_RECORDS, '0, value, error);
        reg_access(1'b0, ADDR_STATUS, '0, value, error);
      end
    join
    wait_case_done();
    check_case_results();
    expect_register(ADDR_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH after rst_n");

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

  // Each reset alone during every cycle of a clk-register read
  task automatic test_bridge_reset();
    logic [31:0] value;
    logic error;
    logic aborted;
    bring_up();
    set_gaps(0, 0, 0, 0);
    run_case("bridge_records");

    // A negative offset starts the reset before the read, so that the read
    // waits while CLK_RESET rises.
    for (int offset = -12; offset < 28; offset++) begin
      reg_write(ADDR_SCRATCH, 32'h5EED_0000 | 32'(offset + 12));
      fork
        begin
          if (offset < 0) begin
            @(negedge rst_n);
            repeat (-offset) @(negedge clk);
          end
          hclk_step();
          ahb_transfer(1'b0, ADDR_RECORDS, 3'd2, '0, value, error, aborted);
          if (aborted)
            fail($sformatf("read aborted with rst_n at offset %0d", offset));
          else if (!error && value != 32'd3)
            fail($sformatf("read with rst_n at offset %0d returned %0d, expected 3 or ERROR", offset, value));
        end
        begin
          if (offset >= 0) begin
            @(ahb_address_sampled);
            repeat (offset) @(negedge clk);
          end
          pulse_core_reset();
        end
      join
      $display("[%0d] rst_n at clk offset %0d: read ended with %s", clk_cycle, offset,
               response_name(error));
      case_fresh = 1'b1;
      wait_clk_domain();
      expect_register(ADDR_RECORDS, 32'h0, 32'hFFFF_FFFF, "RECORDS after rst_n");
      expect_register(ADDR_SCRATCH, 32'h5EED_0000 | 32'(offset + 12), 32'hFFFF_FFFF, "SCRATCH after rst_n");
      run_case("bridge_records");
    end

    for (int offset = 0; offset < 10; offset++) begin
      reg_write(ADDR_SCRATCH, 32'hC0DE_0000 | offset);
      fork
        begin
          hclk_step();
          ahb_transfer(1'b0, ADDR_RECORDS, 3'd2, '0, value, error, aborted);
          if (!aborted && (error || value != 32'd3))
            fail($sformatf("read with hresetn at offset %0d ended with error %0d value %0d", offset, error, value));
        end
        begin
          @(ahb_address_sampled);
          repeat (offset) hclk_step();
          hresetn = 1'b0;
          repeat (4) hclk_step();
          hresetn = 1'b1;
        end
      join
      if (aborted)
        $display("[%0d] hresetn at hclk offset %0d: read abandoned", clk_cycle, offset);
      else
        $display("[%0d] hresetn at hclk offset %0d: read completed", clk_cycle, offset);
      expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after hresetn");
      wait_clk_domain();
      expect_register(ADDR_RES_PACKETS, 32'd1, 32'hFFFF_FFFF, "RES_PACKETS after hresetn");
      expect_register(ADDR_RECORDS, 32'd3, 32'hFFFF_FFFF, "RECORDS after hresetn");
      reg_write(ADDR_SCRATCH, 32'h1234_5678 ^ offset);
      expect_register(ADDR_SCRATCH, 32'h1234_5678 ^ offset, 32'hFFFF_FFFF, "SCRATCH after hresetn");
    end

    // hresetn alone in mid-traffic leaves decoding alone
    core_reset_between_cases();
    set_gaps(20, 20, 10, 30);
    @(negedge clk);
    start_case("backpressure");
    while (!case_complete()) begin
      repeat (100 + random_below(STREAM_AHB, 300)) @(negedge clk);
      pulse_fabric_reset();
      expect_register(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after hresetn in mid-traffic");
      wait_clk_domain();
      check_counter(random_below(STREAM_AHB, COUNTERS), "counter after hresetn in mid-traffic");
    end
    wait_case_done();
    check_case_results();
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
    bring_up();
    set_gaps(0, 0, 0, 0);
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
    pipe_expect = '{BLOCK_ID, 32'h0, 32'(lanes) | 32'h400, 32'h0, 32'h0};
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

  // Main

  initial begin
    realtime clk_high;
    realtime clk_low;

    // Read the run's arguments
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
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
    clk_low = clk_period - clk_high;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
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
      "decode":       test_decode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    $display("run %s finished after %0d clk cycles", test_name, clk_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
