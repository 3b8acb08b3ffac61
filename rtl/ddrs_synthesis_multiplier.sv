module ddrs_synthesis_multiplier #(
  parameter int WIDTH = 34
) (
  input  logic                                   clk,
  input  logic signed [ddrs_pkg::INVERSE_W-1:0]  operand,
  input  logic [ddrs_pkg::COEF_W/2-1:0]          negate,
  input  logic [ddrs_pkg::COEF_W/2-1:0]          times_one,
  input  logic [ddrs_pkg::COEF_W/2-1:0]          times_two,
  output logic [WIDTH-1:0]                       sum,
  output logic [WIDTH-1:0]                       carry
);

  localparam int OPERAND_W = ddrs_pkg::INVERSE_W;
  localparam int DIGITS = ddrs_pkg::COEF_W / 2;
  localparam int ROW_W = OPERAND_W + 2;

  // each row carries its sign bit inverted, which adds 2^(ROW_W-1) per row,
  // and this constant takes it off again, so no row needs sign extension
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total + (WIDTH'(1) << (ROW_W - 1 + 2 * k));
    end
    return -total;
  endfunction

  logic [DIGITS:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           correction;
  logic [WIDTH-1:0]           next_sum;
  logic [WIDTH-1:0]           next_carry;

  // radix-4 partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [ROW_W-1:0] selected;
    logic [ROW_W-1:0] flipped;

    always_comb begin
      if (times_one[k]) begin
        selected = {{2{operand[OPERAND_W-1]}}, operand};
      end else if (times_two[k]) begin
        selected = {operand[OPERAND_W-1], operand, 1'b0};
      end else begin
        selected = '0;
      end
    end

    assign flipped = selected ^ {ROW_W{negate[k]}};
    assign rows[k] = WIDTH'({~flipped[ROW_W-1], flipped[ROW_W-2:0]}) << (2 * k);
  end

  // the +1 of each negated row and the sign offset share one row
  always_comb begin
    correction = sign_offset();
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = negate[k];
    end
  end

  assign rows[DIGITS] = correction;

  ddrs_synthesis_compress #(
    .WIDTH  (WIDTH),
    .INPUTS (DIGITS + 1)
  ) u_compress (
    .rows  (rows),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge clk) begin
    sum <= next_sum;
    carry <= next_carry;
  end

endmodule
