# Routed wires and extracted parasitics

source [file join [file dirname [info script]] layout_timing.tcl]

require_env export_parasitics {ODB OUT}
read_db $::env(ODB)
if {![is_detail_routed]} {
  error "export_parasitics: [file tail $::env(ODB)] is not detail-routed"
}
file mkdir $::env(OUT)

# Write the wires before extraction, which drops the router's patches
write_def $::env(OUT)/routes.def
puts "export_parasitics: wrote $::env(OUT)/routes.def"

# Extract with the kit's nominal rules, or take a given SPEF
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  file copy -force $::env(SPEF) $::env(OUT)/routes.spef
  puts "export_parasitics: took $::env(SPEF)"
} else {
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(OUT)/routes.spef
  puts "export_parasitics: extracted with [file tail $rcx_rules]"
}
