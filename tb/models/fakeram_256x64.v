`timescale 1ns/1ps

// Behavioural 256 x 64 single-port SRAM, read data valid for one cycle
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
  end

endmodule
