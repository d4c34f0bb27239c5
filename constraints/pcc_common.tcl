# Komarom-PCC constraints for every mode

# The including file sets pcc_mode: func and shift for sign-off, and flow, which has
# the functional clocks but leaves scan_mode and scan_en free, so that the flow
# also repairs the shift paths.
set shift [expr {$pcc_mode eq "shift"}]

# Clocks
set core_period [expr {$shift ? 40.0 : 12.5}]
set apb_period [expr {$shift ? 40.0 : 20.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk pclk}]
}

# Mode
if {$pcc_mode eq "func"} {
  # Hold the scan controls low in functional mode (case analysis)
  set_case_analysis 0 [get_ports scan_mode]
  # Hold scan enable low so that every flop captures its functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # Hold scan mode high in shift mode, which bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
  # Hold scan enable high in shift mode, so that every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# Reference and received streams
set stream_inputs [get_ports {ref_valid ref_i[*] ref_q[*] rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$core_outside -max 5.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# Cancelled output
set stream_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$core_outside -max 5.6 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports: chains 0 to 6 shift on core_clk and chain 7 on pclk. Outside shift
# mode they carry no function, and get the same quarter of the period.
set core_scan_budget [expr {$shift ? 10.0 : 0.25 * $core_period}]
set apb_scan_budget [expr {$shift ? 10.0 : 0.25 * $apb_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
if {$pcc_mode eq "flow"} {
  set scan_controls [get_ports {scan_mode scan_en}]
  set_input_delay {*}$core_outside -max $core_scan_budget $scan_controls
  set_input_delay {*}$core_outside -min 0.0 $scan_controls
  set_input_delay {*}$apb_outside -max $apb_scan_budget -add_delay $scan_controls
  set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_controls
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Electrical limits
set_max_transition 1.5 [current_design]

# Asynchronous resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]
# Bound the reset pins: they are asserted asynchronously and released through reset synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# Drop hold on the reset pins, which have no clock to hold against
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Clock domain crossings
# Bound pclk to core_clk paths to one core_clk period: each passes a synchronizer or handshake wrapper
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Drop hold on pclk to core_clk paths, since the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Bound core_clk to pclk paths to one core_clk period: each passes a synchronizer or handshake wrapper
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Drop hold on core_clk to pclk paths, since the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
