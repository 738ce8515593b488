// Reset synchronizer, three flops without asynchronous reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_reset_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The port handshake registers take their reset from the second stage, so
  // they fall and rise at the third edge, one cycle ahead of the logic behind them.
  assign port_reset_n = stage2;
  assign reset_n = stage3;

endmodule
