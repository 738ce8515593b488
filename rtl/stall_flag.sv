// One regional copy of the registered stall flags
module stall_flag (
  input  logic       clk,
  input  logic       clear,
  input  logic [2:0] flag_next,
  output logic       stall
);

  logic [2:0] stall_flag_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      stall_flag_q <= '0;
    end else begin
      stall_flag_q <= flag_next;
    end
  end

  assign stall = |stall_flag_q;

endmodule
