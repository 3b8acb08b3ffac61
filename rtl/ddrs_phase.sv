module ddrs_phase
  import ddrs_pkg::*;
(
  input  logic                 clk,
  input  logic [2:0]           tau_index,
  input  logic [DELAY_W-1:0]   tau,
  input  logic [PHASE_W-1:0]   tau_phase,
  input  logic [CARRIER_W-1:0] tau_carrier,
  output logic [17:0]          theta
);

  localparam int PHASE_BITS = 54;
  localparam int FACTOR_W = CARRIER_W + 2;
  localparam int ROWS = DELAY_W + 3;
  localparam int MIDDLE_ROWS = 5;

  // factor -(C + n_k 2^20), where -n_k is the 4-bit complement of 2k
  logic signed [3:0]          centre_number;
  logic signed [FACTOR_W-1:0] centre;
  logic [FACTOR_W-1:0]        factor;
  logic [DELAY_W-1:0]         factor_tau;
  logic [PHASE_W-1:0]         factor_phase;

  assign centre_number = ~{tau_index, 1'b0};
  assign centre = FACTOR_W'(centre_number) <<< 20;

  always_ff @(posedge clk) begin
    factor <= centre - signed'(FACTOR_W'(tau_carrier));
    factor_tau <= tau;
    factor_phase <= tau_phase;
  end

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

  // P = phi 2^22 + factor tau modulo 2^54, with one row per bit of tau for
  // the unsigned part of the factor and two rows for its sign weight -2^34
  logic negative;

  assign negative = factor[FACTOR_W-1];

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [PHASE_BITS-1:0] row [ROWS];

    if (l == 0) begin : g_partial
      for (genvar j = 0; j < DELAY_W; j++) begin : g_row
        assign row[j] = PHASE_BITS'(factor & {FACTOR_W{factor_tau[j]}}) << j;
      end

      assign row[DELAY_W] = {~factor_tau[PHASE_BITS-FACTOR_W-1:0] & {(PHASE_BITS-FACTOR_W){negative}}, {FACTOR_W{1'b0}}};
      assign row[DELAY_W+1] = PHASE_BITS'(negative) << FACTOR_W;
      assign row[DELAY_W+2] = {factor_phase, 22'd0};
    end else begin : g_reduce
      localparam int IN_ROWS = rows_after(l - 1);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [PHASE_BITS-1:0] a;
        logic [PHASE_BITS-1:0] b;
        logic [PHASE_BITS-1:0] c;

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

  logic [MIDDLE_ROWS-1:0][PHASE_BITS-1:0] middle;
  logic [PHASE_BITS-1:0]                  total;

  always_ff @(posedge clk) begin
    for (int r = 0; r < MIDDLE_ROWS; r++) begin
      middle[r] <= g_level[LEVELS].row[r];
    end
  end

  always_ff @(posedge clk) begin
    total <= middle[0] + middle[1] + middle[2] + middle[3] + middle[4];
  end

  // round half to even, modulo one cycle
  logic [17:0] coarse;
  logic        round_up;
  logic [17:0] rounded;

  always_ff @(posedge clk) begin
    coarse <= total[53:36];
    round_up <= total[35] & (total[36] | (|total[34:0]));
  end

  always_ff @(posedge clk) begin
    rounded <= coarse + 18'(round_up);
  end

  // one more register so that sine and cosine meet the interpolator output
  always_ff @(posedge clk) begin
    theta <= rounded;
  end

endmodule
