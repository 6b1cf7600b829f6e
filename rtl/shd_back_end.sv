// Honshu-SHD back end

module shd_back_end #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cb_tvalid,
  output logic         cb_tready,
  input  logic [127:0] cb_tdata,
  input  logic         cb_tlast,

  input  logic         issue_valid,
  input  logic [22:0]  issue_id,
  input  logic [2:0]   issue_load,
  input  logic [7:0]   issue_entry,
  input  logic [47:0]  issue_direction,
  input  logic         issue_error,
  output logic         issue_take,

  input  logic [12*LANES-1:0] form_residuals,
  output logic [1:0]   form_cycle,
  output logic         form_release,

  output logic         col_valid,
  input  logic         col_ready,
  output logic [63:0]  col_data,

  output logic [12:0]  bank_status,
  output logic         load_done,
  output logic         load_framing_error,
  output logic         color_sent,
  output logic         color_error
);

  localparam int CYCLES = 48 / LANES;

  // Size the queue for the round trip. A slot is reserved at the take and
  // freed 10 + CYCLES cycles later, when its color moves to the output
  // register, so this many slots allow one take every CYCLES cycles.
  localparam int QUEUE_DEPTH = (10 + 2 * CYCLES - 1) / CYCLES;

  logic         queue_space;
  logic         read_valid;
  logic         read_bank;
  logic [7:0]   read_entry;
  logic [383:0] read_words;
  logic         frontier_valid;
  logic [2:0]   frontier_load;
  logic         capture;
  logic         form_valid;
  logic [255:0] basis;

  logic [1:0]      write_valid;
  logic [1:0][1:0] write_channel;
  logic [1:0][9:0] write_value;

  // codebook loads and banks
  shd_codebook u_codebook (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cb_tvalid          (cb_tvalid),
    .cb_tready          (cb_tready),
    .cb_tdata           (cb_tdata),
    .cb_tlast           (cb_tlast),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_entry         (read_entry),
    .read_words         (read_words),
    .frontier_valid     (frontier_valid),
    .frontier_load      (frontier_load),
    .bank_status        (bank_status),
    .load_done          (load_done),
    .load_framing_error (load_framing_error)
  );

  // take, codebook read and lane cycles
  shd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .reset          (reset),
    .issue_valid    (issue_valid),
    .issue_load     (issue_load),
    .issue_entry    (issue_entry),
    .issue_take     (issue_take),
    .bank_state     ({bank_status[9:8], bank_status[1:0]}),
    .bank_load      ({bank_status[12:10], bank_status[4:2]}),
    .queue_space    (queue_space),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_entry     (read_entry),
    .frontier_valid (frontier_valid),
    .frontier_load  (frontier_load),
    .capture        (capture),
    .form_valid     (form_valid),
    .form_cycle     (form_cycle),
    .form_release   (form_release)
  );

  // basis values
  shd_basis u_basis (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (issue_take),
    .direction (issue_direction),
    .basis     (basis)
  );

  // coefficients, products and channel sums
  shd_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .capture        (capture),
    .read_words     (read_words),
    .form_valid     (form_valid),
    .form_cycle     (form_cycle),
    .form_residuals (form_residuals),
    .basis          (basis),
    .write_valid    (write_valid),
    .write_channel  (write_channel),
    .write_value    (write_value)
  );

  // colors in record order
  shd_color_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_color_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .reserve       (issue_take),
    .reserve_id    (issue_id),
    .reserve_error (issue_error),
    .space         (queue_space),
    .write_valid   (write_valid),
    .write_channel (write_channel),
    .write_value   (write_value),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_data      (col_data),
    .color_sent    (color_sent),
    .color_error   (color_error)
  );

endmodule
