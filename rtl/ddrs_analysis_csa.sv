module ddrs_analysis_csa #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16,
  parameter int OUT_COUNT = 2
) (
  input  logic [COUNT*WIDTH-1:0]     operands,
  output logic [OUT_COUNT*WIDTH-1:0] results
);

  // Each full-adder row takes the three oldest vectors of the list and appends
  // its sum and carry, so the rows fill level by level like a Wallace tree.
  // All vectors are modulo 2^WIDTH, and the carry out of the top bit is dropped.
  localparam int STEPS = COUNT - OUT_COUNT;
  localparam int NODES = COUNT + 2 * STEPS;

  logic [NODES*WIDTH-1:0] nodes;

  assign nodes[COUNT*WIDTH-1:0] = operands;

  for (genvar i = 0; i < STEPS; i++) begin : g_row
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = nodes[WIDTH * (3 * i) +: WIDTH];
    assign b = nodes[WIDTH * (3 * i + 1) +: WIDTH];
    assign c = nodes[WIDTH * (3 * i + 2) +: WIDTH];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign nodes[WIDTH * (COUNT + 2 * i) +: WIDTH] = a ^ b ^ c;
    assign nodes[WIDTH * (COUNT + 2 * i + 1) +: WIDTH] = {majority, 1'b0};
  end

  assign results = nodes[NODES*WIDTH-1:3*STEPS*WIDTH];

endmodule
