# Clock trees from trunks and taps, and repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/reset_tree.tcl
source [file dirname [info script]]/useful_skew.tcl

read_db $design_dir/5_chains.odb
read_timing_views
apply_flow_settings
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Tree sizes (specification, Clock trees). A tap serves a column at most 450 um wide,
# which gives core_clk's 3214 um eight taps 402 um apart and at most 797 registers to a
# column: four levels of leaves of 16 and a fanout of four (2 halvings) serve 1,024.
set clock_tap_width 450.0
set clock_leaf_size 16
set clock_tree_step 2

# Repeat the trunk no closer than 1000 um. A clkbuf_16 stage costs about 0.33 ns at ss,
# and 1000 um of clock wire at the estimate's RC only 76 ps.
set clock_repeater_spacing 1000.0
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_feed_buffer sky130_fd_sc_hd__clkbuf_8

# Keep a leaf to 100 um and a clkbuf_16, so that no register clock pin sees more than
# 0.115 ns of slew at tt (limit 0.150 ns)
set clock_leaf_span 100.0
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16

# Balance by pads and leaf sizes, with their delays at ss as measured on the trial layouts
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.21
set clock_leaf_steps {sky130_fd_sc_hd__clkbuf_16 0.0 sky130_fd_sc_hd__clkbuf_8 0.02}
set clock_balance_tolerance 0.06
set clock_balance_rounds 2

# Find the middle band between the south and north macro rows
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($scale)}]
set south_top 0.0
set north_bottom [expr {[$die yMax] / double($scale)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$die yMax]} {
    set south_top [expr {max($south_top, [$box yMax] / double($scale))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($scale))}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2.0}]
