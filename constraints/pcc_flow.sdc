# Komarom-PCC constraints for the flow
set pcc_mode flow
source [file join [file dirname [info script]] pcc_common.tcl]
