// Complex multiply-accumulate of one tap bank
module pcc_cmac
  import pcc_pkg::*;
#(
  parameter bit CONJUGATE = 1'b0,
  parameter int BIAS = 0
) (
  input  logic                        clk,
  input  logic                        first,
  input  logic signed [15:0]          tap_i,
  input  logic signed [15:0]          tap_q,
  input  logic signed [12:0]          x_i,
  input  logic signed [12:0]          x_q,
  output logic signed [ACC_WIDTH-1:0] acc_i,
  output logic signed [ACC_WIDTH-1:0] acc_q
);

  logic signed [16:0] tap_sum;
  logic signed [13:0] x_first;
  logic signed [13:0] x_second;
  logic signed [29:0] product_common;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [29:0] term_i;
  logic signed [29:0] term_q;
  logic               first_d1;
  logic               first_d2;

  // Share one product between the real and imaginary parts. The conjugate
  // bank multiplies by conj(x), so x_q enters with the opposite sign.
  assign tap_sum = 17'(tap_i) + 17'(tap_q);
  assign x_first = CONJUGATE ? -14'(x_q) - 14'(x_i) : 14'(x_q) - 14'(x_i);
  assign x_second = CONJUGATE ? 14'(x_i) - 14'(x_q) : 14'(x_i) + 14'(x_q);

  // Multiply
  always_ff @(posedge clk) begin
    product_common <= x_i * tap_sum;
    product_i <= tap_i * x_first;
    product_q <= tap_q * x_second;
    first_d1 <= first;
  end

  // Combine the products
  always_ff @(posedge clk) begin
    term_i <= product_common - product_q;
    term_q <= product_common + product_i;
    first_d2 <= first_d1;
  end

  // Accumulate over the pass
  always_ff @(posedge clk) begin
    if (first_d2) begin
      acc_i <= ACC_WIDTH'(BIAS) + ACC_WIDTH'(term_i);
      acc_q <= ACC_WIDTH'(BIAS) + ACC_WIDTH'(term_q);
    end else begin
      acc_i <= acc_i + ACC_WIDTH'(term_i);
      acc_q <= acc_q + ACC_WIDTH'(term_q);
    end
  end

endmodule
