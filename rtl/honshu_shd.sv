// Honshu-SHD top level

module honshu_shd #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [95:0]  rec_data,

  input  logic         cb_tvalid,
  output logic         cb_tready,
  input  logic [127:0] cb_tdata,
  input  logic         cb_tlast,

  input  logic         res_tvalid,
  output logic         res_tready,
  input  logic [127:0] res_tdata,
  input  logic         res_tlast,

  output logic         col_valid,
  input  logic         col_ready,
  output logic [63:0]  col_data,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         reset;

  logic         issue_valid;
  logic [22:0]  issue_id;
  logic [2:0]   issue_load;
  logic [7:0]   issue_entry;
  logic [47:0]  issue_direction;
  logic         issue_error;
  logic         issue_take;

  logic [12*LANES-1:0] form_residuals;
  logic [1:0]   form_cycle;
  logic         form_release;

  logic         record_accepted;
  logic         residual_packet;
  logic         load_done;
  logic         load_framing_error;
  logic         color_sent;
  logic         color_error;
  logic [12:0]  bank_status;

  // clk domain reset
  shd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // records, residual ring and decoders
  shd_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tdata       (res_tdata),
    .res_tlast       (res_tlast),
    .issue_valid     (issue_valid),
    .issue_id        (issue_id),
    .issue_load      (issue_load),
    .issue_entry     (issue_entry),
    .issue_direction (issue_direction),
    .issue_error     (issue_error),
    .issue_take      (issue_take),
    .form_cycle      (form_cycle),
    .form_residuals  (form_residuals),
    .form_release    (form_release),
    .record_accepted (record_accepted),
    .residual_packet (residual_packet)
  );

  // codebook, basis, lanes and colors
  shd_back_end #(
    .LANES (LANES)
  ) u_back_end (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cb_tvalid          (cb_tvalid),
    .cb_tready          (cb_tready),
    .cb_tdata           (cb_tdata),
    .cb_tlast           (cb_tlast),
    .issue_valid        (issue_valid),
    .issue_id           (issue_id),
    .issue_load         (issue_load),
    .issue_entry        (issue_entry),
    .issue_direction    (issue_direction),
    .issue_error        (issue_error),
    .issue_take         (issue_take),
    .form_residuals     (form_residuals),
    .form_cycle         (form_cycle),
    .form_release       (form_release),
    .col_valid          (col_valid),
    .col_ready          (col_ready),
    .col_data           (col_data),
    .bank_status        (bank_status),
    .load_done          (load_done),
    .load_framing_error (load_framing_error),
    .color_sent         (color_sent),
    .color_error        (color_error)
  );

  // AHB-Lite registers and counters
  shd_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .record_accepted    (record_accepted),
    .residual_packet    (residual_packet),
    .load_done          (load_done),
    .load_framing_error (load_framing_error),
    .color_sent         (color_sent),
    .color_error        (color_error),
    .bank_status        (bank_status)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
