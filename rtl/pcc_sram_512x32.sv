// Delay-line SRAM, 512 words of 32 bits

module pcc_sram_512x32 (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [31:0] unused_dout1;
  logic        read_active;

  // Port 1 is unused and tied off with its clock held low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

  always_ff @(posedge clk) begin
    read_active <= !csb && web;
  end

  // Capture dout only after a read, because the macro drives it undefined otherwise
  always_ff @(posedge clk) begin
    if (read_active) begin
      rdata <= dout;
    end
  end

endmodule
