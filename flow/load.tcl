# Libraries, corners and estimation settings

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Read the physical views (only for a stage that starts from a netlist)
proc read_physical_views {} {
  global tech_lef cell_lefs sram_masters tech_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $tech_dir/lef/$master.lef
  }
}

# Read the timing views for each corner
proc read_timing_views {} {
  global corners sram_masters tech_dir
  # The SRAMs have one typical view, read at every corner
  suppress_message STA 1140
  define_corners {*}[dict keys $corners]
  dict for {corner name} $corners {
    read_liberty -corner $corner $tech_dir/lib/sky130_fd_sc_hd__$name.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $tech_dir/lib/${master}_TT_1p8V_25C.lib
    }
  }
}

# Apply the estimation and repair settings once a design is loaded
proc apply_flow_settings {} {
  global repo_dir tech_dir min_routing_layer max_routing_layer
  # Estimate wires with the per-layer RC fitted to this block's routed parasitics
  source $repo_dir/flow/layer_rc.tcl
  set_dont_use [read_lines $tech_dir/dont_use.txt]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

# Read the flow's constraints; fail on any object that the constraints name but the design lacks
proc read_flow_constraints {} {
  global flow_sdc
  read_sdc $flow_sdc
}

# Put each SRAM read capture register, and any buffer ahead of it, just outside the
# keep-out at its data pin, and return them. A dout pin drives at most 27.6 fF, and the
# placer left these registers beside the logic they feed, up to 1 mm away.
proc pull_capture_registers {block} {
  global macro_halo
  set scale [$block getDbUnitsPerMicron]
  set pulled {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![regexp {^dout[01]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMax] - [$macro yMin] < [$macro yMax] - [$pin yMin]} {
        set y [expr {[$macro yMin] - round(($macro_halo + 3.0) * $scale)}]
      } else {
        set y [expr {[$macro yMax] + round(($macro_halo + 1.0) * $scale)}]
      }
      set pending [list [$iterm getNet]]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set cell [$sink getInst]
          set master [[$cell getMaster] getName]
          if {[regexp {__buf_} $master]} {
            lappend pending [[$cell findITerm X] getNet]
          } elseif {![regexp {__s?e?df} $master] || [[$sink getMTerm] getName] ne "D"} {
            continue
          }
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          lappend pulled $cell
        }
      }
    }
  }
  return $pulled
}
