# Reset tree

# The buffers below the reset synchronizer's mux are replaced by a tree laid out like a
# clock column: leaves of at most 16 sinks within 100 um, one buffer above every four,
# each at the centre of its sinks, and a repeated wire from the mux to the top buffer.
# Left as buffered by gain before placement, the tree's buffers sat where their loads
# pulled them, and its routed wires ran along the die's edge round the tap banks.
set reset_net_name core_reset_n
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_tree_buffer sky130_fd_sc_hd__buf_16
set reset_repeater_spacing 1000.0

proc rebuild_reset_tree {} {
  global block scale reset_net_name reset_leaf_buffer reset_tree_buffer reset_repeater_spacing
  set root [$block findNet $reset_net_name]
  if {$root eq "NULL"} {
    error "reset_tree: no net $reset_net_name"
  }
  set driver [$root getFirstOutput]

  # Take the buffers off, and gather the pins below them
  set sinks {}
  set removed 0
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        continue
      }
      lappend sinks $iterm
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  # The tree, then a driver beside the mux and a repeated wire to the tree's top
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] 1
  }
  set top_net [odb::dbNet_create $block reset_tree_top]
  lassign [local_tree reset_tree $top_net $sinks 16 100.0 2 $reset_leaf_buffer $reset_tree_buffer] top leaves
  lassign [inst_location [$driver getInst]] x0 y0
  lassign [inst_location $top] x1 y1
  set driven [odb::dbNet_create $block reset_tree_driver_net]
  clock_buffer_at reset_tree_driver $reset_tree_buffer [expr {$x0 + 4.0}] $y0 $root $driven
  set end [clock_wire reset_tree_wire $driven [list [expr {$x0 + 4.0}] $y0] [list $x1 $y1] \
    $reset_repeater_spacing $reset_tree_buffer]
  foreach iterm [$top_net getITerms] {
    $iterm disconnect
    $iterm connect $end
  }
  odb::dbNet_destroy $top_net

  # Signal nets, and buffers out of the macros' keep-out
  set added 0
  foreach net [$block getNets] {
    if {[dict exists $before [$net getName]]} continue
    $net setSigType SIGNAL
    set inst [[$net getFirstOutput] getInst]
    lassign [outside_macros {*}[inst_location $inst]] x y
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    incr added
  }
  puts [format "reset_tree: %d buffers removed, %d buffers for %d sinks in %d leaves" \
    $removed $added [llength $sinks] [llength $leaves]]
}
