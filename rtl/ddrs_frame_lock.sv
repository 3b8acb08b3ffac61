module ddrs_frame_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  output logic        slot_valid,
  output logic [3:0]  slot_index,
  output logic [11:0] slot_i,
  output logic [11:0] slot_q,
  output logic        locked,
  output logic        odd_drop_set
);

  logic odd_cycle;
  logic slot_now;
  logic sample_now;
  logic odd_drop;
  logic odd_drop_last;

  // before lock the first valid is slot 0, after lock every second cycle
  assign slot_now = !rst & (locked ? !odd_cycle : in_valid);
  assign sample_now = slot_now & in_valid;
  assign odd_drop = !rst & locked & odd_cycle & in_valid;

  always_ff @(posedge clk) begin
    locked <= !rst & (locked | in_valid);
    odd_cycle <= slot_now;
  end

  // slot outputs
  always_ff @(posedge clk) begin
    slot_valid <= slot_now;
    slot_i <= sample_now ? in_data[11:0] : '0;
    slot_q <= sample_now ? in_data[23:12] : '0;
  end

  // index 15 in reset, so that the locking slot is slot 0
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_index <= 4'hf;
    end else if (slot_now) begin
      slot_index <= slot_index + 4'd1;
    end
  end

  // the status register samples on every second clk edge, so each drop is
  // held for two cycles
  always_ff @(posedge clk) begin
    odd_drop_last <= odd_drop;
    odd_drop_set <= odd_drop | odd_drop_last;
  end

endmodule
