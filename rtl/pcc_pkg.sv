// Komarom-PCC shared constants
package pcc_pkg;

  // Filter and window
  localparam int TAPS = 24;
  localparam int WINDOW = TAPS + 1;

  // Tap-bank words per bank, read one a cycle in a pass
  localparam int WORDS = TAPS / 2;

  // Index widths of a tap and of a bank word
  localparam int TAP_BITS = $clog2(TAPS);
  localparam int WORD_BITS = $clog2(WORDS);

  // Pass accumulator, 4T products of 16 by 13 bits over all four banks
  localparam int ACC_WIDTH = 36;

  // Residual delay range, 2047 - (T + 1) at the top
  localparam int DELAY_MIN = 4;
  localparam int DELAY_MAX = 2047 - WINDOW;

  // Tap index arithmetic mod T, which need not be a power of two
  function automatic logic [TAP_BITS-1:0] tap_add(input logic [TAP_BITS-1:0] a, input logic [TAP_BITS-1:0] b);
    logic [TAP_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (TAP_BITS + 1)'(TAPS)) begin
      sum = sum - (TAP_BITS + 1)'(TAPS);
    end
    return sum[TAP_BITS-1:0];
  endfunction

  function automatic logic [TAP_BITS-1:0] tap_sub(input logic [TAP_BITS-1:0] a, input logic [TAP_BITS-1:0] b);
    logic [TAP_BITS:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      difference = difference + (TAP_BITS + 1)'(TAPS);
    end
    return difference[TAP_BITS-1:0];
  endfunction

  // Core access kinds
  localparam logic [2:0] ACCESS_STATUS_READ = 3'd0;
  localparam logic [2:0] ACCESS_STATUS_WRITE = 3'd1;
  localparam logic [2:0] ACCESS_DELAY_READ = 3'd2;
  localparam logic [2:0] ACCESS_COMMAND = 3'd3;
  localparam logic [2:0] ACCESS_TAP_READ = 3'd4;
  localparam logic [2:0] ACCESS_TAP_WRITE = 3'd5;

endpackage
