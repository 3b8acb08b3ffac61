module ddrs_epoch (
  input  logic clk,
  input  logic rst,
  input  logic epoch,
  input  logic frame_mark,
  input  logic commit,
  input  logic axil_rst,
  output logic apply,
  output logic copy_done
);

  logic armed;
  logic copy;

  // an epoch in the frame_mark cycle arms the following boundary
  always_ff @(posedge clk) begin
    armed <= !rst & (epoch | (armed & !frame_mark));
  end

  // An AXI4-Lite reset clears COMMIT and the shadow set on the same edge,
  // but the set is taken one cycle after COMMIT is read. The registered
  // reset therefore blocks the copy at once, to avoid applying a cleared set.
  assign copy = !rst & frame_mark & armed & commit & !axil_rst;

  // COMMIT and APPLIED are updated on every second clk edge, so the copy
  // is reported for two cycles
  always_ff @(posedge clk) begin
    apply <= copy;
    copy_done <= copy | apply;
  end

endmodule
