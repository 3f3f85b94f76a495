foreach name {ODB VCD SCOPE CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
foreach file [list $::env(ODB) $::env(VCD)] {
    if {![file readable $file]} {
        puts "FAIL setup: no $file"
        exit 1
    }
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}

# LIBRARIES
# The kit's cells at the named corner; the macros have a typical view only.
source $platform/liberty_suppressions.tcl
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_$::env(CORNER)_*.lib*]
if {[llength $libraries] < 15} {
    puts "FAIL setup: [llength $libraries] Liberty files for corner $::env(CORNER)"
    exit 1
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}
foreach lib [concat $libraries [lmap macro $macros {file join $platform lib NLDM $macro.lib}]] {
    read_liberty $lib
}

# DESIGN
read_db $::env(ODB)
read_sdc constraints/ptw_func.sdc
source $platform/setRC.tcl
# PARASITICS
# SPEF is the database's extraction, or "placement" for the placer's estimate on an unrouted database.
if {$::env(SPEF) eq "placement"} {
    estimate_parasitics -placement
    puts "parasitics placement"
} else {
    if {![file readable $::env(SPEF)]} {
        puts "FAIL setup: no $::env(SPEF)"
        exit 1
    }
    read_spef $::env(SPEF)
    puts "parasitics $::env(SPEF)"
    # A driver with no load pin on its net has no wire, so the extraction has no net for it: the CTS
    # dummy loads' outputs, unused macro read bits and unused input ports. Every driver with a load must
    # be annotated.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [split [string trim $annotation] \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
        puts "FAIL parasitics: report_parasitic_annotation gave no count of unannotated drivers"
        exit 1
    }
    set names {}
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} break
        lappend names $line
    }
    if {![info exists partial] || [llength $names] != $count} {
        puts "FAIL parasitics: [llength $names] names for $count unannotated drivers, or no count of partially annotated ones"
        exit 1
    }
    set loaded {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
        if {$pin ne ""} {
            set term [sta::sta_to_db_pin $pin]
        } elseif {$port ne ""} {
            set term [sta::sta_to_db_port $port]
        } else {
            puts "FAIL parasitics: unannotated driver $name not found"
            exit 1
        }
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads} {
            lappend loaded $name
        }
    }
    puts "unannotated drivers [llength $names], with loads [llength $loaded], partially annotated $partial"
    foreach name [lrange $loaded 0 9] {
        puts "  with loads: $name"
    }
    if {[llength $loaded] || $partial} {
        puts "FAIL parasitics: [llength $loaded] drivers with loads not annotated, $partial partially annotated from $::env(SPEF)"
        exit 1
    }
}

# CLOCK GATES
# OpenSTA works out a gated clock's activity from its gate and not from the dump: it gave the walk
# table's clock 3% of the rate in the dump. The unit gates' clock arcs are cut for this analysis
# alone, so that each gated clock takes its dumped activity. The divider gate, where clk_csr is
# defined, keeps its arc.
set cut 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[sta::is_clock_src $output]} continue
    set_disable_timing -from CLK -to GCLK $gate
    incr cut
}
puts "clock gates cut $cut"

# ACTIVITY
# OpenSTA takes the dump's activity on register outputs, buffers, clock-gate outputs and ports, and
# propagates it through the other cells' functions.
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
set registers 0
set from_dump 0
foreach pin [all_registers -output_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    incr registers
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr from_dump
    }
}
puts "flop outputs $registers from_dump $from_dump"
report_power -digits 6
