// Core-domain configuration copy

module pcc_apb_config_copy (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        request,
  output logic        acknowledge,
  output logic        running,

  input  logic [3:0]  ctrl,
  input  logic [4:0]  step_shift,
  input  logic [10:0] init_delay,
  input  logic [31:0] nco_freq,
  input  logic [5:0]  dll_gain,
  input  logic [30:0] dll_threshold,
  input  logic [15:0] dll_dwell,

  output logic        cfg_en,
  output logic        cfg_adapt,
  output logic        cfg_dll_en,
  output logic        cfg_conj_tx,
  output logic [4:0]  cfg_step_shift,
  output logic [10:0] cfg_init_delay,
  output logic [31:0] cfg_nco_freq,
  output logic [5:0]  cfg_dll_gain,
  output logic [30:0] cfg_dll_threshold,
  output logic [15:0] cfg_dll_dwell
);

  logic request_sync;
  logic take;
  logic copy_clk;

  pcc_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Report the end of the core reset from a flip-flop, not from the reset net
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Follow the request, so the copy is taken once per rising request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign take = request_sync && !acknowledge;

  // Keep the gate open in reset, so the reset values load on clock edges too
  pcc_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (take || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  // Copy the held APB registers
  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_en            <= 1'b0;
      cfg_adapt         <= 1'b0;
      cfg_dll_en        <= 1'b0;
      cfg_conj_tx       <= 1'b0;
      cfg_step_shift    <= 5'd12;
      cfg_init_delay    <= 11'd64;
      cfg_nco_freq      <= 32'd0;
      cfg_dll_gain      <= 6'd16;
      cfg_dll_threshold <= 31'h0001_0000;
      cfg_dll_dwell     <= 16'd64;
    end else begin
      cfg_en            <= ctrl[0];
      cfg_adapt         <= ctrl[1];
      cfg_dll_en        <= ctrl[2];
      cfg_conj_tx       <= ctrl[3];
      cfg_step_shift    <= step_shift;
      cfg_init_delay    <= init_delay;
      cfg_nco_freq      <= nco_freq;
      cfg_dll_gain      <= dll_gain;
      cfg_dll_threshold <= dll_threshold;
      cfg_dll_dwell     <= dll_dwell;
    end
  end

endmodule
