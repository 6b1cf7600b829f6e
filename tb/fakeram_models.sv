// SRAM models for netlist workload runs

`timescale 1ns/1ps

// The kit's models OR a write into the old word. This one replaces the word, as the macros do, and otherwise
// keeps the kit's behaviour: unknown read data while disabled, and the whole array lost on an unknown address or
// write enable.
module fakeram_model #(
  parameter int BITS = 128,
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  output logic [BITS-1:0]         rd_out,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic                    we_in,
  input  logic [BITS-1:0]         wd_in,
  input  logic                    clk,
  input  logic                    ce_in
);

  logic [BITS-1:0] memory [WORDS];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < WORDS; word++)
          memory[word] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  fakeram_model #(.BITS(128)) u_model (.*);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  fakeram_model #(.BITS(64)) u_model (.*);
endmodule
