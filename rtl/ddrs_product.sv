module ddrs_product (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic [31:0]        product_sum,
  output logic [31:0]        product_carry
);

  localparam int ROWS = 17;

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 6;

  // signed partial products with the sign terms inverted and the constant
  // 2^31 + 2^16 added, so every row is unsigned (Baugh-Wooley)
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [31:0] row [ROWS];

    if (l == 0) begin : g_partial
      for (genvar i = 0; i < 16; i++) begin : g_row
        logic [15:0] partial;

        assign partial = multiplicand & {16{multiplier[i]}};

        if (i < 15) begin : g_plain
          assign row[i] = 32'({~partial[15], partial[14:0]}) << i;
        end else begin : g_sign
          assign row[i] = 32'({partial[15], ~partial[14:0]}) << i;
        end
      end

      assign row[16] = 32'h8001_0000;
    end else begin : g_reduce
      localparam int IN_ROWS = rows_after(l - 1);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
        assign row[r-GROUPS] = g_level[l-1].row[r];
      end

      for (genvar r = IN_ROWS - GROUPS; r < ROWS; r++) begin : g_unused
        assign row[r] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= g_level[LEVELS].row[0];
    product_carry <= g_level[LEVELS].row[1];
  end

endmodule
