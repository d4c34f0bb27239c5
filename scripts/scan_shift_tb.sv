// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  logic       core_clk = 1'b0;
  logic       pclk = 1'b0;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        out_valid;
  wire [11:0] out_i;
  wire [11:0] out_q;

  // Hold the resets off and the functional inputs low in shift mode
  pcc dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .ref_valid  (1'b0),
    .ref_i      (12'd0),
    .ref_q      (12'd0),
    .rx_valid   (1'b0),
    .rx_i       (12'd0),
    .rx_q       (12'd0),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift at 40 ns on both clocks, with pclk a quarter period late so that a flop on the wrong clock shows
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  initial begin
    #(HALF_PERIOD_NS / 2);
    forever #(HALF_PERIOD_NS) pclk = ~pclk;
  end

  int length [CHAINS];
  int inverted [CHAINS];
  int bits = 256;
  int unsigned seed = 1;
  bit ready = 1'b0;

  function automatic bit pattern(int chain, int position);
    int unsigned value;
    value = seed * 32'h9e37_79b9 ^ chain * 32'h85eb_ca6b ^ position * 32'hc2b2_ae35;
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value[7];
  endfunction

  // Drive each scan_in and check each scan_out at the falling edge of the chain's clock
  bit drive [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int finished_chains = 0;

  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    wire clock = (n == CHAINS - 1) ? pclk : core_clk;
    int edges = 0;
    bit done = 1'b0;
    assign scan_in[n] = drive[n];

    always @(negedge clock) if (ready && !done) begin
      if (edges >= length[n]) begin
        if (scan_out[n] !== (pattern(n, edges - length[n]) ^ inverted[n][0])) begin
          if (mismatches[n] == 0) first_mismatch[n] = edges - length[n];
          mismatches[n]++;
        end
        compared[n]++;
        if (compared[n] == bits) begin
          done = 1'b1;
          finished_chains++;
        end
      end
      drive[n] <= pattern(n, edges);
      edges++;
    end
  end

  initial begin
    int longest;
    real watchdog_ns;
    bit timed_out;
    int total;
    int value;

    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), value)) begin
        $display("scan_shift_tb: FAIL, no +length%0d", n);
        $finish;
      end
      length[n] = value;
      inverted[n] = $value$plusargs($sformatf("inverted%0d=%%d", n), value) ? value : 0;
      if (length[n] > longest) longest = length[n];
    end
    void'($value$plusargs("bits=%d", bits));
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift_tb: shifting %0d bits through %0d chains, longest %0d flops", bits, CHAINS, longest);
    ready = 1'b1;

    // Stop at the watchdog if a chain never completes
    timed_out = 1'b0;
    watchdog_ns = (longest + bits + 16) * 4.0 * HALF_PERIOD_NS;
    fork
      wait (finished_chains == CHAINS);
      begin
        #(watchdog_ns);
        timed_out = 1'b1;
      end
    join_any

    total = 0;
    for (int n = 0; n < CHAINS; n++) begin
      total += mismatches[n];
      $display("scan_shift_tb: chain %0d: %0d flops, %0d bits compared, %0d mismatches%s", n, length[n],
        compared[n], mismatches[n],
        mismatches[n] ? $sformatf(", first at bit %0d", first_mismatch[n]) : "");
    end
    if (timed_out) $display("scan_shift_tb: FAIL, watchdog at %0.0f ns", watchdog_ns);
    else if (total == 0) $display("scan_shift_tb: PASS");
    else $display("scan_shift_tb: FAIL, %0d mismatches", total);
    $finish;
  end

endmodule
