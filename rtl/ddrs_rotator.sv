module ddrs_rotator
  import ddrs_pkg::*;
(
  input  logic                        clk,
  input  logic signed [SUBBAND_W-1:0] z_i,
  input  logic signed [SUBBAND_W-1:0] z_q,
  input  logic signed [15:0]          sine,
  input  logic signed [15:0]          cosine,
  output logic signed [SUBBAND_W-1:0] r_i,
  output logic signed [SUBBAND_W-1:0] r_q
);

  // products in carry-save form
  logic [31:0] product_sum [4];
  logic [31:0] product_carry [4];

  ddrs_product u_i_cos (
    .clk           (clk),
    .multiplicand  (z_i),
    .multiplier    (cosine),
    .product_sum   (product_sum[0]),
    .product_carry (product_carry[0])
  );

  ddrs_product u_q_sin (
    .clk           (clk),
    .multiplicand  (z_q),
    .multiplier    (sine),
    .product_sum   (product_sum[1]),
    .product_carry (product_carry[1])
  );

  ddrs_product u_i_sin (
    .clk           (clk),
    .multiplicand  (z_i),
    .multiplier    (sine),
    .product_sum   (product_sum[2]),
    .product_carry (product_carry[2])
  );

  ddrs_product u_q_cos (
    .clk           (clk),
    .multiplicand  (z_q),
    .multiplier    (cosine),
    .product_sum   (product_sum[3]),
    .product_carry (product_carry[3])
  );

  // complex multiply, formed modulo 2^32 because the length of (cos, sin)
  // stays close to 2^15
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= product_sum[0] + product_carry[0] - product_sum[1] - product_carry[1];
    sum_q <= product_sum[2] + product_carry[2] + product_sum[3] + product_carry[3];
  end

  // requantization
  logic signed [SUBBAND_W-1:0] rounded_i;
  logic signed [SUBBAND_W-1:0] rounded_q;

  ddrs_requant #(
    .IN_W  (32),
    .SHIFT (ROTATOR_SHIFT),
    .OUT_W (SUBBAND_W)
  ) u_requant_i (
    .value  (sum_i),
    .result (rounded_i)
  );

  ddrs_requant #(
    .IN_W  (32),
    .SHIFT (ROTATOR_SHIFT),
    .OUT_W (SUBBAND_W)
  ) u_requant_q (
    .value  (sum_q),
    .result (rounded_q)
  );

  always_ff @(posedge clk) begin
    r_i <= rounded_i;
    r_q <= rounded_q;
  end

endmodule
