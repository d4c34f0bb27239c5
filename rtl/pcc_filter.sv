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
  input  logic [3:0]                  capture_word,
  input  logic                        capture_conj,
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

  // Bank accumulators
  output logic signed [ACC_WIDTH-1:0] acc_de_i,
  output logic signed [ACC_WIDTH-1:0] acc_de_q,
  output logic signed [ACC_WIDTH-1:0] acc_do_i,
  output logic signed [ACC_WIDTH-1:0] acc_do_q,
  output logic signed [ACC_WIDTH-1:0] acc_ce_i,
  output logic signed [ACC_WIDTH-1:0] acc_ce_q,
  output logic signed [ACC_WIDTH-1:0] acc_co_i,
  output logic signed [ACC_WIDTH-1:0] acc_co_q,

  // Direct taps as read, for the delay-lock loop
  output logic [31:0]                 direct_even,
  output logic [31:0]                 direct_odd,

  // Engine 0, even banks
  output logic                        engine0_valid,
  output logic [3:0]                  engine0_word,
  output logic                        engine0_stale,
  output logic                        engine0_parity,
  output logic [31:0]                 engine0_tap,
  output logic signed [12:0]          engine0_x_i,
  output logic signed [12:0]          engine0_x_q,

  // Engine 1, odd banks, one cycle later
  output logic                        engine1_valid,
  output logic [3:0]                  engine1_word,
  output logic                        engine1_stale,
  output logic                        engine1_parity,
  output logic [31:0]                 engine1_tap,
  output logic signed [12:0]          engine1_x_i,
  output logic signed [12:0]          engine1_x_q
);

  logic [31:0]        read_de;
  logic [31:0]        read_do;
  logic [31:0]        read_ce;
  logic [31:0]        read_co;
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

  // Zero the taps that read as zero
  assign read_de = capture_stale[0] ? 32'd0 : tap_de;
  assign read_do = capture_stale[1] ? 32'd0 : tap_do;
  assign read_ce = capture_stale[2] ? 32'd0 : tap_ce;
  assign read_co = capture_stale[3] ? 32'd0 : tap_co;
  assign direct_even = read_de;
  assign direct_odd = read_do;

  // Four complex MACs; the direct even bank carries the output rounding
  pcc_cmac #(.CONJUGATE(1'b0), .BIAS(8192)) u_mac_de (
    .clk(clk),
    .first(capture_first),
    .tap_i(read_de[31:16]),
    .tap_q(read_de[15:0]),
    .x_i(u_even_i),
    .x_q(u_even_q),
    .acc_i(acc_de_i),
    .acc_q(acc_de_q)
  );

  pcc_cmac #(.CONJUGATE(1'b0), .BIAS(0)) u_mac_do (
    .clk(clk),
    .first(capture_first),
    .tap_i(read_do[31:16]),
    .tap_q(read_do[15:0]),
    .x_i(u_odd_i),
    .x_q(u_odd_q),
    .acc_i(acc_do_i),
    .acc_q(acc_do_q)
  );

  pcc_cmac #(.CONJUGATE(1'b1), .BIAS(0)) u_mac_ce (
    .clk(clk),
    .first(capture_first),
    .tap_i(read_ce[31:16]),
    .tap_q(read_ce[15:0]),
    .x_i(v_even_i),
    .x_q(v_even_q),
    .acc_i(acc_ce_i),
    .acc_q(acc_ce_q)
  );

  pcc_cmac #(.CONJUGATE(1'b1), .BIAS(0)) u_mac_co (
    .clk(clk),
    .first(capture_first),
    .tap_i(read_co[31:16]),
    .tap_q(read_co[15:0]),
    .x_i(v_odd_i),
    .x_q(v_odd_q),
    .acc_i(acc_co_i),
    .acc_q(acc_co_q)
  );

  // Select the branch being updated
  assign branch_even_i = capture_conj ? v_even_i : u_even_i;
  assign branch_even_q = capture_conj ? v_even_q : u_even_q;
  assign branch_odd_i = capture_conj ? v_odd_i : u_odd_i;
  assign branch_odd_q = capture_conj ? v_odd_q : u_odd_q;
  assign branch_last_i = capture_conj ? v_last_i : u_last_i;
  assign branch_last_q = capture_conj ? v_last_q : u_last_q;

  // Entry k + 1 of an even tap is the odd bank's entry, or entry 32 after a wrap
  assign engine0_valid = capture_valid;
  assign engine0_word = capture_word;
  assign engine0_stale = capture_conj ? capture_stale[2] : capture_stale[0];
  assign engine0_parity = capture_conj;
  assign engine0_tap = capture_conj ? read_ce : read_de;
  assign engine0_x_i = capture_wrap_even ? branch_last_i : branch_odd_i;
  assign engine0_x_q = capture_wrap_even ? branch_last_q : branch_odd_q;

  // Entry k + 1 of an odd tap is the next cycle's even entry. The last word
  // takes the first word's entry and a wrap takes entry 32, both kept here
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
    engine1_parity <= capture_conj;
    engine1_tap <= capture_conj ? read_co : read_do;
    fixed <= capture_wrap_odd | capture_last;
    fixed_i <= capture_wrap_odd ? branch_last_i : saved_first_i;
    fixed_q <= capture_wrap_odd ? branch_last_q : saved_first_q;
  end

  assign engine1_x_i = fixed ? fixed_i : branch_even_i;
  assign engine1_x_q = fixed ? fixed_q : branch_even_q;

endmodule
