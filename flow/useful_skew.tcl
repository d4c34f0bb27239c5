# Late clocks for capture registers

# A capture register whose path still misses, and whose own launches have room, gets a
# chain of buffers ahead of its clock pin, one for each 0.21 ns that it misses by and at
# most four. The registers of one clock net that need the same delay share a chain.
# Hold at the register's inputs loses the same delay, so the caller repairs hold next.
# Port registers (a timed path joins them to a port), and the register that a clock's
# port budgets refer to, keep their clocks.
set skew_pad_buffer sky130_fd_sc_hd__clkbuf_4
set skew_drive_buffer sky130_fd_sc_hd__clkbuf_8
set skew_pad_delay 0.21
set skew_max_pads 4

# A pin whose net, or the far net of a buffer on it, reaches a port
proc beside_port {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
    foreach side [$inst getITerms] {
      set far [$side getNet]
      if {$far ne "NULL" && $far ne $net && ![$far isSpecial] && [llength [$far getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# A register that a timed path joins to a port: from an input port to its data or scan
# data pin, or from its clock pin to an output port. Sign-off holds the registers on port
# paths near their clock's mean arrival (port skew), and a register with a path from
# scan_in is one of them: in run 20 the ECO clocked core_rdata[23], the head of scan
# chain 0, three pads late and sign-off's port skew of core_clk read 0.663 ns at ss.
proc port_register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set data [concat [get_pins -quiet $escaped/D] [get_pins -quiet $escaped/SCD]]
  if {[llength $data] && [llength [find_timing_paths -from [all_inputs -no_clocks] -to $data \
                                    -path_delay max -group_path_count 1]]} {
    return 1
  }
  set clock [get_pins -quiet $escaped/CLK]
  if {[llength $clock] && [llength [find_timing_paths -from $clock -to [all_outputs] \
                                     -path_delay max -group_path_count 1]]} {
    return 1
  }
  return 0
}

proc delay_capture_registers {target} {
  global skew_pad_buffer skew_drive_buffer skew_pad_delay skew_max_pads
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]

  # Take the failing endpoints before any query that updates the timing
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} continue
    set slack [get_property $path_end slack]
    set name [get_full_name $cells]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack [sta::sta_to_db_inst $cells] [get_property $pin lib_pin_name]]
    }
  }

  # Reference registers of the port budgets
  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      lappend references [lindex [split $key ,] 1]
    }
  }

  # Group the registers by clock net and delay
  set groups [dict create]
  dict for {name end} $ends {
    lassign $end slack inst data_pin
    if {$data_pin ne "D" || "$name/CLK" in $references} continue
    if {[beside_port [$inst findITerm D]] || [beside_port [$inst findITerm Q]] || [port_register $name]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set pads [expr {min($skew_max_pads, int(ceil(($target - $slack) / $skew_pad_delay)))}]
    set launch [get_property [get_pins -quiet [string map {[ \\[ ] \\]} $name]/Q] slack_max]
    set cost [expr {1.1 * $pads * $skew_pad_delay}]
    if {![string is double -strict $launch] || $launch - $cost < $target} {
      puts [format "useful_skew: %s (%.3f ns) keeps its clock, its launches have %s ns for %.3f ns" \
        $name $slack $launch $cost]
      continue
    }
    dict lappend groups [list [$net getName] $pads] [list $name $inst $clock_pin $slack]
  }

  # A chain of buffers beside each group, the last one driving the group's clock pins
  set delayed 0
  dict for {key members} $groups {
    lassign $key net_name pads
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach member $members {
      set box [[lindex $member 2] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set stem [regsub {_net$} $net_name ""]_late
    set index 0
    while {[$block findInst ${stem}_${index}_1] ne "NULL"} {
      incr index
    }
    set input $net
    for {set pad 1} {$pad <= $pads} {incr pad} {
      set master [expr {$pad == $pads ? $skew_drive_buffer : $skew_pad_buffer}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${stem}_${index}_$pad]
      set output [odb::dbNet_create $block ${stem}_${index}_${pad}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm X] connect $output
      $inst setLocation [expr {$x - $pad * 3 * $scale}] $y
      $inst setPlacementStatus PLACED
      set input $output
    }
    foreach member $members {
      lassign $member name inst clock_pin slack
      $clock_pin disconnect
      $clock_pin connect $input
      puts [format "useful_skew: %s (%.3f ns) clocked %d pads later from %s" $name $slack $pads $net_name]
      incr delayed
    }
  }
  return $delayed
}
