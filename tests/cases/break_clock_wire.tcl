# A copy of the routed database in which one clock net has lost its wire: the clock wire comparison
# must fail on it.
read_db $::env(ODB)
set broken ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        set broken [$net getName]
        break
    }
}
if {$broken eq ""} {
    puts "no routed clock net in $::env(ODB)"
    exit 1
}
puts "clock net $broken unwired"
write_db $::env(OUT)
