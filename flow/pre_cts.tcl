# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, well above the layer the trunks take.
set_wire_rc -clock -layer M5

# GENERATED CLOCKS OFF
# The tree builder balances each gated branch against the others by clk_core's latency. It finds no
# clk_core path to clk_csr's registers (CTS-0179) and padded the divider's branch with 27 delay
# buffers, 250 ps past the rest. Without the generated clock the divider's branch is one gated
# branch like the others. post_cts.tcl reads the SDC again.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        puts "pre_cts: generated clock [get_name $clock] taken off for the build"
        delete_generated_clock $clock
    }
}

# MACRO CLOCK PINS OFF
# The tree builder gives macros a tree of their own, clocked well before the registers that
# talk to them. Their clock pins come off for the build and go back on the register tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"
