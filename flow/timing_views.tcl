# Timing views for hand-off

# Run with ODB, SPEF (the stem of the extracted parasitics, STEM_slow.spef and so on),
# OUT and WORK. Every step runs in an openroad process of its own with one corner
# loaded, as sign-off times the block: with several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.

source [file join [file dirname [info script]] load.tcl]

foreach name {ODB SPEF OUT WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_views: set $name"
  }
}
set modes {func shift}
set model_mode func
set view_corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set clock_names {core_clk pclk}
set out_dir [file normalize $::env(OUT)]
set work_dir [file normalize $::env(WORK)]

# Drop the port drivers from a hand-off SDC for the model runs, since
# write_timing_model counts the clock port's driving cell into every arc
proc write_model_constraints {sdc path} {
  set text [join [read_lines $sdc] \n]
  set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
  if {$dropped != 1} {
    error "timing_views: expected one set_driving_cell line in $sdc, found $dropped"
  }
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# Load the routed block at one corner, parasitics ahead of the constraints
proc load_corner {corner sdc} {
  global view_corners corners report_corner
  set corners [dict create $corner [dict get $view_corners $corner]]
  set report_corner $corner
  read_db $::env(ODB)
  if {![grt::have_detailed_route [ord::get_db_block]]} {
    error "timing_views: [file tail $::env(ODB)] is not detail-routed"
  }
  read_timing_views
  apply_flow_settings
  set ::clock_tree_built 1
  set spef $::env(SPEF)_$corner.spef
  if {![file exists $spef]} {
    error "timing_views: no SPEF $spef"
  }
  read_spef -corner $corner $spef
  read_sdc $sdc
  puts "timing_views: [file tail $::env(ODB)], [file tail $spef], [file tail $sdc]"
}

# Write the worst setup and hold slack of every data port
proc write_port_slacks {channel} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $channel [join [list slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
}

# Run one step in an openroad process of its own, which takes about a minute
proc run_step {step mode corner log} {
  puts "timing_views: $step, $mode mode, $corner corner, log in $log"
  if {[catch {exec timeout 1200 env STEP=$step MODE=$mode CORNER=$corner openroad -no_init -exit [info script] > $log 2>@1}]} {
    puts [exec tail -20 $log]
    error "timing_views: the $step run ($mode, $corner) failed or timed out"
  }
}

proc read_table {path} {
  if {![file exists $path]} {
    error "timing_views: no figures in $path"
  }
  set rows {}
  foreach line [read_lines $path] {
    lappend rows [split $line \t]
  }
  return $rows
}

# Write one mode's constraints at one corner as a flat list of SDC commands
proc write_constraints {mode corner path} {
  global view_corners work_dir
  set name [dict get $view_corners $corner]
  set shift [expr {$mode eq "shift"}]
  set core_period [expr {$shift ? 40.0 : 12.5}]
  set apb_period [expr {$shift ? 40.0 : 20.0}]
  set core_scan_budget [expr {$shift ? 10.0 : 0.25 * $core_period}]
  set apb_scan_budget [expr {$shift ? 10.0 : 0.25 * $apb_period}]
  set stream_inputs {ref_valid ref_i[*] ref_q[*] rx_valid rx_i[*] rx_q[*]}
  set stream_outputs {out_valid out_i[*] out_q[*]}
  set apb_inputs {paddr[*] psel penable pwrite pwdata[*]}
  set apb_outputs {prdata[*] pready pslverr}
  set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

  # Take the reference registers and their arrivals from the budgets run
  set late {}
  set early {}
  set label {}
  foreach row [read_table $work_dir/budgets.$mode.$corner.tsv] {
    if {[lindex $row 0] eq "reference"} {
      lassign $row - clock pin maximum minimum
      dict set late $clock $maximum
      dict set early $clock $minimum
      dict set label $clock $pin
    }
  }
  foreach clock {core_clk pclk} {
    if {![dict exists $late $clock]} {
      error "timing_views: no $clock reference for the $mode mode at the $corner corner"
    }
  }
  set core_late [dict get $late core_clk]
  set core_early [dict get $early core_clk]
  set apb_late [dict get $late pclk]
  set apb_early [dict get $early pclk]

  set text "# Komarom-PCC constraints, [expr {$shift ? "scan shift" : "functional"}] mode, $name, for the routed block\n\n"
  append text "# Clocks\n"
  append text "create_clock -name core_clk -period $core_period \[get_ports core_clk\]\n"
  append text "create_clock -name pclk -period $apb_period \[get_ports pclk\]\n"
  append text "set_clock_uncertainty -setup 0.375 \[get_clocks core_clk\]\n"
  append text "set_clock_uncertainty -setup 0.6 \[get_clocks pclk\]\n"
  append text "set_clock_uncertainty -hold 0.05 \[get_clocks {core_clk pclk}\]\n"
  append text "set_propagated_clock \[get_clocks {core_clk pclk}\]\n\n"

  append text "# Mode\n"
  if {$shift} {
    append text "# Hold scan mode high in shift mode, which bypasses the reset synchronizers\n"
    append text "set_case_analysis 1 \[get_ports scan_mode\]\n"
    append text "# Hold scan enable high in shift mode, so that every flop takes its scan input\n"
    append text "set_case_analysis 1 \[get_ports scan_en\]\n\n"
  } else {
    append text "# Hold scan mode low in functional mode, so that the reset synchronizers are in the path\n"
    append text "set_case_analysis 0 \[get_ports scan_mode\]\n"
    append text "# Hold scan enable low so that every flop captures its functional data\n"
    append text "set_case_analysis 0 \[get_ports scan_en\]\n\n"
  }

  append text "# Drivers and loads\n"
  append text "set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \[all_inputs\]\n"
  append text "set_load 0.010 \[all_outputs\]\n\n"

  append text "# Port budgets\n"
  append text "# Each budget is set against the register nearest the mean clock arrival, and that\n"
  append text "# register's arrival on the routed layout at $name is added in, late for -max and\n"
  append text "# early for -min. The values hold at this corner only.\n"
  append text [format "# core_clk reaches %s at %.4f ns late and %.4f ns early\n" [dict get $label core_clk] $core_late $core_early]
  append text [format "# pclk reaches %s at %.4f ns late and %.4f ns early\n\n" [dict get $label pclk] $apb_late $apb_early]
  append text "# Reference and received streams\n"
  append text [budget_line input core_clk max [expr {5.0 + $core_late}] $stream_inputs]
  append text [budget_line input core_clk min [expr {0.0 + $core_early}] $stream_inputs]
  append text "# Cancelled output\n"
  append text [budget_line output core_clk max [expr {5.6 - $core_late}] $stream_outputs]
  append text [budget_line output core_clk min [expr {0.0 - $core_early}] $stream_outputs]
  append text "# APB\n"
  append text [budget_line input pclk max [expr {11.0 + $apb_late}] $apb_inputs]
  append text [budget_line input pclk min [expr {0.0 + $apb_early}] $apb_inputs]
  append text [budget_line output pclk max [expr {11.0 - $apb_late}] $apb_outputs]
  append text [budget_line output pclk min [expr {0.0 - $apb_early}] $apb_outputs]
  append text "# Scan chains 0 to 6 on core_clk, chain 7 on pclk\n"
  append text [budget_line input core_clk max [expr {$core_scan_budget + $core_late}] $core_scan_in]
  append text [budget_line input core_clk min [expr {0.0 + $core_early}] $core_scan_in]
  append text [budget_line output core_clk max [expr {$core_scan_budget - $core_late}] $core_scan_out]
  append text [budget_line output core_clk min [expr {0.0 - $core_early}] $core_scan_out]
  append text [budget_line input pclk max [expr {$apb_scan_budget + $apb_late}] {scan_in[7]}]
  append text [budget_line input pclk min [expr {0.0 + $apb_early}] {scan_in[7]}]
  append text [budget_line output pclk max [expr {$apb_scan_budget - $apb_late}] {scan_out[7]}]
  append text [budget_line output pclk min [expr {0.0 - $apb_early}] {scan_out[7]}]
  append text "# Asynchronous resets\n"
  append text [budget_line input core_clk max [expr {0.0 + $core_late}] core_rst_n]
  append text [budget_line input core_clk min [expr {0.0 + $core_early}] core_rst_n]
  append text [budget_line input pclk max [expr {0.0 + $apb_late}] presetn]
  append text [budget_line input pclk min [expr {0.0 + $apb_early}] presetn]
  append text "\n"

  append text "# On-chip variation\n"
  append text "set_timing_derate -early -cell_delay 0.95\n"
  append text "set_timing_derate -late -cell_delay 1.05\n"
  append text "set_timing_derate -early -net_delay 0.95\n"
  append text "set_timing_derate -late -net_delay 1.05\n"
  append text "# The SRAMs have only a typical view, so they take 10% at every corner\n"
  foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    append text "set_timing_derate -early -cell_delay 0.90 \[get_lib_cells */$master\]\n"
    append text "set_timing_derate -late -cell_delay 1.10 \[get_lib_cells */$master\]\n"
  }
  append text "\n# Electrical limits\n"
  append text "set_max_transition 1.5 \[current_design\]\n\n"

  append text "# Asynchronous resets\n"
  append text "# Bound the reset pins: they are asserted asynchronously and released through reset synchronizers\n"
  append text "set_max_delay 10.0 -ignore_clock_latency -from \[get_ports {core_rst_n presetn}\]\n"
  append text "# Drop hold on the reset pins, which have no clock to hold against\n"
  append text "set_false_path -hold -from \[get_ports {core_rst_n presetn}\]\n\n"

  append text "# Clock domain crossings\n"
  append text "# Bound pclk to core_clk paths to one core_clk period: each passes a synchronizer or handshake wrapper\n"
  append text "set_max_delay 12.5 -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks core_clk\]\n"
  append text "# Drop hold on pclk to core_clk paths, since the clocks are asynchronous\n"
  append text "set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks core_clk\]\n"
  append text "# Bound core_clk to pclk paths to one core_clk period: each passes a synchronizer or handshake wrapper\n"
  append text "set_max_delay 12.5 -ignore_clock_latency -from \[get_clocks core_clk\] -to \[get_clocks pclk\]\n"
  append text "# Drop hold on core_clk to pclk paths, since the clocks are asynchronous\n"
  append text "set_false_path -hold -from \[get_clocks core_clk\] -to \[get_clocks pclk\]\n"

  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  check_plain_constraints $path
}

proc budget_line {direction clock side value ports} {
  return [format "set_%s_delay -clock %s -%s %.4f \[get_ports {%s}\]\n" $direction $clock $side $value $ports]
}

# Stop on any line of a written SDC that is not a plain command, and on an exception
# without its reason in a comment above it
proc check_plain_constraints {path} {
  set commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_timing_derate
    set_max_transition set_max_delay set_false_path}
  set exceptions {set_case_analysis set_max_delay set_false_path}
  set queries {get_ports get_clocks get_lib_cells all_inputs all_outputs current_design}
  set previous ""
  set number 0
  foreach line [read_lines $path] {
    incr number
    set where "[file tail $path] line $number"
    if {[regexp {^\s*$} $line] || [string match "#*" $line]} {
      set previous $line
      continue
    }
    if {[regexp {[$;\\]} $line] || ![info complete $line]} {
      error "timing_views: $where is not a plain command: $line"
    }
    set command [lindex [split $line] 0]
    if {$command ni $commands} {
      error "timing_views: $where uses $command, which the hand-off SDC does not allow"
    }
    foreach {- query} [regexp -all -inline {\[([A-Za-z_]\w*)} $line] {
      if {$query ni $queries} {
        error "timing_views: $where calls $query, which the hand-off SDC does not allow"
      }
    }
    if {$command in $exceptions && ![string match "# *" $previous]} {
      error "timing_views: $where is an exception without a reason above it"
    }
    set previous $line
  }
}

# Write the model with a header that calls its figures estimates
proc write_model {raw path corner} {
  set text [join [read_lines $raw] \n]
  set note "Timing model of pcc, functional mode, $corner, from the routed block and its extracted\
    parasitics. Estimates: the SRAM macros inside have only a typical view (tt, 1.8 V, 25 C),\
    read at every corner, and the figures carry no on-chip variation derate."
  if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
    error "timing_views: no empty comment in the header of $raw"
  }
  set header "/*\n * Timing model of pcc, functional mode, at $corner.\n"
  append header " * The figures are estimates. The SRAM macros' arcs come from their only timing\n"
  append header " * view (typical, 1.8 V, 25 C), which is read at every corner, and no on-chip\n"
  append header " * variation derate is included: apply the block's derates to its instance.\n"
  append header " * The clock ports are undriven in the model, so their latency starts at the port.\n */\n"
  set channel [open $path w]
  puts $channel $header$text
  close $channel
}

