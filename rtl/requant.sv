// Requantizer: scale, rounding shift, saturation, leaky ReLU and residual add
//
// Stage 1 forms two partial products, one for each scale byte. Stage 2 adds
// them and shifts {p, 0} right by the layer shift, which keeps one bit below
// the rounding point, then clips the result to 18 bits without changing the
// saturation outcome. Stage 3 adds the rounding bit, saturates, and applies
// the leaky ReLU and the residual.
module requant (
  input  logic               clk,
  input  logic signed [25:0] acc,
  input  logic        [15:0] scale,
  input  logic         [5:0] shift,
  input  logic               pcm,
  input  logic               relu,
  input  logic               resid,
  input  logic signed  [7:0] resid_value,
  output logic signed [15:0] out_value
);

  logic signed [33:0] low_1;
  logic signed [33:0] high_1;
  logic signed [17:0] shifted_2;

  // Stage 1: partial products
  logic signed [8:0] scale_low;
  logic signed [8:0] scale_high;

  assign scale_low = {1'b0, scale[7:0]};
  assign scale_high = {1'b0, scale[15:8]};

  always_ff @(posedge clk) begin
    low_1 <= acc * scale_low;
    high_1 <= acc * scale_high;
  end

  // Stage 2: sum, shift and clip
  logic signed [41:0] product;
  logic signed [42:0] doubled;
  logic signed [17:0] shifted;
  logic [42:17]       sign_run;
  logic [63:0]        fits_at;
  logic               fits;

  assign product = (42'(high_1) <<< 8) + 42'(low_1);
  assign doubled = {product, 1'b0};
  assign shifted = 18'(doubled >>> shift);

  // The clip test runs beside the shifter. The result fits in 18 bits when
  // the bits of {p, 0} from 17 + shift upwards are all copies of the sign.
  assign sign_run[42] = 1'b1;

  for (genvar i = 17; i < 42; i++) begin : g_sign_run
    assign sign_run[i] = sign_run[i + 1] && (doubled[i] == doubled[42]);
  end

  // Shifts above 25 always fit, the sign covers every bit from 17 up
  assign fits_at = {{38{1'b1}}, sign_run};
  assign fits = fits_at[shift];

  always_ff @(posedge clk) begin
    if (fits) begin
      shifted_2 <= shifted;
    end else if (doubled[42]) begin
      shifted_2 <= -18'sd131072;
    end else begin
      shifted_2 <= 18'sd131071;
    end
  end

  // Stage 3: round, saturate, ReLU, residual
  logic signed [18:0] rounded_twice;
  logic signed [17:0] rounded;
  logic signed [15:0] saturated;
  logic signed [15:0] rectified;
  logic signed  [8:0] resid_sum;
  logic signed [15:0] result;

  assign rounded_twice = shifted_2 + 19'sd1;
  assign rounded = rounded_twice[18:1];

  always_comb begin
    if (pcm) begin
      if (rounded > 18'sd32767) begin
        saturated = 16'sd32767;
      end else if (rounded < -18'sd32768) begin
        saturated = -16'sd32768;
      end else begin
        saturated = rounded[15:0];
      end
    end else begin
      if (rounded > 18'sd127) begin
        saturated = 16'sd127;
      end else if (rounded < -18'sd128) begin
        saturated = -16'sd128;
      end else begin
        saturated = rounded[15:0];
      end
    end
  end

  assign rectified = (relu && saturated[15]) ? (saturated >>> 3) : saturated;
  assign resid_sum = rectified[8:0] + {resid_value[7], resid_value};

  always_comb begin
    if (!resid) begin
      result = rectified;
    end else if (resid_sum > 9'sd127) begin
      result = 16'sd127;
    end else if (resid_sum < -9'sd128) begin
      result = -16'sd128;
    end else begin
      result = {{7{resid_sum[8]}}, resid_sum};
    end
  end

  always_ff @(posedge clk) begin
    out_value <= result;
  end

endmodule
