module ddrs_synthesis_bank #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rs_valid,
  input  logic [2:0]  rs_index,
  input  logic [15:0] rs_i,
  input  logic [15:0] rs_q,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  import ddrs_pkg::*;

  localparam int PRODUCTS = 2 * TAPS;
  localparam int DIGITS = COEF_W / 2;
  localparam int CODE_W = 3 * DIGITS;
  localparam int SUM_W = INVERSE_W + COEF_W + $clog2(PRODUCTS);
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (PRODUCTS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int EMIT_COUNT = bank_delay(TAPS) / 4 + 1;
  localparam int COUNT_W = $clog2(EMIT_COUNT + 1);
  localparam int PIPELINE = 6;

  // radix-4 digits of a coefficient as {negate, times_two, times_one}
  function automatic logic [CODE_W-1:0] booth_code(input logic signed [COEF_W-1:0] value);
    logic [COEF_W:0]   bits;
    logic [DIGITS-1:0] negate;
    logic [DIGITS-1:0] times_two;
    logic [DIGITS-1:0] times_one;
    bits = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      negate[k] = bits[2*k+2] & ~(bits[2*k+1] & bits[2*k]);
      times_two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k])
                   | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      times_one[k] = bits[2*k+1] ^ bits[2*k];
    end
    return {negate, times_two, times_one};
  endfunction

  // tap s of output sample 4m+i uses f[i+4s] = h[8T-1-i-4s]
  function automatic logic [3:0][CODE_W-1:0] tap_codes(input int s);
    logic [3:0][CODE_W-1:0] codes;
    for (int i = 0; i < 4; i++) begin
      codes[i] = booth_code(ddrs_tables_pkg::prototype_coef(TAPS, 8 * TAPS - 1 - i - 4 * s));
    end
    return codes;
  endfunction

  // inverse transform
  logic                        inverse_valid;
  logic [2:0]                  inverse_index;
  logic signed [INVERSE_W-1:0] inverse_i;
  logic signed [INVERSE_W-1:0] inverse_q;

  ddrs_dft8 #(
    .INVERSE (1'b1),
    .IN_W    (SUBBAND_W),
    .OUT_W   (INVERSE_W),
    .SHIFT   (INVERSE_SHIFT)
  ) u_inverse (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rs_valid),
    .in_index  (rs_index),
    .in_i      (rs_i),
    .in_q      (rs_q),
    .out_valid (inverse_valid),
    .out_index (inverse_index),
    .out_i     (inverse_i),
    .out_q     (inverse_q)
  );

  // read schedule
  // read_phase is one-hot in 2c + part, c = (n - DB) mod 8, of the sample n
  // read in this cycle. it waits at phase 3 because the cycle that presents
  // branch 0 of frame 0 would read part Q of sample -3 (c = 1).
  logic        running;
  logic        advance;
  logic [15:0] read_phase;

  assign advance = running | (inverse_valid & (inverse_index == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      read_phase <= 16'h0008;
    end else if (advance) begin
      running <= 1'b1;
      read_phase <= {read_phase[14:0], read_phase[15]};
    end
  end

  // frame ends up to the first emitted sample n = DB, which is frame DB/4
  // and is read after DB/4 + 1 ends because the end of frame -1 counts too
  logic [COUNT_W-1:0] frames_read;
  logic               read_valid;

  assign read_valid = frames_read == COUNT_W'(EMIT_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_read <= '0;
    end else if ((read_phase[7] | read_phase[15]) & ~read_valid) begin
      frames_read <= frames_read + 1'b1;
    end
  end

  // history writes, at the read phase in which the transform presents
  // branches 4 to 7 and one cycle after it presents branches 0 to 3
  localparam logic [8*4-1:0] WRITE_PHASE = {4'd2, 4'd1, 4'd0, 4'd7, 4'd7, 4'd6, 4'd5, 4'd4};

  logic [7:0]             column_write;
  logic [2*INVERSE_W-1:0] delayed_word;

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign column_write[b] = read_phase[WRITE_PHASE[4*b+:4]] | read_phase[WRITE_PHASE[4*b+:4]+8];
  end

  always_ff @(posedge clk) begin
    delayed_word <= {inverse_q, inverse_i};
  end

  logic [PRODUCTS-1:0][INVERSE_W-1:0] operand;

  ddrs_synthesis_history #(
    .TAPS (TAPS)
  ) u_history (
    .clk          (clk),
    .scan_en      (scan_en),
    .column_write (column_write),
    .direct_word  ({inverse_q, inverse_i}),
    .delayed_word (delayed_word),
    .read_phase   (read_phase),
    .operand      (operand)
  );

  // coefficients
  logic [3:0] sample_phase;

  for (genvar i = 0; i < 4; i++) begin : g_sample
    assign sample_phase[i] = read_phase[2*i] | read_phase[2*i+1] | read_phase[2*i+8] | read_phase[2*i+9];
  end

  logic [PRODUCTS-1:0][SUM_W-1:0] product_sum;
  logic [PRODUCTS-1:0][SUM_W-1:0] product_carry;

  for (genvar s = 0; s < PRODUCTS; s++) begin : g_tap
    localparam logic [4*CODE_W-1:0] CODES = tap_codes(s);

    logic [CODE_W-1:0] code;
    logic [CODE_W-1:0] next_code;

    always_comb begin
      next_code = '0;
      for (int i = 0; i < 4; i++) begin
        next_code = next_code | (CODES[CODE_W*i+:CODE_W] & {CODE_W{sample_phase[i]}});
      end
    end

    always_ff @(posedge clk) begin
      code <= next_code;
    end

    ddrs_synthesis_multiplier #(
      .WIDTH (SUM_W)
    ) u_multiplier (
      .clk       (clk),
      .operand   (operand[s]),
      .negate    (code[3*DIGITS-1:2*DIGITS]),
      .times_two (code[2*DIGITS-1:DIGITS]),
      .times_one (code[DIGITS-1:0]),
      .sum       (product_sum[s]),
      .carry     (product_carry[s])
    );
  end

  // adder tree, groups of four products
  logic [2*GROUPS-1:0][SUM_W-1:0] group_rows;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP_SIZE * g;
    localparam int COUNT = (PRODUCTS - FIRST < GROUP_SIZE) ? PRODUCTS - FIRST : GROUP_SIZE;

    logic [2*COUNT-1:0][SUM_W-1:0] rows;
    logic [SUM_W-1:0]              next_sum;
    logic [SUM_W-1:0]              next_carry;

    for (genvar p = 0; p < COUNT; p++) begin : g_product
      assign rows[2*p] = product_sum[FIRST+p];
      assign rows[2*p+1] = product_carry[FIRST+p];
    end

    ddrs_synthesis_compress #(
      .WIDTH  (SUM_W),
      .INPUTS (2 * COUNT)
    ) u_compress (
      .rows  (rows),
      .sum   (next_sum),
      .carry (next_carry)
    );

    always_ff @(posedge clk) begin
      group_rows[2*g] <= next_sum;
      group_rows[2*g+1] <= next_carry;
    end
  end

  // adder tree, all groups
  logic [SUM_W-1:0]        total_sum;
  logic [SUM_W-1:0]        total_carry;
  logic [SUM_W-1:0]        next_total_sum;
  logic [SUM_W-1:0]        next_total_carry;
  logic signed [SUM_W-1:0] total;

  ddrs_synthesis_compress #(
    .WIDTH  (SUM_W),
    .INPUTS (2 * GROUPS)
  ) u_total (
    .rows  (group_rows),
    .sum   (next_total_sum),
    .carry (next_total_carry)
  );

  always_ff @(posedge clk) begin
    total_sum <= next_total_sum;
    total_carry <= next_total_carry;
    total <= total_sum + total_carry;
  end

  // requantization
  logic signed [SYNTH_W-1:0] next_sample;
  logic signed [SYNTH_W-1:0] sample;

  ddrs_requant #(
    .IN_W  (SUM_W),
    .SHIFT (SYNTHESIS_SHIFT),
    .OUT_W (SYNTH_W)
  ) u_requant (
    .value  (total),
    .result (next_sample)
  );

  always_ff @(posedge clk) begin
    sample <= next_sample;
  end

  // valid along the pipeline
  logic [PIPELINE-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PIPELINE-2:0], read_valid};
    end
  end

  // pair part I with part Q, which follows one cycle later
  logic                      sample_valid;
  logic                      second_part;
  logic                      pair_valid;
  logic signed [SYNTH_W-1:0] held_i;
  logic [3:0]                band_index;
  logic                      output_enabled;

  assign sample_valid = valid_pipe[PIPELINE-1];
  assign pair_valid = sample_valid & second_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_part <= 1'b0;
      band_index <= '0;
      output_enabled <= 1'b0;
    end else begin
      if (sample_valid) begin
        second_part <= ~second_part;
      end
      if (pair_valid) begin
        band_index <= band_index + 1'b1;
        output_enabled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!second_part) begin
      held_i <= sample;
    end
  end

  // output band offset
  logic rotate_valid;

  ddrs_band_rotate #(
    .IN_W  (SYNTH_W),
    .OUT_W (OUTPUT_W),
    .SHIFT (BAND_OUT_SHIFT),
    .CONJ  (1'b0)
  ) u_rotate (
    .clk       (clk),
    .in_valid  (pair_valid),
    .in_index  (band_index),
    .in_i      (held_i),
    .in_q      (sample),
    .out_valid (rotate_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // the rotator valids have no reset, so stale ones left from before a
  // reset are masked until the first new sample enters
  assign out_valid = rotate_valid & output_enabled;

endmodule
