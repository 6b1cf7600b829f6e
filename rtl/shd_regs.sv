// AHB-Lite registers and counters

module shd_regs #(
  parameter int LANES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  input  logic        record_accepted,
  input  logic        residual_packet,
  input  logic        load_done,
  input  logic        load_framing_error,
  input  logic        color_sent,
  input  logic        color_error,
  input  logic [12:0] bank_status
);

  localparam logic [31:0] IDENTIFIER = 32'h5348_4403;
  localparam logic [31:0] CONFIGURATION = {16'd0, 8'd4, 8'(LANES)};
  localparam int          COUNTERS = 6;
  localparam logic [2:0]  BANKS_INDEX = 3'd6;
  localparam logic [2:0]  CLEAR_INDEX = 3'd7;
  localparam logic [1:0]  BANK_LOADING = 2'd1;

  logic        ready;
  logic        response;
  logic [31:0] read_data;
  logic [31:0] scratch;
  logic        scratch_pending;
  logic        read_loaded;

  logic        transfer;
  logic        word_access;
  logic        clk_register;
  logic        error_start;
  logic        bridge_start;
  logic        local_read;
  logic        scratch_start;
  logic [31:0] local_value;
  logic        hclk_enable;
  logic        hclk_gated;

  logic        bridge_done;
  logic        bridge_read_done;
  logic        bridge_abort;
  logic [31:0] bridge_data;
  logic        clk_reset_seen;

  logic        serve;
  logic        serve_write;
  logic [2:0]  serve_index;
  logic        serve_write_data;
  logic [31:0] register_value;
  logic        clear;
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][31:0] counters;
  logic        counter_enable;
  logic        counter_clk;

  logic [5:0]  in_flight;
  logic        idle;
  logic        idle_seen;
  logic        idle_status;
  logic [7:0]  revision;
  logic        error_n;
  logic        error;
  logic        error_seen;
  logic        error_status;

  // revision on tie cells
  shd_revision #(
    .REVISION (IDENTIFIER[7:0])
  ) u_revision (
    .revision (revision)
  );

  // decode the address phase
  assign transfer = hresetn & ahb_sel & ahb_trans[1] & ahb_ready & ready;
  assign word_access = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'b00);
  assign clk_register = (ahb_addr[11:6] == 6'd0) && (ahb_addr[5:4] == 2'b01 || ahb_addr[5:4] == 2'b10);

  assign error_start = transfer & (~word_access | (clk_register & clk_reset_seen));
  assign bridge_start = transfer & word_access & clk_register & ~clk_reset_seen;
  assign local_read = transfer & word_access & ~clk_register & ~ahb_write;
  assign scratch_start = transfer & word_access & ahb_write & (ahb_addr == 12'h00C);

  // select an hclk register
  // A SCRATCH write completes on the same edge as the next address phase,
  // so a read right behind it takes the write data.
  always_comb begin
    local_value = '0;
    if (ahb_addr[11:4] == 8'd0) begin
      case (ahb_addr[3:2])
        2'd0:    local_value = {IDENTIFIER[31:8], revision};
        2'd1:    local_value = CONFIGURATION;
        2'd2:    local_value = {29'd0, error_status, idle_status, clk_reset_seen};
        default: local_value = scratch_pending ? ahb_wdata : scratch;
      endcase
    end
  end

  // drive ready and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      response <= 1'b0;
      scratch_pending <= 1'b0;
      read_loaded <= 1'b0;
    end else begin
      scratch_pending <= scratch_start;
      read_loaded <= local_read | bridge_read_done;
      if (error_start || bridge_abort) begin
        ready <= 1'b0;
        response <= 1'b1;
      end else if (bridge_start) begin
        ready <= 1'b0;
        response <= 1'b0;
      end else if (bridge_done) begin
        ready <= 1'b1;
      end else if (response && !ready) begin
        ready <= 1'b1;
      end else if (ready) begin
        response <= 1'b0;
      end
    end
  end

  // gate read data and SCRATCH
  // Read data returns to 0 after its data phase, so the gate also opens on the cycle after a read.
  assign bridge_read_done = bridge_done & ~serve_write;
  assign hclk_enable = ~hresetn | local_read | bridge_read_done | scratch_pending | read_loaded;

  shd_clock_gate u_hclk_gate (
    .clk       (hclk),
    .enable    (hclk_enable),
    .scan_en   (scan_en),
    .gated_clk (hclk_gated)
  );

  always_ff @(posedge hclk_gated) begin
    if (!hresetn) begin
      read_data <= '0;
      scratch <= '0;
    end else begin
      if (local_read) begin
        read_data <= local_value;
      end else if (bridge_read_done) begin
        read_data <= bridge_data;
      end else begin
        read_data <= '0;
      end
      if (scratch_pending) begin
        scratch <= ahb_wdata;
      end
    end
  end

  assign ahb_readyout = ready;
  assign ahb_resp = response;
  assign ahb_rdata = read_data;

  // cross to the clk domain
  shd_reg_bridge u_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (bridge_start),
    .start_write      (ahb_write),
    .start_index      (3'(ahb_addr[5:2] - 4'd4)),
    .write_data       (ahb_wdata[0]),
    .done             (bridge_done),
    .abort            (bridge_abort),
    .read_data        (bridge_data),
    .clk_reset_seen   (clk_reset_seen),
    .serve            (serve),
    .serve_write      (serve_write),
    .serve_index      (serve_index),
    .serve_write_data (serve_write_data),
    .register_value   (register_value)
  );

  // select a clk register
  always_comb begin
    register_value = '0;
    if (serve_index < 3'(COUNTERS)) begin
      register_value = counters[serve_index];
    end else if (serve_index == BANKS_INDEX) begin
      register_value = {19'd0, bank_status};
    end
  end

  // count events
  assign events = {residual_packet, load_framing_error, load_done, color_error, color_sent, record_accepted};
  assign clear = serve & serve_write & (serve_index == CLEAR_INDEX) & serve_write_data;
  assign counter_enable = reset | clear | (|events);

  shd_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset || clear) begin
        counters[i] <= '0;
      end else if (events[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // count records without a color
  // The counter gate opens on every record and color, so the count needs no gate of its own.
  always_ff @(posedge counter_clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 6'(record_accepted) - 6'(color_sent);
    end
  end

  // flag an idle clk domain
  always_ff @(posedge clk) begin
    idle <= ~reset
          & (in_flight == 6'd0)
          & (bank_status[1:0] != BANK_LOADING)
          & (bank_status[9:8] != BANK_LOADING);
  end

  // cross to hclk
  // Like CLK_RESET, the synchronizer stays out of hresetn, so IDLE always shows the clk domain.
  shd_sync u_idle_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (idle),
    .data_out (idle_seen)
  );

  // IDLE reads 0 whenever CLK_RESET reads 1, since the two flags cross apart.
  assign idle_status = idle_seen & ~clk_reset_seen;

  // flag a counted error
  // The flag sets on every event that FORMAT_ERRORS or LOAD_ERRORS counts and clears with the counters, the clear
  // before the set. Its register holds the flag's complement, reset to 1, as the spare flip-flop that carries it in
  // the layout does: that flip-flop has an inverted output only, which then gives the flag itself.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      error_n <= 1'b1;
    end else if (color_error || load_framing_error) begin
      error_n <= 1'b0;
    end
  end

  // cross to hclk
  // Like the idle flag's, the synchronizer stays out of hresetn.
  assign error = ~error_n;

  shd_sync_inverted u_error_sync (
    .clk      (hclk),
    .data_in  (error),
    .data_out (error_seen)
  );

  // ERROR reads 0 whenever CLK_RESET reads 1, like IDLE.
  assign error_status = error_seen & ~clk_reset_seen;

endmodule