# Run the steps
if {![info exists ::env(STEP)]} {
  file mkdir $out_dir $work_dir
  set started [clock seconds]

  # Measure the port budgets' reference registers in each mode
  foreach mode $modes {
    foreach corner [dict keys $view_corners] {
      file delete $work_dir/budgets.$mode.$corner.tsv
      run_step budgets $mode $corner $work_dir/budgets.$mode.$corner.log
    }
  }

  # Write the constraints of each mode and corner, and the model runs' copies without drivers
  foreach mode $modes {
    dict for {corner name} $view_corners {
      write_constraints $mode $corner $work_dir/pcc_${mode}_$name.sdc
    }
  }
  foreach name [dict values $view_corners] {
    write_model_constraints $work_dir/pcc_${model_mode}_$name.sdc $work_dir/pcc_${model_mode}_$name.model.sdc
  }

  # Time the ports with the written constraints, which must give the flow's own slacks
  set worst 0.0
  foreach mode $modes {
    dict for {corner name} $view_corners {
      set sdc pcc_${mode}_$name.sdc
      file delete $work_dir/verify.$mode.$corner.tsv
      run_step verify $mode $corner $work_dir/verify.$mode.$corner.log
      set flow [dict create]
      foreach row [read_table $work_dir/budgets.$mode.$corner.tsv] {
        if {[lindex $row 0] eq "slack"} {
          dict set flow [lindex $row 1] [lrange $row 2 3]
        }
      }
      set compared 0
      foreach row [read_table $work_dir/verify.$mode.$corner.tsv] {
        lassign $row kind port setup hold
        if {$kind ne "slack"} {
          error "timing_views: unparsed line in verify.$mode.$corner.tsv: [join $row \t]"
        }
        if {![dict exists $flow $port]} {
          error "timing_views: $port has no slack from the flow's constraints ($mode, $corner)"
        }
        foreach written [list $setup $hold] own [dict get $flow $port] check {setup hold} {
          if {[string is double -strict $written] && [string is double -strict $own] && abs($written) < 1e6} {
            set difference [expr {abs($written - $own)}]
            set worst [expr {max($worst, $difference)}]
            if {$difference > 0.0005} {
              error "timing_views: $port $check slack is $written ns with $sdc and $own ns with the flow's constraints at the $corner corner"
            }
          } elseif {$written ne $own} {
            error "timing_views: $port $check slack is $written with $sdc and $own with the flow's constraints at the $corner corner"
          }
        }
        incr compared
      }
      if {$compared != [dict size $flow]} {
        error "timing_views: $compared ports timed with $sdc against [dict size $flow] with the flow's constraints"
      }
      puts "timing_views: $sdc times $compared ports as the flow's constraints do at the $corner corner"
    }
  }
  puts [format "timing_views: largest port slack difference %.4f ns" $worst]

  # Write a model at each corner
  dict for {corner name} $view_corners {
    file delete $work_dir/pcc_$name.raw.lib
    run_step model $model_mode $corner $work_dir/model.$corner.log
    if {![file exists $work_dir/pcc_$name.raw.lib]} {
      error "timing_views: the $corner run wrote no model"
    }
    write_model $work_dir/pcc_$name.raw.lib $work_dir/pcc_$name.lib $name
  }

  # Hand the views over once every step has passed
  foreach mode $modes {
    foreach name [dict values $view_corners] {
      file copy -force $work_dir/pcc_${mode}_$name.sdc $out_dir/pcc_${mode}_$name.sdc
      puts "timing_views: wrote $out_dir/pcc_${mode}_$name.sdc"
    }
  }

  # Remove the combined mode files of earlier runs, which picked their budgets by the loaded corner
  foreach mode $modes {
    if {[file exists $out_dir/pcc_$mode.sdc]} {
      file delete $out_dir/pcc_$mode.sdc
      puts "timing_views: removed $out_dir/pcc_$mode.sdc"
    }
  }
  foreach name [dict values $view_corners] {
    file copy -force $work_dir/pcc_$name.lib $out_dir/pcc_$name.lib
    puts "timing_views: wrote $out_dir/pcc_$name.lib"
  }

  # Record the stage and commit of each view for the manifest
  read_db $::env(ODB)
  set property [odb::dbStringProperty_find [ord::get_db_block] flow_stage]
  set stage [expr {$property eq "NULL" ? "unrecorded" : [$property getValue]}]
  set commit [exec git -C $repo_dir rev-parse HEAD]
  if {[exec env GIT_OPTIONAL_LOCKS=0 git -C $repo_dir status --porcelain --untracked-files=no] ne ""} {
    append commit +modified
  }
  set records {}
  foreach name [dict values $view_corners] {
    foreach mode $modes {
      lappend records [join [list pcc_${mode}_$name.sdc $stage $commit "flow/timing_views.tcl, $mode mode"] \t]
    }
    lappend records [join [list pcc_$name.lib $stage $commit "[file normalize $::env(SPEF)_[dict keys [dict filter $view_corners value $name]].spef]"] \t]
  }
  set channel [open ${out_dir}_timing.sources w]
  puts $channel [join $records \n]
  close $channel
  puts "timing_views: [llength $records] views recorded in [file tail $out_dir]_timing.sources"
  puts "timing_views: done in [expr {[clock seconds] - $started}] s"
  exit 0
}

