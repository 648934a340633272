# After global placement: the spare gates and their tie cells

set ::env(SPARE_STEP) gates
source [file join [file dirname [info script]] spares.tcl]
