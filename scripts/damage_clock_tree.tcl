# Damaged clock tree for the clock report

# Cut the clock buffer with the most sinks to the weakest clock buffer, so that
# clock_report.tcl must find its sinks over the slew limit. The sinks' pin names
# go to OUT with .pins appended.

foreach variable {ODB OUT} {
  if {![info exists ::env($variable)]} {
    error "damage_clock_tree: set $variable"
  }
}
read_db $::env(ODB)
set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
if {$weakest eq "NULL"} {
  error "damage_clock_tree: no sky130_fd_sc_hd__clkbuf_1"
}

# Find the busiest clock buffer
set busiest ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set sinks [expr {[llength [[$output getNet] getITerms]] - 1}]
  if {$sinks > $most} {
    set most $sinks
    set busiest $inst
  }
}
if {$busiest eq ""} {
  error "damage_clock_tree: no clock buffer on a clock net"
}

# Swap it and record its sinks
set sink_names {}
foreach iterm [[[$busiest findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sink_names [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
puts "damage_clock_tree: [$busiest getName] ([[$busiest getMaster] getName], $most sinks) cut to clkbuf_1"
$busiest swapMaster $weakest
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
set channel [open $::env(OUT).pins w]
puts $channel [join $sink_names \n]
close $channel