# One step at one mode and corner
set step $::env(STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
switch $step {
  budgets {
    load_corner $corner $repo_dir/constraints/pcc_$mode.sdc
    set channel [open $work_dir/budgets.$mode.$corner.tsv.part w]
    foreach clock $clock_names {
      # Take the register that the constraints chose when they were read, before the derates
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        error "timing_views: the constraints chose [llength $chosen] reference registers for $clock"
      }
      set pin $::clock_arrival::chosen([lindex $chosen 0])
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts $channel [join [list reference $clock [get_full_name $pin] $late $early] \t]
      puts [format "timing_views: %s reaches %s at %.4f ns late, %.4f ns early" $clock [get_full_name $pin] $late $early]
    }
    write_port_slacks $channel
    close $channel
    file rename -force $work_dir/budgets.$mode.$corner.tsv.part $work_dir/budgets.$mode.$corner.tsv
  }
  verify {
    load_corner $corner $work_dir/pcc_${mode}_[dict get $view_corners $corner].sdc
    set channel [open $work_dir/verify.$mode.$corner.tsv.part w]
    write_port_slacks $channel
    close $channel
    file rename -force $work_dir/verify.$mode.$corner.tsv.part $work_dir/verify.$mode.$corner.tsv
  }
  model {
    set name [dict get $view_corners $corner]
    load_corner $corner $work_dir/pcc_${mode}_$name.model.sdc
    write_timing_model -library_name pcc_$name -cell_name pcc $work_dir/pcc_$name.raw.lib
  }
  default {
    error "timing_views: unknown step $step"
  }
}
