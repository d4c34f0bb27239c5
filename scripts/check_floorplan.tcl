# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
set utilization_procs_only 1
source [file join [file dirname [info script]] utilization.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![info exists ::env(ODB)]} {
  error "check_floorplan: set ODB"
}
puts "check_floorplan: [file tail $::env(ODB)]"
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {dbu} {
  global scale
  return [expr {$dbu / $scale}]
}

# Utilization within 70% to 105% of what the floorplan aimed at for the routed design
set figures [plan_utilization]
set measured [dict get $figures utilization]
set property [odb::dbDoubleProperty_find $block planned_utilization]
if {$property eq "NULL"} {
  fail "utilization: the database records no planned utilization"
} else {
  set planned [$property getValue]
  set low [expr {0.70 * $planned}]
  set high [expr {1.05 * $planned}]
  puts [format "check_floorplan: utilization %.1f%%, planned %.1f%% routed, band %.1f%% to %.1f%%" \
    [expr {100 * $measured}] [expr {100 * $planned}] [expr {100 * $low}] [expr {100 * $high}]]
  if {$measured < $low || $measured > $high} {
    fail [format "utilization %.1f%% outside %.1f%% to %.1f%%" [expr {100 * $measured}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  if {[dict get $figures unplaced]} {
    fail "utilization: [dict get $figures unplaced] cells are not placed"
  }
}

# Sort the macros into the two rows
set delay_line {}
set tap_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $delay_line_master} {
    regexp -nocase {bank[^0-9a-z]*([0-9]+)} [$inst getName] -> index
    lappend delay_line [list $index $inst]
  } elseif {$master eq $tap_bank_master} {
    lappend tap_banks $inst
  }
}
if {[llength $delay_line] != 4 || [llength $tap_banks] != 4} {
  fail "macros: [llength $delay_line] delay-line and [llength $tap_banks] tap-bank SRAMs, expected 4 and 4"
}

# Delay line: R0 along the north edge, bank 0 west
set previous ""
foreach entry [lsort -integer -index 0 $delay_line] {
  set inst [lindex $entry 1]
  set gap [um [expr {[$die yMax] - [[$inst getBBox] yMax]}]]
  if {[$inst getOrient] ne "R0"} {
    fail "delay line: [$inst getName] is [$inst getOrient], expected R0"
  }
  if {$gap < 5.0 || $gap > 20.0} {
    fail [format "delay line: [$inst getName] stands %.1f um below the north edge, expected about 10" $gap]
  }
  if {$previous ne ""} {
    set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < $min_macro_channel} {
      fail [format "delay line: [$inst getName] is %.1f um east of [$previous getName], expected at least %.0f" $channel $min_macro_channel]
    }
  }
  set previous $inst
}

