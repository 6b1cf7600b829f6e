// Color queue

module shd_color_queue #(
  parameter int DEPTH = 5
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            reserve,
  input  logic [22:0]     reserve_id,
  input  logic            reserve_error,
  output logic            space,

  input  logic [1:0]      write_valid,
  input  logic [1:0][1:0] write_channel,
  input  logic [1:0][9:0] write_value,

  output logic            col_valid,
  input  logic            col_ready,
  output logic [63:0]     col_data,
  output logic            color_sent,
  output logic            color_error
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic                       taken;
  logic [22:0]                taken_id;
  logic                       taken_error;
  logic                       storage_clk;
  logic [DEPTH-1:0][22:0]     stored_id;
  logic [DEPTH-1:0]           stored_error;
  logic [DEPTH-1:0][2:0][9:0] stored_color;

  logic [INDEX_BITS-1:0] reserve_index;
  logic [INDEX_BITS-1:0] complete_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   ready_count;

  logic        head_error;
  logic [22:0] head_id;
  logic [29:0] head_color;
  logic        color_done;
  logic        head_ready;
  logic        output_load;
  logic        output_valid;
  logic [53:0] output_data;
  logic        handshake;

  // register the take
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      taken_id    <= reserve_id;
      taken_error <= reserve_error;
    end
  end

  // gate the storage clock
  shd_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset | taken | (|write_valid)),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  // A slot is reserved at the take, so the pipeline never waits for one.
  assign space = count != (INDEX_BITS + 1)'(DEPTH);

  assign color_done = (write_valid[0] && write_channel[0] == 2'd2) ||
                      (write_valid[1] && write_channel[1] == 2'd2);

  // write ID after the take and channels as they are rounded
  always_ff @(posedge storage_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (taken && reserve_index == INDEX_BITS'(entry)) begin
        stored_id[entry]    <= taken_id;
        stored_error[entry] <= taken_error;
      end
      for (int slot = 0; slot < 2; slot++) begin
        for (int channel = 0; channel < 3; channel++) begin
          if (write_valid[slot] && write_channel[slot] == 2'(channel) && complete_index == INDEX_BITS'(entry)) begin
            stored_color[entry][channel] <= write_value[slot];
          end
        end
      end
    end
  end

  // step pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_index  <= '0;
      complete_index <= '0;
      read_index     <= '0;
      count          <= '0;
      ready_count    <= '0;
    end else begin
      if (taken) begin
        reserve_index <= reserve_index == INDEX_BITS'(DEPTH - 1) ? '0 : reserve_index + 1'b1;
      end
      if (color_done) begin
        complete_index <= complete_index == INDEX_BITS'(DEPTH - 1) ? '0 : complete_index + 1'b1;
      end
      if (output_load) begin
        read_index <= read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count       <= count + (INDEX_BITS + 1)'(reserve) - (INDEX_BITS + 1)'(output_load);
      ready_count <= ready_count + (INDEX_BITS + 1)'(color_done) - (INDEX_BITS + 1)'(output_load);
    end
  end

  // load the output register
  // The queue acts on the registered handshake (color_sent) a cycle after the transfer, so that col_ready drives
  // only two flip-flops. col_valid is low in that cycle, and a color leaves at most every second cycle.
  assign head_ready  = ready_count != '0;
  assign handshake   = col_valid & col_ready;
  assign output_load = head_ready & (~output_valid | color_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (color_sent) begin
      output_valid <= 1'b0;
    end
  end

  // pick the head entry
  always_comb begin
    head_error = stored_error[0];
    head_id    = stored_id[0];
    head_color = stored_color[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_index == INDEX_BITS'(entry)) begin
        head_error = stored_error[entry];
        head_id    = stored_id[entry];
        head_color = stored_color[entry];
      end
    end
  end

  // The port shows 0 after reset and the last color while idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      output_data <= '0;
    end else if (output_load) begin
      output_data[53]    <= head_error;
      output_data[52:30] <= head_id;
      output_data[29:0]  <= head_error ? 30'd0 : head_color;
    end
  end

  assign col_valid = output_valid & ~color_sent & ~reset;
  assign col_data  = {10'd0, output_data};

  // pulse color events
  always_ff @(posedge clk) begin
    if (reset) begin
      color_sent  <= 1'b0;
      color_error <= 1'b0;
    end else begin
      color_sent  <= handshake;
      color_error <= handshake & output_data[53];
    end
  end

endmodule
