module ddrs_sincos
  import ddrs_pkg::*;
  import ddrs_tables_pkg::*;
(
  input  logic               clk,
  input  logic [17:0]        theta,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  localparam int LINE_W = 27;
  localparam int LEVELS = 4;

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = 9;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // table lookup
  logic [16:0] lookup_mid_s;
  logic [16:0] lookup_mid_c;
  logic [9:0]  lookup_slope_s;
  logic [9:0]  lookup_slope_c;
  logic [8:0]  lookup_fine;
  logic [1:0]  lookup_quadrant;

  logic [6:0] index;
  logic [6:0] mirror_index;

  assign index = theta[15:9];
  assign mirror_index = ~index;

  always_ff @(posedge clk) begin
    lookup_mid_s <= sine_mid(int'(index));
    lookup_mid_c <= sine_mid(int'(mirror_index));
    lookup_slope_s <= sine_slope(int'(mirror_index));
    lookup_slope_c <= sine_slope(int'(index));
    lookup_fine <= theta[8:0];
    lookup_quadrant <= theta[17:16];
  end

  // with d = fine - 256, s1 = (S[i] - G[127-i]) 2^8 + fine G[127-i] and
  // c1 = (S[127-i] + G[i]) 2^8 - fine G[i], so both products are unsigned
  logic [1:0][LINE_W-1:0] product_rows [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [9:0] slope;

    assign slope = (part == 0) ? lookup_slope_s : lookup_slope_c;

    // fine times slope as two rows, 9 -> 6 -> 4 -> 3 -> 2
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      logic [LINE_W-1:0] row [9];

      if (l == 0) begin : g_partial
        for (genvar j = 0; j < 9; j++) begin : g_row
          assign row[j] = LINE_W'(slope & {10{lookup_fine[j]}}) << j;
        end
      end else begin : g_reduce
        localparam int IN_ROWS = rows_after(l - 1);
        localparam int GROUPS = IN_ROWS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [LINE_W-1:0] a;
          logic [LINE_W-1:0] b;
          logic [LINE_W-1:0] c;

          assign a = g_level[l-1].row[3*g];
          assign b = g_level[l-1].row[3*g+1];
          assign c = g_level[l-1].row[3*g+2];
          assign row[2*g] = a ^ b ^ c;
          assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
          assign row[r-GROUPS] = g_level[l-1].row[r];
        end

        for (genvar r = IN_ROWS - GROUPS; r < 9; r++) begin : g_unused
          assign row[r] = '0;
        end
      end
    end

    assign product_rows[part][0] = g_level[LEVELS].row[0];
    assign product_rows[part][1] = g_level[LEVELS].row[1];
  end

  logic signed [18:0]     base_s;
  logic signed [18:0]     base_c;
  logic [1:0][LINE_W-1:0] product_s;
  logic [1:0][LINE_W-1:0] product_c;
  logic [1:0]             slope_quadrant;

  always_ff @(posedge clk) begin
    base_s <= signed'(19'(lookup_mid_s)) - signed'(19'(lookup_slope_s));
    base_c <= signed'(19'(lookup_mid_c)) + signed'(19'(lookup_slope_c));
    product_s <= product_rows[0];
    product_c <= product_rows[1];
    slope_quadrant <= lookup_quadrant;
  end

  // first quadrant values s1 and c1
  logic signed [LINE_W-1:0] line_s;
  logic signed [LINE_W-1:0] line_c;
  logic [1:0]               line_quadrant;

  always_ff @(posedge clk) begin
    line_s <= (LINE_W'(base_s) <<< 8) + product_s[0] + product_s[1];
    line_c <= (LINE_W'(base_c) <<< 8) - product_c[0] - product_c[1];
    line_quadrant <= slope_quadrant;
  end

  // quadrant
  logic signed [LINE_W-1:0] unrounded_s;
  logic signed [LINE_W-1:0] unrounded_c;

  always_ff @(posedge clk) begin
    case (line_quadrant)
      2'd0: begin
        unrounded_s <= line_s;
        unrounded_c <= line_c;
      end
      2'd1: begin
        unrounded_s <= line_c;
        unrounded_c <= -line_s;
      end
      2'd2: begin
        unrounded_s <= -line_s;
        unrounded_c <= -line_c;
      end
      default: begin
        unrounded_s <= -line_c;
        unrounded_c <= line_s;
      end
    endcase
  end

  // requantization
  logic signed [15:0] rounded_s;
  logic signed [15:0] rounded_c;

  ddrs_requant #(
    .IN_W  (LINE_W),
    .SHIFT (SINCOS_SHIFT),
    .OUT_W (16)
  ) u_requant_s (
    .value  (unrounded_s),
    .result (rounded_s)
  );

  ddrs_requant #(
    .IN_W  (LINE_W),
    .SHIFT (SINCOS_SHIFT),
    .OUT_W (16)
  ) u_requant_c (
    .value  (unrounded_c),
    .result (rounded_c)
  );

  always_ff @(posedge clk) begin
    sine <= rounded_s;
    cosine <= rounded_c;
  end

endmodule
