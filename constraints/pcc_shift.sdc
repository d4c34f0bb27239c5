# Komarom-PCC scan shift mode
set pcc_mode shift
source [file join [file dirname [info script]] pcc_common.tcl]
