# Reset tree

# The buffers below the reset synchronizer's mux are replaced by a trunk along the middle
# band and a local tree for each column's sinks, laid out like a clock column. Sinks
# behind a macro, on its side away from the band, get a tree of their own, fed by a buffer
# on the band, so that no upper wire of the tree runs round a macro. A tree built by
# halving all sinks at once put its upper buffers at the centres of mixed groups, and
# one of them drove 1.7 mm of wire round tap bank DE (run 19: -0.146 ns in shift mode).
set reset_net_name core_reset_n
set reset_port_name core_rst_n
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_tree_buffer sky130_fd_sc_hd__buf_16
set reset_column_width 450.0

# Repeat the trunk at every second column, about 800 um apart
set reset_trunk_stride 2

proc rebuild_reset_tree {} {
  global block scale band_y macro_halo reset_net_name reset_port_name reset_leaf_buffer reset_tree_buffer reset_column_width \
    reset_trunk_stride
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

  # Sort the sinks into columns, and those behind a macro into the macro's group
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] 1
  }
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($scale)}]
  set columns [expr {1 << max(0, int(ceil(log($die_width / $reset_column_width) / log(2) - 1e-9)))}]
  set pitch [expr {$die_width / $columns}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($scale) - $macro_halo}] [expr {[$box yMin] / double($scale)}] \
      [expr {[$box xMax] / double($scale) + $macro_halo}] [expr {[$box yMax] / double($scale)}]]
  }
  set groups [dict create]
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    set key [list column [tap_index $x 0.0 $pitch $columns]]
    set index 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && (($y1 < $band_y && $y < $y0) || ($y0 > $band_y && $y > $y1))} {
        set key [list macro $index]
      }
      incr index
    }
    dict lappend groups $key $iterm
  }

  # Size the buffer that brings the pin to the mux. Placement left a buf_2 there driving
  # 280 um of wire to the synchronizer and the mux, 0.52 ns (run 20).
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    if {![regexp {__buf_\d+$} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    while {$input ne "NULL" && [$input getBTerms] eq "" && [$input getFirstOutput] ne "NULL" && \
           [regexp {__buf_\d+$} [[[[$input getFirstOutput] getInst] getMaster] getName]]} {
      set input [[[[$input getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[regexp {__buf_[124]$} [[$inst getMaster] getName]] && $input ne "NULL" && \
        [lsearch -exact [lmap bterm [$input getBTerms] {$bterm getName}] $reset_port_name] >= 0} {
      $inst swapMaster [[ord::get_db] findMaster $reset_leaf_buffer]
      puts "reset_tree: [$inst getName] from $reset_port_name sized to $reset_leaf_buffer"
    }
  }

  # Drive the mux's own column and the trunk from two buffers beside the mux, and repeat
  # the trunk on the band
  lassign [inst_location [$driver getInst]] x0 y0
  set local [odb::dbNet_create $block reset_tree_driver_net]
  clock_buffer_at reset_tree_driver $reset_tree_buffer [expr {$x0 + 4.0}] $y0 $root $local
  set trunk [odb::dbNet_create $block reset_tree_trunk_0_net]
  clock_buffer_at reset_tree_trunk_0 $reset_tree_buffer [expr {$x0 + 4.0}] [expr {$y0 + 2.72}] $root $trunk
  set trunk_nets [list $trunk]
  set last 0
  dict for {key group} $groups {
    set xs [lmap iterm $group {lindex [iterm_location $iterm] 0}]
    set last [expr {max($last, [tap_index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] 0.0 $pitch $columns])}]
  }
  for {set column [expr {$reset_trunk_stride - 1}]} {$column < $last} {incr column $reset_trunk_stride} {
    set name reset_tree_trunk_$column
    set net [odb::dbNet_create $block ${name}_net]
    clock_buffer_at $name $reset_tree_buffer [expr {($column + 0.5) * $pitch}] $band_y $trunk $net
    set trunk $net
    lappend trunk_nets $net
  }

  # Hang each group on the trunk. A column's top buffer moves to the band, and the
  # driver takes its place in its own column, which holds most sinks. A macro's group
  # is fed by a buffer on the band above its sinks' centre.
  set driver_column [tap_index [expr {$x0 + 4.0}] 0.0 $pitch $columns]
  set leaves {}
  dict for {key group} $groups {
    set stem reset_tree_[join $key _]
    set xs [lmap iterm $group {lindex [iterm_location $iterm] 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set column [tap_index $x 0.0 $pitch $columns]
    set feed [lindex $trunk_nets [expr {$column / $reset_trunk_stride}]]
    if {[lindex $key 0] eq "column" && $column == $driver_column} {
      set feed $local
    }
    if {[lindex $key 0] eq "macro"} {
      set net [odb::dbNet_create $block ${stem}_feed_net]
      clock_buffer_at ${stem}_feed $reset_tree_buffer $x $band_y $feed $net
      set feed $net
    }
    set top_net [odb::dbNet_create $block ${stem}_top]
    lassign [local_tree $stem $top_net $group 16 100.0 2 $reset_leaf_buffer $reset_tree_buffer] top group_leaves
    lappend leaves {*}$group_leaves
    foreach iterm [$top_net getITerms] {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbNet_destroy $top_net
    if {[lindex $key 0] eq "column" && $top ni $group_leaves} {
      if {$column == $driver_column} {
        set top_output [[$top findITerm X] getNet]
        foreach iterm [$top_output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $feed
          }
        }
        odb::dbInst_destroy $top
        odb::dbNet_destroy $top_output
      } else {
        lassign [inst_location $top] top_x
        $top setLocation [expr {round($top_x * $scale)}] [expr {round($band_y * $scale)}]
      }
    }
    puts [format "reset_tree: %s, %d sinks, %d leaves, from column %d" $stem [llength $group] \
      [llength $group_leaves] $column]
  }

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
