# Designed clock trees balanced again on the global routes

# The clock tree stage balances the trees with the placement estimate of their wires.
# On the global routes of run 15 the trunk's tap nets and the columns' upper nets came
# out heavier than estimated, and the core_clk spread at ss grew from 0.320 to 0.815 ns.
# Here the roots and then the leaves are padded, or lose pads, to the median root of
# their clock, timed on the global routes, and the changed nets are routed again each round.

# Layer adjustments of the global route stage
proc set_global_route_layers {} {
  set_global_routing_layer_adjustment met1 0.20
  set_global_routing_layer_adjustment met2 0.15
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.05
}

proc trunk_node {inst} {
  return [regexp {^(core_clk|pclk)_(tap|trunk|pin_buffer)} [$inst getName]]
}

proc designed_clock_trees {} {
  return [expr {[[ord::get_db_block] findInst core_clk_tap] ne "NULL"}]
}

# Clock pins below a unit, less the antenna diodes that routing hangs on its nets
proc routed_ranges {units} {
  global routed_pins
  set block [ord::get_db_block]
  set ranges [dict create]
  foreach unit $units {
    set name [dict get $unit name]
    if {![dict exists $routed_pins $name]} {
      set pins {}
      foreach pin [root_sink_pins $unit] {
        set inst [$block findInst [lindex [split $pin /] 0]]
        if {$inst ne "NULL" && [string match *diode* [[$inst getMaster] getName]]} continue
        # A register clocked late on purpose (flow/useful_skew.tcl) is not balanced
        if {$inst ne "NULL" && [[$inst findITerm [lindex [split $pin /] 1]] getNet] ne "NULL"
            && [regexp {_late_\d+_\d+_net$} [[[$inst findITerm [lindex [split $pin /] 1]] getNet] getName]]} continue
        lappend pins $pin
      }
      dict set routed_pins $name $pins
    }
    dict set ranges $name [arrival_range [dict get $routed_pins $name]]
  }
  return $ranges
}

# Roots: the loads of the nets that the trunk's last buffers drive, with their pads
proc routed_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![trunk_node $inst]} continue
    regexp {^(core_clk|pclk)} [$inst getName] port
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[trunk_node $load] || [$load findITerm X] eq "NULL"} continue
      set pads 0
      regexp {_pad_(\d+)$} [$load getName] -> pads
      set root [dict create name [regsub {_pad_\d+$} [$load getName] ""] kind root port $port input $iterm \
        net [[$load findITerm X] getNet] pads $pads]
      set sink [lindex [root_sink_pins $root] 0]
      if {[[[$block findInst [lindex [split $sink /] 0]] getMaster] isBlock]} {
        dict set root kind sram
      }
      lappend roots $root
    }
  }
  return $roots
}

# Leaves: every leaf buffer of the local trees, with its pads
proc routed_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(core_clk|pclk)_.*_leaf_\d+$} [$inst getName] -> port]} continue
    set input [$inst findITerm A]
    set pads 0
    while {1} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match [$inst getName]_pad_* [[$driver getInst] getName]]} break
      set input [[$driver getInst] findITerm A]
      incr pads
    }
    lappend leaves [dict create name [$inst getName] kind leaf port $port input $input \
      net [[$inst findITerm X] getNet] pads $pads]
  }
  return $leaves
}

# Take the outermost pad off a unit
proc unpad_unit {unit} {
  set pad [[dict get $unit input] getInst]
  set upstream [[$pad findITerm A] getNet]
  set downstream [[$pad findITerm X] getNet]
  set next ""
  foreach iterm [$downstream getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $upstream
    set next $iterm
  }
  [$pad findITerm A] disconnect
  [$pad findITerm X] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $downstream
  dict set unit input $next
  dict set unit pads [expr {[dict get $unit pads] - 1}]
  return $unit
}

# Spread of the roots' arrivals for one clock
proc routed_spread {roots ranges port} {
  set low 1e9
  set high -1e9
  foreach root $roots {
    if {[dict get $root port] ne $port} continue
    lassign [dict get $ranges [dict get $root name]] first - last
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
  }
  return [format "%s %.3f to %.3f ns, spread %.3f ns" $port $low $high [expr {$high - $low}]]
}

# Pad or unpad each unit toward its clock's target, and return the units
proc shift_units {units targets ranges label max_pads} {
  global clock_pad_delay clock_pad_buffer
  set changed {}
  set added 0
  set removed 0
  foreach unit $units {
    set early [expr {[dict get $targets [dict get $unit port]] - [middle $ranges [dict get $unit name]]}]
    # Keep an SRAM clock at or before the registers' target
    set count [expr {int(floor($early / $clock_pad_delay + ([dict get $unit kind] eq "sram" ? 0.0 : 0.5)))}]
    while {$count > 0 && [dict get $unit pads] < $max_pads} {
      set unit [pad_root $unit $clock_pad_buffer]
      incr count -1
      incr added
    }
    while {$count < 0 && [dict get $unit pads] > 0} {
      set unit [unpad_unit $unit]
      incr count
      incr removed
    }
    lappend changed $unit
  }
  puts "clock_balance: $label, $added pads added, $removed taken off"
  return $changed
}

# Shift the units, route the changed nets again and time them on the new routes
proc pad_to_targets {units targets ranges label max_pads report} {
  global_route -start_incremental
  set changed [shift_units $units $targets $ranges $label $max_pads]
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
  return $changed
}

# Target each clock's median root, SRAM clocks left out, so that late roots lose pads
proc median_targets {roots ranges} {
  set targets [dict create]
  foreach port [lsort -unique [lmap root $roots {dict get $root port}]] {
    set middles [lsort -real [lmap root $roots {expr {[dict get $root port] eq $port && [dict get $root kind] ne "sram" ?
      [middle $ranges [dict get $root name]] : [continue]}}]]
    dict set targets $port [lindex $middles [expr {[llength $middles] / 2}]]
    puts "clock_balance: [routed_spread $roots $ranges $port]"
  }
  puts "clock_balance: targets $targets ns"
  return $targets
}

# Shift the roots once on the parasitics in place, as an ECO round's first change
proc balance_roots {} {
  global routed_pins
  set routed_pins [dict create]
  set roots [routed_roots]
  set ranges [routed_ranges $roots]
  shift_units $roots [median_targets $roots $ranges] $ranges "roots on routed parasitics" 12
}

proc balance_on_global_routes {rounds report_stem} {
  global routed_pins
  set routed_pins [dict create]
  set roots [routed_roots]
  set leaves [routed_leaves]
  puts "clock_balance: [llength $roots] roots, [llength $leaves] leaves"

  set targets [median_targets $roots [routed_ranges $roots]]

  for {set round 1} {$round <= $rounds} {incr round} {
    set roots [pad_to_targets $roots $targets [routed_ranges $roots] "roots, round $round" 12 \
      ${report_stem}_roots_$round.rpt]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [pad_to_targets $leaves $targets [routed_ranges $leaves] "leaves, round $round" 4 \
      ${report_stem}_leaves_$round.rpt]
  }
  set ranges [routed_ranges $roots]
  foreach port [dict keys $targets] {
    puts "clock_balance: after, [routed_spread $roots $ranges $port]"
  }
}
