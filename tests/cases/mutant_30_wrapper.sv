// Decoder under front-end rules

module mutant_30_wrapper #(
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

  logic next_store;
  logic legal_assign;
  logic legal_take;
  logic legal_free;
  logic [1:0] taken;

  // Dispatch only into a free slot and a store that is not busy, as the
  // record queue does (assign_valid needs slot_free and ~store_busy).
  assign legal_assign = assign_valid & slot_free & ~store_busy[next_store];

  // Alternate the stores of one decoder. The queue sends record n to
  // decoder n mod 4 and store (n / 4) mod 2, so each decoder starts on
  // store 0 after reset and then toggles. The assign_store port is
  // therefore not passed on.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_store <= 1'b0;
    end else if (legal_assign) begin
      next_store <= ~next_store;
    end
  end

  // Take only a complete store. The front end takes a store one cycle after
  // the back end accepts it from issue_valid, which is store_complete.
  assign legal_take = take & store_complete[take_store];

  // Free only a store that was taken and not yet freed. The lanes form and
  // release records in issue order, after the take.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
    end else begin
      if (legal_take) begin
        taken[take_store] <= 1'b1;
      end
      if (legal_free) begin
        taken[free_store] <= 1'b0;
      end
    end
  end

  assign legal_free = free & taken[free_store];

  shd_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .assign_valid        (legal_assign),
    .assign_store        (next_store),
    .assign_start        (assign_start),
    .assign_meta         (assign_meta),
    .slot_free           (slot_free),
    .store_busy          (store_busy),
    .store_start         (store_start),
    .active_request      (active_request),
    .active_request_line (active_request_line),
    .staged_request      (staged_request),
    .staged_request_line (staged_request_line),
    .line_valid          (line_valid),
    .line_number         (line_number),
    .line_data           (line_data),
    .finish              (finish),
    .finish_store        (finish_store),
    .store_complete      (store_complete),
    .store_error         (store_error),
    .store_meta          (store_meta),
    .take                (legal_take),
    .take_store          (take_store),
    .free                (legal_free),
    .free_store          (free_store),
    .form_store          (form_store),
    .form_cycle          (form_cycle),
    .form_residuals      (form_residuals)
  );

endmodule
