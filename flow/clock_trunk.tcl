# Clock trunks, taps and latency balancing

proc clock_buffer_at {name master x y input output} {
  global block scale
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock net is named after the buffer that drives it with _net added. A net named as an
# instance makes the SPEF node name net:N read as that instance's pin N, and the read-back
# of the global route estimate then lost those nets' wires (0.029 ns of worst slack).
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc iterm_location {iterm} {
  global scale
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc inst_location {inst} {
  global scale
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Sort the loads of a clock port into register clock pins, SRAM clock pins and clock
# gates, and take them all off the port's net
proc clock_loads {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set registers {}
  set macros {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[get_property [get_cells [$inst getName]] is_clock_gate]} {
      lappend gates $iterm
    } elseif {[get_property [get_cells [$inst getName]] is_buffer] || [get_property [get_cells [$inst getName]] is_inverter]} {
      error "cts: [$inst getName] buffers $port ahead of the tree; the stage expects the port to drive its sinks"
    } else {
      lappend registers $iterm
    }
  }
  foreach iterm [concat $registers $macros $gates] {
    $iterm disconnect
  }
  return [list $registers $macros $gates]
}

# Move a point out of every macro and its keep-out, to the nearest side
proc outside_macros {x y} {
  global block scale macro_halo
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($scale) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($scale) + $macro_halo}]
    set y0 [expr {[$box yMin] / double($scale) - $macro_halo}]
    set y1 [expr {[$box yMax] / double($scale) + $macro_halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 2}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 3}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 3}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

# Lay a repeated wire from a driver net to a point and return the net at its end.
# Repeaters stand at equal steps along the straight line, no step longer than the spacing.
proc clock_wire {stem input from to spacing master} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set output [clock_net ${stem}_$step]
    clock_buffer_at ${stem}_repeater_$step $master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net $output
    set net $output
  }
  return $net
}

# Build a balanced binary tree of buffered wires over [left, right) along the line y,
# from a node buffer at the span's centre, down to spans of one tap pitch. The taps are
# points on the last wires. Returns one {net x} for each tap, west to east.
proc clock_branches {stem input left right y levels spacing master} {
  set centre [expr {($left + $right) / 2.0}]
  if {$levels == 0} {
    return [list [list $input $centre]]
  }
  set output [clock_net $stem]
  clock_buffer_at $stem $master $centre $y $input $output
  set taps {}
  foreach {side from to} [list west $left $centre east $centre $right] {
    set child [expr {($from + $to) / 2.0}]
    set end [clock_wire ${stem}_$side $output [list $centre $y] [list $child $y] $spacing $master]
    lappend taps {*}[clock_branches ${stem}_$side $end $from $to $y [expr {$levels - 1}] $spacing $master]
  }
  return $taps
}

# Column of a point along the span
proc tap_index {x left pitch count} {
  return [expr {max(0, min($count - 1, int(floor(($x - $left) / $pitch))))}]
}

# Describe a local root: the pin that takes its clock from the tap, and the net below
# which its sinks lie
proc clock_root {name kind port input net} {
  return [dict create name $name kind $kind port $port input $input net $net pads 0]
}

# Describe a leaf buffer or an SRAM clock buffer, trimmed by its size and pads
proc leaf_unit {buffer port root} {
  return [dict create name [$buffer getName] kind leaf port $port root $root input [$buffer findITerm A] \
    net [[$buffer findITerm X] getNet] buffer $buffer pads 0]
}

