// Spherical-harmonic basis evaluator

module shd_basis (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [47:0]  direction,
  output logic [255:0] basis
);

  localparam logic signed [15:0] CONSTANT_TERM = 16'sd9244;

  logic       basis_clk;
  logic [3:0] stage_valid;

  logic signed [15:0] x_stage0;
  logic signed [15:0] y_stage0;
  logic signed [15:0] z_stage0;

  logic signed [15:0] x_stage1;
  logic signed [15:0] y_stage1;
  logic signed [15:0] z_stage1;
  logic signed [16:0] xx_stage1;
  logic signed [16:0] yy_stage1;
  logic signed [16:0] zz_stage1;
  logic signed [16:0] xy_stage1;
  logic signed [16:0] yz_stage1;
  logic signed [16:0] xz_stage1;

  logic signed [19:0] xx_wide;
  logic signed [19:0] yy_wide;
  logic signed [19:0] zz_wide;

  logic signed [15:0] x_stage2;
  logic signed [15:0] y_stage2;
  logic signed [15:0] z_stage2;
  logic signed [16:0] xy_stage2;
  logic signed [16:0] yz_stage2;
  logic signed [16:0] xz_stage2;
  logic signed [17:0] p6_stage2;
  logic signed [16:0] p8_stage2;
  logic signed [17:0] sum9_stage2;
  logic signed [18:0] sum11_stage2;
  logic signed [18:0] sum12_stage2;
  logic signed [17:0] sum15_stage2;

  // The low bits of every product are dropped by the shift right by 15.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] square_xx;
  logic signed [31:0] square_yy;
  logic signed [31:0] square_zz;
  logic signed [31:0] product_xy;
  logic signed [31:0] product_yz;
  logic signed [31:0] product_xz;
  logic signed [32:0] product9;
  logic signed [31:0] product10;
  logic signed [33:0] product11;
  logic signed [33:0] product12;
  logic signed [33:0] product13;
  logic signed [31:0] product14;
  logic signed [32:0] product15;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [15:0] p1_stage3;
  logic signed [15:0] p2_stage3;
  logic signed [15:0] p3_stage3;
  logic signed [16:0] p4_stage3;
  logic signed [16:0] p5_stage3;
  logic signed [17:0] p6_stage3;
  logic signed [16:0] p7_stage3;
  logic signed [16:0] p8_stage3;
  logic signed [17:0] p9_stage3;
  logic signed [16:0] p10_stage3;
  logic signed [18:0] p11_stage3;
  logic signed [18:0] p12_stage3;
  logic signed [18:0] p13_stage3;
  logic signed [16:0] p14_stage3;
  logic signed [17:0] p15_stage3;

  logic [15:1][19:0] polynomial;
  logic [15:1][15:0] value;

  function automatic int harmonic_constant(int term);
    case (term)
      1:       return -16011;
      2:       return 16011;
      3:       return -16011;
      4:       return 35801;
      5:       return -35801;
      6:       return 10335;
      7:       return -35801;
      8:       return 17900;
      9:       return -19335;
      10:      return 94720;
      11:      return -14976;
      12:      return 12228;
      13:      return -14976;
      14:      return 47360;
      15:      return -19335;
      default: return 0;
    endcase
  endfunction

  // capture the direction
  always_ff @(posedge clk) begin
    if (start) begin
      x_stage0 <= direction[15:0];
      y_stage0 <= direction[31:16];
      z_stage0 <= direction[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], start};
    end
  end

  // Keep the gate open while a Gaussian is in the four stages after the
  // direction. They have no enable, because they recompute the same values
  // until the next Gaussian arrives, so the output stays valid in between.
  shd_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset | (|stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (basis_clk)
  );

  // form second-order products
  assign square_xx = x_stage0 * x_stage0;
  assign square_yy = y_stage0 * y_stage0;
  assign square_zz = z_stage0 * z_stage0;
  assign product_xy = x_stage0 * y_stage0;
  assign product_yz = y_stage0 * z_stage0;
  assign product_xz = x_stage0 * z_stage0;

  always_ff @(posedge basis_clk) begin
    xx_stage1 <= square_xx[31:15];
    yy_stage1 <= square_yy[31:15];
    zz_stage1 <= square_zz[31:15];
    xy_stage1 <= product_xy[31:15];
    yz_stage1 <= product_yz[31:15];
    xz_stage1 <= product_xz[31:15];
    x_stage1  <= x_stage0;
    y_stage1  <= y_stage0;
    z_stage1  <= z_stage0;
  end

  // sum the squares
  assign xx_wide = 20'(xx_stage1);
  assign yy_wide = 20'(yy_stage1);
  assign zz_wide = 20'(zz_stage1);

  always_ff @(posedge basis_clk) begin
    p6_stage2    <= 18'(20'sd2 * zz_wide - xx_wide - yy_wide);
    p8_stage2    <= 17'(xx_wide - yy_wide);
    sum9_stage2  <= 18'(20'sd3 * xx_wide - yy_wide);
    sum11_stage2 <= 19'(20'sd4 * zz_wide - xx_wide - yy_wide);
    sum12_stage2 <= 19'(20'sd2 * zz_wide - 20'sd3 * xx_wide - 20'sd3 * yy_wide);
    sum15_stage2 <= 18'(xx_wide - 20'sd3 * yy_wide);
    xy_stage2    <= xy_stage1;
    yz_stage2    <= yz_stage1;
    xz_stage2    <= xz_stage1;
    x_stage2     <= x_stage1;
    y_stage2     <= y_stage1;
    z_stage2     <= z_stage1;
  end

  // form third-order products
  assign product9  = y_stage2 * sum9_stage2;
  assign product10 = xy_stage2 * z_stage2;
  assign product11 = y_stage2 * sum11_stage2;
  assign product12 = z_stage2 * sum12_stage2;
  assign product13 = x_stage2 * sum11_stage2;
  assign product14 = z_stage2 * p8_stage2;
  assign product15 = x_stage2 * sum15_stage2;

  always_ff @(posedge basis_clk) begin
    p1_stage3  <= y_stage2;
    p2_stage3  <= z_stage2;
    p3_stage3  <= x_stage2;
    p4_stage3  <= xy_stage2;
    p5_stage3  <= yz_stage2;
    p6_stage3  <= p6_stage2;
    p7_stage3  <= xz_stage2;
    p8_stage3  <= p8_stage2;
    p9_stage3  <= product9[32:15];
    p10_stage3 <= product10[31:15];
    p11_stage3 <= product11[33:15];
    p12_stage3 <= product12[33:15];
    p13_stage3 <= product13[33:15];
    p14_stage3 <= product14[31:15];
    p15_stage3 <= product15[32:15];
  end

  assign polynomial[1]  = 20'(p1_stage3);
  assign polynomial[2]  = 20'(p2_stage3);
  assign polynomial[3]  = 20'(p3_stage3);
  assign polynomial[4]  = 20'(p4_stage3);
  assign polynomial[5]  = 20'(p5_stage3);
  assign polynomial[6]  = 20'(p6_stage3);
  assign polynomial[7]  = 20'(p7_stage3);
  assign polynomial[8]  = 20'(p8_stage3);
  assign polynomial[9]  = 20'(p9_stage3);
  assign polynomial[10] = 20'(p10_stage3);
  assign polynomial[11] = 20'(p11_stage3);
  assign polynomial[12] = 20'(p12_stage3);
  assign polynomial[13] = 20'(p13_stage3);
  assign polynomial[14] = 20'(p14_stage3);
  assign polynomial[15] = 20'(p15_stage3);

  // scale by the constants and saturate
  for (genvar term = 1; term < 16; term++) begin : g_term
    localparam logic signed [39:0] FACTOR = 40'(harmonic_constant(term));

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [39:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               overflow;

    assign scaled   = FACTOR * $signed(40'($signed(polynomial[term])));
    assign overflow = scaled[39:30] != {10{scaled[30]}};

    always_ff @(posedge basis_clk) begin
      if (overflow) begin
        value[term] <= scaled[39] ? 16'h8000 : 16'h7fff;
      end else begin
        value[term] <= scaled[30:15];
      end
    end
  end

  assign basis = {value, CONSTANT_TERM};

endmodule
