// LMS update engine of one bank parity
module pcc_lms_engine
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tap and window entry as read by the filter
  input  logic               capture_valid,
  input  logic [WORD_BITS-1:0] capture_word,
  input  logic               capture_stale,
  input  logic               capture_parity,
  input  logic               capture_conj,
  input  logic [31:0]        capture_tap,
  input  logic signed [12:0] capture_x_i,
  input  logic signed [12:0] capture_x_q,

  // Error of the slot
  input  logic               error_load,
  input  logic signed [11:0] error_i,
  input  logic signed [11:0] error_q,
  input  logic               error_apply,
  input  logic               error_conj,
  input  logic [4:0]         error_shift,

  // Tap write
  output logic               write_valid,
  output logic               write_conj,
  output logic               write_clear,
  output logic               write_parity,
  output logic [WORD_BITS-1:0] write_word,
  output logic [31:0]        write_data
);

  localparam int HOLD = 6;

  logic                       hold_valid [HOLD];
  logic [WORD_BITS-1:0]       hold_word [HOLD + 2];
  logic                       hold_stale [HOLD + 2];
  logic                       hold_parity [HOLD + 2];
  logic                       hold_conj [HOLD - 1];
  logic [31:0]                hold_tap [HOLD + 2];
  logic signed [12:0]         hold_x_i [HOLD];
  logic signed [12:0]         hold_x_q [HOLD];
  logic signed [13:0]         hold_x_pair;
  logic                       hold_enable;
  logic                       hold_clk;

  logic signed [11:0]         e_i;
  logic signed [13:0]         e_pair;
  logic signed [12:0]         e_diff;
  logic                       apply;
  logic                       conj;
  logic [4:0]                 shift;

  logic                       stage1_valid;
  logic                       stage1_conj;
  logic [4:0]                 stage1_shift;
  logic signed [25:0]         product_common;
  logic signed [26:0]         product_i;
  logic signed [25:0]         product_q;

  logic                       stage2_valid;
  logic                       stage2_conj;
  logic [4:0]                 stage2_shift;
  logic signed [32:0]         gradient_i;
  logic signed [32:0]         gradient_q;
  logic signed [32:0]         rounding;
  logic signed [25:0]         sum_i;
  logic signed [25:0]         sum_q;

  logic signed [32:0]         step_i;
  logic signed [32:0]         step_q;
  logic signed [33:0]         new_i;
  logic signed [33:0]         new_q;
  logic signed [15:0]         tap_i;
  logic signed [15:0]         tap_q;

  // Take the error, step and branch of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
      conj <= 1'b0;
      shift <= 5'd0;
    end else if (error_load) begin
      apply <= error_apply;
      conj <= error_conj;
      shift <= error_shift;
    end
  end

  // Pre-add the error for three real products. The direct branch uses
  // e * conj(u), so its pair sum enters negated.
  always_ff @(posedge clk) begin
    if (error_load) begin
      e_i <= error_i;
      e_pair <= error_conj ? 14'(error_i) + 14'(error_q) : -14'(error_i) - 14'(error_q);
      e_diff <= 13'(error_q) - 13'(error_i);
    end
  end

  // Hold the captured tap and entry until the error is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < HOLD; n++) begin
        hold_valid[n] <= 1'b0;
      end
    end else begin
      hold_valid[0] <= capture_valid;
      for (int n = 1; n < HOLD; n++) begin
        hold_valid[n] <= hold_valid[n - 1];
      end
    end
  end

  assign hold_enable = capture_valid | hold_valid[0] | hold_valid[1] | hold_valid[2]
                     | hold_valid[3] | hold_valid[4] | hold_valid[5] | stage1_valid;

  pcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  // Clear a tap that reads as zero as it enters the hold pipeline
  always_ff @(posedge hold_clk) begin
    hold_word[0] <= capture_word;
    hold_stale[0] <= capture_stale;
    hold_parity[0] <= capture_parity;
    hold_conj[0] <= capture_conj;
    for (int n = 1; n < HOLD - 1; n++) begin
      hold_conj[n] <= hold_conj[n - 1];
    end
    hold_tap[0] <= capture_stale ? 32'd0 : capture_tap;
    hold_x_i[0] <= capture_x_i;
    hold_x_q[0] <= capture_x_q;
    for (int n = 1; n < HOLD; n++) begin
      hold_x_i[n] <= hold_x_i[n - 1];
      hold_x_q[n] <= hold_x_q[n - 1];
    end
    // Pre-add the entry, with q negated for the direct branch
    hold_x_pair <= hold_conj[HOLD - 2] ? 14'(hold_x_i[HOLD - 2]) + 14'(hold_x_q[HOLD - 2])
                                         : 14'(hold_x_i[HOLD - 2]) - 14'(hold_x_q[HOLD - 2]);
    for (int n = 1; n < HOLD + 2; n++) begin
      hold_word[n] <= hold_word[n - 1];
      hold_stale[n] <= hold_stale[n - 1];
      hold_parity[n] <= hold_parity[n - 1];
      hold_tap[n] <= hold_tap[n - 1];
    end
  end

  // Multiply by the error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= hold_valid[HOLD - 1] & apply;
      stage2_valid <= stage1_valid;
      write_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_common <= e_i * hold_x_pair;
    product_i <= hold_x_q[HOLD - 1] * e_pair;
    product_q <= hold_x_i[HOLD - 1] * e_diff;
    stage1_conj <= conj;
    stage1_shift <= shift;
  end

  // Form e * conj(u) or e * v and add the rounding constant
  always_comb begin
    sum_i = 26'(27'(product_common) - product_i);
    sum_q = product_common + product_q;
    rounding = (stage1_shift == 5'd0) ? 33'sd0 : (33'sd1 <<< (stage1_shift - 5'd1));
  end

  always_ff @(posedge clk) begin
    gradient_i <= 33'(sum_i) + rounding;
    gradient_q <= 33'(sum_q) + rounding;
    stage2_conj <= stage1_conj;
    stage2_shift <= stage1_shift;
  end

  // Scale, add and saturate
  assign step_i = gradient_i >>> stage2_shift;
  assign step_q = gradient_q >>> stage2_shift;
  assign tap_i = hold_tap[HOLD + 1][31:16];
  assign tap_q = hold_tap[HOLD + 1][15:0];
  assign new_i = 34'(tap_i) + 34'(step_i);
  assign new_q = 34'(tap_q) + 34'(step_q);

  always_ff @(posedge clk) begin
    write_conj <= stage2_conj;
    write_clear <= hold_stale[HOLD + 1];
    write_parity <= hold_parity[HOLD + 1];
    write_word <= hold_word[HOLD + 1];
    write_data[31:16] <= (new_i > 34'sd32767) ? 16'sh7FFF : (new_i < -34'sd32768) ? 16'sh8000 : new_i[15:0];
    write_data[15:0] <= (new_q > 34'sd32767) ? 16'sh7FFF : (new_q < -34'sd32768) ? 16'sh8000 : new_q[15:0];
  end

endmodule
