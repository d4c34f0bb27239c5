# Setup estimate after global routing
#
# Global routes come in steps of one routing cell (6.9 um), so a short net's global-route
# estimate is rounded up to two cells or more: under 2 fF of extracted capacitance, nets
# carried a median 2.4 times it, and the 500 worst setup paths of runs 09 and 10 were
# estimated about 5% above their extracted delay. The placement (Steiner) estimate follows
# the pins, but misses the detours of long nets (run 10: 60% of those paths within 10%).
# Each net therefore takes its placement estimate when that is under the threshold below,
# and its global-route estimate otherwise (flow/mixed_spef.py joins the two SPEF files).
# Slew, load and hold repairs at global route keep the global-route estimate of each net.
set mixed_estimate_threshold 0.010

# Return the worst setup slack at the report corner
proc report_corner_wns {} {
  global report_corner
  set ends [find_timing_paths -path_delay max -corner $report_corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "estimate: no constrained setup endpoint"
  }
  return [get_property [lindex $ends 0] slack]
}

# Return the SPEF that estimate_parasitics wrote for a corner: with one corner defined,
# the file name has no corner in it
proc estimate_file {folder name corner} {
  global corners
  if {[file exists $folder/${name}_$corner.spef]} {
    return $folder/${name}_$corner.spef
  }
  if {[dict size $corners] == 1 && [file exists $folder/$name.spef]} {
    return $folder/$name.spef
  }
  error "estimate: estimate_parasitics wrote no $name SPEF for corner $corner in $folder"
}

# Join the two estimates of each corner and read the result. The global-route estimate
# is also written and read back alone first: its worst slack must equal the one timed
# in memory, or the files do not carry the estimate.
proc estimate_mixed_parasitics {folder} {
  global corners repo_dir mixed_estimate_threshold
  file mkdir $folder
  file delete {*}[glob -nocomplain $folder/*.spef]
  estimate_parasitics -placement -spef_file $folder/placement.spef
  estimate_parasitics -global_routing -spef_file $folder/global_route.spef
  set in_memory [report_corner_wns]
  foreach {name threshold} [list global_route 0 mixed $mixed_estimate_threshold] {
    foreach corner [dict keys $corners] {
      set spef $folder/${name}_read_$corner.spef
      puts [exec python3 $repo_dir/flow/mixed_spef.py --global-route [estimate_file $folder global_route $corner] \
        --placement [estimate_file $folder placement $corner] --threshold $threshold --out $spef]
      read_spef -corner $corner $spef
    }
    if {$name eq "global_route"} {
      set read_back [report_corner_wns]
      if {abs($read_back - $in_memory) > 0.002} {
        error "estimate: global-route estimate read back gives [format %.4f $read_back] ns worst slack,\
          [format %.4f $in_memory] ns in memory"
      }
      puts "estimate: global-route estimate read back: worst slack [format %.4f $read_back] ns,\
        [format %.4f $in_memory] ns in memory"
    }
  }
  puts "estimate: mixed estimate read, worst slack [format %.4f [report_corner_wns]] ns"
}
