// Regressor window of one branch
module pcc_window
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Derotated samples read ahead
  input  logic               sample_valid,
  input  logic signed [12:0] sample_i,
  input  logic signed [12:0] sample_q,
  input  logic               slot_open,

  // Shift at the strobe
  input  logic               shift,
  input  logic [1:0]         shift_count,

  // Read multiplexers
  input  logic [TAP_BITS-1:0] select_even,
  input  logic [TAP_BITS-1:0] select_odd,
  output logic signed [12:0] even_i,
  output logic signed [12:0] even_q,
  output logic signed [12:0] odd_i,
  output logic signed [12:0] odd_q,
  output logic signed [12:0] last_i,
  output logic signed [12:0] last_q
);

  logic signed [12:0] entry_i [WINDOW];
  logic signed [12:0] entry_q [WINDOW];
  logic signed [12:0] older_i;
  logic signed [12:0] older_q;
  logic               first;
  logic               shift_enable;
  logic               window_clk;

  // Keep the first of two samples read in one slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else if (slot_open) begin
      first <= 1'b1;
    end else if (sample_valid) begin
      first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid & first) begin
      older_i <= sample_i;
      older_q <= sample_q;
    end
  end

  // Gate the window clock outside shifts
  assign shift_enable = shift & (shift_count != 2'd0);

  pcc_clock_gate u_window_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_enable(scan_en),
    .gclk(window_clk)
  );

  // Shift by one or two
  always_ff @(posedge window_clk) begin
    entry_i[0] <= sample_i;
    entry_q[0] <= sample_q;
    entry_i[1] <= shift_count[1] ? older_i : entry_i[0];
    entry_q[1] <= shift_count[1] ? older_q : entry_q[0];
    for (int k = 2; k < WINDOW; k++) begin
      entry_i[k] <= shift_count[1] ? entry_i[k - 2] : entry_i[k - 1];
      entry_q[k] <= shift_count[1] ? entry_q[k - 2] : entry_q[k - 1];
    end
  end

  // Register the multiplexer outputs beside the captured taps
  always_ff @(posedge clk) begin
    even_i <= entry_i[select_even];
    even_q <= entry_q[select_even];
    odd_i <= entry_i[select_odd];
    odd_q <= entry_q[select_odd];
    last_i <= entry_i[WINDOW - 1];
    last_q <= entry_q[WINDOW - 1];
  end

endmodule
