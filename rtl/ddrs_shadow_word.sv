module ddrs_shadow_word #(
  parameter int WIDTH = 32,
  localparam int LANES = (WIDTH + 7) / 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [LANES-1:0] lane_enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // one clock gate per byte lane, so wstrb needs no hold multiplexer
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = 8 * lane;
    localparam int HIGH = (LOW + 7 < WIDTH) ? LOW + 7 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH:LOW]   lane_value;

    ddrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lane_value <= data[HIGH:LOW];
    end

    assign value[HIGH:LOW] = lane_value;
  end

endmodule
