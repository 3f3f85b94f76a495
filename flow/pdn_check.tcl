# GRID CHECK
# Every supply pin placed so far (macros, taps) must reach the M9 pins. The platform gives M8 and M9
# no resistance, which the checker needs.
source flow/final_rc.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}


# MACRO PIN ACCESS
# Each macro's pins on the M4 and M5 tracks, and no M5 supply shape over or beside its pin column
# (scripts/check_macro_access.tcl); any miss stops the floorplan.
set ::macro_access_in_flow 1
source scripts/check_macro_access.tcl
