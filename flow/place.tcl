# Placement repair and detailed placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

read_db $design_dir/4_1_global.odb
read_timing_views
apply_flow_settings
read_flow_constraints
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Pull each SRAM read capture register, and any buffer ahead of it, to just outside the
# keep-out at its data pin. A dout pin drives at most 27.6 fF, and the global placer
# left these registers beside the logic they feed, up to 1 mm away.
set pulled 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout[01]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] - [$macro yMin] < [$macro yMax] - [$pin yMin]} {
      set y [expr {[$macro yMin] - round(($macro_halo + 3.0) * $scale)}]
    } else {
      set y [expr {[$macro yMax] + round(($macro_halo + 1.0) * $scale)}]
    }
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set cell [$sink getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__buf_} $master]} {
          lappend pending [[$cell findITerm X] getNet]
        } elseif {![regexp {__s?e?df} $master] || [[$sink getMTerm] getName] ne "D"} {
          continue
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr pulled
      }
    }
  }
}
puts "place: pulled $pulled capture registers and buffers to their SRAM data pins"
estimate_parasitics -placement

# Repair slew, capacitance and long wires
repair_design

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair every failing setup path at the slow corner, then legalize the new cells
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_passes 500
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the new buffers
global_connect

write_stage_reports 4_place
write_stage_db 4_place
