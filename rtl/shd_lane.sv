// Coefficient and product lane

module shd_lane #(
  parameter int CYCLES = 3
) (
  input  logic                     clk,
  input  logic [1:0]               form_cycle,
  input  logic [CYCLES-1:0][7:0]   words,
  input  logic [11:0]              residual,
  input  logic [CYCLES-1:0][15:0]  terms,
  output logic [27:0]              product
);

  logic        [7:0]  word;
  logic        [12:0] raw;
  logic        [11:0] coefficient_next;
  logic        [11:0] coefficient;
  logic [CYCLES-1:0]  multiply_select;
  logic signed [15:0] term;
  logic signed [21:0] high_next;
  logic signed [21:0] low_next;
  logic signed [21:0] high;
  logic signed [21:0] low;

  // pick this cycle's codebook byte
  always_comb begin
    word = words[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      if (form_cycle == 2'(cycle)) begin
        word = words[cycle];
      end
    end
  end

  // form sat12(16 w + r)
  assign raw = {word[7], word, 4'b0000} + {residual[11], residual};

  always_comb begin
    if (raw[12] != raw[11]) begin
      coefficient_next = raw[12] ? 12'h800 : 12'h7ff;
    end else begin
      coefficient_next = raw[11:0];
    end
  end

  always_ff @(posedge clk) begin
    coefficient <= coefficient_next;
  end

  // select the basis value of the next product
  // Each lane keeps its own select, loaded with its coefficient, so that no shared cycle register fans out to every
  // lane's multiplier. Value 0 is taken when no other cycle matches, as a priority select would.
  always_ff @(posedge clk) begin
    multiply_select[0] <= 1'b1;
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      multiply_select[cycle] <= form_cycle == 2'(cycle);
      if (form_cycle == 2'(cycle)) begin
        multiply_select[0] <= 1'b0;
      end
    end
  end

  // pick the basis value of this product
  always_comb begin
    term = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      term = term | (terms[cycle] & {16{multiply_select[cycle]}});
    end
  end

  // multiply each half of the coefficient
  assign high_next = $signed(coefficient[11:6]) * term;
  assign low_next  = $signed({1'b0, coefficient[5:0]}) * term;

  always_ff @(posedge clk) begin
    high <= high_next;
    low  <= low_next;
  end

  // add the two halves
  always_ff @(posedge clk) begin
    product <= ({{6{high[21]}}, high} << 6) + {{6{low[21]}}, low};
  end

endmodule
