# Routing steps of the timing ECO, each in a process of its own (see flow/eco.tcl)
#   ECO_STEP=route    10_eco_placed.odb -> 10_eco_routed.odb
#   ECO_STEP=antenna  10_eco_routed.odb -> 10_eco_antenna.odb
#   ECO_STEP=finish   $ECO_ROUTED.odb   -> 10_eco.odb, 10_eco.spef and the stage reports

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

set step $::env(ECO_STEP)
set folder $design_dir/reports/10_eco
file mkdir $folder

proc count_markers {path} {
  set markers 0
  if {[file exists $path]} {
    foreach line [read_lines $path] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
  }
  return $markers
}

switch -- $step {
  route {
    read_db $design_dir/10_eco_placed.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    detailed_route -output_drc $folder/drc.rpt -droute_end_iter 30 -verbose 1
    puts "10_eco: route: drc markers [count_markers $folder/drc.rpt]"
    write_db $design_dir/10_eco_routed.odb
  }
  antenna {
    # Repair antennas on the whole block, as many rounds as ANTENNA_ROUNDS (two unless set),
    # with a ratio margin of 30%: the routing stage's rounds at 10% left 24 nets in run 06
    read_db $design_dir/10_eco_routed.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set limit [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
    set rounds 0
    while {$rounds < $limit && [check_antennas] > 0} {
      incr rounds
      puts "10_eco: antenna repair round $rounds"
      repair_antennas $diode_cell -ratio_margin 30
      detailed_route -output_drc $folder/drc_antenna.rpt -droute_end_iter 30 -verbose 1
      puts "10_eco: antenna round $rounds: drc markers [count_markers $folder/drc_antenna.rpt]"
    }
    write_db $design_dir/10_eco_antenna.odb
  }
  finish {
    read_db $design_dir/$::env(ECO_ROUTED).odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    puts "10_eco: from $::env(ECO_ROUTED)"
    tee -quiet -file $folder/antennas.txt "check_antennas -verbose"
    set antenna_lines [lsearch -all -inline -regexp [read_lines $folder/antennas.txt] {ANT-000[12]}]
    puts "10_eco: [join $antenna_lines "\n10_eco: "]"
    filler_placement [concat $decap_cells $filler_cells]
    global_connect
    check_placement -verbose
    write_stage_db 10_eco

    # Time the result with each corner's extraction rules
    read_timing_views
    apply_flow_settings
    set ::clock_tree_built 1
    extract_corner_parasitics $design_dir/10_eco
    read_corner_parasitics $design_dir/10_eco
    # Constraints after the parasitics, so that the ports' reference register is chosen
    # with the wires, as sign-off chooses it (see flow/eco_round.tcl)
    read_flow_constraints
    write_stage_reports 10_eco
    write_corner_reports 10_eco
  }
  default {
    error "eco_route: unknown ECO_STEP $step"
  }
}
