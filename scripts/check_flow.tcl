# Flow checks on a placed database

source [file join [file dirname [info script]] .. flow load.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach variable {ODB SDC} {
  if {![info exists ::env($variable)]} {
    error "check_flow: set $variable"
  }
}
puts "check_flow: [file tail $::env(ODB)] with [file tail $::env(SDC)]"
read_db $::env(ODB)
read_timing_views
apply_flow_settings

# Read the constraints and keep every warning (an unmatched name warns and is otherwise dropped)
tee -quiet -variable sdc_messages "read_sdc $::env(SDC)"
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_messages]
foreach warning $warnings {
  fail "constraints: $warning"
}
puts "check_flow: constraints read with [llength $warnings] warnings"

# Check that every endpoint, port and register clock is constrained
estimate_parasitics -placement
tee -quiet -variable setup_messages "check_setup -verbose"
set findings [lsearch -all -inline -not -exact [split [string trim $setup_messages] "\n"] ""]

# Leave out pins tied to a constant (an unused SRAM port's clock), as sign-off does
proc tied {name} {
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      return 1
    }
  }
  return 0
}
set reported 0
foreach line $findings {
  set name [string trim $line]
  if {[regexp {^\S+$} $name] && [tied $name]} {
    puts "check_flow: $name is tied to a constant, not counted"
    continue
  }
  if {[regexp {^Warning: There (are|is) \d+ unclocked} $name]} continue
  fail "check_setup: $line"
  incr reported
}
puts "check_flow: check_setup reported [llength $findings] lines, $reported of them counted"

# Check macros: inside the core, on the manufacturing grid, placed, and apart
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# Check that every supply pin is on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "check_flow: $supply_pins supply pins checked"

# Check that each supply net's grid reaches every instance
# Before detailed placement the cells are off their rails, so only fixed instances count then
set stage [odb::dbStringProperty_find $block flow_stage]
set grid_options {}
if {$stage ne "NULL" && [$stage getValue] in {2_floorplan 3_scan 4_1_global}} {
  set grid_options -floorplanning
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid: $net: $message"
  } else {
    puts "check_flow: $net grid connected"
  }
}

if {$failures} {
  puts "check_flow: FAILED with $failures findings"
  exit 1
}
puts "check_flow: passed"
