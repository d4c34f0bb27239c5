# Timing set-up for layout analysis

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow estimate.tcl]

# Stages written before the clock tree is built
set ideal_clock_stages {2_floorplan 3_scan 4_1_global 4_place}

# Kit extraction rules for each corner, as sign-off pairs them
set corner_rules [dict create \
  slow $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  typical $rcx_rules \
  fast $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

proc require_env {script names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$script: set $name"
    }
  }
}

proc is_detail_routed {} {
  return [grt::have_detailed_route [ord::get_db_block]]
}

# Return the flow stage recorded in the database
proc flow_stage {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] flow_stage]
  if {$property eq "NULL"} {
    error "layout_timing: the database records no flow stage"
  }
  return [$property getValue]
}

# Read a database and its constraints, with propagated clocks once the tree is built
proc load_layout {odb sdc} {
  global ideal_clock_stages
  if {![file exists $odb]} {
    error "layout_timing: no database $odb"
  }
  read_db $odb
  read_timing_views
  apply_flow_settings
  set ::clock_tree_built [expr {[flow_stage] ni $ideal_clock_stages}]
  read_sdc $sdc
  puts "layout_timing: [file tail $odb], stage [flow_stage], [file tail $sdc],\
    [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
}

# Load parasitics: placement or global-route stage estimates (SPEF files in spef_folder), or extraction with the kit's rules:
# 'extracted' takes the report corner's rules for every corner (max at the slow corner,
# as sign-off pairs them), 'corners' each corner its own. SPEF files, if given as a dict
# of corner to file, are read in place of extraction.
proc load_parasitics {kind spef_folder {spef_files {}}} {
  global corner_rules corners report_corner
  switch $kind {
    placement {
      estimate_parasitics -placement
    }
    global {
      # Fail rather than fall back to placement estimates when there are no routes
      if {![grt::have_routes]} {
        error "layout_timing: the database holds no global routes"
      }
      # The flow's setup estimate after global routing: short nets from placement
      estimate_mixed_parasitics $spef_folder
    }
    extracted - corners {
      if {![is_detail_routed]} {
        error "layout_timing: the database is not detail-routed"
      }
      if {[dict size $spef_files]} {
        dict for {corner spef} $spef_files {
          if {![file exists $spef]} {
            error "layout_timing: no SPEF $spef"
          }
          puts "layout_timing: reading $spef for corner $corner"
          read_spef -corner $corner $spef
        }
        return
      }
      file mkdir $spef_folder
      if {$kind eq "extracted"} {
        set rules [dict create all [dict get $corner_rules $report_corner]]
      } else {
        set rules [dict filter $corner_rules key {*}[dict keys $corners]]
      }
      dict for {corner file} $rules {
        set spef $spef_folder/[file rootname [file tail $file]].spef
        puts "layout_timing: extracting with [file tail $file]"
        define_process_corner -ext_model_index 0 $file
        extract_parasitics -ext_model_file $file
        write_spef $spef
        if {$corner eq "all"} {
          read_spef $spef
        } else {
          read_spef -corner $corner $spef
        }
      }
    }
    default {
      error "layout_timing: unknown parasitics $kind"
    }
  }
}
