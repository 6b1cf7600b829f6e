// Residual code decoder

module shd_decoder #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   assign_valid,
  input  logic                   assign_store,
  input  logic [16:0]            assign_start,
  input  logic [81:0]            assign_meta,
  output logic                   slot_free,
  output logic [1:0]             store_busy,
  output logic [1:0][16:0]       store_start,

  output logic                   active_request,
  output logic [9:0]             active_request_line,
  output logic                   staged_request,
  output logic [9:0]             staged_request_line,
  input  logic                   line_valid,
  input  logic [9:0]             line_number,
  input  logic [127:0]           line_data,

  output logic                   finish,
  output logic                   finish_store,

  output logic [1:0]             store_complete,
  output logic [1:0]             store_error,
  output logic [1:0][81:0]       store_meta,
  input  logic                   take,
  input  logic                   take_store,
  input  logic                   free,
  input  logic                   free_store,
  input  logic                   form_store,
  input  logic [1:0]             form_cycle,
  output logic [12*LANES-1:0]    form_residuals
);

  localparam int CYCLES = 48 / LANES;

  logic                   gated_clk;
  logic                   wake;

  // record slots
  logic                   active_valid;
  logic                   active_store;
  logic                   staged_valid;
  logic                   staged_store;
  logic [9:0]             staged_line;
  logic [6:0]             staged_offset;

  // line slots
  logic [127:0]           active_low_data;
  logic [127:0]           active_high_data;
  logic [127:0]           staged_low_data;
  logic [127:0]           staged_high_data;
  logic                   active_low_valid;
  logic                   active_high_valid;
  logic                   staged_low_valid;
  logic                   staged_high_valid;
  logic [9:0]             active_line;
  logic                   fill_active_low;
  logic                   fill_active_high;
  logic                   fill_staged_low;
  logic                   fill_staged_high;
  logic                   staged_low_clk;
  logic                   staged_high_clk;

  // decode loop
  logic [24:0]            window;
  logic [4:0]             window_count;
  logic [49:0]            ahead;
  logic [13:0]            ahead_shift;
  logic [24:0]            extra;
  logic [4:0]             extra_count;
  logic [7:0]             position;
  logic [7:0]             fetch_position;
  logic                   expect_level;
  logic [5:0]             residuals_left;
  logic                   reload_fetch;
  logic                   reload_load;

  logic [13:0]            lead;
  logic [12:0][12:0]      code_value;
  logic [6:0]             left_plus_one;
  logic [13:0]            enough;
  logic [13:0]            faulty;
  logic [13:0]            closing;
  logic [4:0]             need;
  logic [12:0][5:0]       left_after;
  logic [12:0][4:0]       count_after;
  logic [12:0][4:0]       extra_after;
  logic [12:0][7:0]       position_after;
  logic [12:0][7:0]       fetch_after;
  logic [49:0]            window_pair;
  logic [24:0]            window_shifted;
  logic                   window_full;

  logic                   go;
  logic [13:0]            code_taken;
  logic                   decode;
  logic                   stall;
  logic                   ending;
  logic                   error_found;
  logic                   switch_record;
  logic                   shift_line;

  logic [4:0]             count_selected;
  logic [4:0]             extra_selected;
  logic [5:0]             left_selected;
  logic [7:0]             position_selected;
  logic [7:0]             fetch_selected;
  logic [11:0]            magnitude_selected;
  logic                   negative_selected;

  // line barrel
  logic [8:0]             pair_end;
  logic                   more_data;
  logic                   reload_next;
  logic [7:0]             barrel_position;
  logic [255:0]           pair_shifted;
  logic [8:0]             barrel_span;
  logic [5:0]             barrel_count;
  logic [49:0]            barrel_window;

  // staged window
  logic [49:0]            staged_window;
  logic [5:0]             staged_count;
  logic [177:0]           staged_shifted;
  logic [8:0]             staged_end;
  logic [8:0]             staged_span;
  logic [5:0]             staged_span_count;
  logic [49:0]            staged_window_next;

  // write stage
  logic                   write_level;
  logic                   write_done;
  logic                   write_error;
  logic                   write_store;
  logic [5:0]             write_position;
  logic [11:0]            write_magnitude;
  logic                   write_negative;
  logic [11:0]            level_value;

  // stores
  logic [1:0]             store_assigned;
  logic [1:0]             store_done;
  logic [1:0]             store_failed;
  logic [1:0]             store_held;
  logic [1:0]             store_clear;
  logic [1:0]             store_write;
  logic [1:0][11:0]       store_data;
  logic [1:0][47:0][11:0] store_values;

  // Open the clock while a record is held or a store changes
  assign wake = reset | active_valid | staged_valid | write_level | write_done | finish
              | assign_valid | take | free;

  shd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (wake),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Locate the staged record
  assign staged_line = store_start[staged_store][16:7];
  assign staged_offset = store_start[staged_store][6:0];

  // Match the broadcast line against empty slots
  assign fill_active_low = line_valid & active_valid & ~active_low_valid & (line_number == active_line);
  assign fill_active_high = line_valid & active_valid & ~active_high_valid
                          & (line_number == active_line + 10'd1);
  assign fill_staged_low = line_valid & staged_valid & ~staged_low_valid & (line_number == staged_line);
  assign fill_staged_high = line_valid & staged_valid & ~staged_high_valid
                          & (line_number == staged_line + 10'd1);

  // Request the next missing line of each record
  assign active_request = active_valid
                        & (~active_low_valid | (~active_high_valid & (position[7] | position[6])));
  assign active_request_line = active_line + {9'd0, active_low_valid};
  assign staged_request = staged_valid & ~(staged_low_valid & staged_high_valid);
  assign staged_request_line = staged_line + {9'd0, staged_low_valid};

  // Find the leading one at the window top
  always_comb begin
    for (int n = 0; n < 13; n++) begin
      lead[n] = window[24 - n] & ~(|(window >> (25 - n)));
    end
    lead[13] = ~(|(window >> 12));
  end

  // Read each candidate code as its leading one and info bits
  always_comb begin
    for (int n = 0; n < 13; n++) begin
      code_value[n] = 13'(window >> (24 - 2 * n)) & 13'((1 << (n + 1)) - 1);
    end
  end

  // Judge every candidate length in parallel with the count
  assign left_plus_one = {1'b0, residuals_left} + 7'd1;

  always_comb begin
    for (int n = 0; n < 14; n++) begin
      if (n == 13) begin
        need = 5'd13;
        faulty[n] = 1'b1;
        closing[n] = 1'b0;
      end else if (expect_level) begin
        need = 5'(2 * n + 1);
        faulty[n] = (n == 0) | ((n == 12) & (window[11:0] != 12'd1));
        closing[n] = residuals_left == 6'd1;
      end else if (n <= 5) begin
        need = 5'(2 * n + 1);
        faulty[n] = code_value[n][6:0] > left_plus_one;
        closing[n] = code_value[n][6:0] == left_plus_one;
      end else begin
        need = 5'(n + 1);
        faulty[n] = 1'b1;
        closing[n] = 1'b0;
      end
      enough[n] = window_count >= need;
    end
  end

  // Prepare the state after each candidate length
  assign window_full = window_count == 5'd25;

  always_comb begin
    for (int n = 0; n < 13; n++) begin
      if (expect_level) begin
        left_after[n] = residuals_left - 6'd1;
      end else begin
        left_after[n] = 6'(left_plus_one - code_value[n][6:0]);
      end
      if (!window_full) begin
        count_after[n] = window_count - 5'(2 * n + 1);
      end else if (extra_count >= 5'(2 * n + 1)) begin
        count_after[n] = 5'd25;
      end else begin
        count_after[n] = extra_count + 5'(24 - 2 * n);
      end
      if (barrel_count > 6'(2 * n + 26)) begin
        extra_after[n] = 5'd25;
      end else if (barrel_count > 6'(2 * n + 1)) begin
        extra_after[n] = 5'(barrel_count - 6'(2 * n + 1));
      end else begin
        extra_after[n] = 5'd0;
      end
      position_after[n] = {1'b0, position[6:0]} + 8'(2 * n + 1);
      fetch_after[n] = {1'b0, position[6:0]} + 8'(2 * n + 26);
    end
  end

  // Follow the window with the 25 bits behind it
  always_comb begin
    extra = {25{ahead_shift[0]}} & ahead[49:25];
    for (int k = 1; k < 14; k++) begin
      extra = extra | ({25{ahead_shift[k]}} & 25'(ahead >> (26 - 2 * k)));
    end
  end

  // Shift the window by each candidate length
  assign window_pair = {window, extra};

  always_comb begin
    window_shifted = '0;
    for (int n = 0; n < 13; n++) begin
      window_shifted = window_shifted | ({25{lead[n]}} & 25'(window_pair >> (24 - 2 * n)));
    end
  end

  // Select the results of the decoded length
  always_comb begin
    count_selected = '0;
    extra_selected = '0;
    left_selected = '0;
    position_selected = '0;
    fetch_selected = '0;
    magnitude_selected = '0;
    negative_selected = 1'b0;
    for (int n = 0; n < 13; n++) begin
      count_selected = count_selected | ({5{lead[n]}} & count_after[n]);
      extra_selected = extra_selected | ({5{lead[n]}} & extra_after[n]);
      left_selected = left_selected | ({6{lead[n]}} & left_after[n]);
      position_selected = position_selected | ({8{lead[n]}} & position_after[n]);
      fetch_selected = fetch_selected | ({8{lead[n]}} & fetch_after[n]);
      magnitude_selected = magnitude_selected | ({12{lead[n]}} & code_value[n][12:1]);
      negative_selected = negative_selected | (lead[n] & code_value[n][0]);
    end
  end

  // Decide the cycle
  assign go = active_valid & ~store_held[active_store] & ~reload_fetch & ~reload_load;
  assign code_taken = lead & enough;
  assign decode = go & (|code_taken);
  assign stall = go & (|(lead & ~enough));
  assign ending = go & (|(code_taken & (faulty | closing)));
  assign error_found = go & (|(code_taken & faulty));
  assign switch_record = staged_valid & (~active_valid | ending);
  assign shift_line = active_valid & position[7] & ~switch_record;

  // Reload a partial window once a stall meets newly arrived lines
  assign pair_end = active_low_valid ? (active_high_valid ? 9'd256 : 9'd128) : 9'd0;
  assign more_data = {1'b0, pair_end} > ({2'b00, position} + {5'd0, window_count});
  assign reload_next = stall & ~window_full & more_data;

  // Point the barrel at the window itself for the reload
  assign barrel_position = reload_fetch ? position : fetch_position;

  // Extract 50 bits of the active pair, first bit on top
  assign pair_shifted = {active_high_data, active_low_data} >> barrel_position;
  assign barrel_span = (pair_end > {1'b0, barrel_position}) ? pair_end - {1'b0, barrel_position} : 9'd0;
  assign barrel_count = (barrel_span > 9'd50) ? 6'd50 : barrel_span[5:0];

  always_comb begin
    for (int i = 0; i < 50; i++) begin
      barrel_window[49 - i] = pair_shifted[i] & (6'(i) < barrel_count);
    end
  end

  // Extract the first 50 bits of the staged record
  assign staged_shifted = {staged_high_data[49:0], staged_low_data} >> staged_offset;
  assign staged_end = staged_low_valid ? (staged_high_valid ? 9'd256 : 9'd128) : 9'd0;
  assign staged_span = (staged_end > {2'b00, staged_offset}) ? staged_end - {2'b00, staged_offset} : 9'd0;
  assign staged_span_count = (staged_span > 9'd50) ? 6'd50 : staged_span[5:0];

  always_comb begin
    for (int i = 0; i < 50; i++) begin
      staged_window_next[49 - i] = staged_shifted[i] & (6'(i) < staged_span_count);
    end
  end

  // Update record and line slots
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      active_store <= 1'b0;
      staged_valid <= 1'b0;
      staged_store <= 1'b0;
      active_low_valid <= 1'b0;
      active_high_valid <= 1'b0;
      staged_low_valid <= 1'b0;
      staged_high_valid <= 1'b0;
      active_line <= '0;
    end else begin
      if (assign_valid) begin
        staged_valid <= 1'b1;
        staged_store <= assign_store;
        staged_low_valid <= 1'b0;
        staged_high_valid <= 1'b0;
      end else if (switch_record) begin
        staged_valid <= 1'b0;
      end else begin
        staged_low_valid <= staged_low_valid | fill_staged_low;
        staged_high_valid <= staged_high_valid | fill_staged_high;
      end

      if (switch_record) begin
        active_valid <= 1'b1;
        active_store <= staged_store;
        active_line <= staged_line;
        active_low_valid <= staged_low_valid | fill_staged_low;
        active_high_valid <= staged_high_valid | fill_staged_high;
      end else begin
        if (ending) begin
          active_valid <= 1'b0;
        end
        if (shift_line) begin
          active_line <= active_line + 10'd1;
          active_low_valid <= active_high_valid | fill_active_high;
          active_high_valid <= 1'b0;
        end else begin
          active_low_valid <= active_low_valid | fill_active_low;
          active_high_valid <= active_high_valid | fill_active_high;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (switch_record) begin
      active_low_data <= fill_staged_low ? line_data : staged_low_data;
      active_high_data <= fill_staged_high ? line_data : staged_high_data;
    end else if (shift_line) begin
      active_low_data <= fill_active_high ? line_data : active_high_data;
    end else begin
      if (fill_active_low) begin
        active_low_data <= line_data;
      end
      if (fill_active_high) begin
        active_high_data <= line_data;
      end
    end
  end

  // Gate the staged line slots, which only take broadcast lines
  shd_clock_gate u_staged_low_gate (
    .clk       (gated_clk),
    .enable    (fill_staged_low),
    .scan_en   (scan_en),
    .gated_clk (staged_low_clk)
  );

  shd_clock_gate u_staged_high_gate (
    .clk       (gated_clk),
    .enable    (fill_staged_high),
    .scan_en   (scan_en),
    .gated_clk (staged_high_clk)
  );

  always_ff @(posedge staged_low_clk) begin
    staged_low_data <= line_data;
  end

  always_ff @(posedge staged_high_clk) begin
    staged_high_data <= line_data;
  end

  // Advance the decode loop
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window <= '0;
      window_count <= '0;
      extra_count <= '0;
      ahead_shift <= 14'd1;
      position <= '0;
      fetch_position <= 8'd25;
      expect_level <= 1'b0;
      residuals_left <= 6'd48;
      reload_fetch <= 1'b0;
      reload_load <= 1'b0;
      staged_count <= '0;
    end else begin
      if (switch_record) begin
        window <= staged_window[49:25];
        window_count <= (staged_count > 6'd25) ? 5'd25 : staged_count[4:0];
        extra_count <= (staged_count > 6'd25) ? 5'(staged_count - 6'd25) : 5'd0;
        ahead_shift <= 14'd1;
        position <= {1'b0, staged_offset};
        fetch_position <= {1'b0, staged_offset} + 8'd25;
        expect_level <= 1'b0;
        residuals_left <= 6'd48;
      end else if (decode) begin
        window <= window_shifted;
        window_count <= count_selected;
        extra_count <= extra_selected;
        ahead_shift <= {lead[12:0], 1'b0};
        position <= position_selected;
        fetch_position <= fetch_selected;
        expect_level <= ~expect_level;
        residuals_left <= left_selected;
      end else begin
        if (reload_load) begin
          window <= extra;
          window_count <= extra_count;
        end
        extra_count <= (barrel_count > 6'd25) ? 5'd25 : barrel_count[4:0];
        ahead_shift <= 14'd1;
        position <= {1'b0, position[6:0]};
        fetch_position <= {1'b0, position[6:0]} + 8'd25;
      end
      reload_fetch <= reload_next;
      reload_load <= reload_fetch;
      staged_count <= staged_valid ? staged_span_count : 6'd0;
    end
  end

  // Both windows are masked to their valid bits, so they need no reset.
  always_ff @(posedge gated_clk) begin
    if (switch_record) begin
      ahead <= {staged_window[24:0], 25'd0};
    end else begin
      ahead <= barrel_window;
    end
    staged_window <= staged_window_next;
  end

  // Register the decoded code for the store
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_level <= 1'b0;
      write_done <= 1'b0;
      finish <= 1'b0;
    end else begin
      write_level <= decode & expect_level & ~error_found;
      write_done <= ending;
      finish <= ending;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_error <= error_found;
    write_store <= active_store;
    finish_store <= active_store;
    write_position <= 6'd48 - residuals_left;
    write_magnitude <= magnitude_selected;
    write_negative <= negative_selected;
  end

  // Write the level one cycle after the loop
  assign level_value = write_negative ? 12'(-write_magnitude) : write_magnitude;

  // Clear a store in its free cycle and through reset. A store is never
  // written while it is held, and its next record writes into it two cycles
  // after the free at the earliest, so its bus is zero while it is cleared.
  for (genvar s = 0; s < 2; s++) begin : g_store
    logic        meta_clk;
    logic [81:0] meta;

    assign store_clear[s] = reset | (free & (free_store == 1'(s)));
    assign store_write[s] = write_level & (write_store == 1'(s));
    assign store_data[s] = store_write[s] ? level_value : 12'd0;

    // Clock an entry only when it is written or cleared
    for (genvar j = 0; j < 48; j++) begin : g_entry
      logic        entry_clk;
      logic [11:0] residual;

      shd_clock_gate u_gate (
        .clk       (gated_clk),
        .enable    (store_clear[s] | (store_write[s] & (write_position == 6'(j)))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        residual <= store_data[s];
      end

      assign store_values[s][j] = residual;
    end

    // Write the record word at dispatch
    shd_clock_gate u_meta_gate (
      .clk       (gated_clk),
      .enable    (assign_valid & (assign_store == 1'(s))),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= assign_meta;
    end

    assign store_meta[s] = meta;
  end

  // Track each store from dispatch to release
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      store_start <= '0;
      store_assigned <= '0;
      store_done <= '0;
      store_failed <= '0;
      store_held <= '0;
    end else begin
      if (assign_valid) begin
        store_start[assign_store] <= assign_start;
        store_assigned[assign_store] <= 1'b1;
      end
      if (write_done) begin
        store_done[write_store] <= 1'b1;
        store_failed[write_store] <= write_error;
      end
      if (take) begin
        store_assigned[take_store] <= 1'b0;
        store_done[take_store] <= 1'b0;
        store_held[take_store] <= 1'b1;
      end
      if (free) begin
        store_held[free_store] <= 1'b0;
      end
    end
  end

  assign slot_free = ~staged_valid;
  assign store_busy = store_assigned;
  assign store_complete = store_assigned & store_done;
  assign store_error = store_failed;

  // Show the lane group of the store at the form pointer
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      form_residuals[12 * k +: 12] = store_values[form_store][k];
    end
    for (int c = 1; c < CYCLES; c++) begin
      if (form_cycle == 2'(c)) begin
        for (int k = 0; k < LANES; k++) begin
          form_residuals[12 * k +: 12] = store_values[form_store][c * LANES + k];
        end
      end
    end
  end

endmodule
