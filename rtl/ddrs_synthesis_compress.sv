module ddrs_synthesis_compress #(
  parameter int WIDTH = 34,
  parameter int INPUTS = 7
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  // one level of 3:2 adders, then the next level on the rows that remain,
  // all modulo 2^WIDTH
  localparam int ADDERS = (INPUTS / 3 < INPUTS - 2) ? INPUTS / 3 : INPUTS - 2;
  localparam int REMAINING = INPUTS - ADDERS;

  logic [REMAINING-1:0][WIDTH-1:0] reduced;

  for (genvar a = 0; a < ADDERS; a++) begin : g_adder
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-2:0] majority;

    assign x = rows[3*a];
    assign y = rows[3*a+1];
    assign z = rows[3*a+2];
    assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
    assign reduced[2*a] = x ^ y ^ z;
    assign reduced[2*a+1] = {majority, 1'b0};
  end

  for (genvar r = 3 * ADDERS; r < INPUTS; r++) begin : g_pass
    assign reduced[r-ADDERS] = rows[r];
  end

  if (REMAINING == 2) begin : g_last
    assign sum = reduced[0];
    assign carry = reduced[1];
  end else begin : g_next
    ddrs_synthesis_compress #(
      .WIDTH  (WIDTH),
      .INPUTS (REMAINING)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
