module ddrs_interpolator
  import ddrs_pkg::*;
  import ddrs_tables_pkg::*;
(
  input  logic                        clk,
  input  logic [8*128-1:0]            windows,
  input  logic [2:0]                  select_index,
  input  logic [3:0]                  select_mask,
  input  logic [5:0]                  select_fraction,
  output logic signed [SUBBAND_W-1:0] z_i,
  output logic signed [SUBBAND_W-1:0] z_q
);

  // select window and coefficients
  logic [127:0]       selected;
  logic signed [15:0] tap_i [4];
  logic signed [15:0] tap_q [4];
  logic signed [15:0] coefficient [4];

  assign selected = windows[128*select_index +: 128];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tap_i[i] <= select_mask[i] ? selected[32*i +: 16] : '0;
      tap_q[i] <= select_mask[i] ? selected[32*i + 16 +: 16] : '0;
      coefficient[i] <= lagrange_coef(4 * select_fraction + i);
    end
  end

  // products in carry-save form
  logic [31:0] sum_i [4];
  logic [31:0] carry_i [4];
  logic [31:0] sum_q [4];
  logic [31:0] carry_q [4];

  for (genvar i = 0; i < 4; i++) begin : g_tap
    ddrs_product u_product_i (
      .clk           (clk),
      .multiplicand  (tap_i[i]),
      .multiplier    (coefficient[i]),
      .product_sum   (sum_i[i]),
      .product_carry (carry_i[i])
    );

    ddrs_product u_product_q (
      .clk           (clk),
      .multiplicand  (tap_q[i]),
      .multiplier    (coefficient[i]),
      .product_sum   (sum_q[i]),
      .product_carry (carry_q[i])
    );
  end

  // the sum of the four products fits in 32 bits, so it is formed modulo 2^32
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;

  always_ff @(posedge clk) begin
    total_i <= sum_i[0] + carry_i[0] + sum_i[1] + carry_i[1] + sum_i[2] + carry_i[2] + sum_i[3] + carry_i[3];
    total_q <= sum_q[0] + carry_q[0] + sum_q[1] + carry_q[1] + sum_q[2] + carry_q[2] + sum_q[3] + carry_q[3];
  end

  // requantization
  logic signed [SUBBAND_W-1:0] rounded_i;
  logic signed [SUBBAND_W-1:0] rounded_q;

  ddrs_requant #(
    .IN_W  (32),
    .SHIFT (LAGRANGE_SHIFT),
    .OUT_W (SUBBAND_W)
  ) u_requant_i (
    .value  (total_i),
    .result (rounded_i)
  );

  ddrs_requant #(
    .IN_W  (32),
    .SHIFT (LAGRANGE_SHIFT),
    .OUT_W (SUBBAND_W)
  ) u_requant_q (
    .value  (total_q),
    .result (rounded_q)
  );

  always_ff @(posedge clk) begin
    z_i <= rounded_i;
    z_q <= rounded_q;
  end

endmodule
