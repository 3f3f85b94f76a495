# Holds the placed database to what the flow must never pass on: an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or cell, and a supply that does not reach its pins.
# Run by 'make place' on ODB with SDC_FILE, and the flow's logs in LOGS.
set failures 0

proc result {name ok {detail ""}} {
    global failures
    if {$ok} {
        puts "PASS $name"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach name {ODB SDC_FILE LOGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}

# DESIGN
source $platform/liberty_suppressions.tcl
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] \
        [glob $platform/lib/NLDM/fake*_{256x64,128x64,64x256,64x21}.lib $platform/lib/NLDM/fakeregfile_64x64.lib]] {
    read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl

# CONSTRAINTS
# The flow's own reading: test inputs free, as during placement.
set ::env(PTW_FLOW) 1
with_output_to_variable sdc_log {
    read_sdc $::env(SDC_FILE)
}
set warnings [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]
result constraints_match [expr {![llength $warnings]}] [join $warnings "; "]

with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
}
set setup_log [string trim $setup_log]
result endpoints_constrained [expr {$setup_log eq ""}] [string range [string map {"\n" "; "} $setup_log] 0 2000]

# FLOW LOGS
# Warnings that the flow printed about objects that were not found, and any error.
set logged {}
foreach log [lsort [glob -nocomplain $::env(LOGS)/2_*.log $::env(LOGS)/3_*.log]] {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
        if {[regexp {\[ERROR [A-Z]+-[0-9]+\]} $line] || [regexp {\[WARNING (STA|ORD)-[0-9]+\] .*'[^']+' not found} $line]} {
            lappend logged "[file tail $log]: $line"
        }
    }
    close $file
}
result flow_logs [expr {[llength [glob -nocomplain $::env(LOGS)/*.log]] > 0 && ![llength $logged]}] \
    [expr {[llength $logged] ? [join [lrange $logged 0 9] "; "] : "no logs in $::env(LOGS)"}]

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend bad "[$inst getName] is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName] overlaps [$second getName]"
        }
    }
}
result macros_legal [expr {[llength $macros] == 18 && ![llength $bad]}] "[llength $macros] macros; [join $bad {; }]"

# check_placement stops with an error when it finds a violation
set code [catch {check_placement -verbose} message]
result placement_legal [expr {$code == 0}] $message

# SUPPLIES
# M8 and M9 need a resistance for the checker (flow/final_rc.tcl).
source [file dirname [info script]]/../flow/final_rc.tcl
foreach net {VDD VSS} {
    set code [catch {check_power_grid -net $net} message]
    result "supply_$net" [expr {$code == 0}] $message
}

# every supply pin of every instance on its supply net
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open]}] "[llength $open] open: [join [lrange $open 0 9] { }]"

puts "check_place: $failures failed"
exit [expr {$failures ? 1 : 0}]
