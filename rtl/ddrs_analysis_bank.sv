module ddrs_analysis_bank #(
  parameter int TAPS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                slot_valid,
  input  logic [3:0]          slot_index,
  input  logic signed [11:0]  slot_i,
  input  logic signed [11:0]  slot_q,
  output logic                sb_valid,
  output logic [2:0]          sb_index,
  output logic signed [15:0]  sb_i,
  output logic signed [15:0]  sb_q
);

  import ddrs_pkg::*;

  // The branches of frame m are read in order b = 0 .. 7, starting two cycles
  // before slot 4m+3 is written. Every line is then read after its last sample
  // of frame m and before the first sample of frame m+1 shifts it.
  localparam int ROTATE_LATENCY = 5;
  localparam int READ_LEAD = 2;
  localparam int BRANCH_LATENCY = 5;
  localparam int TRANSFORM_LATENCY = 13;
  localparam int LATENCY = ROTATE_LATENCY - READ_LEAD + BRANCH_LATENCY + TRANSFORM_LATENCY;

  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = ROTATED_W + 2;
  localparam int SUM_W = ROTATED_W + COEF_W + $clog2(TAPS);
  localparam int ROWS = DIGITS * TAPS + 1;

  typedef struct packed {
    logic signed [ROTATED_W-1:0] i;
    logic signed [ROTATED_W-1:0] q;
  } sample_t;

  localparam int CODE_W = 3 * DIGITS;

  typedef logic [CODE_W-1:0] code_t;
  typedef logic [8*TAPS*CODE_W-1:0] code_table_t;
  typedef logic [8*SUM_W-1:0] correction_table_t;

  // radix-4 digits {negative, two, one} of a coefficient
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

  // entry r + 8t holds h[r + 8t], the coefficient of multiplier t for tap residue r
  function automatic code_table_t code_table();
    code_table_t table_value;
    for (int l = 0; l < 8 * TAPS; l++) begin
      table_value[CODE_W * l +: CODE_W] = booth_code(ddrs_tables_pkg::prototype_coef(TAPS, l));
    end
    return table_value;
  endfunction

  // row offsets and negation carries of all multipliers, by tap residue
  function automatic correction_table_t correction_table();
    correction_table_t table_value;
    code_table_t codes;
    longint total;
    codes = code_table();
    for (int r = 0; r < 8; r++) begin
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        for (int j = 0; j < DIGITS; j++) begin
          total += longint'(codes[CODE_W * (r + 8 * t) + 3 * j + 2]) << (2 * j);
          total -= longint'(1) << (ROW_W - 1 + 2 * j);
        end
      end
      table_value[SUM_W * r +: SUM_W] = SUM_W'(total);
    end
    return table_value;
  endfunction

  function automatic int reduced_count(input int count, input int levels);
    int result;
    result = count;
    for (int l = 0; l < levels; l++) begin
      if (result > 2) begin
        result = result - result / 3;
      end
    end
    return result;
  endfunction

  localparam code_table_t CODES = code_table();
  localparam correction_table_t CORRECTION = correction_table();
  localparam int MIDDLE_ROWS = reduced_count(ROWS, 5);

  // band offset
  logic    rotated_valid;
  sample_t rotated;

  ddrs_band_rotate #(
    .IN_W  (INPUT_W),
    .OUT_W (ROTATED_W),
    .SHIFT (BAND_IN_SHIFT),
    .CONJ  (1'b1)
  ) u_rotate (
    .clk       (clk),
    .in_valid  (slot_valid),
    .in_index  (slot_index),
    .in_i      (slot_i),
    .in_q      (slot_q),
    .out_valid (rotated_valid),
    .out_i     (rotated.i),
    .out_q     (rotated.q)
  );

  // slot residues beside the rotation, cleared by reset so that no slot
  // from before a reset is written after it
  logic [ROTATE_LATENCY-1:0] slot_pipe_valid;
  logic [2:0]                slot_pipe_index [ROTATE_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pipe_valid <= '0;
    end else begin
      slot_pipe_valid <= {slot_pipe_valid[ROTATE_LATENCY-2:0], slot_valid};
    end
    slot_pipe_index[0] <= slot_index[2:0];
    for (int d = 1; d < ROTATE_LATENCY; d++) begin
      slot_pipe_index[d] <= slot_pipe_index[d-1];
    end
  end

  logic       write_valid;
  logic [2:0] write_index;

  assign write_valid = rotated_valid && slot_pipe_valid[ROTATE_LATENCY-1];
  assign write_index = slot_pipe_index[ROTATE_LATENCY-1];

  // read sequence, one branch per cycle
  logic       trigger;
  logic       read_valid;
  logic       read_odd;
  logic [2:0] read_branch;
  logic [7:0] read_select;
  logic [2:0] read_residue;

  assign trigger = slot_pipe_valid[ROTATE_LATENCY-READ_LEAD]
                   && (slot_pipe_index[ROTATE_LATENCY-READ_LEAD][1:0] == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= trigger || (read_valid && (read_branch != 3'd7));
    end
    if (trigger) begin
      read_odd <= slot_pipe_index[ROTATE_LATENCY-READ_LEAD][2];
      read_branch <= 3'd0;
      read_select <= 8'd1;
    end else begin
      read_branch <= read_branch + 3'd1;
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  assign read_residue = 3'd3 + {read_odd, 2'b00} - read_branch;

  // history, one line of TAPS samples per input residue modulo 8, newest
  // sample at the bottom. Reset clears only the written flags, and an
  // unwritten sample reads as zero.
  localparam int SAMPLE_W = $bits(sample_t);
  localparam int LINE_W = TAPS * SAMPLE_W;

  logic [8*LINE_W-1:0] masked;

  for (genvar b = 0; b < 8; b++) begin : g_line
    logic [LINE_W-1:0] line;
    logic [TAPS-1:0]   written;
    logic              enable;
    logic              gated_clk;

    // the gate stays open in reset so that the synchronous clear takes effect
    assign enable = rst || (write_valid && (write_index == 3'(b)));

    ddrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        written <= '0;
      end else begin
        written <= {written[TAPS-2:0], 1'b1};
      end
      line <= {line[LINE_W-SAMPLE_W-1:0], rotated};
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign masked[LINE_W * b + SAMPLE_W * t +: SAMPLE_W] = line[SAMPLE_W * t +: SAMPLE_W]
                                                            & {SAMPLE_W{read_select[b] && written[t]}};
    end
  end

  logic [LINE_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      selected = selected | masked[LINE_W * b +: LINE_W];
    end
  end

  // branch stage 0: samples and coefficient digits
  logic                        stage0_valid;
  logic [2:0]                  stage0_branch;
  logic [2:0]                  stage0_residue;
  logic signed [ROTATED_W-1:0] stage0_i [TAPS];
  logic signed [ROTATED_W-1:0] stage0_q [TAPS];
  code_t                       stage0_code [TAPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= read_valid;
    end
    stage0_branch <= read_branch;
    stage0_residue <= read_residue;
    for (int t = 0; t < TAPS; t++) begin
      stage0_i[t] <= selected[SAMPLE_W * t + ROTATED_W +: ROTATED_W];
      stage0_q[t] <= selected[SAMPLE_W * t +: ROTATED_W];
      stage0_code[t] <= CODES[CODE_W * (8 * t + int'(read_residue)) +: CODE_W];
    end
  end

  // branch stage 1: partial products and the first carry-save levels
  logic [ROWS*SUM_W-1:0]        rows_i;
  logic [ROWS*SUM_W-1:0]        rows_q;
  logic [MIDDLE_ROWS*SUM_W-1:0] middle_i;
  logic [MIDDLE_ROWS*SUM_W-1:0] middle_q;

  for (genvar t = 0; t < TAPS; t++) begin : g_multiplier
    ddrs_analysis_booth #(.SAMPLE_W(ROTATED_W), .DIGITS(DIGITS), .SUM_W(SUM_W)) u_booth_i (
      .sample (stage0_i[t]),
      .code   (stage0_code[t]),
      .rows   (rows_i[DIGITS*SUM_W*t +: DIGITS*SUM_W])
    );

    ddrs_analysis_booth #(.SAMPLE_W(ROTATED_W), .DIGITS(DIGITS), .SUM_W(SUM_W)) u_booth_q (
      .sample (stage0_q[t]),
      .code   (stage0_code[t]),
      .rows   (rows_q[DIGITS*SUM_W*t +: DIGITS*SUM_W])
    );
  end

  assign rows_i[(ROWS-1)*SUM_W +: SUM_W] = CORRECTION[SUM_W * stage0_residue +: SUM_W];
  assign rows_q[(ROWS-1)*SUM_W +: SUM_W] = CORRECTION[SUM_W * stage0_residue +: SUM_W];

  ddrs_analysis_csa #(.COUNT(ROWS), .WIDTH(SUM_W), .OUT_COUNT(MIDDLE_ROWS)) u_first_i (
    .operands (rows_i),
    .results  (middle_i)
  );

  ddrs_analysis_csa #(.COUNT(ROWS), .WIDTH(SUM_W), .OUT_COUNT(MIDDLE_ROWS)) u_first_q (
    .operands (rows_q),
    .results  (middle_q)
  );

  logic                         stage1_valid;
  logic [2:0]                   stage1_branch;
  logic [MIDDLE_ROWS*SUM_W-1:0] stage1_i;
  logic [MIDDLE_ROWS*SUM_W-1:0] stage1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
    stage1_branch <= stage0_branch;
    stage1_i <= middle_i;
    stage1_q <= middle_q;
  end

  // branch stage 2: remaining carry-save levels
  logic [2*SUM_W-1:0] pair_i;
  logic [2*SUM_W-1:0] pair_q;

  ddrs_analysis_csa #(.COUNT(MIDDLE_ROWS), .WIDTH(SUM_W), .OUT_COUNT(2)) u_second_i (
    .operands (stage1_i),
    .results  (pair_i)
  );

  ddrs_analysis_csa #(.COUNT(MIDDLE_ROWS), .WIDTH(SUM_W), .OUT_COUNT(2)) u_second_q (
    .operands (stage1_q),
    .results  (pair_q)
  );

  logic               stage2_valid;
  logic [2:0]         stage2_branch;
  logic [2*SUM_W-1:0] stage2_i;
  logic [2*SUM_W-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_branch <= stage1_branch;
    stage2_i <= pair_i;
    stage2_q <= pair_q;
  end

  // branch stage 3: carry-propagate sum
  logic                    stage3_valid;
  logic [2:0]              stage3_branch;
  logic signed [SUM_W-1:0] stage3_i;
  logic signed [SUM_W-1:0] stage3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_branch <= stage2_branch;
    stage3_i <= stage2_i[0 +: SUM_W] + stage2_i[SUM_W +: SUM_W];
    stage3_q <= stage2_q[0 +: SUM_W] + stage2_q[SUM_W +: SUM_W];
  end

  // branch stage 4: requantization to u_b
  logic signed [BRANCH_W-1:0] rounded_i;
  logic signed [BRANCH_W-1:0] rounded_q;

  ddrs_requant #(.IN_W(SUM_W), .SHIFT(ANALYSIS_SHIFT), .OUT_W(BRANCH_W)) u_requant_i (
    .value  (stage3_i),
    .result (rounded_i)
  );

  ddrs_requant #(.IN_W(SUM_W), .SHIFT(ANALYSIS_SHIFT), .OUT_W(BRANCH_W)) u_requant_q (
    .value  (stage3_q),
    .result (rounded_q)
  );

  logic                       branch_valid;
  logic [2:0]                 branch_index;
  logic signed [BRANCH_W-1:0] branch_i;
  logic signed [BRANCH_W-1:0] branch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= stage3_valid;
    end
    branch_index <= stage3_branch;
    branch_i <= rounded_i;
    branch_q <= rounded_q;
  end

  // forward transform
  ddrs_dft8 #(
    .INVERSE (1'b0),
    .IN_W    (BRANCH_W),
    .OUT_W   (SUBBAND_W),
    .SHIFT   (FORWARD_SHIFT)
  ) u_transform (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (branch_valid),
    .in_index  (branch_index),
    .in_i      (branch_i),
    .in_q      (branch_q),
    .out_valid (sb_valid),
    .out_index (sb_index),
    .out_i     (sb_i),
    .out_q     (sb_q)
  );

endmodule
