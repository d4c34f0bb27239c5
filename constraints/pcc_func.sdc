# Komarom-PCC functional mode
set pcc_mode func
source [file join [file dirname [info script]] pcc_common.tcl]
