# Damaged floorplan for the floorplan check

# Turn the first mirrored tap bank to R0 in place, so that check_floorplan.tcl must fail

foreach variable {ODB OUT} {
  if {![info exists ::env($variable)]} {
    error "damage_floorplan: set $variable"
  }
}
read_db $::env(ODB)
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [$inst getOrient] eq "MY"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  error "damage_floorplan: no mirrored tap bank to flip"
}
$flipped setPlacementStatus PLACED
$flipped setOrient R0
puts "damage_floorplan: [$flipped getName] turned from MY to R0"
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
