module ddrs_delay_accumulator
  import ddrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   apply,
  input  logic [8*DELAY_W-1:0]   shadow_delay,
  input  logic [8*RATE_W-1:0]    shadow_rate,
  input  logic [8*PHASE_W-1:0]   shadow_phase,
  input  logic [CARRIER_W-1:0]   shadow_carrier,
  input  logic                   step_valid,
  input  logic [2:0]             step_index,
  output logic                   tau_valid,
  output logic [2:0]             tau_index,
  output logic [DELAY_W-1:0]     tau,
  output logic [PHASE_W-1:0]     tau_phase,
  output logic [CARRIER_W-1:0]   tau_carrier
);

  localparam logic [DELAY_W-1:0] TAU_MAX = {DELAY_INT_W'(DELAY_INT_MAX), {DELAY_FRAC_W{1'b1}}};

  // active set
  logic                 set_clk;
  logic [RATE_W-1:0]    rate [8];
  logic [PHASE_W-1:0]   phase [8];
  logic [CARRIER_W-1:0] carrier;

  ddrs_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (apply | rst),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int k = 0; k < 8; k++) begin
      rate[k] <= rst ? '0 : shadow_rate[RATE_W*k +: RATE_W];
      phase[k] <= rst ? '0 : shadow_phase[PHASE_W*k +: PHASE_W];
    end
    carrier <= rst ? '0 : shadow_carrier;
  end

  // a load waits in the delay state until the subband's next step
  logic [7:0]         pending;
  logic [DELAY_W-1:0] delay [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (apply) begin
      pending <= '1;
    end else if (step_valid) begin
      pending[step_index] <= 1'b0;
    end
  end

  // the last steps of the old frame finish after the load, so a pending
  // load blocks their write-back
  for (genvar k = 0; k < 8; k++) begin : g_state
    logic [DELAY_INT_W-1:0] programmed_int;
    logic [DELAY_W-1:0]     programmed;
    logic                   write_back;
    logic                   state_clk;
    logic [DELAY_W-1:0]     state;

    assign programmed_int = shadow_delay[DELAY_W*k + DELAY_FRAC_W +: DELAY_INT_W];
    assign programmed = (programmed_int > DELAY_INT_W'(DELAY_INT_MAX)) ? TAU_MAX : shadow_delay[DELAY_W*k +: DELAY_W];
    assign write_back = tau_valid & (tau_index == 3'(k)) & ~pending[k];

    ddrs_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst | apply | write_back),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        state <= '0;
      end else if (apply) begin
        state <= programmed;
      end else begin
        state <= tau;
      end
    end

    assign delay[k] = state;
  end

  // select
  logic                 select_valid;
  logic [2:0]           select_index;
  logic                 select_load;
  logic [DELAY_W-1:0]   select_delay;
  logic [RATE_W-1:0]    select_rate;
  logic [PHASE_W-1:0]   select_phase;
  logic [CARRIER_W-1:0] select_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= step_index;
    select_load <= pending[step_index];
    select_delay <= delay[step_index];
    select_rate <= rate[step_index];
    select_phase <= phase[step_index];
    select_carrier <= carrier;
  end

  // advance
  logic                      sum_valid;
  logic [2:0]                sum_index;
  logic signed [DELAY_W:0]   increment;
  logic signed [DELAY_W:0]   sum;
  logic [PHASE_W-1:0]        sum_phase;
  logic [CARRIER_W-1:0]      sum_carrier;

  assign increment = select_load ? '0 : (DELAY_W+1)'(signed'(select_rate));

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= select_index;
    sum <= signed'({1'b0, select_delay}) + increment;
    sum_phase <= select_phase;
    sum_carrier <= select_carrier;
  end

  // saturate
  always_ff @(posedge clk) begin
    if (rst) begin
      tau_valid <= 1'b0;
    end else begin
      tau_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    tau_index <= sum_index;
    if (sum[DELAY_W]) begin
      tau <= '0;
    end else if (sum[DELAY_W-1:DELAY_FRAC_W] > DELAY_INT_W'(DELAY_INT_MAX)) begin
      tau <= TAU_MAX;
    end else begin
      tau <= sum[DELAY_W-1:0];
    end
    tau_phase <= sum_phase;
    tau_carrier <= sum_carrier;
  end

endmodule
