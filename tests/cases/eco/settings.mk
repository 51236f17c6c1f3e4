# Spare groups and limits of the test layouts
export SPARE_GROUP = SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 4
export SPARE_REACH = 10
export SPARE_SHARE_MIN = 1
export SPARE_SHARE_MAX = 90
export SCAN_ENABLE = scan_en
