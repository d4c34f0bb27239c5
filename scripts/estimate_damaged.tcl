# Damaged check of the mixed estimate's read-back: a copy of flow/mixed_spef.py that leaves
# the pin-node capacitance out, as estimate_parasitics writes it, must make the global-route
# estimate read back differ from the one in memory, and the estimate must stop

source [file join [file dirname [info script]] layout_timing.tcl]

require_env estimate_damaged {ODB OUT}
set source [read_lines $repo_dir/flow/mixed_spef.py]
set line "            block, missing = complete_capacitance(block)"
if {[lsearch -exact $source $line] < 0} {
  puts "estimate_damaged: FAIL flow/mixed_spef.py has no line '[string trim $line]' to damage"
  exit 1
}
file mkdir $::env(OUT)/flow
set channel [open $::env(OUT)/flow/mixed_spef.py w]
puts $channel [join [lreplace $source [lsearch -exact $source $line] [lsearch -exact $source $line] \
  "            missing = 0.0"] "\n"]
close $channel

load_layout $::env(ODB) $flow_sdc
set repo_dir [file normalize $::env(OUT)]
if {![catch {estimate_mixed_parasitics $::env(OUT)/estimate} message]} {
  puts "estimate_damaged: FAIL the estimate read back files without their pin-node capacitance"
  exit 1
}
if {![string match "estimate: global-route estimate read back gives*" $message]} {
  puts "estimate_damaged: FAIL the estimate stopped for another reason: $message"
  exit 1
}
puts "estimate_damaged: $message"
puts "estimate_damaged: the read-back rejects files without their pin-node capacitance, as it must"
