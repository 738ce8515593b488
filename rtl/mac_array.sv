// MAC array: eight lane groups of four lanes, each group on its own gated clock
module mac_array #(
  parameter int LANES = 32
) (
  input  logic                     clk,
  input  logic [LANES/4-1:0]       gated_clk,
  input  logic [LANES/4-1:0][7:0]  activation,
  input  logic [LANES-1:0][7:0]    weight,
  input  logic [LANES/4-1:0]       first,
  input  logic [LANES/4-1:0]       last,
  input  logic [3:0]               bias_load,
  input  logic [255:0]             row_data,
  output logic [LANES-1:0][25:0]   shadow
);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mac_lane u_lane (
      .clk        (clk),
      .gated_clk  (gated_clk[j / 4]),
      .activation (activation[j / 4]),
      .weight     (weight[j]),
      .first      (first[j / 4]),
      .last       (last[j / 4]),
      .bias_load  (bias_load[j / 8]),
      .bias_in    (row_data[32 * (j % 8) +: 24]),
      .shadow     (shadow[j])
    );
  end

endmodule
