# GRID CHECK
# Every supply pin placed so far (macros, taps) must reach the M9 pins. The platform gives M8 and M9
# no resistance, which the checker needs.
source flow/final_rc.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
