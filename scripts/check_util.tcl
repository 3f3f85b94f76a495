foreach name {ODB SYNTH_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL setup: no database in $name"
        exit 1
    }
}
set start_target 0.50
set start_tolerance 0.01
set aspect_target 1.6
set aspect_tolerance 0.01

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# standard-cell and macro area of a block, physical-only cells apart
proc block_areas {block} {
    set cells 0.0
    set physical 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [area $master]}]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {$signals} {
            set cells [expr {$cells + [area $master]}]
        } else {
            set physical [expr {$physical + [area $master]}]
        }
    }
    return [list $cells $physical $macros]
}

# LAYOUT
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$width * $height}]
if {$core_area <= 0} {
    puts "FAIL setup: $::env(ODB) has no core area"
    exit 1
}
lassign [block_areas $block] cells physical macros

# SYNTHESIS
# The outline is sized from the synthesised netlist, before scan, taps and repair.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_chip [$synth_db getChip]
if {$synth_chip eq "NULL"} {
    puts "FAIL setup: $::env(SYNTH_ODB) holds no design"
    exit 1
}
lassign [block_areas [$synth_chip getBlock]] synth_cells - synth_macros


set aspect [expr {$width / $height}]
set start [expr {($synth_cells + $synth_macros) / $core_area}]
set placed [expr {($cells + $physical + $macros) / $core_area}]
set free [expr {$cells / ($core_area - $macros - $physical)}]

puts [format "INFO core %.3f x %.3f um, %.1f um2" $width $height $core_area]
puts [format "INFO synthesised standard cells %.1f um2, macros %.1f um2" $synth_cells $synth_macros]
puts [format "INFO placed standard cells %.1f um2 (%.1f%% over synthesis), taps and fill %.1f um2, macros %.1f um2" \
    $cells [expr {100 * ($cells / $synth_cells - 1)}] $physical $macros]
puts [format "INFO placed utilization %.1f%% of the core, standard cells %.1f%% of the area that macros and taps leave" \
    [expr {100 * $placed}] [expr {100 * $free}]]

# CHECKS
set failures 0
set ok [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}]
puts [format "%s aspect_ratio: %.3f:1, target %.1f:1 within %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $aspect \
    $aspect_target [expr {100 * $aspect_tolerance}]]
incr failures [expr {!$ok}]

set ok [expr {abs($start - $start_target) <= $start_tolerance}]
puts [format "%s starting_utilization: %.2f%%, target %.0f%% within %.0f point" [expr {$ok ? "PASS" : "FAIL"}] \
    [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_tolerance}]]
incr failures [expr {!$ok}]

set ok [expr {abs($macros - $synth_macros) < 0.01}]
puts [format "%s macros: %.1f um2 placed, %.1f um2 synthesised" [expr {$ok ? "PASS" : "FAIL"}] $macros $synth_macros]
incr failures [expr {!$ok}]

puts "check_util: $failures failed"
exit [expr {$failures ? 1 : 0}]
