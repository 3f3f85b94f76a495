# SCAN SWAP
# Every flip-flop becomes the scan flip-flop of the same drive and Vt. The kit's SDFH has a different
# pin set, so odb cannot swap the master in place: the instance is rebuilt under its own name. SE and
# SI stay open until the chains are stitched after global placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        # no scan twin: a negative-edge flop, a latch or a flop with a set or reset
        utl::error FLW 910 "[$inst getName] is a $master, which the scan swap cannot replace"
    }
}

foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
}
utl::report "Scan swap: [llength $flops] flip-flops now SDFH"
