# Clock tree synthesis and repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

read_db $design_dir/5_chains.odb
read_timing_views
apply_flow_settings
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock nets. The tree builder puts macros on a tree of
# their own, which clocked SRAMs well ahead of the registers; they join the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $inst $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Build the trees without dummy loads, for which the tree builder found no placeable cell
# (CTS-0118). Non-default rules are left off: with them the later repair
# stopped on a clock net (ODB-0445) and global routing underflowed its heap (GRT-0183).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load

# Drive each SRAM clock pin by a buffer of its own beside the pin, a sibling of the
# nearest leaf buffer of its clock's tree (on that leaf's parent net), so that the SRAM
# is clocked at the registers' level. Hung on a leaf net itself, a pin 400 um from the
# leaf driver gave the leaf's registers 164.9 ps of clock slew at typical, over the
# specification's 150 ps (run 05).
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
        incr buffers
      }
    }
    if {!$buffers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [list $net $driver]
      }
    }
  }
  return $leaves
}

foreach clock [lsort -unique [lmap entry $sram_clocks {lindex $entry 2}]] {
  set leaves [leaf_nets [$block findNet $clock]]
  foreach entry $sram_clocks {
    lassign $entry inst iterm net_name
    if {$net_name ne $clock} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net driver
      # Only a leaf buffer has a parent net to hang a sibling on, not a clock gate
      if {![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
      set box [[$driver getInst] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      set parent [[[$best getInst] findITerm A] getNet]
      set master [[$best getInst] getMaster]
    } else {
      # A clock with no tree of its own (a gated clock whose only loads were SRAM clock
      # pins): the buffer hangs on the clock net itself
      set parent [$block findNet $clock]
      set master [[ord::get_db] findMaster $clock_root_buffer]
      set best_distance 0
    }
    set pin_name [[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $master [$inst getName]_${pin_name}_buffer]
    set pin_net [odb::dbNet_create $block [$inst getName]_${pin_name}]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    # Beside the pin, outside the macro's edge: the legalizer takes it to the nearest row
    set macro [$inst getBBox]
    set bx [expr {max([$macro xMin] - 10 * $scale, min($x, [$macro xMax] + 2 * $scale))}]
    set by [expr {max([$macro yMin] - 10 * $scale, min($y, [$macro yMax] + 2 * $scale))}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s by %s on %s, nearest leaf driver %.0f um away" [$inst getName] $pin_name \
      [$buffer getName] [$parent getName] [expr {$best_distance / double($scale)}]]
  }
}

# Legalize the clock buffers
detailed_placement

# Time with the built tree: the constraints switch to propagated clocks and move the
# port budgets to the mean arrival at the registers
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
# Drive each clock's wire from its west-edge pin to the tree roots by one buffer beside
# the pin. Driven by the port alone, the wire took 1.2 ns with 1.6 ns of slew; a wire
# length repair (repair_clock_nets) also split the tree's own trunks and doubled the skew.
foreach port {core_clk pclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${port}_pin_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  set pin [$bterm getBBox]
  $buffer setLocation [expr {round(2.0 * $scale)}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: $port drives its tree through [$buffer getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3
puts "cts: before repair\n[corner_slacks]"

# Repair slew and load first. The scan wires stitched after placement had not been
# repaired, and 1,067 pins broke the slew limit after routing.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

# Repair setup on every failing path, then hold at every corner with margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 500

repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

write_stage_reports 6_cts
write_corner_reports 6_cts
tee -quiet -file $design_dir/reports/6_cts/clock_skew.txt "report_clock_skew -setup -digits 3"
tee -quiet -file $design_dir/reports/6_cts/clock_skew_hold.txt "report_clock_skew -hold -digits 3"
tee -quiet -file $design_dir/reports/6_cts/clock_latency.txt "report_clock_latency -digits 3"
write_stage_db 6_cts
