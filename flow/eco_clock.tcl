# Move a clock-tree leaf's far sinks to a nearer leaf of the same tree
#
# In run 10 one leaf of the core clock tree, clknet_leaf_48_core_clk_regs, drove 13
# registers within 70 um of its clkbuf_16 and one read capture register 350 um away along
# the row above a tap bank; that wire, and the antenna diodes that routing put on it, gave
# the leaf 115 fF and its sinks 156 ps of slew at tt (sign-off's limit is 150 ps). Another
# leaf of the tree stood 63 um from that register. Here each sink that lies more than
# clock_sink_reach from its leaf driver, and more than three times as far as the leaf's
# median sink, is connected to the nearest leaf of the same tree if that leaf's driver is
# less than half as far. The antenna diodes on the leaves that change are removed: their
# wires go, and the ECO's antenna step repairs the new routes.

set clock_sink_reach 150.0

# The pins of a net, as {pin x y}, with the net's driver first
proc leaf_pins {net} {
  set driver {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set at [pin_location $pin]
    if {![llength $at]} continue
    if {[get_property $pin direction] eq "output"} {
      set driver [list $pin {*}$at]
    } else {
      lappend sinks [list $pin {*}$at]
    }
  }
  return [list $driver $sinks]
}

proc rehome_far_clock_sinks {} {
  global clock_sink_reach diode_cell
  # The leaves of each tree, named clknet_leaf_N_ROOT by the clock tree stage
  set leaves [dict create]
  foreach net [get_nets -quiet clknet_leaf_*] {
    set name [get_full_name $net]
    if {![regexp {^clknet_leaf_\d+_(.+)$} $name -> root]} continue
    lassign [leaf_pins $net] driver sinks
    if {![llength $driver]} continue
    dict lappend leaves $root [list $name {*}[lrange $driver 1 2]]
  }
  # The designed trees (specification, Clock trees) name their leaves otherwise and keep
  # every leaf within 100 um, so their sinks stay where the clock tree stage hung them
  if {![dict size $leaves]} {
    puts "eco: no leaf of the tool's tree builder; clock sinks are not moved"
  }
  set moves {}
  dict for {root nets} $leaves {
    foreach leaf $nets {
      lassign $leaf name x0 y0
      lassign [leaf_pins [get_nets $name]] driver sinks
      set distances {}
      foreach sink $sinks {
        lassign $sink pin x y
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $diode_cell} continue
        lappend distances [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      if {![llength $distances]} continue
      set sorted [lsort -real $distances]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      foreach sink $sinks {
        lassign $sink pin x y
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $diode_cell} continue
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance <= $clock_sink_reach || $distance <= 3.0 * $median} continue
        set best {}
        set best_distance [expr {$distance / 2.0}]
        foreach other $nets {
          lassign $other other_name x1 y1
          if {$other_name eq $name} continue
          set d [expr {abs($x - $x1) + abs($y - $y1)}]
          if {$d < $best_distance} {
            set best $other_name
            set best_distance $d
          }
        }
        if {$best ne ""} {
          lappend moves [list $pin $name $best $distance $best_distance]
        }
      }
    }
  }
  set changed [dict create]
  foreach move $moves {
    lassign $move pin from to distance new_distance
    disconnect_pin [get_nets $from] $pin
    connect_pin [get_nets $to] $pin
    dict set changed $from 1
    dict set changed $to 1
    puts [format "eco: clock sink %s moved from %s (%.0f um from its driver) to %s (%.0f um)" \
      [get_full_name $pin] $from $distance $to $new_distance]
  }
  set removed {}
  foreach name [dict keys $changed] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $diode_cell} {
        lappend removed [get_full_name $cell]
        delete_instance $cell
      }
    }
  }
  if {[llength $removed]} {
    close_diode_numbering $removed
    puts "eco: [llength $removed] antenna diodes removed from the changed clock leaves"
  }
  return [llength $moves]
}

# Give the last-numbered diodes the names of the removed ones. repair_antennas numbers
# its diodes on from the first free ANTENNA_N and stops with SIGSEGV when a later name
# is taken (run 11's first round, after three diodes had been removed).
proc close_diode_numbering {removed} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer -decreasing $numbers]
  set gaps [lsort -integer [lmap name $removed {
    expr {[regexp {^ANTENNA_(\d+)$} $name -> number] ? $number : [continue]}
  }]]
  foreach gap $gaps {
    set last [lindex $numbers 0]
    if {$last eq "" || $last < $gap} break
    set numbers [lrange $numbers 1 end]
    [$block findInst ANTENNA_$last] rename ANTENNA_$gap
  }
}
