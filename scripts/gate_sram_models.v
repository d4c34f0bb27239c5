// SRAM models for gate-level simulation

// The kit's OpenRAM models name their memory before declaring it, which Icarus
// rejects. These follow the same timing: inputs are registered at the rising
// edge, dout turns X 1 ns later, and read data follows the falling edge by 3 ns.
// The content starts as X.

`timescale 1ns / 1ps

module gate_sram_1rw1r #(
  parameter ADDRESS_BITS = 9
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [3:0]              wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);

  reg [31:0] memory [0:(1 << ADDRESS_BITS) - 1];

  reg                    csb0_held;
  reg                    web0_held;
  reg [3:0]              wmask0_held;
  reg [ADDRESS_BITS-1:0] addr0_held;
  reg [31:0]             din0_held;
  reg                    csb1_held;
  reg [ADDRESS_BITS-1:0] addr1_held;

  // Register the inputs
  always @(posedge clk0) begin
    csb0_held <= csb0;
    web0_held <= web0;
    wmask0_held <= wmask0;
    addr0_held <= addr0;
    din0_held <= din0;
    dout0 <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_held <= csb1;
    addr1_held <= addr1;
    dout1 <= #1 32'bx;
  end

  // Write and read port 0 after the falling edge
  integer lane;
  always @(negedge clk0) begin
    if (csb0_held !== 1'b1 && web0_held !== 1'b1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_held[lane] !== 1'b0) begin
          if (csb0_held === 1'b0 && web0_held === 1'b0 && wmask0_held[lane] === 1'b1 && ^addr0_held !== 1'bx)
            memory[addr0_held][8*lane +: 8] = din0_held[8*lane +: 8];
          else
            corrupt(lane);
        end
      end
    end
    if (csb0_held === 1'b0 && web0_held === 1'b1)
      dout0 <= #3 memory[addr0_held];
    else if (csb0_held !== 1'b1 && web0_held !== 1'b0)
      dout0 <= #3 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_held === 1'b0)
      dout1 <= #3 memory[addr1_held];
    else if (csb1_held !== 1'b1)
      dout1 <= #3 32'bx;
  end

  // Turn a byte lane X where a write may or may not have happened
  integer word;
  task corrupt(input integer lane);
    begin
      if (^addr0_held === 1'bx) begin
        for (word = 0; word < (1 << ADDRESS_BITS); word = word + 1)
          memory[word][8*lane +: 8] = 8'bx;
      end else begin
        memory[addr0_held][8*lane +: 8] = 8'bx;
      end
    end
  endtask

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  gate_sram_1rw1r #(.ADDRESS_BITS(9)) u_model (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  gate_sram_1rw1r #(.ADDRESS_BITS(8)) u_model (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );

endmodule
