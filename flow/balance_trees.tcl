# Designed clock trees balanced on global routes

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/clock_balance.tcl

read_db $design_dir/6_cts.odb
if {![designed_clock_trees]} {
  error "clock_balance: 6_cts.odb holds no designed trees (core_clk_tap)"
}
read_timing_views
apply_flow_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set folder $design_dir/reports/6_cts
file mkdir $folder

# Route as the global route stage does
set_global_route_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 15 -congestion_report_file $folder/congestion_before_balance.rpt -allow_congestion
estimate_parasitics -global_routing
read_flow_constraints
puts "clock_balance: on global routes, before\n[corner_slacks]"

# Pad with the clock tree stage's pad buffer and its delay at ss
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.21
balance_on_global_routes 2 $folder/congestion_clock_balance
read_flow_constraints
puts "clock_balance: on global routes, after\n[corner_slacks]"
tee -quiet -file $folder/clock_skew_balanced.txt "report_clock_skew -setup -digits 3"
write_stage_db 6_cts
