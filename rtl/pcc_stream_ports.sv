// Stream ports
module pcc_stream_ports (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,

  output logic        rx_accept,
  output logic        rx_overrun,
  output logic [11:0] rx_sample_i,
  output logic [11:0] rx_sample_q,
  output logic        ref_accept,
  output logic        ref_overrun,
  output logic [11:0] ref_sample_i,
  output logic [11:0] ref_sample_q,
  output logic        strobes_open
);

  logic       rx_valid_q;
  logic       ref_valid_q;
  logic [3:0] settle;
  logic       ready;
  logic [4:0] rx_spacing;
  logic [4:0] ref_spacing;

  // Hold the strobes off for the first 16 edges with core_rst_n high. The
  // reset synchronizer takes two of them, so this counter covers 14 more
  // while the configuration copy arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (!ready) begin
      settle <= settle + 4'd1;
    end
  end

  assign ready = (settle == 4'd14);
  assign strobes_open = ready;

  // Register the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid & ready;
      ref_valid_q <= ref_valid & ready;
    end
  end

  // Register the samples
  always_ff @(posedge clk) begin
    rx_sample_i <= rx_i;
    rx_sample_q <= rx_q;
    ref_sample_i <= ref_i;
    ref_sample_q <= ref_q;
  end

  // Accept a strobe 16 cycles or more after the last accepted one
  assign rx_accept = rx_valid_q & (rx_spacing == 5'd16);
  assign rx_overrun = rx_valid_q & (rx_spacing != 5'd16);
  assign ref_accept = ref_valid_q & (ref_spacing == 5'd16);
  assign ref_overrun = ref_valid_q & (ref_spacing != 5'd16);

  // Count cycles since the last accepted strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_spacing <= 5'd16;
      ref_spacing <= 5'd16;
    end else begin
      if (rx_accept) begin
        rx_spacing <= 5'd1;
      end else if (rx_spacing != 5'd16) begin
        rx_spacing <= rx_spacing + 5'd1;
      end
      if (ref_accept) begin
        ref_spacing <= 5'd1;
      end else if (ref_spacing != 5'd16) begin
        ref_spacing <= ref_spacing + 5'd1;
      end
    end
  end

endmodule
