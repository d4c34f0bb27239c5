# Clock trees, clock slew and utilization

# Run with ODB and OUT set. It starts one session for each mode and corner, as
# sign-off times them, and fails where a clock-tree pin is over the limit.

source [file join [file dirname [info script]] layout_timing.tcl]

require_env clock_report {ODB OUT}
set modes [dict create func $repo_dir/constraints/pcc_func.sdc shift $repo_dir/constraints/pcc_shift.sdc]
set signoff_corners [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
set clock_names {core_clk pclk}
set out_dir [file normalize $::env(OUT)]

# Hold every clock-tree pin to the core transition limit, which the constraints also
# set on the whole design, clock paths included
set slew_limit 1.5

# Run the sessions
if {![info exists ::env(MODE)]} {
  file mkdir $out_dir
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $signoff_corners] {
      set log $out_dir/$mode.$corner.log
      puts "clock_report: $mode mode, $corner corner, log in $log"
      file delete $out_dir/$mode.$corner.tsv
      if {[catch {exec env MODE=$mode CORNER=$corner openroad -no_init -exit [info script] > $log 2>@1} message]} {
        puts [exec tail -20 $log]
        error "clock_report: the $mode session at the $corner corner failed"
      }
      if {![file exists $out_dir/$mode.$corner.tsv]} {
        error "clock_report: the $mode session at the $corner corner wrote no figures"
      }
    }
  }

  # Collect the figures
  set latency_lines {}
  set slew_lines {}
  set over_lines {}
  set utilization ""
  set over_total 0
  foreach mode [dict keys $modes] {
    foreach corner [dict keys $signoff_corners] {
      set seen {}
      foreach line [read_lines $out_dir/$mode.$corner.tsv] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
          latency {
            lassign $fields - clock sinks minimum mean maximum skew
            lappend latency_lines [format "%-6s %-8s %-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $mode $clock $corner \
              $sinks $minimum $mean $maximum [expr {$maximum - $minimum}] $skew]
            lappend seen $clock
          }
          slew {
            lassign $fields - pins worst pin over
            lappend slew_lines [format "%-6s %-9s %7d %8.3f %6d  %s" $mode $corner $pins $worst $over $pin]
            incr over_total $over
            lappend seen slew
          }
          over {
            lappend over_lines "$mode $corner [lindex $fields 1] [lindex $fields 2] ns"
          }
          utilization {
            set utilization [lindex $fields 1]
          }
          default {
            error "clock_report: unparsed line in $out_dir/$mode.$corner.tsv: $line"
          }
        }
      }
      foreach needed [concat $clock_names slew] {
        if {$needed ni $seen} {
          error "clock_report: no $needed figures for the $mode mode at the $corner corner"
        }
      }
    }
  }
  if {$utilization eq ""} {
    error "clock_report: no utilization figure"
  }

  # Write the report
  set text "Clock trees of [file tail $::env(ODB)]\n\n$utilization\n\n"
  append text "Insertion delay at the register and macro clock pins (ns), spread (max - min) and\n"
  append text "the worst setup skew between related clock pins, as report_clock_skew gives it less the uncertainty\n\n"
  append text [format "%-6s %-8s %-9s %6s %8s %8s %8s %8s %8s\n" mode clock corner sinks min mean max spread skew]
  append text "[join $latency_lines \n]\n\n"
  append text "Slew at every clock-tree pin against the $slew_limit ns limit\n\n"
  append text [format "%-6s %-9s %7s %8s %6s  %s\n" mode corner pins worst over "worst pin"]
  append text "[join $slew_lines \n]\n"
  if {[llength $over_lines]} {
    append text "\nPins over the limit (first 50 of each session):\n[join $over_lines \n]\n"
  }
  set report $out_dir/clock_report.txt
  set channel [open $report w]
  puts -nonewline $channel $text
  close $channel
  puts $text
  puts "clock_report: report in $report"
  if {$over_total} {
    puts "clock_report: FAIL $over_total clock-tree pin slews over $slew_limit ns"
    exit 1
  }
  puts "clock_report: passed, no clock-tree pin over $slew_limit ns"
  exit 0
}

