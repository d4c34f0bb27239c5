# Global placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

read_db $design_dir/3_scan.odb
read_timing_views
apply_flow_settings
read_flow_constraints

# Remove the synthesis buffers and buffer the ports
remove_buffers
buffer_ports -inputs -outputs

# Buffer the widest nets (scan enable, resets, selects) by gain before placing. Left to
# the placer's own repair_design, each of them rebuilt a Steiner tree over thousands of
# pins for every buffer, and one pass ran past 15 minutes.
repair_design -pre_placement

# Put each SRAM read capture register at its data pin and hold it there while the rest
# is placed, so that the logic it feeds is placed near it. Pulled only after global
# placement (run 06 first try), a filter register was put 1.5 mm from its multiplier,
# which then missed setup by 1.2 ns at global routing.
set block [ord::get_db_block]
set held [pull_capture_registers $block]
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
puts "global_place: [llength $held] capture registers held at their SRAM data pins"

# Keep tie cells one site apart from their neighbours (npc.2 beside some cells)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place for timing at the slow corner. One re-weighting point, at half overflow, keeps
# the stage near 10 minutes, because each point runs repair_design on the whole block.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow \
  -density $place_density -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Connect the supply pins of the new buffers
global_connect

write_stage_reports 4_1_global
write_stage_db 4_1_global
