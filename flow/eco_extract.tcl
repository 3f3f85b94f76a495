# EXTRACTION FOR AN ECO ROUND, IN A SESSION OF ITS OWN
# Run by flow/eco.tcl as a child process: reads ODB, extracts with the platform's rules and writes SPEF.
# Extraction orders each net's wire in the database (pin and junction records, paths merged), and
# the ordered wire loses the router's patches: ten nets of the fifth pass had 69 RECT records in the
# routed database and none after the ECO round's extraction. Every kept net went into the ECO route,
# and so into both revisions' final databases, without its min-area patches; sign-off's routing check
# on revision B then found 29,900 M2 min-area markers among 45,054, and its DRC deck failed corner
# spacing and V1 enclosure. A merged path whose last step is shorter than half the wire's width also
# came out shorter in the GDS (gds/wires). Here the ordered wires stay in this session.
foreach name {ODB SPEF RCX_RULES} {
    if {![info exists ::env($name)]} {
        error "eco_extract: $name is not set"
    }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
