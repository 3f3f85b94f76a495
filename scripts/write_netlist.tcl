foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
if {![file readable $::env(ODB)]} {
    puts "FAIL setup: no database $::env(ODB)"
    exit 1
}
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]

# Physical-only cells (taps, fill, decap) have no model and are left out.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {!$signals && ![$master isBlock]} {
        lappend physical [$master getName]
    }
}

# PORTS
# The bench drives the clock, resets, test controls and scan pins itself; every other input is tied low.
set header [open $::env(OUT)/ports.svh w]
set ranges {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    regexp {^([^\[]+)\[(\d+)\]$} $name -> name bit
    if {[dict exists $ranges $name]} {
        lassign [dict get $ranges $name] high low
        dict set ranges $name [list [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
    } else {
        dict set ranges $name [list $bit $bit]
    }
    dict set directions $name [$bterm getIoType]
}
set own {clk rst_core_n rst_csr_n test_mode scan_en scan_in scan_out}
foreach name $own {
    if {![dict exists $ranges $name]} {
        puts "FAIL setup: the design has no port $name"
        exit 1
    }
}
dict for {name range} $ranges {
    if {$name in $own} continue
    puts $header "logic \[[join $range :]\] $name;"
    if {[dict get $directions $name] eq "INPUT"} {
        puts $header "assign $name = '0;"
    }
}
close $header

# NETLIST
write_verilog -remove_cells $physical $::env(OUT)/ptw_netlist.v
puts "INFO netlist $::env(OUT)/ptw_netlist.v"
exit 0