# Clock pin names of the registers and macros that a root clocks
proc root_sink_pins {root} {
  set pins {}
  set pending [list [dict get $root net]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[get_property [get_cells [$inst getName]] is_clock_gate] || [regexp {__clkbuf_|__buf_|__clkinv_|__inv_} [$master getName]]} {
        if {$output ne ""} {
          lappend pending $output
        }
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Late rise arrival (slow corner, derated) at each pin of a list, as {min mean max}
proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "cts: no clock arrival at [lindex $pins 0] and the rest of its root"
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# Put a pad buffer ahead of a root's input pin, beside it
proc pad_root {root master} {
  set input [dict get $root input]
  set net [$input getNet]
  set count [expr {[dict get $root pads] + 1}]
  set name [dict get $root name]_pad_$count
  set output [clock_net $name]
  $input disconnect
  lassign [inst_location [$input getInst]] x y
  set pad [clock_buffer_at $name $master [expr {$x - 3.0}] $y $net $output]
  $input connect $output
  dict set root pads $count
  dict set root input [$pad findITerm A]
  return $root
}

# Split {x y iterm} items into 2^depth groups of equal size by halving at the median,
# across the side whose halves span less, so that a group does not reach round a macro.
# Siblings stay next to each other in the returned list.
proc bisect {items depth} {
  if {$depth == 0 || [llength $items] < 2} {
    set groups [list $items]
    for {set level 0} {$level < $depth} {incr level} {
      set groups [concat $groups [lrepeat [llength $groups] {}]]
    }
    return $groups
  }
  set half [expr {[llength $items] / 2}]
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $items]
    set span [expr {[items_span [lrange $sorted 0 $half-1]] + [items_span [lrange $sorted $half end]]}]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $sorted]
    }
  }
  set sorted [lindex $best 1]
  return [concat [bisect [lrange $sorted 0 $half-1] [expr {$depth - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Half the perimeter of the box round some {x y iterm} items
proc items_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve a group until no part spans more than span um
proc split_wide {items span} {
  if {[llength $items] < 2 || [items_span $items] <= $span} {
    return [list $items]
  }
  set parts {}
  foreach half [bisect $items 1] {
    lappend parts {*}[split_wide $half $span]
  }
  return $parts
}

# Build a local tree under the net input: leaves of at most leaf_size sinks found by
# bisection, each split again where it spans more than leaf_span um, and above them one
# buffer for every 2^step groups, each at the centre of the sinks below it
proc local_tree {stem input sinks leaf_size leaf_span step leaf_master master} {
  set items [lmap iterm $sinks {concat [iterm_location $iterm] [list $iterm]}]
  set count [llength $items]
  set depth [expr {$count <= $leaf_size ? 0 : int(ceil(log(double($count) / $leaf_size) / log(2) - 1e-9))}]
  set nodes {}
  set leaves {}
  foreach group [bisect $items $depth] {
    if {![llength $group]} continue
    set buffers {}
    foreach part [split_wide $group $leaf_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set name ${stem}_leaf_[llength $leaves]
      set net [clock_net $name]
      set buffer [clock_buffer_at $name $leaf_master $x $y "" $net]
      foreach item $part {
        [lindex $item 2] connect $net
      }
      lappend buffers $buffer
      lappend leaves $buffer
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    lappend nodes [list $buffers $x $y [llength $group]]
  }
  set level $depth
  while {[llength $nodes] > 1 || [llength [lindex $nodes 0 0]] > 1} {
    set take [expr {min($step, max(1, $level))}]
    set fanout [expr {1 << $take}]
    set level [expr {max(0, $level - $take)}]
    set parents {}
    for {set first 0} {$first < [llength $nodes]} {incr first $fanout} {
      set children [lrange $nodes $first [expr {$first + $fanout - 1}]]
      set weight 0
      set x 0.0
      set y 0.0
      foreach child $children {
        lassign $child - child_x child_y child_count
        set x [expr {$x + $child_x * $child_count}]
        set y [expr {$y + $child_y * $child_count}]
        incr weight $child_count
      }
      set x [expr {$x / $weight}]
      set y [expr {$y / $weight}]
      set name ${stem}_level${level}_[expr {$first / $fanout}]
      set net [clock_net $name]
      set buffer [clock_buffer_at $name $master $x $y "" $net]
      foreach child $children {
        foreach child_buffer [lindex $child 0] {
          [$child_buffer findITerm A] connect $net
        }
      }
      lappend parents [list [list $buffer] $x $y $weight]
    }
    set nodes $parents
  }
  set root [lindex $nodes 0 0 0]
  [$root findITerm A] connect $input
  return [list $root $leaves]
}

# Arrival range of each unit's sinks, with the sinks found once
proc unit_ranges {units} {
  global unit_pins
  set ranges [dict create]
  foreach unit $units {
    set name [dict get $unit name]
    if {![dict exists $unit_pins $name]} {
      dict set unit_pins $name [root_sink_pins $unit]
    }
    dict set ranges $name [arrival_range [dict get $unit_pins $name]]
  }
  return $ranges
}

# Report the arrival range of each unit
proc report_units {units ranges} {
  foreach unit $units {
    lassign [dict get $ranges [dict get $unit name]] low mean high
    puts [format "cts: %-6s %-60s pads %d, arrival %.3f %.3f %.3f ns" [dict get $unit kind] [dict get $unit name] \
      [dict get $unit pads] $low $mean $high]
  }
}

# Middle of a unit's arrival range
proc middle {ranges name} {
  lassign [dict get $ranges $name] low - high
  return [expr {($low + $high) / 2.0}]
}

# Latest mid-range arrival among units, for each value of a key (SRAM clocks left out)
proc latest {units ranges key} {
  set targets [dict create]
  foreach unit $units {
    if {[dict get $unit kind] eq "sram"} continue
    set group [dict get $unit $key]
    set arrival [middle $ranges [dict get $unit name]]
    if {![dict exists $targets $group] || $arrival > [dict get $targets $group]} {
      dict set targets $group $arrival
    }
  }
  return $targets
}

# Trim each leaf to its target by pads and its buffer's size, and return the leaves
proc trim_leaves {leaves ranges targets key tolerance} {
  global clock_leaf_steps clock_pad_delay clock_pad_buffer
  set trimmed {}
  set changes 0
  set errors {}
  foreach leaf $leaves {
    set group [dict get $leaf $key]
    if {![dict exists $targets $group]} {
      lappend trimmed $leaf
      continue
    }
    set early [expr {[dict get $targets $group] - [middle $ranges [dict get $leaf name]]}]
    lappend errors $early
    set buffer [dict get $leaf buffer]
    set current [[$buffer getMaster] getName]
    set wanted [expr {[dict get $clock_leaf_steps $current] + [dict get $leaf pads] * $clock_pad_delay + $early}]
    set best ""
    dict for {master step} $clock_leaf_steps {
      for {set count [dict get $leaf pads]} {$count <= 4} {incr count} {
        set miss [expr {$wanted - $step - $count * $clock_pad_delay}]
        # Keep an SRAM clock at or before the target
        if {[dict get $leaf kind] eq "sram" && $miss < -$tolerance} continue
        if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
          set best [list $miss $master $count]
        }
      }
    }
    lassign $best - master count
    if {abs($early) > $tolerance && ($master ne $current || $count != [dict get $leaf pads])} {
      if {$master ne $current} {
        replace_cell [$buffer getName] $master
      }
      while {[dict get $leaf pads] < $count} {
        set leaf [pad_root $leaf $clock_pad_buffer]
      }
      incr changes
    }
    lappend trimmed $leaf
  }
  set errors [lsort -real $errors]
  puts [format "cts: %d of %d leaves trimmed, early by %.3f to %.3f ns" $changes [llength $errors] \
    [lindex $errors 0] [lindex $errors end]]
  if {$changes} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $trimmed
}
