// Lane array and channel sums

module shd_lane_array #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            capture,
  input  logic [383:0]    read_words,
  input  logic            form_valid,
  input  logic [1:0]      form_cycle,
  input  logic [12*LANES-1:0] form_residuals,
  input  logic [255:0]    basis,

  output logic [1:0]      write_valid,
  output logic [1:0][1:0] write_channel,
  output logic [1:0][9:0] write_value
);

  localparam int CYCLES = 48 / LANES;
  localparam int GROUPS = LANES / 4;

  logic         lane_clk;
  logic         words_clk;
  logic [383:0] words;

  logic       coefficient_valid;
  logic [1:0] coefficient_cycle;
  logic       partial_valid;
  logic       product_valid;
  logic       group_valid;
  logic [1:0] partial_cycle;
  logic [1:0] product_cycle;
  logic [1:0] group_cycle;

  logic [LANES-1:0][27:0]  product;
  logic [GROUPS-1:0][29:0] group_sum;

  logic [1:0]        first_channel;
  logic [GROUPS-1:0] first_mask;
  logic              carry_in;
  logic              first_ends;
  logic              second_exists;
  logic              second_ends;
  logic [31:0]       first_sum;
  logic [31:0]       second_sum;
  logic [31:0]       carry;

  logic [1:0]        channel_valid;
  logic [1:0][1:0]   channel_index;
  logic [1:0][31:0]  channel_sum;

  // gate the lane clock
  shd_clock_gate u_gate (
    .clk       (clk),
    .enable    (reset | capture | form_valid | coefficient_valid | partial_valid | product_valid | group_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // capture the codebook words
  shd_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= read_words;
  end

  // track stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      coefficient_valid <= 1'b0;
      partial_valid     <= 1'b0;
      product_valid     <= 1'b0;
      group_valid       <= 1'b0;
    end else begin
      coefficient_valid <= form_valid;
      partial_valid     <= coefficient_valid;
      product_valid     <= partial_valid;
      group_valid       <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    coefficient_cycle <= form_cycle;
    partial_cycle     <= coefficient_cycle;
    product_cycle     <= partial_cycle;
    group_cycle       <= product_cycle;
  end

  // Lane k takes product p = cycle * LANES + k, which is codebook byte p,
  // residual p and basis value p mod 16. The decoders send residual k of
  // the cycle's group.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CYCLES-1:0][7:0]  lane_words;
    logic [CYCLES-1:0][15:0] lane_terms;

    for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_cycle
      localparam int INDEX = cycle * LANES + lane;

      assign lane_words[cycle] = words[8*INDEX +: 8];
      assign lane_terms[cycle] = basis[16*(INDEX % 16) +: 16];
    end

    shd_lane #(
      .CYCLES (CYCLES)
    ) u_lane (
      .clk            (lane_clk),
      .form_cycle     (form_cycle),
      .words          (lane_words),
      .residual       (form_residuals[12*lane +: 12]),
      .terms          (lane_terms),
      .product        (product[lane])
    );
  end

  // add four products per group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [29:0] sum;

    always_comb begin
      sum = 30'd0;
      for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
        sum = sum + {{2{product[lane][27]}}, product[lane]};
      end
    end

    always_ff @(posedge lane_clk) begin
      group_sum[group] <= sum;
    end
  end

  // Sort this cycle's groups into the channel that is open and the next one.
  // A channel that spans two cycles is carried over, which never happens at
  // 16 lanes.
  always_comb begin
    first_channel = 2'd0;
    first_mask    = '1;
    carry_in      = 1'b0;
    first_ends    = 1'b1;
    second_exists = 1'b0;
    second_ends   = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (group_cycle == 2'(cycle)) begin
        first_channel = 2'(cycle * GROUPS / 4);
        for (int group = 0; group < GROUPS; group++) begin
          first_mask[group] = (cycle * GROUPS + group) / 4 == cycle * GROUPS / 4;
        end
        carry_in      = 4 * (cycle * GROUPS / 4) < cycle * GROUPS;
        first_ends    = 4 * (cycle * GROUPS / 4) + 4 <= (cycle + 1) * GROUPS;
        second_exists = ((cycle + 1) * GROUPS - 1) / 4 != cycle * GROUPS / 4;
        second_ends   = second_exists && 4 * (cycle * GROUPS / 4) + 8 <= (cycle + 1) * GROUPS;
      end
    end
  end

  // add the groups of each channel
  always_comb begin
    first_sum  = carry_in ? carry : 32'd0;
    second_sum = 32'd0;
    for (int group = 0; group < GROUPS; group++) begin
      first_sum  = first_sum + ({{2{group_sum[group][29]}}, group_sum[group]} & {32{first_mask[group]}});
      second_sum = second_sum + ({{2{group_sum[group][29]}}, group_sum[group]} & {32{~first_mask[group]}});
    end
  end

  always_ff @(posedge lane_clk) begin
    channel_sum[0]   <= first_sum;
    channel_sum[1]   <= second_sum;
    channel_index[0] <= first_channel;
    channel_index[1] <= first_channel + 2'd1;
    if (group_valid && !first_ends) begin
      carry <= first_sum;
    end else if (group_valid && second_exists && !second_ends) begin
      carry <= second_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_valid <= 2'b00;
    end else begin
      channel_valid[0] <= group_valid & first_ends;
      channel_valid[1] <= group_valid & second_ends;
    end
  end

  // add 2^25, divide by 2^16 rounding half to even, clamp to 0..1023
  for (genvar slot = 0; slot < 2; slot++) begin : g_round
    logic [15:0] whole;
    logic [15:0] fraction;
    logic        round_up;
    logic [17:0] rounded;

    assign whole    = channel_sum[slot][31:16];
    assign fraction = channel_sum[slot][15:0];
    assign round_up = fraction[15] && (fraction[14:0] != 15'd0 || whole[0]);
    assign rounded  = {{2{whole[15]}}, whole} + 18'd512 + {17'd0, round_up};

    always_comb begin
      if (rounded[17]) begin
        write_value[slot] = 10'd0;
      end else if (rounded[16:10] != 7'd0) begin
        write_value[slot] = 10'd1023;
      end else begin
        write_value[slot] = rounded[9:0];
      end
    end

    assign write_valid[slot]   = channel_valid[slot];
    assign write_channel[slot] = channel_index[slot];
  end

endmodule
