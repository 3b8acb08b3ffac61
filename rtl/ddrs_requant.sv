module ddrs_requant #(
  parameter int IN_W = 32,
  parameter int SHIFT = 8,
  parameter int OUT_W = 16
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam int SUM_W = IN_W - SHIFT + 1;

  logic signed [SUM_W-1:0] truncated;
  logic signed [SUM_W-1:0] rounded;
  logic                    round_up;

  // round half to even: add one when the dropped part exceeds one half,
  // or equals one half and the kept part is odd
  if (SHIFT == 0) begin : g_no_shift
    assign truncated = SUM_W'(value);
    assign round_up = 1'b0;
  end else if (SHIFT == 1) begin : g_one_bit
    assign truncated = SUM_W'(value >>> 1);
    assign round_up = value[0] & value[1];
  end else begin : g_shift
    logic half;
    logic below_half;
    assign truncated = SUM_W'(value >>> SHIFT);
    assign half = value[SHIFT-1];
    assign below_half = |value[SHIFT-2:0];
    assign round_up = half & (below_half | value[SHIFT]);
  end

  assign rounded = truncated + SUM_W'(round_up);

  if (SUM_W > OUT_W) begin : g_saturate
    localparam logic signed [SUM_W-1:0] MAX_OUT = SUM_W'((64'sd1 <<< (OUT_W - 1)) - 64'sd1);
    localparam logic signed [SUM_W-1:0] MIN_OUT = SUM_W'(-(64'sd1 <<< (OUT_W - 1)));

    always_comb begin
      if (rounded > MAX_OUT) begin
        result = OUT_W'(MAX_OUT);
      end else if (rounded < MIN_OUT) begin
        result = OUT_W'(MIN_OUT);
      end else begin
        result = OUT_W'(rounded);
      end
    end
  end else begin : g_fits
    assign result = OUT_W'(rounded);
  end

endmodule
