// Core clock reset synchronizer

module shd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Sample both edges of rst_n. An asynchronous assertion would reach the
  // ready outputs and synchronous resets inside the neighbours' setup window.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // bypass for scan
  assign reset = test_mode ? ~rst_n : stage2;

endmodule
