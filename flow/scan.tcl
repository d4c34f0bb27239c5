# Scan replacement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

read_db $design_dir/2_floorplan.odb
read_timing_views
apply_flow_settings

set block [ord::get_db_block]
set db [ord::get_db]
set dont_use [read_lines $tech_dir/dont_use.txt]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Pick each flop's scan twin: dfrtp_1 -> sdfrtp_1, edfxtp_1 -> sedfxtp_1
proc scan_twin {name} {
  global db dont_use
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_(\d+)$} $name -> enable kind drive]} {
    return ""
  }
  set prefix [expr {$enable eq "e" ? "se" : "s"}]
  foreach strength [list $drive 1 2 4] {
    set twin sky130_fd_sc_hd__$prefix${kind}_$strength
    if {[$db findMaster $twin] ne "NULL" && $twin ni $dont_use} {
      return $twin
    }
  }
  error "scan: no usable scan twin for $name"
}

# Tie the scan data inputs low, one tie cell for every group of flops in name order.
# The chains are stitched by location after global placement.
set group_size 32
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[scan_twin [[$inst getMaster] getName]] ne "" ? $inst : [continue]}}]]
puts "scan: replacing [llength $flops] flops"

set replaced 0
set tie_net ""
foreach inst $flops {
  if {$replaced % $group_size == 0} {
    set index [expr {$replaced / $group_size}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
    set tie_net [odb::dbNet_create $block scan_tie_low_$index]
    [$tie findITerm LO] connect $tie_net
  }
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: $pin of $name has no match on [$twin getName]"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $tie_net
  incr replaced
}
global_connect

# Confirm that no plain flop is left
set plain 0
set scanned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $name]} {
    if {[regexp {^sky130_fd_sc_hd__s} $name]} {
      incr scanned
    } else {
      incr plain
    }
  }
}
puts "scan: $scanned scan flops, $plain plain flops, [expr {($replaced + $group_size - 1) / $group_size}] tie cells"
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

read_flow_constraints
write_stage_reports 3_scan
write_stage_db 3_scan
