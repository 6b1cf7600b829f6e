// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam int  MARGIN     = 64;
  localparam real PERIOD     = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic rec_ready, cb_tready, res_tready, col_valid, ahb_readyout, ahb_resp;
  logic [63:0] col_data;
  logic [31:0] ahb_rdata;

  honshu_shd dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .rec_valid    (1'b0),
    .rec_ready    (rec_ready),
    .rec_data     (96'd0),
    .cb_tvalid    (1'b0),
    .cb_tready    (cb_tready),
    .cb_tdata     (128'd0),
    .cb_tlast     (1'b0),
    .res_tvalid   (1'b0),
    .res_tready   (res_tready),
    .res_tdata    (128'd0),
    .res_tlast    (1'b0),
    .col_valid    (col_valid),
    .col_ready    (1'b1),
    .col_data     (col_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chain table from the netlist trace: bits 15:0 length, bit 16 inverting, bit 20 on hclk
  logic [31:0] table_words [CHAINS];
  int          length [CHAINS];
  logic        inverting [CHAINS];
  logic        on_hclk [CHAINS];

  logic [31:0] pattern_state [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  int          measured [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic        held [CHAINS];
  int          moved [CHAINS];
  int          failures = 0;

  function automatic logic next_bit(input int chain);
    logic [31:0] value;
    value = pattern_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    pattern_state[chain] = value;
    return value[0];
  endfunction

  // Shift the chains of one clock for a number of cycles, with the other clock stopped.
  task automatic shift_domain(input logic domain_hclk, input int cycles);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
      moved[chain] = 0;
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_hclk[chain] == domain_hclk) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      #(PERIOD / 2.0);
      if (domain_hclk) hclk = 1'b1; else clk = 1'b1;
      #(PERIOD / 2.0);
      if (domain_hclk) hclk = 1'b0; else clk = 1'b0;
      #(PERIOD / 10.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_hclk[chain] != domain_hclk) begin
          if (scan_out[chain] !== held[chain])
            moved[chain]++;
          continue;
        end
        if (measured[chain] < 0 && !$isunknown(scan_out[chain]))
          measured[chain] = cycle;
        if (measured[chain] > 0) begin
          expected = sent[chain][cycle - measured[chain] + 1] ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
          end
        end
      end
    end
  endtask

  task automatic report_domain(input logic domain_hclk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] != domain_hclk)
        continue;
      $display("shift: chain %0d on %s, netlist length %0d, measured length %0d, %0d bits compared, %0d mismatches",
               chain, on_hclk[chain] ? "hclk" : "clk", length[chain], measured[chain], compared[chain],
               mismatches[chain]);
      if (measured[chain] < 0) begin
        failures++;
        $display("shift: chain %0d never delivered a known bit", chain);
      end else if (measured[chain] != length[chain]) begin
        failures++;
        $display("shift: chain %0d is %0d flip-flops long, the netlist gives %0d", chain, measured[chain],
                 length[chain]);
      end
      if (mismatches[chain] != 0)
        failures++;
    end
  endtask

  // Chains of the stopped clock must hold their output.
  task automatic report_stopped(input logic domain_hclk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_hclk[chain] == domain_hclk && moved[chain] != 0) begin
        failures++;
        $display("shift: chain %0d on %s moved in %0d cycles while its clock was stopped", chain,
                 domain_hclk ? "hclk" : "clk", moved[chain]);
      end
    end
  endtask

  int core_cycles;
  int fabric_cycles;
  string table_path;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("BENCH FAIL no chain table given (+chains=FILE)");
      $error("no chain table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      table_words[chain] = 32'hFFFF_FFFF;
    $readmemh(table_path, table_words);

    core_cycles = 0;
    fabric_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_words[chain] === 32'hFFFF_FFFF || $isunknown(table_words[chain])) begin
        $display("BENCH FAIL chain table %s has no entry for chain %0d", table_path, chain);
        $error("short chain table");
        $finish;
      end
      length[chain] = int'(table_words[chain][15:0]);
      inverting[chain] = table_words[chain][16];
      on_hclk[chain] = table_words[chain][20];
      pattern_state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      measured[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (on_hclk[chain])
        fabric_cycles = (2 * length[chain] + MARGIN > fabric_cycles) ? 2 * length[chain] + MARGIN : fabric_cycles;
      else
        core_cycles = (2 * length[chain] + MARGIN > core_cycles) ? 2 * length[chain] + MARGIN : core_cycles;
    end
    if (core_cycles >= MAX_CYCLES || fabric_cycles >= MAX_CYCLES) begin
      $display("BENCH FAIL chains longer than the testbench holds (%0d cycles)", MAX_CYCLES);
      $error("chains too long");
      $finish;
    end

    // shift the clk chains with hclk stopped
    $display("shift: %0d clk cycles at %0.1f ns, hclk stopped", core_cycles, PERIOD);
    shift_domain(1'b0, core_cycles);
    report_domain(1'b0);
    report_stopped(1'b1);

    // shift the hclk chains with clk stopped
    $display("shift: %0d hclk cycles at %0.1f ns, clk stopped", fabric_cycles, PERIOD);
    shift_domain(1'b1, fabric_cycles);
    report_domain(1'b1);
    report_stopped(1'b0);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chain faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
