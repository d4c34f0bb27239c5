// Write and read phase accumulators
module pcc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_accept,
  input  logic        rx_accept,
  input  logic [31:0] cfg_nco_freq,
  input  logic [31:0] slot_nco_freq,
  input  logic        restart,
  input  logic [10:0] delay,
  input  logic        read_early,
  input  logic        read_advance,
  output logic [31:0] phase
);

  logic [31:0] write_phase;
  logic [31:0] read_phase;
  logic [31:0] read_next;
  logic [31:0] write_step;
  logic [31:0] restore_step;
  logic [9:0]  restore_bits;
  logic [31:0] restore_term;
  logic [31:0] advance_term;

  // Use the new F for a reference strobe beside an accepted received strobe
  assign write_step = rx_accept ? cfg_nco_freq : slot_nco_freq;

  // Subtract D * F one bit per cycle while reads keep advancing the phase.
  // The sum is exact once the bits run out, and no read of the restart slot
  // reaches a valid pass. Both terms are registered a cycle ahead to keep the
  // adder alone in the path.
  assign read_next = read_phase - restore_term + advance_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 32'd0;
      read_phase <= 32'd0;
      restore_step <= 32'd0;
      restore_bits <= 10'd0;
      restore_term <= 32'd0;
      advance_term <= 32'd0;
    end else begin
      advance_term <= read_early ? slot_nco_freq : 32'd0;
      if (ref_accept) begin
        write_phase <= write_phase + write_step;
      end
      if (restart) begin
        read_phase <= write_phase - (delay[0] ? slot_nco_freq : 32'd0);
        restore_step <= {slot_nco_freq[30:0], 1'b0};
        restore_bits <= delay[10:1];
        restore_term <= 32'd0;
      end else begin
        restore_term <= restore_bits[0] ? restore_step : 32'd0;
        read_phase <= read_next;
        restore_step <= {restore_step[30:0], 1'b0};
        restore_bits <= {1'b0, restore_bits[9:1]};
      end
    end
  end

  // Hold the phase of the sample on its way to the derotator
  always_ff @(posedge clk) begin
    if (read_advance) begin
      phase <= read_next;
    end
  end

endmodule