puts [format "cts: middle band %.1f to %.1f um, trunk at %.1f um" $south_top $north_bottom $band_y]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build each clock's trunk and hang its loads on the taps
set roots {}
set leaves {}
foreach port {core_clk pclk} {
  lassign [clock_loads $port] registers macros gates

  # Move each clock gate to the centre of its registers
  set gate_groups {}
  foreach iterm $gates {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set gated [$other getNet]
      }
    }
    set xs {}
    set ys {}
    foreach sink [$gated getITerms] {
      if {[$sink isInputSignal]} {
        lassign [iterm_location $sink] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lassign [outside_macros [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] x y
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setPlacementStatus PLACED
    lappend gate_groups [list $iterm $x $y $gated]
    puts [format "cts: %s moved to (%.0f, %.0f) um, the centre of its %d registers" [$inst getName] $x $y [llength $xs]]
  }

  # Span the taps over the clock's sinks
  set xs {}
  set ys {}
  foreach iterm [concat $registers $macros] {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach group $gate_groups {
    lappend xs [lindex $group 1]
  }
  set xs [lsort -real $xs]
  if {$port eq "core_clk"} {
    set left 0.0
    set right $die_width
    set line_y $band_y
  } else {
    set left [lindex $xs 0]
    set right [lindex $xs end]
    set line_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set levels [expr {max(0, int(ceil(log(($right - $left) / $clock_tap_width) / log(2) - 1e-9)))}]
  set taps_count [expr {1 << $levels}]
  set pitch [expr {($right - $left) / $taps_count}]
  puts [format "cts: %s, %d registers, %d SRAM clock pins, %d gates, %d taps %.1f um apart at y %.1f um" \
    $port [llength $registers] [llength $macros] [llength $gates] $taps_count $pitch $line_y]

  # Drive the trunk from a buffer beside the pin, repeated to the centre of the span
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $scale}]
  set trunk [clock_net ${port}_root]
  clock_buffer_at ${port}_pin_buffer $clock_root_buffer 2.0 $pin_y [$bterm getNet] $trunk
  set centre [expr {($left + $right) / 2.0}]
  set trunk_end [clock_wire ${port}_trunk $trunk [list 2.0 $pin_y] [list $centre $line_y] \
    $clock_repeater_spacing $clock_trunk_buffer]
  set taps [clock_branches ${port}_tap $trunk_end $left $right $line_y $levels $clock_repeater_spacing \
    $clock_trunk_buffer]

  # Hang the registers of each column on a local tree of their own
  set columns [dict create]
  foreach iterm $registers {
    dict lappend columns [tap_index [lindex [iterm_location $iterm] 0] $left $pitch $taps_count] $iterm
  }
  dict for {index sinks} $columns {
    lassign [lindex $taps $index] tap x
    set name ${port}_column_$index
    lassign [local_tree $name $tap $sinks $clock_leaf_size $clock_leaf_span $clock_tree_step $clock_leaf_buffer \
      $clock_trunk_buffer] buffer tree_leaves
    set net [[$buffer findITerm X] getNet]
    lappend leaves {*}[lmap leaf $tree_leaves {leaf_unit $leaf $port $name}]
    lappend roots [clock_root $name column $port [$buffer findITerm A] $net]
  }

  # Feed each gate from its column's tap by a buffer beside it, and clock its registers
  # by a local tree
  foreach group $gate_groups {
    lassign $group iterm gate_x gate_y gated
    lassign [lindex $taps [tap_index $gate_x $left $pitch $taps_count]] tap x
    set name ${port}_gate_[[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set net [clock_net ${name}_clock]
    set buffer [clock_buffer_at ${name}_buffer $clock_feed_buffer [expr {$gate_x - 4.0}] $gate_y $tap $net]
    $iterm connect $net
    set sinks [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    foreach sink $sinks {
      $sink disconnect
    }
    lassign [local_tree $name $gated $sinks $clock_leaf_size $clock_leaf_span $clock_tree_step $clock_leaf_buffer \
      $clock_trunk_buffer] - tree_leaves
    lappend leaves {*}[lmap leaf $tree_leaves {leaf_unit $leaf $port $name}]
    lappend roots [clock_root $name gate $port [$buffer findITerm A] $gated]
  }

  # Drive each SRAM clock pin by a buffer beside the pin, outside the macro's edge, fed by
  # a buffer at the tap. The balancing below pads the tap's buffer, so that the pads stay
  # out of the south channel, and brings the pin to the registers' arrival, never later.
  foreach iterm $macros {
    lassign [iterm_location $iterm] x y
    lassign [lindex $taps [tap_index $x $left $pitch $taps_count]] tap tap_x
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set bx [expr {max([$box xMin] / double($scale) - 10.0, min($x, [$box xMax] / double($scale) + 2.0))}]
    set by [expr {max([$box yMin] / double($scale) - 10.0, min($y, [$box yMax] / double($scale) + 2.0))}]
    set name [$inst getName]_[[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set wire [clock_net ${name}_wire]
    set driver [clock_buffer_at ${name}_driver $clock_trunk_buffer $tap_x $line_y $tap $wire]
    set net [clock_net $name]
    set buffer [clock_buffer_at ${name}_buffer $clock_feed_buffer $bx $by $wire $net]
    $iterm connect $net
    lappend roots [clock_root $name sram $port [$driver findITerm A] $net]
    lappend leaves [dict merge [leaf_unit $buffer $port $name] [dict create kind sram input [$driver findITerm A]]]
  }
}
puts "cts: [llength $roots] local roots, [llength $leaves] leaves"

# Lay the reset tree out again by its sinks (flow/reset_tree.tcl)
rebuild_reset_tree

# Legalize the clock buffers, the reset tree and the moved gates
global_connect
detailed_placement

# Time with the built trees
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Balance at the slow corner in three steps: trim the leaves of each local root to its
# latest leaf, pad each root to the latest root of its clock, and trim the leaves to
# that target once more. Pads at a root are shared by all its registers, so that they
# add nothing to the clock paths that two of its registers do not share.
set unit_pins [dict create]

# Trim the leaves within each root, to targets taken once, since a trimmed leaf can
# come out later than its root's latest and would raise the target in every round
set ranges [unit_ranges $leaves]
set root_targets [latest $leaves $ranges root]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  if {$round > 1} {
    set ranges [unit_ranges $leaves]
  }
  set leaves [trim_leaves $leaves $ranges $root_targets root [expr {$clock_balance_tolerance / 2}]]
}

# Pad the roots
set ranges [unit_ranges $roots]
report_units $roots $ranges
set targets [latest $roots $ranges port]
puts "cts: root targets $targets ns"
set padded {}
set added 0
foreach root $roots {
  set early [expr {[dict get $targets [dict get $root port]] - [middle $ranges [dict get $root name]]}]
  set count [expr {int(floor($early / $clock_pad_delay + ([dict get $root kind] eq "sram" ? 0.0 : 0.5)))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    set root [pad_root $root $clock_pad_buffer]
    incr added
  }
  lappend padded $root
}
set roots $padded
puts "cts: $added pad buffers at the roots"
detailed_placement
estimate_parasitics -placement

# Trim the leaves to the clock's target
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set ranges [unit_ranges $leaves]
  set leaves [trim_leaves $leaves $ranges $targets port $clock_balance_tolerance]
}
set ranges [unit_ranges $roots]
report_units $roots $ranges

# Read the constraints again, since the port budgets follow the balanced arrivals. Connect
# the new buffers' supplies ahead of the estimate: a later global_connect leaves the
# estimate stale, and repair then stops (EST-0104).
global_connect
read_flow_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
puts "cts: balanced\n[corner_slacks]"

# Stop here for a look at the trees alone, when CTS_TREE_ONLY names a database to write
if {[info exists ::env(CTS_TREE_ONLY)]} {
  [odb::dbStringProperty_find $block flow_stage] setValue 6_cts
  write_db $::env(CTS_TREE_ONLY)
  exit
}

# Repair slew and load first. The scan wires stitched after placement had not been
# repaired, and 1,067 pins broke the slew limit after routing.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

# Repair setup on every failing path, then hold at every corner with margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 500

# Clock the capture registers that still miss later, where their launches allow
# (flow/useful_skew.tcl)
puts "cts: [delay_capture_registers $eco_setup_margin] capture registers clocked later"
detailed_placement
estimate_parasitics -placement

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
