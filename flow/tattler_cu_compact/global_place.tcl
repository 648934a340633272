# After global placement of the compact top

source [file join [file dirname [info script]] .. common spare_gates.tcl]

# Lift the port band's density cap, which only the global placer honours.
# The legalizer counts the band's fixed taps as cells under a blockage.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "regions: $lifted density caps lifted after global placement"
