module ddrs_dft8 #(
  parameter bit INVERSE = 1'b0,
  parameter int IN_W = 18,
  parameter int OUT_W = 16,
  parameter int SHIFT = 5
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [2:0]              in_index,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  output logic                    out_valid,
  output logic [2:0]              out_index,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q
);

  localparam int LATENCY = 13;

  localparam logic [15:0] TWIDDLE = 16'(ddrs_pkg::TWIDDLE);
  localparam int PAIR_W = IN_W + 1;
  localparam int HALF_W = IN_W + 2;
  localparam int TERM_W = IN_W + 3;
  localparam int SUM_W = IN_W + 20;

  typedef struct packed {
    logic signed [HALF_W-1:0] i;
    logic signed [HALF_W-1:0] q;
  } half_t;

  typedef struct packed {
    logic signed [TERM_W-1:0] i;
    logic signed [TERM_W-1:0] q;
  } term_t;

  // a + turn(b) or a - turn(b), where turn is the rotation by -i, or by +i
  // for the inverse transform
  function automatic half_t add_turned(
    input logic signed [PAIR_W-1:0] a_i,
    input logic signed [PAIR_W-1:0] a_q,
    input logic signed [PAIR_W-1:0] b_i,
    input logic signed [PAIR_W-1:0] b_q,
    input bit                       negate
  );
    half_t result;
    if (INVERSE ^ negate) begin
      result.i = HALF_W'(a_i) - HALF_W'(b_q);
      result.q = HALF_W'(a_q) + HALF_W'(b_i);
    end else begin
      result.i = HALF_W'(a_i) + HALF_W'(b_q);
      result.q = HALF_W'(a_q) - HALF_W'(b_i);
    end
    return result;
  endfunction

  // multiplication by 1 - i, or 1 + i for the inverse transform
  function automatic term_t twiddle_one(input half_t a);
    term_t result;
    if (INVERSE) begin
      result.i = TERM_W'(a.i) - TERM_W'(a.q);
      result.q = TERM_W'(a.q) + TERM_W'(a.i);
    end else begin
      result.i = TERM_W'(a.i) + TERM_W'(a.q);
      result.q = TERM_W'(a.q) - TERM_W'(a.i);
    end
    return result;
  endfunction

  function automatic int ones_below(input int position);
    int count;
    count = 0;
    for (int s = 0; s < position; s++) begin
      count += int'(TWIDDLE[s]);
    end
    return count;
  endfunction

  localparam int TWIDDLE_ROWS = ones_below(16);

  // input pairs x[b] and x[b + 4]: a group arrives on consecutive cycles,
  // so every sample meets its partner four cycles later
  logic signed [IN_W-1:0]   early_i [4];
  logic signed [IN_W-1:0]   early_q [4];
  logic signed [PAIR_W-1:0] sum_i [4];
  logic signed [PAIR_W-1:0] sum_q [4];
  logic signed [PAIR_W-1:0] difference_i [4];
  logic signed [PAIR_W-1:0] difference_q [4];

  always_ff @(posedge clk) begin
    early_i[0] <= in_i;
    early_q[0] <= in_q;
    for (int b = 1; b < 4; b++) begin
      early_i[b] <= early_i[b-1];
      early_q[b] <= early_q[b-1];
    end
    for (int b = 0; b < 3; b++) begin
      sum_i[b] <= sum_i[b+1];
      sum_q[b] <= sum_q[b+1];
      difference_i[b] <= difference_i[b+1];
      difference_q[b] <= difference_q[b+1];
    end
    sum_i[3] <= PAIR_W'(early_i[3]) + PAIR_W'(in_i);
    sum_q[3] <= PAIR_W'(early_q[3]) + PAIR_W'(in_q);
    difference_i[3] <= PAIR_W'(early_i[3]) - PAIR_W'(in_i);
    difference_q[3] <= PAIR_W'(early_q[3]) - PAIR_W'(in_q);
  end

  logic group_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
    end else begin
      group_done <= in_valid && (in_index == 3'd7);
    end
  end

  // second radix-2 level, held for the eight outputs of the group
  half_t even_sum;
  half_t even_difference;
  half_t odd_sum;
  half_t odd_difference;
  half_t odd_plus;
  half_t odd_minus;
  half_t twiddled_first;
  half_t twiddled_third;

  always_ff @(posedge clk) begin
    if (group_done) begin
      even_sum.i <= HALF_W'(sum_i[0]) + HALF_W'(sum_i[2]);
      even_sum.q <= HALF_W'(sum_q[0]) + HALF_W'(sum_q[2]);
      even_difference.i <= HALF_W'(sum_i[0]) - HALF_W'(sum_i[2]);
      even_difference.q <= HALF_W'(sum_q[0]) - HALF_W'(sum_q[2]);
      odd_sum.i <= HALF_W'(sum_i[1]) + HALF_W'(sum_i[3]);
      odd_sum.q <= HALF_W'(sum_q[1]) + HALF_W'(sum_q[3]);
      odd_difference.i <= HALF_W'(sum_i[1]) - HALF_W'(sum_i[3]);
      odd_difference.q <= HALF_W'(sum_q[1]) - HALF_W'(sum_q[3]);
      odd_plus <= add_turned(difference_i[0], difference_q[0], difference_i[2], difference_q[2], 1'b0);
      odd_minus <= add_turned(difference_i[0], difference_q[0], difference_i[2], difference_q[2], 1'b1);
      twiddled_first <= add_turned(difference_i[1], difference_q[1], difference_i[3], difference_q[3], 1'b0);
      twiddled_third <= add_turned(difference_i[3], difference_q[3], difference_i[1], difference_q[1], 1'b0);
    end
  end

  logic       serial_valid;
  logic [2:0] serial_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_valid <= 1'b0;
    end else begin
      serial_valid <= group_done || (serial_valid && (serial_index != 3'd7));
    end
    serial_index <= group_done ? 3'd0 : serial_index + 3'd1;
  end

  // output k is 2^16 A + TWIDDLE B, one k per cycle, with A = first +- second.
  // B is zero for even k, and B for k = 5 and 7 is minus B for k = 1 and 3.
  half_t first;
  half_t second;
  logic  subtract_i;
  logic  subtract_q;
  half_t twiddle_source;

  assign first = serial_index[0] ? (serial_index[1] ? odd_minus : odd_plus)
                                 : (serial_index[1] ? even_difference : even_sum);
  assign second = serial_index[0] ? '0 : (serial_index[1] ? {odd_difference.q, odd_difference.i} : odd_sum);

  // rotation of the odd difference for k = 2 and 6
  assign subtract_i = serial_index[1] ? (serial_index[2] ^ INVERSE) : serial_index[2];
  assign subtract_q = serial_index[1] ? !(serial_index[2] ^ INVERSE) : serial_index[2];
  assign twiddle_source = serial_index[1] ? twiddled_third : twiddled_first;

  term_t      plain;
  term_t      twiddled;
  logic       term_valid;
  logic [2:0] term_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= serial_valid;
    end
    term_index <= serial_index;
    plain.i <= subtract_i ? TERM_W'(first.i) - TERM_W'(second.i) : TERM_W'(first.i) + TERM_W'(second.i);
    plain.q <= subtract_q ? TERM_W'(first.q) - TERM_W'(second.q) : TERM_W'(first.q) + TERM_W'(second.q);
    twiddled <= twiddle_one(twiddle_source);
  end

  // carry-save sum of 2^16 A and the twiddle rows of B, with the top bits
  // inverted to avoid sign extension
  logic                    odd_output;
  logic                    negate;
  logic signed [TERM_W-1:0] b_i;
  logic signed [TERM_W-1:0] b_q;
  logic [SUM_W-1:0]        constant_term;
  logic [(TWIDDLE_ROWS+2)*SUM_W-1:0] rows_i;
  logic [(TWIDDLE_ROWS+2)*SUM_W-1:0] rows_q;
  logic [2*SUM_W-1:0]                pair_i;
  logic [2*SUM_W-1:0]                pair_q;

  localparam logic [SUM_W-1:0] OFFSET = SUM_W'(-(longint'(1) << (TERM_W - 1 + 16))
                                               - (longint'(TWIDDLE) << (TERM_W - 1)));
  localparam logic [SUM_W-1:0] OFFSET_NEGATED = OFFSET + SUM_W'(TWIDDLE);

  assign odd_output = term_index[0];
  assign negate = term_index[2];
  assign b_i = twiddled.i ^ {TERM_W{negate}};
  assign b_q = twiddled.q ^ {TERM_W{negate}};
  assign constant_term = (odd_output && negate) ? OFFSET_NEGATED : OFFSET;

  assign rows_i[0 +: SUM_W] = SUM_W'({~plain.i[TERM_W-1], plain.i[TERM_W-2:0]}) << 16;
  assign rows_q[0 +: SUM_W] = SUM_W'({~plain.q[TERM_W-1], plain.q[TERM_W-2:0]}) << 16;
  assign rows_i[SUM_W +: SUM_W] = constant_term;
  assign rows_q[SUM_W +: SUM_W] = constant_term;

  for (genvar s = 0; s < 16; s++) begin : g_twiddle
    if (TWIDDLE[s]) begin : g_row
      logic [TERM_W-1:0] masked_i;
      logic [TERM_W-1:0] masked_q;

      assign masked_i = odd_output ? {~b_i[TERM_W-1], b_i[TERM_W-2:0]} : {1'b1, {(TERM_W - 1){1'b0}}};
      assign masked_q = odd_output ? {~b_q[TERM_W-1], b_q[TERM_W-2:0]} : {1'b1, {(TERM_W - 1){1'b0}}};
      assign rows_i[SUM_W * (2 + ones_below(s)) +: SUM_W] = SUM_W'(masked_i) << s;
      assign rows_q[SUM_W * (2 + ones_below(s)) +: SUM_W] = SUM_W'(masked_q) << s;
    end
  end

  ddrs_analysis_csa #(.COUNT(TWIDDLE_ROWS + 2), .WIDTH(SUM_W), .OUT_COUNT(2)) u_csa_i (
    .operands (rows_i),
    .results  (pair_i)
  );

  ddrs_analysis_csa #(.COUNT(TWIDDLE_ROWS + 2), .WIDTH(SUM_W), .OUT_COUNT(2)) u_csa_q (
    .operands (rows_q),
    .results  (pair_q)
  );

  logic               carry_save_valid;
  logic [2:0]         carry_save_index;
  logic [2*SUM_W-1:0] carry_save_i;
  logic [2*SUM_W-1:0] carry_save_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_save_valid <= 1'b0;
    end else begin
      carry_save_valid <= term_valid;
    end
    carry_save_index <= term_index;
    carry_save_i <= pair_i;
    carry_save_q <= pair_q;
  end

  // carry-propagate sum
  logic                    total_valid;
  logic [2:0]              total_index;
  logic signed [SUM_W-1:0] total_i;
  logic signed [SUM_W-1:0] total_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= carry_save_valid;
    end
    total_index <= carry_save_index;
    total_i <= carry_save_i[0 +: SUM_W] + carry_save_i[SUM_W +: SUM_W];
    total_q <= carry_save_q[0 +: SUM_W] + carry_save_q[SUM_W +: SUM_W];
  end

  // requantization
  logic signed [OUT_W-1:0] rounded_i;
  logic signed [OUT_W-1:0] rounded_q;

  ddrs_requant #(.IN_W(SUM_W), .SHIFT(16 + SHIFT), .OUT_W(OUT_W)) u_requant_i (
    .value  (total_i),
    .result (rounded_i)
  );

  ddrs_requant #(.IN_W(SUM_W), .SHIFT(16 + SHIFT), .OUT_W(OUT_W)) u_requant_q (
    .value  (total_q),
    .result (rounded_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= total_valid;
    end
    out_index <= total_index;
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

endmodule
