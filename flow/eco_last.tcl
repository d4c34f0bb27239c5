# Last ECO round with a shorter split length

# Run 11's four ECO rounds left one path at -0.018 ns whose last wire, 297 um along its
# route, was under the rounds' 300 um split length, so sizing alone could not close it.
# This stage runs one more round on the ECO stage's result with a 250 um split length,
# in a folder of its own, so that the ECO stage's files stay as that stage wrote them.
set last_main_dir [file normalize $::env(BUILD_DIR)]/pcc
set last_folder [file normalize $::env(BUILD_DIR)]/eco_last
set last_split_length 250.0

# Copy the ECO stage's result
file delete -force $last_folder
file mkdir $last_folder/pcc/logs
file link -symbolic $last_folder/tech [file normalize $::env(BUILD_DIR)]/tech
foreach suffix {.odb _slow.spef _typical.spef _fast.spef} {
  file copy $last_main_dir/10_eco$suffix $last_folder/pcc/10_eco$suffix
}

# The designed trees' roots are balanced once more on the routed parasitics, as this
# round's first change. In run 15 the ECO rounds ended at -0.189 ns on a path from column
# 5, whose root came out 0.7 ns later than column 7's once routed; the roots had been
# balanced on the placement estimate (specification, Clock trees). A root later than its
# clock's median root loses a pad, one earlier gains one, for each 0.21 ns.
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.21

# Run the round there; eco_round.tcl sets the split length when it reads eco_split.tcl,
# so set the shorter length right after
set env(BUILD_DIR) $last_folder
set env(ECO_INPUT) 10_eco
set env(ECO_SPEF) 10_eco
set env(ECO_ROUND) 5
rename source source_file
proc source {path args} {
  uplevel 1 [list source_file $path {*}$args]
  if {[file tail $path] eq "eco_split.tcl"} {
    set ::split_min_length $::last_split_length
  }
  if {[file tail $path] eq "eco_clock.tcl"} {
    uplevel 1 [list source_file [file dirname $path]/clock_trunk.tcl]
    uplevel 1 [list source_file [file dirname $path]/clock_balance.tcl]
    rename ::rehome_far_clock_sinks ::rehome_stock_sinks
    proc ::rehome_far_clock_sinks {} {
      if {[designed_clock_trees]} {
        set ::scale [$::block getDbUnitsPerMicron]
        balance_roots
      }
      return [rehome_stock_sinks]
    }
  }
}
source [file dirname [info script]]/eco_round.tcl

# Keep the result beside the other stages (eco_round.tcl uses the names folder and design_dir)
foreach suffix {.odb _slow.spef _typical.spef _fast.spef} {
  file copy -force $last_folder/pcc/10_eco$suffix $last_main_dir/11_eco_last$suffix
}
file delete -force $last_main_dir/reports/11_eco_last
file copy -force $last_folder/pcc/reports/10_eco $last_main_dir/reports/11_eco_last
puts "eco_last: wrote $last_main_dir/11_eco_last.odb"
