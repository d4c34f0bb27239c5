// Gate-level reset testbench

`timescale 1ns / 1ps
`default_nettype none

module gate_reset_tb;

  localparam real CORE_HALF_NS = 6.25;
  localparam real APB_HALF_NS = 10.0;
  localparam real APB_PHASE_NS = 3.1;
  localparam real RESET_NS = 200.0;
  localparam [31:0] ID_VALUE = 32'h5043_4301;

  reg         core_clk = 1'b0;
  reg         pclk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  reg         ref_valid = 1'b0;
  reg  [11:0] ref_i = 12'd0;
  reg  [11:0] ref_q = 12'd0;
  reg         rx_valid = 1'b0;
  reg  [11:0] rx_i = 12'd0;
  reg  [11:0] rx_q = 12'd0;
  wire        out_valid;
  wire [11:0] out_i;
  wire [11:0] out_q;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  pcc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .ref_valid  (ref_valid),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .rx_valid   (rx_valid),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks from time zero
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  initial begin
    #(APB_PHASE_NS);
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // Hold both resets for the minimum length
  reg core_released = 1'b0;
  reg apb_released = 1'b0;
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  end
  always @(posedge core_clk) core_released <= core_rst_n;
  always @(posedge pclk) apb_released <= presetn;

  integer failures = 0;
  integer reported = 0;
  task fail(input [8*64-1:0] what);
    begin
      failures = failures + 1;
      if (reported < 20) begin
        $display("gate_reset_tb: FAIL %0s at %0.3f ns", what, $realtime);
        reported = reported + 1;
      end
    end
  endtask

  // Check the core outputs at every core_clk edge after the reset
  integer out_strobes = 0;
  always @(posedge core_clk) if (core_released) begin
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is X or Z");
    if (out_valid === 1'b1) begin
      out_strobes = out_strobes + 1;
      if (^out_i === 1'bx) fail("out_i is X or Z with out_valid");
      if (^out_q === 1'bx) fail("out_q is X or Z with out_valid");
    end
  end

  // Check the APB outputs at every pclk edge after the reset
  integer apb_answers = 0;
  always @(posedge pclk) if (apb_released) begin
    if (pready !== 1'b0 && pready !== 1'b1) fail("pready is X or Z");
    if (pslverr !== 1'b0 && pslverr !== 1'b1) fail("pslverr is X or Z");
    if (pready === 1'b1 && psel && penable) begin
      apb_answers = apb_answers + 1;
      if (!pwrite && ^prdata === 1'bx) fail("prdata is X or Z with pready on a read");
    end
  end

  // Send one sample on each stream every 16 cycles
  integer seed = 1;
  integer slot_cycle = 0;
  reg streams_on = 1'b0;
  reg [23:0] sent [0:15];
  integer sent_count = 0;
  integer checked_count = 0;
  always @(negedge core_clk) begin
    ref_valid <= 1'b0;
    rx_valid <= 1'b0;
    if (streams_on) begin
      slot_cycle <= (slot_cycle + 1) % 16;
      if (slot_cycle == 3) begin
        ref_valid <= 1'b1;
        ref_i <= $random(seed);
        ref_q <= $random(seed);
      end
      if (slot_cycle == 11) begin
        rx_valid <= 1'b1;
        rx_i <= $random(seed);
        rx_q <= $random(seed);
      end
    end
  end

  // Compare each output sample with its received sample, since y stays zero until the window fills
  always @(posedge core_clk) begin
    if (rx_valid === 1'b1) begin
      sent[sent_count % 16] <= {rx_i, rx_q};
      sent_count <= sent_count + 1;
    end
    if (core_released && out_valid === 1'b1) begin
      if ({out_i, out_q} !== sent[checked_count % 16]) fail("out_i, out_q differ from the received sample");
      checked_count <= checked_count + 1;
    end
  end

  // Run one APB transfer
  reg [31:0] read_data;
  reg        read_error;
  task apb(input write, input [11:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      @(negedge pclk);
      penable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && wait_cycles < 64) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (pready !== 1'b1) fail("APB transfer without pready in 64 cycles");
      read_data = prdata;
      read_error = pslverr;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = 12'd0;
      pwdata = 32'd0;
      $display("gate_reset_tb: %0s 0x%03h: data 0x%08h, error %b, %0d wait cycles",
        write ? "write" : "read ", address, write ? data : read_data, read_error, wait_cycles);
    end
  endtask

  task expect_read(input [11:0] address, input [31:0] value, input error);
    begin
      apb(1'b0, address, 32'd0);
      if (read_error !== error || (!error && read_data !== value)) fail("APB read returned an unexpected answer");
    end
  endtask

  real duration_ns = 6000.0;
  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("duration_ns=%f", duration_ns)) ;
    $display("gate_reset_tb: resets low for %0.1f ns, run for %0.1f ns", RESET_NS, duration_ns);

    // Start the streams once the core accepts strobes
    wait (core_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);
    streams_on = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    repeat (4) @(posedge pclk);

    // Read the ID, configure and enable the canceller, then read status and a tap
    expect_read(12'h000, ID_VALUE, 1'b0);
    apb(1'b1, 12'h010, 32'h0000_000a);
    apb(1'b1, 12'h018, 32'h0100_0000);
    apb(1'b1, 12'h004, 32'h0000_0003);
    expect_read(12'h004, 32'h0000_0003, 1'b0);
    apb(1'b0, 12'h00c, 32'd0);
    apb(1'b0, 12'h028, 32'd0);
    apb(1'b0, 12'h100, 32'd0);
    apb(1'b0, 12'h184, 32'd0);
    expect_read(12'h0fc, 32'd0, 1'b1);
  end

  initial begin
    #(duration_ns);
    $display("gate_reset_tb: %0d output samples, %0d compared, %0d APB answers", out_strobes, checked_count,
      apb_answers);
    if (out_strobes < 8) fail("fewer than 8 output samples");
    if (apb_answers < 10) fail("fewer than 10 APB answers");
    if (failures == 0) $display("gate_reset_tb: PASS");
    else $display("gate_reset_tb: FAIL, %0d failures", failures);
    $finish;
  end

endmodule

`default_nettype wire
