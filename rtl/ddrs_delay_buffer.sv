module ddrs_delay_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [31:0]  sample,
  input  logic         keep_even,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [2:0]   read_request,
  input  logic [7:0]   first_address,
  input  logic [7:0]   next_address,
  input  logic [7:0]   last_address,
  input  logic         first_odd,
  output logic [127:0] window
);

  // even half of the word being assembled
  logic        even_clk;
  logic [31:0] even_sample;

  ddrs_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (keep_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sample <= sample;
  end

  // port registers
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;
  logic [2:0] port_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= '0;
    end else begin
      port_enable <= write_request | (|read_request);
      port_write <= write_request;
      port_read <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      port_address <= write_address;
    end else if (read_request[0]) begin
      port_address <= first_address;
    end else if (read_request[1]) begin
      port_address <= next_address;
    end else if (read_request[2]) begin
      port_address <= last_address;
    end
  end

  // the odd sample is in the input register during the write cycle
  logic [63:0] read_data;

  ddrs_sram u_sram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data ({sample, even_sample}),
    .read_data  (read_data)
  );

  // capture
  logic [2:0]  capture;
  logic        odd_start;
  logic [31:0] first_half;
  logic [31:0] second_half;
  logic [3:0]  sample_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
    end else begin
      capture <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request[0]) begin
      odd_start <= first_odd;
    end
  end

  // a window that starts on an odd sample takes the high half of the first
  // word, all of the next word and the low half of the last word
  assign first_half = odd_start ? read_data[63:32] : read_data[31:0];
  assign second_half = odd_start ? read_data[31:0] : read_data[63:32];

  assign sample_enable[3] = capture[0];
  assign sample_enable[2] = odd_start ? capture[1] : capture[0];
  assign sample_enable[1] = capture[1];
  assign sample_enable[0] = odd_start ? capture[2] : capture[1];

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic        window_clk;
    logic [31:0] held;

    ddrs_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (sample_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      held <= (i % 2 == 1) ? first_half : second_half;
    end

    assign window[32*i +: 32] = held;
  end

endmodule
