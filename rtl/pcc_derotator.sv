// Reference derotator

module pcc_derotator (
  input  logic               clk,
  input  logic               valid_in,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic        [31:0] phase,
  input  logic               conj_tx,
  output logic               valid_out,
  output logic signed [12:0] u_i,
  output logic signed [12:0] u_q,
  output logic signed [12:0] v_i,
  output logic signed [12:0] v_q
);

  localparam logic signed [25:0] ROUNDING = 26'sd4096;

  // Quadrant and table index
  logic [1:0]  quadrant;
  logic [7:0]  table_index;
  logic [12:0] direct_value;
  logic [12:0] mirror_value;

  assign quadrant    = phase[31:30];
  assign table_index = phase[29:22];

  // Only the top ten phase bits select an angle
  logic unused_phase_fraction;

  assign unused_phase_fraction = ^phase[21:0];

  pcc_sine_table u_direct_table (
    .index (table_index),
    .value (direct_value)
  );

  pcc_sine_table u_mirror_table (
    .index (~table_index),
    .value (mirror_value)
  );

  // Stage 1: signed sine and cosine
  logic               valid_table;
  logic               conj_table;
  logic signed [11:0] x_i_table;
  logic signed [11:0] x_q_table;
  logic        [12:0] sin_magnitude;
  logic        [12:0] cos_magnitude;
  logic signed [13:0] sin_value;
  logic signed [13:0] cos_value;

  assign sin_magnitude = quadrant[0] ? mirror_value : direct_value;
  assign cos_magnitude = quadrant[0] ? direct_value : mirror_value;

  always_ff @(posedge clk) begin
    valid_table <= valid_in;
    conj_table  <= conj_tx;
    x_i_table   <= x_i;
    x_q_table   <= x_q;
    sin_value   <= quadrant[1] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
    cos_value   <= (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
  end

  // Stage 2: partial products, each against the upper seven or lower seven bits of
  // sine or cosine, so that one multiplier stays inside a cycle
  logic               valid_partial;
  logic               conj_partial;
  logic signed [18:0] upper_ic;
  logic signed [18:0] upper_qs;
  logic signed [18:0] upper_is;
  logic signed [18:0] upper_qc;
  logic signed [19:0] lower_ic;
  logic signed [19:0] lower_qs;
  logic signed [19:0] lower_is;
  logic signed [19:0] lower_qc;

  always_ff @(posedge clk) begin
    valid_partial <= valid_table;
    conj_partial  <= conj_table;
    upper_ic      <= x_i_table * $signed(cos_value[13:7]);
    upper_qs      <= x_q_table * $signed(sin_value[13:7]);
    upper_is      <= x_i_table * $signed(sin_value[13:7]);
    upper_qc      <= x_q_table * $signed(cos_value[13:7]);
    lower_ic      <= x_i_table * $signed({1'b0, cos_value[6:0]});
    lower_qs      <= x_q_table * $signed({1'b0, sin_value[6:0]});
    lower_is      <= x_i_table * $signed({1'b0, sin_value[6:0]});
    lower_qc      <= x_q_table * $signed({1'b0, cos_value[6:0]});
  end

  // Stage 3: the four real products, 25 bits hold 2048 times 8191
  logic               valid_product;
  logic               conj_product;
  logic signed [24:0] product_ic;
  logic signed [24:0] product_qs;
  logic signed [24:0] product_is;
  logic signed [24:0] product_qc;

  always_ff @(posedge clk) begin
    valid_product <= valid_partial;
    conj_product  <= conj_partial;
    product_ic    <= 25'((25'(upper_ic) <<< 7) + 25'(lower_ic));
    product_qs    <= 25'((25'(upper_qs) <<< 7) + 25'(lower_qs));
    product_is    <= 25'((25'(upper_is) <<< 7) + 25'(lower_is));
    product_qc    <= 25'((25'(upper_qc) <<< 7) + 25'(lower_qc));
  end

  // Stage 4: sums, rounded to 13 bits
  logic signed [12:0] rounded_ui;
  logic signed [12:0] rounded_uq;
  logic signed [12:0] rounded_vi;
  logic signed [12:0] rounded_vq;

  assign rounded_ui = 13'((26'(product_ic) + 26'(product_qs) + ROUNDING) >>> 13);
  assign rounded_uq = 13'((26'(product_qc) - 26'(product_is) + ROUNDING) >>> 13);
  assign rounded_vi = 13'((26'(product_ic) - 26'(product_qs) + ROUNDING) >>> 13);
  assign rounded_vq = 13'((26'(product_qc) + 26'(product_is) + ROUNDING) >>> 13);

  always_ff @(posedge clk) begin
    valid_out <= valid_product;
  end

  // Hold the outputs between samples
  always_ff @(posedge clk) begin
    if (valid_product) begin
      u_i <= rounded_ui;
      u_q <= rounded_uq;
      v_i <= conj_product ? rounded_vi : rounded_ui;
      v_q <= conj_product ? rounded_vq : rounded_uq;
    end
  end

endmodule
