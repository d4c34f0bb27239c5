# Split routed wires that break the slew limit at their far loads or slow a failing path
#
# repair_design judges a wire by its Steiner estimate. On run 06's layout two routed
# wires, 743 um from place10025 to u_bank_de.u_sram/din0[7] and 1.15 mm from wire11747 to
# u_tap_access.read_data[24], carried 0.33 and 0.44 pF, about twice their estimate, and
# kept 1.73 to 1.83 ns of slew at the load (limit 1.5 ns) through two ECO rounds. Here,
# with the routed parasitics loaded, each load pin over the slew limit that lies more
# than split_min_length from its driver gets a buffer at the middle of that span, which
# drives every load of the net in the far half. insert_buffer crashed (SIGSEGV in
# makeNewInstName) unless given the buffer's and the net's names.

set split_buffer sky130_fd_sc_hd__buf_8
set split_min_length 300.0
set split_setup_slew 0.6

# Pin names over the slew limit, from report_check_types; outputs and diodes left out
proc slew_violating_loads {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  set pins {}
  set in_slew 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "max slew"} {
      set in_slew 1
      continue
    }
    if {[regexp {^max (capacitance|fanout)} $line]} {
      set in_slew 0
      continue
    }
    if {!$in_slew || ![string match "*(VIOLATED)" $line]} continue
    set name [lindex $line 0]
    if {[string match "ANTENNA_*" $name]} continue
    lappend pins $name
  }
  return [lsort -unique $pins]
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set box [$iterm getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Split a net with a buffer at the middle of the span from its driver to one load pin;
# the buffer drives every load of the net in the far half. Returns 1 if it split.
proc split_toward {net_name load_pin label} {
  global split_buffer split_min_length
  set net [get_nets -quiet $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set from [pin_location $drivers]
  set to [pin_location $load_pin]
  if {![llength $from] || ![llength $to]} {
    return 0
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$span < $split_min_length} {
    return 0
  }
  set far {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set at [pin_location $load]
    if {![llength $at]} continue
    lassign $at x y
    if {abs($x - $x0) + abs($y - $y0) > $span / 2.0} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    return 0
  }
  set middle [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set index $::split_count
  insert_buffer -buffer_cell $split_buffer -net $net_name -load_pins $far -location $middle \
    -buffer_name eco_split_$::env(ECO_ROUND)_$index -net_name eco_split_net_$::env(ECO_ROUND)_$index
  puts [format "eco: split %s at (%.1f, %.1f) um, %.0f um from its driver to %s, %d far loads (%s)" \
    $net_name {*}$middle $span [get_full_name $load_pin] [llength $far] $label]
  incr ::split_count
  return 1
}
set split_count 0

proc split_long_wires {} {
  set done {}
  set inserted 0
  foreach name [slew_violating_loads] {
    # Brackets in an instance name are escaped; a macro's bus pin is found as written
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      set pin [get_pins -quiet $name]
    }
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set net_name [get_full_name $net]
    if {[lsearch -exact $done $net_name] >= 0} continue
    lappend done $net_name
    incr inserted [split_toward $net_name $pin slew]
  }
  return $inserted
}

# Split the long wires on the worst path to each endpoint still below the ECO's setup
# margin after sizing (the margin, since a path that sizing brings just to zero in this
# session can fall below it once routed: run 10's third round saw none failing and ended
# at -0.053 ns). Sizing alone left that endpoint at -0.053 ns after three rounds, on a path whose
# buffer drove 0.31 pF and reached its far load 0.98 ns later, with 1.22 ns of slew there.
# A wire counts if its load lies more than split_min_length from its driver and sees a
# slew over split_setup_slew, the mark of a long wire; each net is split once a round.
proc split_setup_wires {} {
  global split_setup_slew eco_setup_margin
  # Gather the wires first: inserting a buffer invalidates the paths found
  set wires [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    # The path's pins run from the endpoint back to the launching clock's source; stop
    # at the first pin that carries a clock, so that no clock-tree net is split
    foreach pin [[$path_end path] pins] {
      if {[llength [get_property $pin clocks]]} break
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $split_setup_slew} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && ![dict exists $wires [get_full_name $net]]} {
        dict set wires [get_full_name $net] $pin
      }
    }
  }
  set inserted 0
  dict for {net_name pin} $wires {
    incr inserted [split_toward $net_name $pin setup]
  }
  return $inserted
}
