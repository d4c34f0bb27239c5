# Stage reports

set utilization_procs_only 1
source [file join $repo_dir scripts utilization.tcl]

proc write_text_file {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# Worst setup slack and total negative slack for each clock at the report corner
proc clock_slacks {} {
  global report_corner
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_delay max -corner $report_corner -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend lines [format "%-10s no constrained endpoint" $clock]
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend lines [format "%-10s wns %8.3f ns  tns %10.3f ns  failing endpoints %d of %d" \
      $clock $worst $total $failing [llength $ends]]
  }
  return [join $lines "\n"]
}

proc write_stage_reports {stage} {
  global design_dir report_corner
  set folder $design_dir/reports/$stage
  file mkdir $folder

  # Report timing at the slow corner, by clock and over every path group
  tee -quiet -variable worst "report_worst_slack -max -digits 3"
  tee -quiet -variable total "report_tns -digits 3"
  set timing "setup at corner $report_corner (flow constraints, OCV derates, uncertainty)\n[clock_slacks]"
  append timing "\nall groups, crossings and resets included: [string trim $worst], [string trim $total]"
  write_text_file $folder/timing.txt $timing
  puts "$stage: $timing"
  report_checks -path_delay max -corner $report_corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $folder/setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $folder/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt

  # Report utilization, cells and area
  set figures [plan_utilization]
  set text [format_utilization $figures]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set total 0
  set cell_lines {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend cell_lines [format "%7d %s" $count $name]
    incr total $count
  }
  write_text_file $folder/utilization.txt $text
  write_text_file $folder/cells.txt "instances $total\n[join $cell_lines \n]"
  tee -quiet -file $folder/area.txt report_design_area
  puts "$stage: $text"
  puts "$stage: instances $total"
}

# Record the stage in the database and write it
proc write_stage_db {stage} {
  global design_dir
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block flow_stage]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block flow_stage $stage
  } else {
    $property setValue $stage
  }
  write_db $design_dir/$stage.odb
  puts "$stage: wrote $design_dir/$stage.odb"
}

# Worst and total negative slack for setup and hold at each corner
proc corner_slacks {} {
  global corners
  set lines {}
  foreach corner [dict keys $corners] {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
      set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      set total 0.0
      set failing 0
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend lines [format "%-5s %-5s wns %8.3f ns  tns %10.3f ns  failing endpoints %d of %d" \
        $corner $check $worst $total $failing [llength $ends]]
    }
  }
  return [join $lines "\n"]
}

proc write_corner_reports {stage} {
  global design_dir
  set text [corner_slacks]
  write_text_file $design_dir/reports/$stage/corners.txt $text
  puts "$stage: [join [split $text \n] "\n$stage: "]"
}

# Extract the routed design once for each corner with the kit's rules for it (maximum at
# the slow corner, nominal at the typical one, minimum at the fast one), as sign-off
# does, and write STEM_CORNER.spef. With the nominal rules alone, run 06's routed slack
# read -0.488 ns where sign-off read -0.859 ns.
set corner_extraction_rules {slow max typical nom fast min}
proc extract_corner_parasitics {stem} {
  global corner_extraction_rules pdk_dir
  foreach {corner rules} $corner_extraction_rules {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef ${stem}_$corner.spef
  }
}
proc read_corner_parasitics {stem} {
  global corner_extraction_rules
  foreach {corner rules} $corner_extraction_rules {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