# One session: one mode, one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set corners [dict create $corner [dict get $signoff_corners $corner]]
# The session's one corner is the one that the estimates report
set report_corner $corner
load_layout $::env(ODB) [dict get $modes $mode]
if {!$::clock_tree_built} {
  error "clock_report: [file tail $::env(ODB)] has no clock tree yet"
}

# Extract once for each corner and reuse the SPEF in the other mode
if {[is_detail_routed]} {
  set rules [file rootname [file tail [dict get $corner_rules $corner]]]
  set spef $out_dir/spef/$rules.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(ODB)]} {
    load_parasitics corners $out_dir/spef [dict create $corner $spef]
  } else {
    load_parasitics corners $out_dir/spef
  }
} elseif {[grt::have_routes]} {
  load_parasitics global $out_dir/estimate_$mode.$corner
} else {
  load_parasitics placement ""
}
file mkdir $out_dir
set channel [open $out_dir/$mode.$corner.tsv w]

# Measure utilization once
if {$mode eq "func" && $corner eq "slow"} {
  set utilization_procs_only 1
  source [file join $repo_dir scripts utilization.tcl]
  puts $channel "utilization\t[format_utilization [plan_utilization]]"
}

# Read the setup skew that the timer reports for each clock, less the uncertainty
tee -quiet -variable skew_text "report_clock_skew -setup -digits 4"
set reported_skew [dict create]
foreach {- clock} [regexp -all -inline -line {^Clock (\S+)$} $skew_text] {
  set tail [string range $skew_text [string first "Clock $clock\n" $skew_text] end]
  if {![regexp {(-?[0-9.]+) setup skew} $tail -> value] || ![regexp {(-?[0-9.]+) clock uncertainty} $tail -> uncertainty]} {
    error "clock_report: no setup skew or uncertainty for $clock in report_clock_skew"
  }
  dict set reported_skew $clock [format %.4f [expr {$value - $uncertainty}]]
}

# Insertion delay at the register and macro clock pins
foreach clock $clock_names {
  # Leave out clock pins that no edge reaches in this mode (a gate held off, a tied port)
  set arrivals {}
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      incr unreached
    }
  }
  if {![llength $arrivals]} {
    error "clock_report: no clocked sinks on $clock"
  }
  if {![dict exists $reported_skew $clock]} {
    error "clock_report: report_clock_skew gives nothing for $clock"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $channel [join [list latency $clock [llength $arrivals] [lindex $sorted 0] [format %.4f $mean] [lindex $sorted end] \
    [dict get $reported_skew $clock]] \t]
  puts [format "clock_report: %s %s %s: %d sinks (%d unreached), insertion %.3f to %.3f ns, skew %s ns" $mode $corner \
    $clock [llength $arrivals] $unreached [lindex $sorted 0] [lindex $sorted end] [dict get $reported_skew $clock]]
}

# Walk each tree from its port through buffers, inverters and gates to the clock pins
set visited [dict create]
set queue {}
foreach clock $clock_names {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend queue $source
  }
}
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $driver]
  if {[dict exists $visited $name]} continue
  dict set visited $name $driver
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {![llength $net]} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![sta::is_clock $load] || [dict exists $visited [get_full_name $load]]} continue
    dict set visited [get_full_name $load] $load
    if {[get_property $load is_register_clock]} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend queue $output
      }
    }
  }
}

# Check the slew at every pin of the trees
set worst 0.0
set worst_pin ""
set over_pins {}
foreach {name pin} $visited {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_report: no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over_pins [list $name $slew]
  }
}
set over [llength $over_pins]
foreach entry [lrange [lsort -real -decreasing -index 1 $over_pins] 0 49] {
  puts $channel "over\t[join $entry \t]"
}
puts $channel [join [list slew [dict size $visited] $worst $worst_pin $over] \t]
close $channel
puts [format "clock_report: %s %s: %d clock-tree pins, worst slew %.3f ns at %s, %d over %.1f ns" \
  $mode $corner [dict size $visited] $worst $worst_pin $over $slew_limit]
