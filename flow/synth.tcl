# Synthesis

yosys -import
package require json
source [file dirname [info script]]/settings.tcl

set design_json [file normalize $::env(DESIGN_JSON)]
set root [file dirname $design_json]
set channel [open $design_json r]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set sources [lmap path [dict get $design files] {file normalize [file join $root $path]}]
set includes {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  set includes [lmap path [dict get $design inc] {string cat -I [file normalize [file join $root $path]]}]
}
file mkdir $design_dir/reports/1_synth
puts "synth: top $top, [llength $sources] files from $design_json"

# Read cells and macros as black boxes
set slow_lib $tech_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -lib $slow_lib
foreach master $sram_masters {
  read_liberty -lib $tech_dir/lib/${master}_TT_1p8V_25C.lib
}
set channel [open $tech_dir/dont_use.txt r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Elaborate
read_slang -D SYNTHESIS --top $top --compat vcs --ignore-assertions --threads $thread_count {*}$includes {*}$sources
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flip-flops word by word first. The design's memories are the
# SRAM macros, so every array left is a register pipeline or file; left to the generic
# memory passes, the LMS engines' hold pipelines were merged into wide words (six
# 32-bit taps in one 192-bit word), and their flops no longer carried the RTL names.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# Keep equal one-bit registers apart. Flat synthesis merges registers with the same
# inputs: in run 06 the odd LMS engine's hold_valid[1] to [5] became the even one's, the
# three tap banks' read1_active became one flop, and the registers that they enable no
# longer compared one to one with the RTL (sign-off rtl check, 1,083 registers). All
# nine were one bit wide, so only one-bit registers are kept: on every register the
# attribute also held back the datapath words' reductions (placed slack -0.586 ns, run 07's
# first try, against +0.140 ns). Any change ahead of ABC changes its mapping throughout
# (with this one, 44,235 cells and 452,000 um2 against 44,076 and 456,000). The attribute
# is taken off before flop mapping, and kept flops that are unused or constant then go.
setattr -set keep 1 {t:$*dff*} {r:WIDTH=1} %i

# Generic synthesis, flat, with Booth multipliers and no ABC pass yet. Registers stay
# apart from memory read ports (-nordff), so that every RTL register has its own flop:
# merged into the ports, 786 of them no longer matched the RTL one to one.
synth -flatten -top $top -booth -noabc -nordff -run begin:fine
opt -fast -full
memory_map
opt -full

# Map adders to prefix trees. Full-adder cells are left out: ABC can't see through
# them, so it took the adder trees behind them for short paths and mapped the
# final adders as ripple chains.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -flatten -top $top -noabc -nordff -run fine:check
opt_clean -purge

# Let unused and constant flops among them go, without merging equal ones (no opt_merge)
select -set kept {t:$_*DFF*} {a:keep} %i
setattr -unset keep @kept
opt_dff @kept
opt_clean -purge

# Name flip-flops after the registers they hold
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops and latches
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner against the core period. The script leaves
# out the area rewriting of the default one (dc2), which turned prefix adders into
# ripple chains.
abc -script "+strash;&get,-n;&dch,-f;&nf,-D,12500;&put" -liberty $slow_lib {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Tie constants with a cell for each pin. The placer then puts each tie cell beside its
# pin: one shared cell drove the tied SRAM inputs with up to 3.1 ns of slew.
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge

# Check and write
tee -o $design_dir/reports/1_synth/check.txt check
check -assert -mapped
tee -o $design_dir/reports/1_synth/area.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $design_dir/1_synth.v
puts "synth: wrote $design_dir/1_synth.v"
