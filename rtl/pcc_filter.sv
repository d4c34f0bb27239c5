// Widely linear filter and LMS operand capture
module pcc_filter
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Capture stage
  input  logic                        capture_valid,
  input  logic                        capture_first,
  input  logic                        capture_last,
  input  logic [WORD_BITS-1:0]        capture_word,
  input  logic                        capture_conj,
  input  logic                        capture_parity,
  input  logic                        capture_wrap_even,
  input  logic                        capture_wrap_odd,
  input  logic [3:0]                  capture_stale,

  // Tap banks, port 1
  input  logic [31:0]                 tap_de,
  input  logic [31:0]                 tap_do,
  input  logic [31:0]                 tap_ce,
  input  logic [31:0]                 tap_co,

  // Window multiplexers
  input  logic signed [12:0]          u_even_i,
  input  logic signed [12:0]          u_even_q,
  input  logic signed [12:0]          u_odd_i,
  input  logic signed [12:0]          u_odd_q,
  input  logic signed [12:0]          u_last_i,
  input  logic signed [12:0]          u_last_q,
  input  logic signed [12:0]          v_even_i,
  input  logic signed [12:0]          v_even_q,
  input  logic signed [12:0]          v_odd_i,
  input  logic signed [12:0]          v_odd_q,
  input  logic signed [12:0]          v_last_i,
  input  logic signed [12:0]          v_last_q,

  // Sum over the pass of all four banks, without its 14 fraction bits
  output logic signed [ACC_WIDTH-15:0] sum_i,
  output logic signed [ACC_WIDTH-15:0] sum_q,

  // Direct taps as read, for the delay-lock loop
  output logic [31:0]                 direct_even,
  output logic [31:0]                 direct_odd,
  output logic                        direct_stale_even,
  output logic                        direct_stale_odd,

  // Engine 0, even banks
  output logic                        engine0_valid,
  output logic [WORD_BITS-1:0]        engine0_word,
  output logic                        engine0_stale,
  output logic                        engine0_parity,
  output logic                        engine0_conj,
  output logic [31:0]                 engine0_tap,
  output logic signed [12:0]          engine0_x_i,
  output logic signed [12:0]          engine0_x_q,

  // Engine 1, odd banks, one cycle later
  output logic                        engine1_valid,
  output logic [WORD_BITS-1:0]        engine1_word,
  output logic                        engine1_stale,
  output logic                        engine1_parity,
  output logic                        engine1_conj,
  output logic [31:0]                 engine1_tap,
  output logic signed [12:0]          engine1_x_i,
  output logic signed [12:0]          engine1_x_q
);

  logic signed [29:0] common_de;
  logic signed [29:0] cross_i_de;
  logic signed [29:0] cross_q_de;
  logic signed [29:0] common_do;
  logic signed [29:0] cross_i_do;
  logic signed [29:0] cross_q_do;
  logic signed [29:0] common_ce;
  logic signed [29:0] cross_i_ce;
  logic signed [29:0] cross_q_ce;
  logic signed [29:0] common_co;
  logic signed [29:0] cross_i_co;
  logic signed [29:0] cross_q_co;
  logic               first_d1;
  logic               first_d2;
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic signed [ACC_WIDTH-1:0] start_i;
  logic signed [ACC_WIDTH-1:0] start_q;
  logic signed [12:0] branch_even_i;
  logic signed [12:0] branch_even_q;
  logic signed [12:0] branch_odd_i;
  logic signed [12:0] branch_odd_q;
  logic signed [12:0] branch_last_i;
  logic signed [12:0] branch_last_q;
  logic signed [12:0] saved_first_i;
  logic signed [12:0] saved_first_q;
  logic               fixed;
  logic signed [12:0] fixed_i;
  logic signed [12:0] fixed_q;

  localparam int ROUNDING = 8192;

  // Pass the direct taps to the delay-lock loop
  assign direct_even = tap_de;
  assign direct_odd = tap_do;
  assign direct_stale_even = capture_stale[0];
  assign direct_stale_odd = capture_stale[1];

  // Four complex multipliers
  pcc_cmac #(.CONJUGATE(1'b0)) u_mac_de (
    .clk(clk),
    .stale(capture_stale[0]),
    .tap_i(tap_de[31:16]),
    .tap_q(tap_de[15:0]),
    .x_i(u_even_i),
    .x_q(u_even_q),
    .product_common(common_de),
    .product_i(cross_i_de),
    .product_q(cross_q_de)
  );

  pcc_cmac #(.CONJUGATE(1'b0)) u_mac_do (
    .clk(clk),
    .stale(capture_stale[1]),
    .tap_i(tap_do[31:16]),
    .tap_q(tap_do[15:0]),
    .x_i(u_odd_i),
    .x_q(u_odd_q),
    .product_common(common_do),
    .product_i(cross_i_do),
    .product_q(cross_q_do)
  );

  pcc_cmac #(.CONJUGATE(1'b1)) u_mac_ce (
    .clk(clk),
    .stale(capture_stale[2]),
    .tap_i(tap_ce[31:16]),
    .tap_q(tap_ce[15:0]),
    .x_i(v_even_i),
    .x_q(v_even_q),
    .product_common(common_ce),
    .product_i(cross_i_ce),
    .product_q(cross_q_ce)
  );

  pcc_cmac #(.CONJUGATE(1'b1)) u_mac_co (
    .clk(clk),
    .stale(capture_stale[3]),
    .tap_i(tap_co[31:16]),
    .tap_q(tap_co[15:0]),
    .x_i(v_odd_i),
    .x_q(v_odd_q),
    .product_common(common_co),
    .product_i(cross_i_co),
    .product_q(cross_q_co)
  );

  // Accumulate all banks over the pass, with the output rounding as the start value
  always_ff @(posedge clk) begin
    first_d1 <= capture_first;
    first_d2 <= first_d1;
  end

  assign start_i = first_d2 ? ACC_WIDTH'(ROUNDING) : acc_i;
  assign start_q = first_d2 ? ACC_WIDTH'(ROUNDING) : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= start_i
           + ACC_WIDTH'(common_de) - ACC_WIDTH'(cross_q_de)
           + ACC_WIDTH'(common_do) - ACC_WIDTH'(cross_q_do)
           + ACC_WIDTH'(common_ce) - ACC_WIDTH'(cross_q_ce)
           + ACC_WIDTH'(common_co) - ACC_WIDTH'(cross_q_co);
    acc_q <= start_q
           + ACC_WIDTH'(common_de) + ACC_WIDTH'(cross_i_de)
           + ACC_WIDTH'(common_do) + ACC_WIDTH'(cross_i_do)
           + ACC_WIDTH'(common_ce) + ACC_WIDTH'(cross_i_ce)
           + ACC_WIDTH'(common_co) + ACC_WIDTH'(cross_i_co);
  end

  assign sum_i = acc_i[ACC_WIDTH-1:14];
  assign sum_q = acc_q[ACC_WIDTH-1:14];

  // Select the branch being updated
  assign branch_even_i = capture_conj ? v_even_i : u_even_i;
  assign branch_even_q = capture_conj ? v_even_q : u_even_q;
  assign branch_odd_i = capture_conj ? v_odd_i : u_odd_i;
  assign branch_odd_q = capture_conj ? v_odd_q : u_odd_q;
  assign branch_last_i = capture_conj ? v_last_i : u_last_i;
  assign branch_last_q = capture_conj ? v_last_q : u_last_q;

  // Entry k + 1 of an even tap is the odd bank's entry, or entry T after a wrap
  assign engine0_valid = capture_valid;
  assign engine0_word = capture_word;
  assign engine0_stale = capture_conj ? capture_stale[2] : capture_stale[0];
  assign engine0_parity = capture_parity;
  assign engine0_conj = capture_conj;
  assign engine0_tap = capture_conj ? tap_ce : tap_de;
  assign engine0_x_i = capture_wrap_even ? branch_last_i : branch_odd_i;
  assign engine0_x_q = capture_wrap_even ? branch_last_q : branch_odd_q;

  // Entry k + 1 of an odd tap is the next cycle's even entry. The last word
  // takes the first word's entry and a wrap takes entry T, both kept here
  // because the window may shift right after the pass.
  always_ff @(posedge clk) begin
    if (capture_valid & capture_first) begin
      saved_first_i <= branch_even_i;
      saved_first_q <= branch_even_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine1_valid <= 1'b0;
    end else begin
      engine1_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine1_word <= capture_word;
    engine1_stale <= capture_conj ? capture_stale[3] : capture_stale[1];
    engine1_parity <= capture_parity;
    engine1_conj <= capture_conj;
    engine1_tap <= capture_conj ? tap_co : tap_do;
    fixed <= capture_wrap_odd | capture_last;
    fixed_i <= capture_wrap_odd ? branch_last_i : saved_first_i;
    fixed_q <= capture_wrap_odd ? branch_last_q : saved_first_q;
  end

  assign engine1_x_i = fixed ? fixed_i : branch_even_i;
  assign engine1_x_q = fixed ? fixed_q : branch_even_q;

endmodule
