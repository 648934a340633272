# After the first global placement: the spare flops, then the scan chains,
# so that the spare flops join the chains

set ::env(SPARE_STEP) flops
source [file join [file dirname [info script]] spares.tcl]
source $::env(SCAN_STITCH_TCL)
