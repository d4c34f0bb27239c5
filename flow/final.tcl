# Final database, netlist and GDS

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reports.tcl

# Take the last ECO round's checkpoint unless told otherwise (FINAL_FROM=9_fill writes the views without the ECO)
set source [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "11_eco_last"}]
read_db $design_dir/$source.odb
puts "final: from $source"
set block [ord::get_db_block]

# Check placement and supplies once more
check_placement -verbose
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "final: $unconnected supply pins unconnected"
}

# Write the database, netlist and DEF
write_stage_db final
write_verilog $design_dir/final.v
write_def $design_dir/final.def
puts "final: wrote $design_dir/final.odb, final.v and final.def"

# Stream the GDS with the kit's layer map, cell layouts and SRAM layouts
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [concat [list $tech_lef] $cell_lefs [lmap master $sram_masters {string cat $tech_dir/lef/$master.lef}]]
set layouts [concat [list $cell_dir/gds/sky130_fd_sc_hd.gds] [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]
exec $python [file dirname [info script]]/stream.py --def $design_dir/final.def --top $design_name \
  --map $pdk_dir/libs.tech/klayout/tech/sky130A.map --lef {*}$lefs --gds {*}$layouts \
  --out $design_dir/final.gds >@ stdout 2>@ stderr
