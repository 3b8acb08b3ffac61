module ddrs_register_file
  import ddrs_pkg::*;
#(
  parameter int TAPS = 6,
  parameter int LATENCY = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // write port
  input  logic                   write_fire,
  input  logic [11:2]            write_address,
  input  logic [31:0]            write_data,
  input  logic [3:0]             write_strobe,
  output logic                   write_error,

  // read port
  input  logic [11:2]            read_address,
  output logic [31:0]            read_data,
  output logic                   read_error,

  // core events
  input  logic                   locked,
  input  logic                   odd_drop_set,
  input  logic                   copy_done,
  output logic                   commit,

  // shadow set
  output logic [8*DELAY_W-1:0]   shadow_delay,
  output logic [8*RATE_W-1:0]    shadow_rate,
  output logic [8*PHASE_W-1:0]   shadow_phase,
  output logic [CARRIER_W-1:0]   shadow_carrier
);

  localparam logic [31:0] BLOCK_ID = 32'h4444_5253;
  localparam logic [31:0] BLOCK_INFO = {7'd0, 9'(LATENCY), 12'd0, 4'(TAPS)};

  // word addresses
  localparam logic [11:2] ID_WORD = 10'h000;
  localparam logic [11:2] CONTROL_WORD = 10'h001;
  localparam logic [11:2] STATUS_WORD = 10'h002;
  localparam logic [11:2] INFO_WORD = 10'h003;
  localparam logic [11:2] CARRIER_WORD = 10'h004;
  localparam logic [11:7] SUBBAND_BLOCK = 5'b00010;

  // fields of a subband block
  localparam logic [1:0] DELAY_FRAC_FIELD = 2'd0;
  localparam logic [1:0] DELAY_INT_FIELD = 2'd1;
  localparam logic [1:0] RATE_FIELD = 2'd2;
  localparam logic [1:0] PHASE_FIELD = 2'd3;

  logic                       write_control;
  logic                       write_status;
  logic                       write_carrier;
  logic                       write_subband;
  logic                       write_shadow;
  logic                       shadow_write;
  logic [31:0]                shadow_data;
  logic [3:0]                 reset_lanes;
  logic                       status_clear;
  logic                       odd_drop;
  logic                       applied;

  logic [CARRIER_W-1:0]       carrier;
  logic [DELAY_FRAC_W-1:0]    delay_frac [8];
  logic [DELAY_INT_W-1:0]     delay_int [8];
  logic [RATE_W-1:0]          rate [8];
  logic [PHASE_W-1:0]         phase [8];

  // write decode
  assign write_control = write_address == CONTROL_WORD;
  assign write_status = write_address == STATUS_WORD;
  assign write_carrier = write_address == CARRIER_WORD;
  assign write_subband = write_address[11:7] == SUBBAND_BLOCK;
  assign write_shadow = write_carrier | write_subband;
  assign write_error = !(write_control | write_status | write_shadow) | (write_shadow & commit);

  // shadow writes, and the AXI4-Lite reset through the same gates
  assign shadow_write = write_fire & write_shadow & !commit;
  assign shadow_data = rst ? '0 : write_data;
  assign reset_lanes = {4{rst}};

  ddrs_shadow_word #(.WIDTH(CARRIER_W)) u_carrier (
    .clk         (clk),
    .scan_en     (scan_en),
    .lane_enable ((shadow_write & write_carrier ? write_strobe : 4'd0) | reset_lanes),
    .data        (shadow_data[CARRIER_W-1:0]),
    .value       (carrier)
  );

  for (genvar k = 0; k < 8; k++) begin : g_subband
    logic [3:0] strobe;
    logic       subband_write;

    assign subband_write = shadow_write & write_subband & (write_address[6:4] == 3'(k));
    assign strobe = subband_write ? write_strobe : 4'd0;

    ddrs_shadow_word #(.WIDTH(DELAY_FRAC_W)) u_delay_frac (
      .clk         (clk),
      .scan_en     (scan_en),
      .lane_enable ((write_address[3:2] == DELAY_FRAC_FIELD ? strobe : 4'd0) | reset_lanes),
      .data        (shadow_data[DELAY_FRAC_W-1:0]),
      .value       (delay_frac[k])
    );

    ddrs_shadow_word #(.WIDTH(DELAY_INT_W)) u_delay_int (
      .clk         (clk),
      .scan_en     (scan_en),
      .lane_enable ((write_address[3:2] == DELAY_INT_FIELD ? strobe[1:0] : 2'd0) | reset_lanes[1:0]),
      .data        (shadow_data[DELAY_INT_W-1:0]),
      .value       (delay_int[k])
    );

    ddrs_shadow_word #(.WIDTH(RATE_W)) u_rate (
      .clk         (clk),
      .scan_en     (scan_en),
      .lane_enable ((write_address[3:2] == RATE_FIELD ? strobe[2:0] : 3'd0) | reset_lanes[2:0]),
      .data        (shadow_data[RATE_W-1:0]),
      .value       (rate[k])
    );

    ddrs_shadow_word #(.WIDTH(PHASE_W)) u_phase (
      .clk         (clk),
      .scan_en     (scan_en),
      .lane_enable ((write_address[3:2] == PHASE_FIELD ? strobe : 4'd0) | reset_lanes),
      .data        (shadow_data[PHASE_W-1:0]),
      .value       (phase[k])
    );

    assign shadow_delay[DELAY_W*k +: DELAY_W] = {delay_int[k], delay_frac[k]};
    assign shadow_rate[RATE_W*k +: RATE_W] = rate[k];
    assign shadow_phase[PHASE_W*k +: PHASE_W] = phase[k];
  end

  assign shadow_carrier = carrier;

  // COMMIT, a copy wins over a write of 1 in the same cycle
  always_ff @(posedge clk) begin
    if (rst | copy_done) begin
      commit <= 1'b0;
    end else if (write_fire & write_control & write_strobe[0]) begin
      commit <= write_data[0];
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  assign status_clear = write_fire & write_status & write_strobe[0];

  always_ff @(posedge clk) begin
    odd_drop <= !rst & (odd_drop_set | (odd_drop & !(status_clear & write_data[1])));
    applied <= !rst & (copy_done | (applied & !(status_clear & write_data[2])));
  end

  // read decode
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (read_address[11:7] == SUBBAND_BLOCK) begin
      case (read_address[3:2])
        DELAY_FRAC_FIELD: read_data = delay_frac[read_address[6:4]];
        DELAY_INT_FIELD:  read_data = 32'(delay_int[read_address[6:4]]);
        RATE_FIELD:       read_data = 32'(signed'(rate[read_address[6:4]]));
        default:          read_data = phase[read_address[6:4]];
      endcase
    end else begin
      case (read_address)
        ID_WORD:      read_data = BLOCK_ID;
        CONTROL_WORD: read_data = {31'd0, commit};
        STATUS_WORD:  read_data = {29'd0, applied, odd_drop, locked};
        INFO_WORD:    read_data = BLOCK_INFO;
        CARRIER_WORD: read_data = carrier;
        default:      read_error = 1'b1;
      endcase
    end
  end

endmodule
