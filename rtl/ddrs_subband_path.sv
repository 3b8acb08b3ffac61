module ddrs_subband_path
  import ddrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        sb_valid,
  input  logic [2:0]                  sb_index,
  input  logic [SUBBAND_W-1:0]        sb_i,
  input  logic [SUBBAND_W-1:0]        sb_q,
  input  logic                        apply,
  input  logic [8*DELAY_W-1:0]        shadow_delay,
  input  logic [8*RATE_W-1:0]         shadow_rate,
  input  logic [8*PHASE_W-1:0]        shadow_phase,
  input  logic [CARRIER_W-1:0]        shadow_carrier,
  output logic                        rs_valid,
  output logic [2:0]                  rs_index,
  output logic signed [SUBBAND_W-1:0] rs_i,
  output logic signed [SUBBAND_W-1:0] rs_q,
  output logic                        frame_mark
);

  // stages count cycles after subband k of frame m is at the input, so the
  // accumulator steps in stage 4, the buffers read in stages 8, 10 and 11
  // and write in stage 1 of odd frames, and the output register is stage 20
  localparam int ADDRESS_STAGE = 7;
  localparam int SELECT_STAGE = 13;
  localparam int OUTPUT_STAGE = 20;

  // input register
  logic        in_valid;
  logic [2:0]  in_index;
  logic [31:0] in_sample;
  logic        in_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      frame_mark <= 1'b0;
      in_odd <= 1'b0;
    end else begin
      in_valid <= sb_valid;
      frame_mark <= sb_valid & (sb_index == 3'd0);
      if (in_valid && in_index == 3'd7) begin
        in_odd <= ~in_odd;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_index <= sb_index;
    in_sample <= {sb_q, sb_i};
  end

  // step timing
  logic       early_valid [2];
  logic [2:0] early_index [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid[0] <= 1'b0;
      early_valid[1] <= 1'b0;
    end else begin
      early_valid[0] <= in_valid;
      early_valid[1] <= early_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    early_index[0] <= in_index;
    early_index[1] <= early_index[0];
  end

  // delay accumulators
  logic                 tau_valid;
  logic [2:0]           tau_index;
  logic [DELAY_W-1:0]   tau;
  logic [PHASE_W-1:0]   tau_phase;
  logic [CARRIER_W-1:0] tau_carrier;

  ddrs_delay_accumulator u_accumulator (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .apply          (apply),
    .shadow_delay   (shadow_delay),
    .shadow_rate    (shadow_rate),
    .shadow_phase   (shadow_phase),
    .shadow_carrier (shadow_carrier),
    .step_valid     (early_valid[1]),
    .step_index     (early_index[1]),
    .tau_valid      (tau_valid),
    .tau_index      (tau_index),
    .tau            (tau),
    .tau_phase      (tau_phase),
    .tau_carrier    (tau_carrier)
  );

  // frame_count[8:1] counts the words written since reset and is the write
  // address, buffer_full saturates that count at 256
  logic [8:0] frame_count;
  logic       buffer_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      buffer_full <= 1'b0;
    end else if (tau_valid && tau_index == 3'd7) begin
      frame_count <= frame_count + 9'd1;
      if (frame_count == '1) begin
        buffer_full <= 1'b1;
      end
    end
  end

  // oldest window sample m - 6 - D
  logic signed [9:0] oldest;
  logic              oldest_full;

  always_ff @(posedge clk) begin
    oldest <= signed'({1'b0, frame_count}) - signed'(10'(READ_OFFSET + 3)) - signed'({1'b0, tau[DELAY_W-1:DELAY_FRAC_W]});
    oldest_full <= buffer_full;
  end

  // stage pipeline of valid, index, fraction and the mask of samples that
  // precede the first written word and read as zero
  logic       stage_valid [ADDRESS_STAGE:OUTPUT_STAGE];
  logic [2:0] stage_index [ADDRESS_STAGE:OUTPUT_STAGE];
  logic [5:0] fraction [ADDRESS_STAGE:SELECT_STAGE];
  logic [3:0] mask [ADDRESS_STAGE+1:SELECT_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = ADDRESS_STAGE; s <= OUTPUT_STAGE; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[ADDRESS_STAGE] <= tau_valid;
      for (int s = ADDRESS_STAGE + 1; s <= OUTPUT_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_index[ADDRESS_STAGE] <= tau_index;
    fraction[ADDRESS_STAGE] <= tau[DELAY_FRAC_W-1 -: 6];
    for (int s = ADDRESS_STAGE + 1; s <= OUTPUT_STAGE; s++) begin
      stage_index[s] <= stage_index[s-1];
    end
    for (int s = ADDRESS_STAGE + 1; s <= SELECT_STAGE; s++) begin
      fraction[s] <= fraction[s-1];
    end
    for (int i = 0; i < 4; i++) begin
      mask[ADDRESS_STAGE+1][i] <= oldest_full | (oldest + 10'(3 - i) >= 0);
    end
    for (int s = ADDRESS_STAGE + 2; s <= SELECT_STAGE; s++) begin
      mask[s] <= mask[s-1];
    end
  end

  // read addresses of the second and third words
  logic [7:0] next_address [2];
  logic [7:0] last_address;

  always_ff @(posedge clk) begin
    next_address[0] <= oldest[8:1] + 8'd1;
    next_address[1] <= next_address[0];
    last_address <= next_address[1] + 8'd1;
  end

  // delay buffers
  logic [8*128-1:0] windows;

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    logic       keep_even;
    logic       write_request;
    logic [2:0] read_request;

    assign keep_even = in_valid & (in_index == 3'(k)) & ~in_odd;
    assign write_request = in_valid & (in_index == 3'(k + 7)) & (k == 0 ? ~in_odd : in_odd);
    assign read_request[0] = stage_valid[ADDRESS_STAGE] & (stage_index[ADDRESS_STAGE] == 3'(k));
    assign read_request[1] = stage_valid[ADDRESS_STAGE+2] & (stage_index[ADDRESS_STAGE+2] == 3'(k));
    assign read_request[2] = stage_valid[ADDRESS_STAGE+3] & (stage_index[ADDRESS_STAGE+3] == 3'(k));

    ddrs_delay_buffer u_buffer (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .sample        (in_sample),
      .keep_even     (keep_even),
      .write_request (write_request),
      .write_address (frame_count[8:1]),
      .read_request  (read_request),
      .first_address (oldest[8:1]),
      .next_address  (next_address[1]),
      .last_address  (last_address),
      .first_odd     (oldest[0]),
      .window        (windows[128*k +: 128])
    );
  end

  // fractional delay
  logic signed [SUBBAND_W-1:0] z_i;
  logic signed [SUBBAND_W-1:0] z_q;

  ddrs_interpolator u_interpolator (
    .clk             (clk),
    .windows         (windows),
    .select_index    (stage_index[SELECT_STAGE]),
    .select_mask     (mask[SELECT_STAGE]),
    .select_fraction (fraction[SELECT_STAGE]),
    .z_i             (z_i),
    .z_q             (z_q)
  );

  // phase, sine and cosine
  logic [17:0]        theta;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  ddrs_phase u_phase (
    .clk         (clk),
    .tau_index   (tau_index),
    .tau         (tau),
    .tau_phase   (tau_phase),
    .tau_carrier (tau_carrier),
    .theta       (theta)
  );

  ddrs_sincos u_sincos (
    .clk    (clk),
    .theta  (theta),
    .sine   (sine),
    .cosine (cosine)
  );

  // rotation
  ddrs_rotator u_rotator (
    .clk    (clk),
    .z_i    (z_i),
    .z_q    (z_q),
    .sine   (sine),
    .cosine (cosine),
    .r_i    (rs_i),
    .r_q    (rs_q)
  );

  assign rs_valid = stage_valid[OUTPUT_STAGE];
  assign rs_index = stage_index[OUTPUT_STAGE];

endmodule
