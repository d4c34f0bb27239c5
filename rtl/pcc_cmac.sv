// Complex multiply of one tap bank
module pcc_cmac #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic               stale,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  input  logic signed [12:0] x_i,
  input  logic signed [12:0] x_q,
  output logic signed [29:0] product_common,
  output logic signed [29:0] product_i,
  output logic signed [29:0] product_q
);

  logic signed [16:0] tap_sum;
  logic signed [15:0] tap_i_d1;
  logic signed [15:0] tap_q_d1;
  logic signed [12:0] x_i_d1;
  logic signed [13:0] x_first;
  logic signed [13:0] x_second;

  // Form the operand sums. A tap that reads as zero clears the window
  // operands here, a stage ahead of the multipliers. The conjugate bank
  // multiplies by conj(x), so x_q enters with the opposite sign.
  always_ff @(posedge clk) begin
    tap_sum <= 17'(tap_i) + 17'(tap_q);
    tap_i_d1 <= tap_i;
    tap_q_d1 <= tap_q;
    x_i_d1 <= stale ? 13'sd0 : x_i;
    if (stale) begin
      x_first <= 14'sd0;
      x_second <= 14'sd0;
    end else if (CONJUGATE) begin
      x_first <= -14'(x_q) - 14'(x_i);
      x_second <= 14'(x_i) - 14'(x_q);
    end else begin
      x_first <= 14'(x_q) - 14'(x_i);
      x_second <= 14'(x_i) + 14'(x_q);
    end
  end

  // Multiply. The real part is common - q and the imaginary part common + i.
  always_ff @(posedge clk) begin
    product_common <= x_i_d1 * tap_sum;
    product_i <= tap_i_d1 * x_first;
    product_q <= tap_q_d1 * x_second;
  end

endmodule
