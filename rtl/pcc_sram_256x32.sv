// Tap-bank SRAM, 256 words of 32 bits

module pcc_sram_256x32 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] rdata0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_active;
  logic        read1_active;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  always_ff @(posedge clk) begin
    read0_active <= !csb0 && web0;
    read1_active <= !csb1;
  end

  // Capture each port only after its read, because the macro drives dout undefined otherwise
  always_ff @(posedge clk) begin
    if (read0_active) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_active) begin
      rdata1 <= dout1;
    end
  end

endmodule
