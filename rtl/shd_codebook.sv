// Codebook store

module shd_codebook (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cb_tvalid,
  output logic         cb_tready,
  input  logic [127:0] cb_tdata,
  input  logic         cb_tlast,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_entry,
  output logic [383:0] read_words,

  input  logic         frontier_valid,
  input  logic [2:0]   frontier_load,

  output logic [12:0]  bank_status,
  output logic         load_done,
  output logic         load_framing_error
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;

  logic         ready_flop;
  logic         ready_taken;
  logic         ready_held;
  logic         ready_next;
  logic         beat_accept;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  logic         loader_clk;
  logic [7:0]   write_entry;
  logic [1:0]   write_channel;
  logic [2:0]   write_load;
  logic         write_first;
  logic         write_final;
  logic         write_before_final;

  logic [1:0][1:0]   bank_state;
  logic [1:0][2:0]   bank_load;
  logic [1:0]        bank_release;
  logic [1:0]        bank_clk;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][383:0] bank_words;
  logic              read_bank_last;

  // register the port
  assign cb_tready = ready_flop & ~reset;
  assign beat_accept = cb_tvalid & cb_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  // The port register loads on the registered ready alone, so that cb_tvalid reaches only the flip-flops of the
  // handshake and not the load enable of all 129 bits.
  always_ff @(posedge clk) begin
    if (ready_flop) begin
      beat_data <= cb_tdata;
      beat_last <= cb_tlast;
    end
  end

  // decode the write position
  assign write_first        = write_entry == 8'd0 && write_channel == 2'd0;
  assign write_final        = write_entry == 8'd255 && write_channel == 2'd2;
  assign write_before_final = write_entry == 8'd255 && write_channel == 2'd1;

  // Count the beat in the port register and the one being accepted, so that
  // cb_tready falls right after the 768th beat when the next bank is busy.
  // Both next values come from registers, and the accept only selects one on its way to the ready flop.
  always_comb begin
    if (write_final && beat_valid) begin
      ready_taken = 1'b1;
    end else if (write_final || (write_before_final && beat_valid)) begin
      ready_taken = bank_state[~write_load[0]] == FREE;
    end else begin
      ready_taken = 1'b1;
    end
  end

  always_comb begin
    if (write_final && beat_valid) begin
      ready_held = bank_state[~write_load[0]] == FREE;
    end else if (write_first && !beat_valid) begin
      ready_held = bank_state[write_load[0]] == FREE;
    end else begin
      ready_held = 1'b1;
    end
  end

  assign ready_next = beat_accept ? ready_taken : ready_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= ready_next;
    end
  end

  // gate the loader clock
  shd_clock_gate u_loader_gate (
    .clk       (clk),
    .enable    (reset | beat_valid),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  // step entry, channel and load
  always_ff @(posedge loader_clk) begin
    if (reset) begin
      write_entry   <= 8'd0;
      write_channel <= 2'd0;
      write_load    <= 3'd0;
    end else if (beat_valid) begin
      if (write_channel == 2'd2) begin
        write_channel <= 2'd0;
        write_entry   <= write_entry + 8'd1;
      end else begin
        write_channel <= write_channel + 2'd1;
      end
      if (write_final) begin
        write_load <= write_load + 3'd1;
      end
    end
  end

  // pulse load events
  always_ff @(posedge clk) begin
    if (reset) begin
      load_done          <= 1'b0;
      load_framing_error <= 1'b0;
    end else begin
      load_done          <= beat_valid & write_final;
      load_framing_error <= beat_valid & (beat_last ^ write_final);
    end
  end

  // free a ready bank once the oldest unread record is of a later load
  for (genvar bank = 0; bank < 2; bank++) begin : g_release
    logic [2:0] distance;

    assign distance = frontier_load - bank_load[bank];
    assign bank_release[bank] = frontier_valid && distance != 3'd0 && distance <= 3'd4;
  end

  // step bank states
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_state <= '0;
      bank_load  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (beat_valid && write_load[0] == 1'(bank) && write_first) begin
          bank_state[bank] <= LOADING;
          bank_load[bank]  <= write_load;
        end else if (beat_valid && write_load[0] == 1'(bank) && write_final) begin
          bank_state[bank] <= READY;
        end else if (bank_state[bank] == READY && bank_release[bank]) begin
          bank_state[bank] <= FREE;
        end
      end
    end
  end

  assign bank_status = {bank_load[1], bank_state[1], 3'b000, bank_load[0], bank_state[0]};

  // place one memory per channel and bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] address;

    assign bank_write[bank] = beat_valid && write_load[0] == 1'(bank);
    assign bank_read[bank]  = read_valid && read_bank == 1'(bank);
    assign address = bank_write[bank] ? write_entry : read_entry;

    shd_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (reset | bank_write[bank] | bank_read[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic write_here;

      assign write_here = bank_write[bank] && write_channel == 2'(channel);

      shd_sram_256x128 u_sram (
        .clk        (bank_clk[bank]),
        .enable     (write_here | bank_read[bank]),
        .write      (write_here),
        .address    (address),
        .write_data (beat_data),
        .read_data  (bank_words[bank][128*channel +: 128])
      );
    end
  end

  // remember the bank for the capture register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank_last <= 1'b0;
    end else if (read_valid) begin
      read_bank_last <= read_bank;
    end
  end

  assign read_words = bank_words[read_bank_last];

endmodule
