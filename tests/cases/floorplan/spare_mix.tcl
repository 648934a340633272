# Spare mix of the minimal cases

set spare_mix {
    INVx1_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
