module ddrs_band_rotate #(
  parameter int IN_W = 12,
  parameter int OUT_W = 16,
  parameter int SHIFT = 11,
  parameter bit CONJ = 1'b1
) (
  input  logic                    clk,
  input  logic                    in_valid,
  input  logic [3:0]              in_index,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  output logic                    out_valid,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q
);

  import ddrs_tables_pkg::band_cos;
  import ddrs_tables_pkg::band_sin;

  // One pair of multipliers forms the I part in the cycle after the input
  // and the Q part in the cycle after that, so in_valid must never be high
  // in two consecutive cycles.
  localparam int LATENCY = 5;

  localparam int COEF_W = 16;
  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = IN_W + 2;
  localparam int SUM_W = IN_W + COEF_W + 1;
  localparam int ROWS = 2 * DIGITS + 1;

  localparam int CODE_W = 3 * DIGITS;

  typedef logic [CODE_W-1:0] code_t;
  typedef logic [16*CODE_W-1:0] code_table_t;
  typedef logic [32*SUM_W-1:0] correction_table_t;

  localparam code_t NEGATIVE_DIGITS = {DIGITS{3'b100}};

  // radix-4 digits {negative, two, one} of a table value
  function automatic code_t booth_code(input logic signed [COEF_W-1:0] value);
    logic [COEF_W:0] bits;
    code_t code;
    int digit;
    bits = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      digit = int'(bits[2 * j]) + int'(bits[2 * j + 1]) - 2 * int'(bits[2 * j + 2]);
      code[3 * j] = (digit == 1) || (digit == -1);
      code[3 * j + 1] = (digit == 2) || (digit == -2);
      code[3 * j + 2] = digit < 0;
    end
    return code;
  endfunction

  function automatic code_t cosine_code(input logic [3:0] index);
    return booth_code(band_cos(index));
  endfunction

  // sine as it multiplies the Q input in the I part, and the I input in the
  // Q part with every digit negated
  function automatic code_t sine_code(input logic [3:0] index, input bit q_part);
    code_t code;
    code = booth_code(CONJ ? band_sin(index) : -band_sin(index));
    return q_part ? code ^ NEGATIVE_DIGITS : code;
  endfunction

  // sum of the row offsets and negation carries of both products
  function automatic logic [SUM_W-1:0] correction(input code_t first, input code_t second);
    longint total;
    total = 0;
    for (int j = 0; j < DIGITS; j++) begin
      total += (longint'(first[3 * j + 2]) + longint'(second[3 * j + 2])) << (2 * j);
      total -= longint'(2) << (ROW_W - 1 + 2 * j);
    end
    return SUM_W'(total);
  endfunction

  function automatic code_table_t cosine_table();
    code_table_t table_value;
    for (int index = 0; index < 16; index++) begin
      table_value[CODE_W * index +: CODE_W] = cosine_code(4'(index));
    end
    return table_value;
  endfunction

  function automatic code_table_t sine_table();
    code_table_t table_value;
    for (int index = 0; index < 16; index++) begin
      table_value[CODE_W * index +: CODE_W] = sine_code(4'(index), 1'b0);
    end
    return table_value;
  endfunction

  // indexed by {part, table index}
  function automatic correction_table_t correction_table();
    correction_table_t table_value;
    for (int entry = 0; entry < 32; entry++) begin
      table_value[SUM_W * entry +: SUM_W] = correction(cosine_code(4'(entry)), sine_code(4'(entry), entry >= 16));
    end
    return table_value;
  endfunction

  localparam code_table_t COSINE_CODES = cosine_table();
  localparam code_table_t SINE_CODES = sine_table();
  localparam correction_table_t CORRECTION = correction_table();

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // stage 1: operands of the I part, swapped one cycle later for the Q part
  logic                   stage1_part;
  logic [3:0]             stage1_index;
  logic signed [IN_W-1:0] stage1_first;
  logic signed [IN_W-1:0] stage1_second;
  code_t                  stage1_cosine;
  code_t                  stage1_sine;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_part <= 1'b0;
      stage1_index <= in_index;
      stage1_first <= in_i;
      stage1_second <= in_q;
      stage1_cosine <= COSINE_CODES[CODE_W * in_index +: CODE_W];
      stage1_sine <= SINE_CODES[CODE_W * in_index +: CODE_W];
    end else begin
      stage1_part <= 1'b1;
      stage1_first <= stage1_second;
      stage1_second <= stage1_first;
      stage1_sine <= stage1_sine ^ NEGATIVE_DIGITS;
    end
  end

  // stage 2: partial products and carry-save sum of one part
  logic [ROWS*SUM_W-1:0] rows;
  logic [2*SUM_W-1:0]    pair;

  ddrs_analysis_booth #(.SAMPLE_W(IN_W), .DIGITS(DIGITS), .SUM_W(SUM_W)) u_cosine (
    .sample (stage1_first),
    .code   (stage1_cosine),
    .rows   (rows[0 +: DIGITS*SUM_W])
  );

  ddrs_analysis_booth #(.SAMPLE_W(IN_W), .DIGITS(DIGITS), .SUM_W(SUM_W)) u_sine (
    .sample (stage1_second),
    .code   (stage1_sine),
    .rows   (rows[DIGITS*SUM_W +: DIGITS*SUM_W])
  );

  assign rows[2*DIGITS*SUM_W +: SUM_W] = CORRECTION[SUM_W * {stage1_part, stage1_index} +: SUM_W];

  ddrs_analysis_csa #(.COUNT(ROWS), .WIDTH(SUM_W), .OUT_COUNT(2)) u_csa (
    .operands (rows),
    .results  (pair)
  );

  logic               stage2_part;
  logic [2*SUM_W-1:0] stage2_sum;

  always_ff @(posedge clk) begin
    stage2_part <= stage1_part;
    stage2_sum <= pair;
  end

  // stage 3: carry-propagate sum
  logic                    stage3_part;
  logic signed [SUM_W-1:0] stage3_sum;

  always_ff @(posedge clk) begin
    stage3_part <= stage2_part;
    stage3_sum <= stage2_sum[0 +: SUM_W] + stage2_sum[SUM_W +: SUM_W];
  end

  // stage 4: requantization, I part first
  logic signed [OUT_W-1:0] rounded;

  ddrs_requant #(.IN_W(SUM_W), .SHIFT(SHIFT), .OUT_W(OUT_W)) u_requant (
    .value  (stage3_sum),
    .result (rounded)
  );

  always_ff @(posedge clk) begin
    if (stage3_part) begin
      out_q <= rounded;
    end else begin
      out_i <= rounded;
    end
  end

endmodule
