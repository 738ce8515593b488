// One MAC lane: product register, accumulator, shadow and bias
//
// The accumulator is kept as a low half of 16 bits, a high half of 10 bits
// and the carry out of the low half, which the high half takes one cycle
// later. That keeps the carry chain of each cycle at 16 bits. The shadow
// folds the pending carry in when it takes the finished sum.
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
  logic signed [23:0] bias;
  logic               first_q;
  logic               last_q;
  logic               capture;
  logic        [15:0] acc_low;
  logic        [9:0]  acc_high;
  logic               carry;
  logic        [16:0] low_sum;
  logic        [9:0]  high_base;

  // Bias is loaded at pass start, outside the stall
  always_ff @(posedge clk) begin
    if (bias_load) begin
      bias <= bias_in;
    end
  end

  assign low_sum = {1'b0, first_q ? bias[15:0] : acc_low} + {1'b0, product};
  assign high_base = first_q ? {{2{bias[23]}}, bias[23:16]} : acc_high + {9'd0, carry};

  always_ff @(posedge gated_clk) begin
    product <= activation * weight;
    first_q <= first;
    last_q <= last;
    capture <= last_q;
    acc_low <= low_sum[15:0];
    carry <= low_sum[16];
    acc_high <= high_base + {10{product[15]}};
  end

  // The shadow takes the finished sum one cycle after its last update,
  // while the accumulator already starts the next output step.
  always_ff @(posedge gated_clk) begin
    if (capture) begin
      shadow <= {acc_high + {9'd0, carry}, acc_low};
    end
  end

endmodule
