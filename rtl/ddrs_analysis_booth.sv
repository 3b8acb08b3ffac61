module ddrs_analysis_booth #(
  parameter int SAMPLE_W = 16,
  parameter int DIGITS = 6,
  parameter int SUM_W = 32
) (
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic [3*DIGITS-1:0]        code,
  output logic [DIGITS*SUM_W-1:0]    rows
);

  // Each digit code is {negative, two, one}. A row holds the digit times the
  // sample in ones' complement with its top bit inverted, so it needs no sign
  // extension. The caller adds the row offsets and the negation carries as one
  // correction vector, which depends only on the coefficient.
  localparam int ROW_W = SAMPLE_W + 2;

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic signed [ROW_W-1:0] single;
    logic signed [ROW_W-1:0] double;
    logic [ROW_W-1:0]        magnitude;
    logic [ROW_W-1:0]        inverted;

    assign single = ROW_W'(sample);
    assign double = single <<< 1;
    assign magnitude = ({ROW_W{code[3 * j]}} & single) | ({ROW_W{code[3 * j + 1]}} & double);
    assign inverted = magnitude ^ {~code[3 * j + 2], {(ROW_W - 1){code[3 * j + 2]}}};
    assign rows[SUM_W * j +: SUM_W] = SUM_W'(inverted) << (2 * j);
  end

endmodule
