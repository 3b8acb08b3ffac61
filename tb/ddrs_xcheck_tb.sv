`timescale 1ns/1ps

module ddrs_xcheck_tb;

  localparam int RESPONSE_TIMEOUT = 64;
  localparam logic [31:0] BLOCK_ID = 32'h4444_5253;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        m_axis_tvalid;
  logic [23:0] m_axis_tdata;
  logic        epoch = 1'b0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ddrs #(
    .TAPS (4)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .epoch          (epoch),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // Both clocks are set by one process at the same time step, so that the
  // axil_clk edge carries no delta-cycle skew against the clk edge.
  int cycle = 0;

  initial begin
    forever begin
      #0.5;
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // run settings
  bit no_reset;
  int reset_cycles;
  int run_cycles;
  int seed = 1;
  bit stream_done = 1'b0;

  // verdict
  bit    checking = 1'b0;
  int    checked_cycles = 0;
  int    failing_cycles = 0;
  string first_name = "";
  realtime first_time;
  int    first_cycle;
  int    last_unknown = 0;
  int    output_count = 0;
  int    write_count = 0;
  int    read_count = 0;
  int    timeout_count = 0;
  bit    id_seen = 1'b0;

  function automatic string unknown_output();
    if ($isunknown(m_axis_tvalid)) return "m_axis_tvalid";
    if ($isunknown(s_axil_awready)) return "s_axil_awready";
    if ($isunknown(s_axil_wready)) return "s_axil_wready";
    if ($isunknown(s_axil_bvalid)) return "s_axil_bvalid";
    if ($isunknown(s_axil_bresp)) return "s_axil_bresp";
    if ($isunknown(s_axil_arready)) return "s_axil_arready";
    if ($isunknown(s_axil_rvalid)) return "s_axil_rvalid";
    if ($isunknown(s_axil_rresp)) return "s_axil_rresp";
    if ($isunknown(scan_out)) return "scan_out";
    if (m_axis_tvalid && $isunknown(m_axis_tdata)) return "m_axis_tdata";
    if (s_axil_rvalid && $isunknown(s_axil_rdata)) return "s_axil_rdata";
    return "";
  endfunction

  // four-state check
  // The outputs are judged at the falling edge of clk, half a period after
  // the rising edge that launched them, from the first edge that samples the
  // resets high.
  always @(negedge clk) begin
    string name;
    name = unknown_output();
    if (name != "") begin
      last_unknown = cycle;
    end
    if (checking && cycle > reset_cycles) begin
      checked_cycles = checked_cycles + 1;
      if (m_axis_tvalid === 1'b1) begin
        output_count = output_count + 1;
      end
      if (name != "") begin
        failing_cycles = failing_cycles + 1;
        if (first_name == "") begin
          first_name = name;
          first_time = $realtime;
          first_cycle = cycle;
        end
      end
    end
  end

  // axi4-lite master
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(negedge axil_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited = waited + 1;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < RESPONSE_TIMEOUT);
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    if (waited >= RESPONSE_TIMEOUT) begin
      timeout_count = timeout_count + 1;
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited = waited + 1;
    end while (s_axil_bvalid !== 1'b1 && waited < RESPONSE_TIMEOUT);
    if (waited >= RESPONSE_TIMEOUT) begin
      timeout_count = timeout_count + 1;
      return;
    end
    write_count = write_count + 1;
    $display("write %03h = %08h strobe %h, bresp %0d", address, data, strobe, s_axil_bresp);
  endtask

  task automatic axil_read(input logic [11:0] address);
    int waited;
    @(negedge axil_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited = waited + 1;
    end while (s_axil_arready !== 1'b1 && waited < RESPONSE_TIMEOUT);
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    if (waited >= RESPONSE_TIMEOUT) begin
      timeout_count = timeout_count + 1;
      return;
    end
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited = waited + 1;
    end while (s_axil_rvalid !== 1'b1 && waited < RESPONSE_TIMEOUT);
    if (waited >= RESPONSE_TIMEOUT) begin
      timeout_count = timeout_count + 1;
      return;
    end
    read_count = read_count + 1;
    if (address == 12'h000 && s_axil_rdata === BLOCK_ID) begin
      id_seen = 1'b1;
    end
    $display("read  %03h = %08h, rresp %0d", address, s_axil_rdata, s_axil_rresp);
  endtask

  task automatic pulse_epoch();
    @(negedge clk);
    epoch = 1'b1;
    @(negedge clk);
    epoch = 1'b0;
  endtask

  // register traffic
  // Subband 7 is delayed by 505 samples, so its window reads SRAM words that
  // were never written for the whole run. Subband 3 is delayed by 200 and
  // reaches written words about 1600 cycles after lock.
  task automatic register_traffic();
    axil_read(12'h000);
    axil_read(12'h00C);
    axil_write(12'h010, 32'h0123_4567, 4'hf);
    axil_write(12'h100, 32'h8000_0000, 4'hf);
    axil_write(12'h130, 32'h4000_0000, 4'hf);
    axil_write(12'h134, 32'd200, 4'hf);
    axil_write(12'h138, 32'h0000_1000, 4'hf);
    axil_write(12'h13C, 32'h2000_0000, 4'hf);
    axil_write(12'h170, 32'hffff_ffff, 4'hf);
    axil_write(12'h174, 32'd505, 4'h3);
    axil_write(12'h178, 32'hffff_f000, 4'hf);
    axil_write(12'h17C, 32'hc000_0000, 4'hc);
    axil_write(12'h004, 32'h0000_0001, 4'h1);
    axil_read(12'h004);
    axil_write(12'h134, 32'd1, 4'hf);
    pulse_epoch();
    repeat (40) @(posedge axil_clk);
    axil_read(12'h008);
    axil_read(12'h004);
    axil_write(12'h008, 32'h0000_0006, 4'h1);
    axil_read(12'h174);
    axil_read(12'h178);
    axil_write(12'h000, 32'h0, 4'hf);
    axil_read(12'h0FC);
    repeat (100) @(posedge axil_clk);
    pulse_epoch();
    while (!stream_done) begin
      repeat (100) @(posedge axil_clk);
      axil_read(12'h008);
      axil_read(12'h13C);
    end
  endtask

  // input stream
  // A valid in every second cycle, with a gap and one valid between slots.
  task automatic stream();
    for (int t = 0; t < run_cycles; t++) begin
      s_axis_tvalid = (t % 2 == 0 && !(t >= 1500 && t < 1540)) || t == 901;
      s_axis_tdata = 24'($random(seed));
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    stream_done = 1'b1;
  endtask

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 2000;
    end

    // reset
    // With +no_reset the resets stay high, so the check must then fail. The
    // release is placed 0.2 ns after an edge to keep it clear of the checker.
    rst_n = no_reset;
    axil_rst_n = no_reset;
    repeat (reset_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    checking = 1'b1;

    fork
      stream();
      register_traffic();
    join
    @(negedge clk);
    checking = 1'b0;

    // verdict
    $display("outputs known from clk edge %0d, resets released after edge %0d",
             last_unknown + 1, no_reset ? 0 : reset_cycles);
    $display("checked %0d cycles, %0d output samples, %0d writes, %0d reads, %0d timeouts",
             checked_cycles, output_count, write_count, read_count, timeout_count);
    if (first_name != "") begin
      $display("XCHECK FAIL: %s unknown at %0.1f ns (clk edge %0d), %0d of %0d checked cycles failing",
               first_name, first_time, first_cycle, failing_cycles, checked_cycles);
      $fatal(1, "four-state check failed");
    end
    if (output_count == 0 || timeout_count != 0 || !id_seen) begin
      $display("XCHECK FAIL: traffic incomplete, %0d output samples, %0d timeouts, ID %s",
               output_count, timeout_count, id_seen ? "read" : "not read");
      $fatal(1, "four-state check failed");
    end
    $display("XCHECK PASS: %0d cycles checked, no unknown control output", checked_cycles);
    $finish;
  end

endmodule
