// Komarom-PCC shared constants
package pcc_pkg;

  // Filter and window
  localparam int TAPS = 32;
  localparam int WINDOW = TAPS + 1;

  // Pass accumulator, 128 products of 16 by 13 bits over all four banks
  localparam int ACC_WIDTH = 36;

  // Residual delay range
  localparam int DELAY_MIN = 4;
  localparam int DELAY_MAX = 2014;

  // Core access kinds
  localparam logic [2:0] ACCESS_STATUS_READ = 3'd0;
  localparam logic [2:0] ACCESS_STATUS_WRITE = 3'd1;
  localparam logic [2:0] ACCESS_DELAY_READ = 3'd2;
  localparam logic [2:0] ACCESS_COMMAND = 3'd3;
  localparam logic [2:0] ACCESS_TAP_READ = 3'd4;
  localparam logic [2:0] ACCESS_TAP_WRITE = 3'd5;

endpackage
