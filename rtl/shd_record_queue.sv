// Record intake queue

module shd_record_queue (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic [95:0]           rec_data,
  output logic                  record_accepted,

  input  logic [3:0]            slot_free,
  input  logic [3:0][1:0]       store_busy,
  input  logic [3:0][1:0][16:0] store_start,
  output logic                  assign_valid,
  output logic [1:0]            assign_decoder,
  output logic                  assign_store,
  output logic [16:0]           assign_start,
  output logic [81:0]           assign_meta,

  input  logic [3:0]            finish,
  input  logic [3:0]            finish_store,
  output logic [9:0]            free_line,
  output logic [1:0]            oldest_decoder
);

  logic             ready_flop;
  logic             handshake;
  logic             hold_valid;
  logic [95:0]      hold_data;

  logic             storage_clk;
  logic [2:0]       previous_load;
  logic [16:0]      previous_start;
  logic [1:0]       chunk;
  logic [14:0]      offset;
  logic [2:0]       resolved_load;
  logic [16:0]      resolved_start;

  logic [3:0][98:0] entries;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [98:0]      head;

  logic [3:0]       assigned_count;
  logic [3:0]       retired_count;
  logic             room_in_flight;
  logic             start_in_reach;
  logic [7:0]       finished;
  logic [7:0]       finish_set;
  logic             retire;

  // Register the port
  assign rec_ready = ready_flop & ~reset;
  assign handshake = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      record_accepted <= 1'b0;
    end else begin
      hold_valid <= handshake;
      record_accepted <= handshake;
    end
  end

  // The port register loads on the registered ready alone, so that rec_valid reaches only the flip-flops of the
  // handshake and not the load enable of all 96 bits.
  always_ff @(posedge clk) begin
    if (ready_flop) begin
      hold_data <= rec_data;
    end
  end

  // Resolve chunk and offset against the previous record
  assign chunk = hold_data[57:56];
  assign offset = hold_data[72:58];
  assign resolved_load = {previous_load[2] ^ (chunk < previous_load[1:0]), chunk};
  assign resolved_start = {previous_start[16:15] + {1'b0, offset < previous_start[14:0]}, offset};

  // Gate the storage on the port register
  shd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (hold_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (reset) begin
      previous_load <= '0;
      previous_start <= '0;
    end else if (hold_valid) begin
      previous_load <= resolved_load;
      previous_start <= resolved_start;
    end
  end

  // Push {start, id, load, entry, direction}
  always_ff @(posedge storage_clk) begin
    if (hold_valid) begin
      entries[write_index] <= {resolved_start, hold_data[95:73], resolved_load, hold_data[55:0]};
    end
  end

  // Dispatch in order to decoder n mod 4, store (n / 4) mod 2
  assign head = entries[read_index];
  assign room_in_flight = (assigned_count - retired_count) < 4'd8;
  assign start_in_reach = (head[98:89] - free_line) < 10'd256;

  assign assign_decoder = assigned_count[1:0];
  assign assign_store = assigned_count[2];
  assign assign_start = head[98:82];
  assign assign_meta = head[81:0];
  assign assign_valid = (count != 3'd0)
                      & slot_free[assign_decoder]
                      & ~store_busy[assign_decoder][assign_store]
                      & start_in_reach
                      & room_in_flight;

  // Keep the port register and four entries within the ready window
  assign count_next = count + {2'b00, hold_valid} - {2'b00, assign_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      ready_flop <= 1'b1;
    end else begin
      if (hold_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (assign_valid) begin
        read_index <= read_index + 2'd1;
      end
      count <= count_next;
      ready_flop <= handshake ? (count_next <= 3'd2) : (count_next <= 3'd3);
    end
  end

  // Retire finished records in order
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      finish_set[d] = finish[d] & ~finish_store[d];
      finish_set[d + 4] = finish[d] & finish_store[d];
    end
  end

  assign retire = (retired_count != assigned_count) & finished[retired_count[2:0]];

  // Free from the oldest record not yet decoded, which can still wait in the queue.
  // The free line lags by a cycle, which only holds the ring back.
  always_ff @(posedge clk) begin
    if (reset) begin
      assigned_count <= '0;
      retired_count <= '0;
      finished <= '0;
      free_line <= '0;
    end else begin
      if (assign_valid) begin
        assigned_count <= assigned_count + 4'd1;
      end
      if (retire) begin
        retired_count <= retired_count + 4'd1;
      end
      finished <= (finished | finish_set) & ~({7'd0, retire} << retired_count[2:0]);
      if (retired_count != assigned_count) begin
        free_line <= store_start[retired_count[1:0]][retired_count[2]][16:7];
      end else if (count != 3'd0) begin
        free_line <= head[98:89];
      end else begin
        free_line <= previous_start[16:7];
      end
    end
  end

  assign oldest_decoder = retired_count[1:0];

endmodule
