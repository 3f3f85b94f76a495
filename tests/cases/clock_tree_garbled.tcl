# A limit that is not a number: scripts/clock_tree.tcl must stop.
set insertion_limit 420ps