# Tap banks: direct even, direct odd (MY), conjugate odd, conjugate even (R0), west to east
set expected {{bank_?de|direct_?even} MY {bank_?do|direct_?odd} MY {bank_?co|conj\w*_?odd} R0 {bank_?ce|conj\w*_?even} R0}
set previous ""
foreach {pattern orientation} $expected {
  set found [lsearch -all -inline -regexp [lmap inst $tap_banks {$inst getName}] (?i)$pattern]
  if {[llength $found] != 1} {
    fail "tap banks: [llength $found] instances match $pattern"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set gap [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
  if {[$inst getOrient] ne $orientation} {
    fail "tap banks: [$inst getName] is [$inst getOrient], expected $orientation"
  }
  if {$gap < 35.0 || $gap > 50.0} {
    fail [format "tap banks: [$inst getName] stands %.1f um above the south edge, expected about 40" $gap]
  }
  if {$previous ne "" && [[$inst getBBox] xMin] - [[$previous getBBox] xMax] < $min_macro_channel * $scale} {
    fail "tap banks: [$inst getName] is not at least $min_macro_channel um east of [$previous getName]"
  }
  set previous $inst
}

# Keep-outs: a halo on every macro and no cell inside one
set keepouts {}
set halo [expr {round($macro_halo * $scale)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] != -$halo || [$box yMin] != -$halo || [$box xMax] != $halo || [$box yMax] != $halo} {
    fail "keep-outs: [$inst getName] has no $macro_halo um halo"
  }
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# Cells are legal only after detailed placement, so a global placement is held to its
# placement blockages over the keep-outs instead
set stage [odb::dbStringProperty_find $block flow_stage]
set legal [expr {$stage eq "NULL" || [$stage getValue] ni {2_floorplan 3_scan 4_1_global}}]
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set covered 0
  foreach blockage $blockages {
    lassign $blockage b1 c1 b2 c2
    if {$b1 <= max($x1, [$die xMin]) && $c1 <= max($y1, [$die yMin]) && $b2 >= min($x2, [$die xMax]) && $c2 >= min($y2, [$die yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-outs: no placement blockage covers the keep-out of $name"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {!$legal} break
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "keep-outs: [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "keep-outs: [expr {$intruders - 5}] more cells lie in keep-outs"
}
puts "check_floorplan: [llength $keepouts] keep-outs, [expr {$legal ? "$intruders cells inside them" : "cells not legalized yet"}]"

# Pin sides: APB, clocks and scan west, the reference north, the streams south
set sides {
  west {core_clk core_rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_mode scan_en scan_in* scan_out*}
  north {ref_valid ref_i* ref_q*}
  south {rx_valid rx_i* rx_q* out_valid out_i* out_q*}
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "pins: $name is not in the pin table"
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found [dict get {1 west 0 ""} [expr {[$box xMin] == [$die xMin]}]]
      if {[$box yMax] == [$die yMax]} { set found north }
      if {[$box yMin] == [$die yMin]} { set found south }
      if {[$box xMax] == [$die xMax]} { set found east }
      if {$found ne $side} {
        fail "pins: $name is on the [expr {$found eq "" ? "inside" : $found}] edge, expected $side"
      }
      if {$layer ni {met1 met2 met3 met4}} {
        fail "pins: $name is on $layer, above the signal layers"
      }
    }
  }
}
puts "check_floorplan: $pins signal pins checked"

# Routing layers for signals
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met4"} {
  fail "routing layers: signals route on $min_routing_layer to $max_routing_layer, expected met1 to met4"
}

# Scan: no plain flop, and every scan enable driven from scan_en through buffers only
proc scan_source {net} {
  global traced
  if {[info exists traced($net)]} {
    return $traced($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(buf|clkbuf)_\d+$} [$master getName]]} {
      set source [scan_source [[[$iterm getInst] findITerm A] getNet]]
    } else {
      set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set traced($net) $source
  return $source
}
set scan_flops 0
set plain_flops 0
set stray_enables 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(s?e?)df} $master -> prefix]} continue
  if {$prefix eq ""} {
    incr plain_flops
    continue
  }
  incr scan_flops
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [scan_source $enable] ne "scan_en"} {
    if {[incr stray_enables] <= 5} {
      fail "scan: [$inst getName]/SCE is not driven from scan_en"
    }
  }
  set data [[$inst findITerm SCD] getNet]
  if {$data ne "NULL" && [string match */LO [scan_source $data]]} {
    incr tied
  }
}
puts "check_floorplan: $scan_flops scan flops, $plain_flops plain flops, $tied scan inputs tied low"
if {!$scan_flops} {
  fail "scan: no scan flops"
}
if {$plain_flops} {
  fail "scan: $plain_flops flops are not scan flops"
}
if {$stray_enables > 5} {
  fail "scan: [expr {$stray_enables - 5}] more scan enables are not driven from scan_en"
}
if {$tied == $scan_flops} {
  puts "check_floorplan: chains not stitched yet, so chain order is not checked"
} elseif {$tied} {
  fail "scan: $tied of $scan_flops scan inputs are still tied low after stitching"
}

if {$failures} {
  puts "check_floorplan: FAILED with $failures findings"
  exit 1
}
puts "check_floorplan: passed"
