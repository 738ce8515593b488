// One MAC lane: product register, accumulator, shadow and bias
module mac_lane (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic signed  [7:0] activation,
  input  logic signed  [7:0] weight,
  input  logic               first,
  input  logic               last,
  input  logic               bias_load,
  input  logic signed [23:0] bias_in,
  output logic signed [25:0] shadow
);

  logic signed [15:0] product;
  logic signed [25:0] acc;
  logic signed [23:0] bias;
  logic               first_q;
  logic               last_q;
  logic               capture;

  // Bias is loaded at pass start, outside the stall
  always_ff @(posedge clk) begin
    if (bias_load) begin
      bias <= bias_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    product <= activation * weight;
    first_q <= first;
    last_q <= last;
    capture <= last_q;
    acc <= (first_q ? 26'(bias) : acc) + 26'(product);
  end

  // The shadow takes the finished sum one cycle after its last update,
  // while the accumulator already starts the next output step.
  always_ff @(posedge gated_clk) begin
    if (capture) begin
      shadow <= acc;
    end
  end

endmodule
