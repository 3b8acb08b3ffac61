module ddrs_control
  import ddrs_pkg::*;
#(
  parameter int TAPS = 6,
  parameter int LATENCY = 0
) (
  // core domain, inputs port-registered
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [23:0]            in_data,
  input  logic                   epoch,
  input  logic                   frame_mark,
  output logic                   apply,
  output logic                   slot_valid,
  output logic [3:0]             slot_index,
  output logic [11:0]            slot_i,
  output logic [11:0]            slot_q,

  // AXI4-Lite domain, inputs port-registered except bready and rready
  input  logic                   axil_clk,
  input  logic                   axil_rst,
  input  logic                   s_axil_awvalid,
  input  logic [11:2]            s_axil_awaddr,
  output logic                   s_axil_awready,
  input  logic                   s_axil_wvalid,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_wready,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  input  logic [11:2]            s_axil_araddr,
  output logic                   s_axil_arready,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  // shadow set, static between commits
  output logic [8*DELAY_W-1:0]   shadow_delay,
  output logic [8*RATE_W-1:0]    shadow_rate,
  output logic [8*PHASE_W-1:0]   shadow_phase,
  output logic [CARRIER_W-1:0]   shadow_carrier
);

  logic        locked;
  logic        odd_drop_set;
  logic        copy_done;
  logic        commit;
  logic        write_ready;
  logic        write_fire;
  logic        write_error;
  logic [31:0] read_data;
  logic        read_error;

  // core domain
  ddrs_frame_lock u_frame_lock (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_i       (slot_i),
    .slot_q       (slot_q),
    .locked       (locked),
    .odd_drop_set (odd_drop_set)
  );

  ddrs_epoch u_epoch (
    .clk        (clk),
    .rst        (rst),
    .epoch      (epoch),
    .frame_mark (frame_mark),
    .commit     (commit),
    .axil_rst   (axil_rst),
    .apply      (apply),
    .copy_done  (copy_done)
  );

  // AXI4-Lite domain
  ddrs_axil_slave u_slave (
    .clk         (axil_clk),
    .rst         (axil_rst),
    .scan_en     (scan_en),
    .awvalid     (s_axil_awvalid),
    .wvalid      (s_axil_wvalid),
    .arvalid     (s_axil_arvalid),
    .bready      (s_axil_bready),
    .rready      (s_axil_rready),
    .write_ready (write_ready),
    .arready     (s_axil_arready),
    .bvalid      (s_axil_bvalid),
    .bresp       (s_axil_bresp),
    .rvalid      (s_axil_rvalid),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .write_fire  (write_fire),
    .write_error (write_error),
    .read_data   (read_data),
    .read_error  (read_error)
  );

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  ddrs_register_file #(
    .TAPS    (TAPS),
    .LATENCY (LATENCY)
  ) u_registers (
    .clk            (axil_clk),
    .rst            (axil_rst),
    .scan_en        (scan_en),
    .write_fire     (write_fire),
    .write_address  (s_axil_awaddr),
    .write_data     (s_axil_wdata),
    .write_strobe   (s_axil_wstrb),
    .write_error    (write_error),
    .read_address   (s_axil_araddr),
    .read_data      (read_data),
    .read_error     (read_error),
    .locked         (locked),
    .odd_drop_set   (odd_drop_set),
    .copy_done      (copy_done),
    .commit         (commit),
    .shadow_delay   (shadow_delay),
    .shadow_rate    (shadow_rate),
    .shadow_phase   (shadow_phase),
    .shadow_carrier (shadow_carrier)
  );

endmodule
