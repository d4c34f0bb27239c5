// Models for the scan shift simulation

// Clock gates, which the Liberty import leaves out
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// SRAMs, which hold no flop of any chain
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
