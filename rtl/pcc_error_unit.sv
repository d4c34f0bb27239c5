// Error and output register
module pcc_error_unit
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Received sample
  input  logic                        rx_accept,
  input  logic [11:0]                 rx_sample_i,
  input  logic [11:0]                 rx_sample_q,

  // Filter
  input  logic                        capture_last,
  input  logic                        pass_valid_final,
  input  logic signed [ACC_WIDTH-15:0] sum_i,
  input  logic signed [ACC_WIDTH-15:0] sum_q,

  // Slot
  input  logic [5:0]                  slot_cycle,
  input  logic                        slot_gap,

  // Output
  output logic                        out_valid,
  output logic signed [11:0]          out_i,
  output logic signed [11:0]          out_q
);

  logic [3:0]                 last_delay;
  logic                       sum_valid;
  logic signed [11:0]         d_i;
  logic signed [11:0]         d_q;
  logic signed [ACC_WIDTH-15:0] scaled_i;
  logic signed [ACC_WIDTH-15:0] scaled_q;
  logic signed [12:0]         y_i;
  logic signed [12:0]         y_q;
  logic signed [13:0]         diff_i;
  logic signed [13:0]         diff_q;

  // Follow the last tap to the end of accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= 4'd0;
      sum_valid <= 1'b0;
    end else begin
      last_delay <= {last_delay[2:0], capture_last};
      if (last_delay[3]) begin
        sum_valid <= pass_valid_final;
      end
    end
  end

  // Carry the sum to the error unit. The rounding bias is already in it.
  always_ff @(posedge clk) begin
    if (last_delay[2]) begin
      scaled_i <= sum_i;
      scaled_q <= sum_q;
    end
  end

  // Keep the received sample of the slot
  always_ff @(posedge clk) begin
    if (rx_accept) begin
      d_i <= rx_sample_i;
      d_q <= rx_sample_q;
    end
  end

  // Saturate y and subtract
  always_comb begin
    y_i = 13'sd0;
    y_q = 13'sd0;
    if (sum_valid & ~slot_gap) begin
      y_i = (scaled_i > 22'sd4095) ? 13'sd4095 : (scaled_i < -22'sd4096) ? -13'sd4096 : scaled_i[12:0];
      y_q = (scaled_q > 22'sd4095) ? 13'sd4095 : (scaled_q < -22'sd4096) ? -13'sd4096 : scaled_q[12:0];
    end
  end

  assign diff_i = 14'(d_i) - 14'(y_i);
  assign diff_q = 14'(d_q) - 14'(y_q);

  // Register the output 9 cycles after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 12'sd0;
      out_q <= 12'sd0;
    end else begin
      out_valid <= (slot_cycle == 6'd7);
      if (slot_cycle == 6'd7) begin
        out_i <= (diff_i > 14'sd2047) ? 12'sd2047 : (diff_i < -14'sd2048) ? -12'sd2048 : diff_i[11:0];
        out_q <= (diff_q > 14'sd2047) ? 12'sd2047 : (diff_q < -14'sd2048) ? -12'sd2048 : diff_q[11:0];
      end
    end
  end

endmodule
