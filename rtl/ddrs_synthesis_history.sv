module ddrs_synthesis_history #(
  parameter int TAPS = 6
) (
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic [7:0]                                   column_write,
  input  logic [2*ddrs_pkg::INVERSE_W-1:0]             direct_word,
  input  logic [2*ddrs_pkg::INVERSE_W-1:0]             delayed_word,
  input  logic [15:0]                                  read_phase,
  output logic [2*TAPS-1:0][ddrs_pkg::INVERSE_W-1:0]   operand
);

  localparam int PART_W = ddrs_pkg::INVERSE_W;
  localparam int WORD_W = 2 * PART_W;
  localparam int DEPTH = 2 * TAPS;

  logic [DEPTH-1:0][PART_W-1:0] column_read [8];
  logic [DEPTH-1:0][PART_W-1:0] selected;

  // one shift register per branch, age 0 first, clocked once per frame
  for (genvar b = 0; b < 8; b++) begin : g_column
    logic                         gated_clk;
    logic [WORD_W-1:0]            data;
    logic [DEPTH-1:0][WORD_W-1:0] words;

    ddrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_write[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // branches 0 to 3 are written one cycle late, so that an odd frame
    // still finds them unchanged when its last sample reads them
    if (b < 4) begin : g_late
      assign data = delayed_word;
    end else begin : g_direct
      assign data = direct_word;
    end

    always_ff @(posedge gated_clk) begin
      words <= {words[DEPTH-2:0], data};
    end

    // read port, part I on phase 2b and part Q on phase 2b+1
    for (genvar s = 0; s < DEPTH; s++) begin : g_age
      assign column_read[b][s] = (words[s][PART_W-1:0] & {PART_W{read_phase[2*b]}})
                               | (words[s][WORD_W-1:PART_W] & {PART_W{read_phase[2*b+1]}});
    end
  end

  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      selected = selected | column_read[b];
    end
  end

  always_ff @(posedge clk) begin
    operand <= selected;
  end

endmodule
