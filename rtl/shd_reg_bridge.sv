// Register clock-domain bridge

module shd_reg_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_write,
  input  logic [2:0]  start_index,
  input  logic        write_data,
  output logic        done,
  output logic        abort,
  output logic [31:0] read_data,
  output logic        clk_reset_seen,

  output logic        serve,
  output logic        serve_write,
  output logic [2:0]  serve_index,
  output logic        serve_write_data,
  input  logic [31:0] register_value
);

  logic       busy;
  logic       request;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;
  logic       held_write;
  logic [2:0] held_index;
  logic       held_write_data;
  logic       data_clk;

  // Each half resets only its own level. The hclk synchronizers of the clk
  // reset and of acknowledge are never reset: they always show the clk side,
  // so an access in the first cycle after hresetn waits for acknowledge low
  // and is then served. A clk reset clears acknowledge, and CLK_RESET aborts
  // the waiting access while the clk half is still in reset, because the
  // shortest clk reset outlasts the synchronizer.

  // sample clk reset and acknowledge
  shd_sync u_reset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (reset),
    .data_out (clk_reset_seen)
  );

  shd_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // end an access
  assign done = busy & request & acknowledge_seen;
  assign abort = busy & clk_reset_seen & ~done;

  // raise and drop the request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (done || abort) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      request <= ~start_write & ~acknowledge_seen;
    end else if (busy && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // hold address and write data
  always_ff @(posedge hclk) begin
    if (start) begin
      held_write <= start_write;
      held_index <= start_index;
    end
    if (busy && !request) begin
      held_write_data <= write_data;
    end
  end

  assign serve_write = held_write;
  assign serve_index = held_index;
  assign serve_write_data = held_write_data;

  // sample the request
  shd_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  // acknowledge one cycle after serving
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign serve = request_seen & ~acknowledge;

  // hold read data until the next request
  shd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (serve | reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (serve) begin
      read_data <= register_value;
    end
  end

endmodule
