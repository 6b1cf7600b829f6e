// Gaussian sequencer

module shd_sequencer #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            reset,

  input  logic            issue_valid,
  input  logic [2:0]      issue_load,
  input  logic [7:0]      issue_entry,
  output logic            issue_take,

  input  logic [1:0][1:0] bank_state,
  input  logic [1:0][2:0] bank_load,
  input  logic            queue_space,

  output logic            read_valid,
  output logic            read_bank,
  output logic [7:0]      read_entry,
  output logic            frontier_valid,
  output logic [2:0]      frontier_load,

  output logic            capture,
  output logic            form_valid,
  output logic [1:0]      form_cycle,
  output logic            form_release
);

  localparam int CYCLES = 48 / LANES;

  // Read the codebook two cycles after the take, so that the coefficients
  // meet the basis values, which arrive five cycles after the take.
  localparam int READ_DELAY = 2;

  logic       bank_ready;
  logic [1:0] slot_wait;

  logic [READ_DELAY:1]       stage_valid;
  logic [READ_DELAY:1][2:0]  stage_load;
  logic [READ_DELAY:1][7:0]  stage_entry;

  // take when the bank, a queue slot and the lanes are free
  assign bank_ready = bank_state[issue_load[0]] == 2'd2 && bank_load[issue_load[0]] == issue_load;
  assign issue_take = issue_valid && slot_wait == 2'd0 && queue_space && bank_ready;

  // hold the next take for the lane cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_wait <= 2'd0;
    end else if (issue_take) begin
      slot_wait <= 2'(CYCLES - 1);
    end else if (slot_wait != 2'd0) begin
      slot_wait <= slot_wait - 2'd1;
    end
  end

  // delay the codebook read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_DELAY-1:1], issue_take};
    end
  end

  always_ff @(posedge clk) begin
    stage_load  <= {stage_load[READ_DELAY-1:1], issue_load};
    stage_entry <= {stage_entry[READ_DELAY-1:1], issue_entry};
  end

  assign read_valid = stage_valid[READ_DELAY];
  assign read_bank  = stage_load[READ_DELAY][0];
  assign read_entry = stage_entry[READ_DELAY];

  // find the load of the oldest record that has not read its words
  always_comb begin
    frontier_valid = issue_valid;
    frontier_load  = issue_load;
    for (int stage = 1; stage <= READ_DELAY; stage++) begin
      if (stage_valid[stage]) begin
        frontier_valid = 1'b1;
        frontier_load  = stage_load[stage];
      end
    end
  end

  // capture the words, then form one lane cycle per clock
  always_ff @(posedge clk) begin
    if (reset) begin
      capture    <= 1'b0;
      form_valid <= 1'b0;
      form_cycle <= 2'd0;
    end else begin
      capture <= read_valid;
      if (capture) begin
        form_valid <= 1'b1;
        form_cycle <= 2'd0;
      end else if (form_valid && form_cycle == 2'(CYCLES - 1)) begin
        form_valid <= 1'b0;
        form_cycle <= 2'd0;
      end else if (form_valid) begin
        form_cycle <= form_cycle + 2'd1;
      end
    end
  end

  assign form_release = form_valid && form_cycle == 2'(CYCLES - 1);

endmodule
