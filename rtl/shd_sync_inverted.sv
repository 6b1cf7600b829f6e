// Two-stage synchronizer with an inverting second stage

module shd_sync_inverted (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2_n;

  // The second stage holds the first stage's complement, as a flip-flop with an inverted output only does when it
  // takes the first stage's output directly. Neither stage has a reset.
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2_n <= ~stage1;
  end

  assign data_out = ~stage2_n;

endmodule
