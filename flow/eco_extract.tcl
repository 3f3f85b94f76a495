# EXTRACTION FOR AN ECO ROUND, IN A SESSION OF ITS OWN
# Run by flow/eco.tcl as a child process: reads ODB, extracts with the platform's rules and writes SPEF.
# Extraction orders each net's wire in the database (pin and junction records, paths merged), and a
# merged path whose last step is shorter than half the wire's width and ends with no extension is
# written to DEF, and so to GDS, shorter than the database's own shape: the fifth pass's ECO database
# failed sign-off's gds/wires item on nine such ends. Here the ordered wires stay in this session.
# That database's newly routed nets were ordered as well, by a step after the route that is not yet
# found, so this alone may not clear the item.
foreach name {ODB SPEF RCX_RULES} {
    if {![info exists ::env($name)]} {
        error "eco_extract: $name is not set"
    }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
