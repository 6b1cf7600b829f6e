// Core clock reset synchronizer

module shd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic rst;
  logic test_mode_n;

  // Sample both edges of rst_n. An asynchronous assertion would reach the
  // ready outputs and synchronous resets inside the neighbours' setup window.
  always_ff @(posedge clk) begin
    stage1 <= rst;
    stage2 <= stage1;
  end

  // Bypass for scan: reset = test_mode ? ~rst_n : stage2. The kit has no
  // two-input multiplexer cell, so the bypass is its AND-OR form, built of
  // kit cells that synthesis keeps. Written as RTL, synthesis merged it into
  // a gate with a redundant rst_n & stage2 term, through which rst_n still
  // reached the core reset with test_mode held at 0 (the functional mode's
  // reset crossing report). With these cells, test_mode = 0 cuts rst_n off.
  INVx2_ASAP7_75t_R u_bypass_rst (
    .A (rst_n),
    .Y (rst)
  );

  INVx2_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset)
  );

endmodule
