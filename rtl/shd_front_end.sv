// Decoder front end

module shd_front_end #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [95:0]  rec_data,
  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [127:0] res_tdata,
  input  logic         res_tlast,
  output logic         issue_valid,
  output logic [22:0]  issue_id,
  output logic [2:0]   issue_load,
  output logic [7:0]   issue_entry,
  output logic [47:0]  issue_direction,
  output logic         issue_error,
  input  logic         issue_take,
  input  logic [1:0]   form_cycle,
  output logic [12*LANES-1:0] form_residuals,
  input  logic         form_release,
  output logic         record_accepted,
  output logic         residual_packet
);

  logic                  assign_valid;
  logic [1:0]            assign_decoder;
  logic                  assign_store;
  logic [16:0]           assign_start;
  logic [81:0]           assign_meta;
  logic [3:0]            slot_free;
  logic [3:0][1:0]       store_busy;
  logic [3:0][1:0][16:0] store_start;
  logic [3:0]            finish;
  logic [3:0]            finish_store;
  logic [9:0]            free_line;
  logic [1:0]            oldest_decoder;

  logic [3:0]            active_request;
  logic [3:0][9:0]       active_request_line;
  logic [3:0]            staged_request;
  logic [3:0][9:0]       staged_request_line;
  logic                  line_valid;
  logic [9:0]            line_number;
  logic [127:0]          line_data;

  logic [3:0][1:0]       store_complete;
  logic [3:0][1:0]       store_error;
  logic [3:0][1:0][81:0] store_meta;
  logic [3:0][12*LANES-1:0] decoder_residuals;

  logic [2:0]            issue_pointer;
  logic [2:0]            form_pointer;
  logic                  issue_accept;
  logic                  take_valid;
  logic [2:0]            take_slot;
  logic                  free_valid;
  logic [2:0]            free_slot;
  logic [81:0]           issue_meta;

  // Queue records and dispatch them in order
  shd_record_queue u_record_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .record_accepted (record_accepted),
    .slot_free       (slot_free),
    .store_busy      (store_busy),
    .store_start     (store_start),
    .assign_valid    (assign_valid),
    .assign_decoder  (assign_decoder),
    .assign_store    (assign_store),
    .assign_start    (assign_start),
    .assign_meta     (assign_meta),
    .finish          (finish),
    .finish_store    (finish_store),
    .free_line       (free_line),
    .oldest_decoder  (oldest_decoder)
  );

  // Hold the residual stream and serve line reads
  shd_residual_buffer u_residual_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .res_tvalid          (res_tvalid),
    .res_tready          (res_tready),
    .res_tdata           (res_tdata),
    .res_tlast           (res_tlast),
    .residual_packet     (residual_packet),
    .free_line           (free_line),
    .oldest_decoder      (oldest_decoder),
    .active_request      (active_request),
    .active_request_line (active_request_line),
    .staged_request      (staged_request),
    .staged_request_line (staged_request_line),
    .line_valid          (line_valid),
    .line_number         (line_number),
    .line_data           (line_data)
  );

  // Step the issue and form pointers over the eight stores
  assign issue_accept = issue_take & issue_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= '0;
      form_pointer <= '0;
      take_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (issue_accept) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (form_release) begin
        form_pointer <= form_pointer + 3'd1;
      end
      take_valid <= issue_accept;
      free_valid <= form_release;
    end
  end

  // Mark stores a cycle late, so the back end's take never reaches a decoder clock gate.
  // A store still reads as held for that cycle, which keeps its decoder off it.
  always_ff @(posedge clk) begin
    take_slot <= issue_pointer;
    free_slot <= form_pointer;
  end

  // Decode four records at a time
  for (genvar d = 0; d < 4; d++) begin : g_decoder
    shd_decoder #(
      .LANES (LANES)
    ) u_decoder (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .assign_valid        (assign_valid & (assign_decoder == 2'(d))),
      .assign_store        (assign_store),
      .assign_start        (assign_start),
      .assign_meta         (assign_meta),
      .slot_free           (slot_free[d]),
      .store_busy          (store_busy[d]),
      .store_start         (store_start[d]),
      .active_request      (active_request[d]),
      .active_request_line (active_request_line[d]),
      .staged_request      (staged_request[d]),
      .staged_request_line (staged_request_line[d]),
      .line_valid          (line_valid),
      .line_number         (line_number),
      .line_data           (line_data),
      .finish              (finish[d]),
      .finish_store        (finish_store[d]),
      .store_complete      (store_complete[d]),
      .store_error         (store_error[d]),
      .store_meta          (store_meta[d]),
      .take                (take_valid & (take_slot[1:0] == 2'(d))),
      .take_store          (take_slot[2]),
      .free                (free_valid & (free_slot[1:0] == 2'(d))),
      .free_store          (free_slot[2]),
      .form_store          (form_pointer[2]),
      .form_cycle          (form_cycle),
      .form_residuals      (decoder_residuals[d])
    );
  end

  // Show the store at the issue pointer
  assign issue_valid = store_complete[issue_pointer[1:0]][issue_pointer[2]];
  assign issue_meta = store_meta[issue_pointer[1:0]][issue_pointer[2]] & {82{issue_valid}};
  assign issue_id = issue_meta[81:59];
  assign issue_load = issue_meta[58:56];
  assign issue_entry = issue_meta[55:48];
  assign issue_direction = issue_meta[47:0];
  assign issue_error = issue_valid & store_error[issue_pointer[1:0]][issue_pointer[2]];

  // Show the store at the form pointer
  assign form_residuals = decoder_residuals[form_pointer[1:0]];

endmodule
