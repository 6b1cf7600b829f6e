// Residual ring buffer

module shd_residual_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             res_tvalid,
  output logic             res_tready,
  input  logic [127:0]     res_tdata,
  input  logic             res_tlast,
  output logic             residual_packet,

  input  logic [9:0]       free_line,
  input  logic [1:0]       oldest_decoder,
  input  logic [3:0]       active_request,
  input  logic [3:0][9:0]  active_request_line,
  input  logic [3:0]       staged_request,
  input  logic [3:0][9:0]  staged_request_line,

  output logic             line_valid,
  output logic [9:0]       line_number,
  output logic [127:0]     line_data
);

  logic              ready_flop;
  logic              handshake;
  logic              port_valid;
  logic [1:0][127:0] beats;
  logic              beat_write_index;
  logic              beat_read_index;
  logic              beat_held;
  logic              beat_held_next;
  logic [1:0]        beat_count;
  logic [9:0]        accept_line;
  logic [9:0]        accept_distance;
  logic              room_now;
  logic              room_after_beat;
  logic [9:0]        write_line;

  logic [9:0]        written_span;
  logic              written_ahead;
  logic [3:0]        active_ready;
  logic [3:0]        staged_ready;
  logic [1:0]        decoder_index;
  logic              read_found;
  logic [9:0]        read_line;
  logic              do_write;
  logic              do_read;
  logic [7:0]        ring_address;
  logic [127:0]      write_data;
  logic [127:0]      read_data;

  logic              pending_valid;
  logic [9:0]        pending_line;
  logic              read_clk;

  // Capture beats straight into two port entries
  assign res_tready = ready_flop & ~reset;
  assign handshake = res_tvalid & res_tready;

  // The free entry loads on the registered ready alone, so that res_tvalid reaches only the flip-flops of the
  // handshake and not the load enable of all 128 bits. With the ready high, the entry at the write index is free.
  always_ff @(posedge clk) begin
    if (ready_flop) begin
      beats[beat_write_index] <= res_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write_index <= 1'b0;
      port_valid <= 1'b0;
      residual_packet <= 1'b0;
    end else begin
      if (handshake) begin
        beat_write_index <= ~beat_write_index;
      end
      port_valid <= handshake;
      residual_packet <= handshake & res_tlast;
    end
  end

  // Count the entries waiting for the ring port
  assign beat_count = {1'b0, beat_held} + {1'b0, port_valid};
  assign beat_held_next = (beat_count == 2'd2) | ((beat_count == 2'd1) & ~do_write);

  // Keep the next beat within 256 lines of the free line
  // The handshake only selects between two precomputed limits on its way to the ready flop.
  assign accept_distance = accept_line - free_line + {9'd0, port_valid};
  assign room_now = (accept_distance < 10'd256) | (accept_distance >= 10'd768);
  assign room_after_beat = (accept_distance < 10'd255) | (accept_distance >= 10'd767);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_read_index <= 1'b0;
      beat_held <= 1'b0;
      accept_line <= '0;
      write_line <= '0;
      ready_flop <= 1'b1;
    end else begin
      if (do_write) begin
        beat_read_index <= ~beat_read_index;
        write_line <= write_line + 10'd1;
      end
      beat_held <= beat_held_next;
      accept_line <= accept_line + {9'd0, port_valid};
      ready_flop <= handshake ? (~beat_held_next & room_after_beat) : room_now;
    end
  end

  // Check that each requested line is in the ring and not on its way
  assign written_span = write_line - free_line;
  assign written_ahead = written_span <= 10'd256;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      active_ready[d] = active_request[d]
                      & written_ahead
                      & ((active_request_line[d] - free_line) < written_span)
                      & ~(pending_valid & (active_request_line[d] == pending_line))
                      & ~(line_valid & (active_request_line[d] == line_number));
      staged_ready[d] = staged_request[d]
                      & written_ahead
                      & ((staged_request_line[d] - free_line) < written_span)
                      & ~(pending_valid & (staged_request_line[d] == pending_line))
                      & ~(line_valid & (staged_request_line[d] == line_number));
    end
  end

  // Pick the oldest active record first, then staged records by age
  always_comb begin
    read_found = 1'b0;
    read_line = '0;
    decoder_index = '0;
    for (int i = 3; i >= 0; i--) begin
      decoder_index = oldest_decoder + 2'(i);
      if (staged_ready[decoder_index]) begin
        read_found = 1'b1;
        read_line = staged_request_line[decoder_index];
      end
    end
    for (int i = 3; i >= 0; i--) begin
      decoder_index = oldest_decoder + 2'(i);
      if (active_ready[decoder_index]) begin
        read_found = 1'b1;
        read_line = active_request_line[decoder_index];
      end
    end
  end

  // Give reads the port unless both entries wait
  assign do_write = (beat_count == 2'd2) | ((beat_count != 2'd0) & ~read_found);
  assign do_read = read_found & ~do_write;
  assign ring_address = do_write ? write_line[7:0] : read_line[7:0];
  assign write_data = beats[beat_read_index];

  shd_sram_256x64 u_ring_low (
    .clk        (clk),
    .enable     (do_write | do_read),
    .write      (do_write),
    .address    (ring_address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  shd_sram_256x64 u_ring_high (
    .clk        (clk),
    .enable     (do_write | do_read),
    .write      (do_write),
    .address    (ring_address),
    .write_data (write_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      pending_line <= read_line;
    end
  end

  // Capture read data in the cycle after the read
  shd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pending_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pending_valid) begin
      line_data <= read_data;
      line_number <= pending_line;
    end
  end

endmodule
