foreach name {ODB OUT CASE} {
    if {![info exists ::env($name)] || ![string length $::env($name)]} {
        puts "case: $name is not set"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(CASE) {
    clock_resized {
        # a leaf clock buffer of revision B, with eight or more registers, drops from BUFx12f to BUFx2
        set chosen NULL
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set registers 0
            foreach iterm [$net getITerms] {
                if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            if {$registers >= 8} {
                set chosen $inst
                break
            }
        }
        if {$chosen eq "NULL"} {
            puts "case: no leaf clock buffer found"
            exit 1
        }
        $chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        puts "case: [$chosen getName] resized to BUFx2_ASAP7_75t_L"
    }
    touched {
        # every 25th standard cell of revision B moves one site east, 4% of the instances
        set index 0
        set moved 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[incr index] % 25} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 54}] $y
            incr moved
        }
        puts "case: $moved instances moved one site"
    }
    default {
        puts "case: unknown case $::env(CASE)"
        exit 1
    }
}
write_db $::env(OUT)
