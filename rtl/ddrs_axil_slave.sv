module ddrs_axil_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // port-registered requests
  input  logic        awvalid,
  input  logic        wvalid,
  input  logic        arvalid,

  // response readies, straight from the ports
  input  logic        bready,
  input  logic        rready,

  output logic        write_ready,
  output logic        arready,
  output logic        bvalid,
  output logic [1:0]  bresp,
  output logic        rvalid,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // register file
  output logic        write_fire,
  input  logic        write_error,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic read_fire;
  logic read_clk;

  // The valids are seen one cycle late, so a ready is raised for one cycle
  // only after the valid was seen and while its own channel's response is
  // not pending: a write response holds back AWREADY and WREADY, a read
  // response ARREADY. A compliant master still holds the valid then, and the
  // transfer takes place in exactly that cycle. AWREADY and WREADY wait for
  // both valids.

  // write channel
  always_ff @(posedge clk) begin
    write_ready <= !rst & awvalid & wvalid & !write_ready & !write_fire & !bvalid;
    write_fire <= !rst & write_ready;
    bvalid <= !rst & (write_fire | (bvalid & !bready));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bresp <= OKAY;
    end else if (write_fire) begin
      bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    arready <= !rst & arvalid & !arready & !read_fire & !rvalid;
    read_fire <= !rst & arready;
    rvalid <= !rst & (read_fire | (rvalid & !rready));
  end

  // read data
  ddrs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= rst ? '0 : read_data;
    rresp <= (read_error & !rst) ? SLVERR : OKAY;
  end

endmodule
