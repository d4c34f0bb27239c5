# Scan chain stitching

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

read_db $design_dir/4_place.odb
read_timing_views
apply_flow_settings

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Find each flop's root clock, through clock gates and buffers
set domain [dict create]
foreach clock {core_clk pclk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "CLK"} {
        if {[dict exists $domain [$inst getName]]} {
          error "chains: [$inst getName] is clocked by both [dict get $domain [$inst getName]] and $clock"
        }
        dict set domain [$inst getName] $clock
      } elseif {[regexp {__sdlclkp_} $master] && $pin eq "CLK"} {
        lappend pending [output_net $inst GCLK]
      } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
        foreach out {X Y} {
          set next [output_net $inst $out]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
  }
}

set flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
foreach inst $flops {
  if {![dict exists $domain [$inst getName]]} {
    error "chains: [$inst getName] is on neither core_clk nor pclk"
  }
}
puts "chains: [llength $flops] scan flops, [llength [lsearch -all [dict values $domain] core_clk]] on core_clk"

# Keep each synchronizer's first stage directly ahead of its second stage, so that no
# chain ends on a first stage and its output feeds only the second stage
proc is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[|\$|$)} [$inst getName]]
}

proc second_stage {inst} {
  set net [output_net $inst Q]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
      return $load
    }
  }
  error "chains: no second stage after [$inst getName]"
}

proc centre {inst} {
  global scale
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Build units of one flop, or a first stage and its second stage
set paired {}
set units {core_clk {} pclk {}}
foreach inst $flops {
  if {[is_first_stage $inst]} {
    set partner [second_stage $inst]
    if {[dict get $domain [$partner getName]] ne [dict get $domain [$inst getName]]} {
      error "chains: [$inst getName] and [$partner getName] are on different clocks"
    }
    lappend paired [$partner getName]
    dict lappend units [dict get $domain [$inst getName]] [list {*}[centre $inst] [list $inst $partner]]
  }
}
foreach inst $flops {
  if {[is_first_stage $inst] || [$inst getName] in $paired} continue
  dict lappend units [dict get $domain [$inst getName]] [list {*}[centre $inst] [list $inst]]
}
puts "chains: [llength $paired] synchronizer first stages kept ahead of their second stage"

# Split a clock's units into bands by height with equal flop counts, and order each
# band as a loop: east along its lower half and back west along its upper half, so
# that every chain starts and ends near the west edge, where the scan pins are
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

proc split_even {units parts} {
  set total [flop_count $units]
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach unit $units {
    lappend group $unit
    incr count [llength [lindex $unit 2]]
    if {$part < $parts && $count >= round($total * $part / double($parts))} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

proc order_band {units} {
  lassign [split_even [lsort -real -index 1 $units] 2] lower upper
  set ordered [concat [lsort -real -index 0 $lower] [lsort -real -index 0 -decreasing $upper]]
  return [concat {*}[lmap unit $ordered {lindex $unit 2}]]
}

set chains {}
foreach band [split_even [lsort -real -index 1 [dict get $units core_clk]] 7] {
  lappend chains [order_band $band]
}
lappend chains [order_band [dict get $units pclk]]

# Stitch each chain: scan_in[N] through an input buffer to the first flop, each flop's
# Q to the next one's SCD, and the last flop through an output buffer to scan_out[N],
# whose tie to 0 from the RTL is removed
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [list [format "%-5s %-6s %-8s %-50s %s" chain length clock first last]]
set index 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  if {[is_first_stage $last]} {
    error "chains: chain $index ends on [$last getName]"
  }
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set input_pin [$input_port getBBox]
  set output_pin [$output_port getBBox]

  # Buffer scan_in[N]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_input_$index]
  set input_net [odb::dbNet_create $block scan_chain_${index}_in]
  [$input_buffer findITerm A] connect [$input_port getNet]
  [$input_buffer findITerm X] connect $input_net
  place_near $input_buffer [expr {[$input_pin xMax] + 2 * $scale}] [$input_pin yMin]

  # Stitch the flops
  set previous $input_net
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
      [$inst findITerm Q] connect $previous
    }
  }

  # Replace the tie on scan_out[N] by an output buffer
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {__conb_1$} [[$tie getMaster] getName]]} {
      error "chains: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    if {[llength [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" ? $other : [continue]}}]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_output_$index]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $output_net
  place_near $output_buffer [expr {[$output_pin xMax] + 2 * $scale}] [$output_pin yMin]

  lappend report [format "%-5d %-6d %-8s %-50s %s" $index [llength $chain] [dict get $domain [$first getName]] \
    [$first getName] [$last getName]]
  incr index
}

# Remove the tie cells that held the scan inputs low
set ties [lmap inst [$block getInsts] {expr {[string match scan_tie_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      if {[llength [$net getITerms]] > 1} {
        error "chains: [$net getName] still has loads"
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "chains: removed [llength $ties] scan tie cells"
global_connect

# Legalize the port buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

read_flow_constraints
estimate_parasitics -placement
write_stage_reports 5_chains
write_text_file $design_dir/reports/5_chains/chains.txt [join $report \n]
puts "chains: [join $report "\nchains: "]"
write_stage_db 5_chains
