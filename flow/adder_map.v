// Adder cells for $fa

// Map to drive 2, because the drive-1 full adder is on the don't-use list. A bit with a
// constant 1, or with two constant inputs, is left as logic for ABC to simplify.
(* techmap_celltype = "$fa" *)
module adder_map_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTVAL_A_ = {WIDTH{1'bx}};
  parameter _TECHMAP_CONSTVAL_B_ = {WIDTH{1'bx}};
  parameter _TECHMAP_CONSTVAL_C_ = {WIDTH{1'bx}};

  (* force_downto *) input [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : slice
      localparam integer ZEROS = (_TECHMAP_CONSTVAL_A_[i] === 1'b0) + (_TECHMAP_CONSTVAL_B_[i] === 1'b0)
                               + (_TECHMAP_CONSTVAL_C_[i] === 1'b0);
      localparam integer ONES = (_TECHMAP_CONSTVAL_A_[i] === 1'b1) + (_TECHMAP_CONSTVAL_B_[i] === 1'b1)
                              + (_TECHMAP_CONSTVAL_C_[i] === 1'b1);
      if (ZEROS == 0 && ONES == 0) begin : full
        sky130_fd_sc_hd__fa_2 adder (.A(A[i]), .B(B[i]), .CIN(C[i]), .COUT(X[i]), .SUM(Y[i]));
      end else if (ZEROS == 1 && ONES == 0) begin : half
        // Add the two inputs that are not the constant zero
        wire [1:0] operands = _TECHMAP_CONSTVAL_A_[i] === 1'b0 ? {B[i], C[i]}
                            : _TECHMAP_CONSTVAL_B_[i] === 1'b0 ? {A[i], C[i]} : {A[i], B[i]};
        sky130_fd_sc_hd__ha_2 adder (.A(operands[1]), .B(operands[0]), .COUT(X[i]), .SUM(Y[i]));
      end else begin : folded
        assign {X[i], Y[i]} = {1'b0, A[i]} + {1'b0, B[i]} + {1'b0, C[i]};
      end
    end
  endgenerate
endmodule
