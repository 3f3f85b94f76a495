# Limits no built tree can meet: scripts/clock_tree.tcl must fail on both figures.
set insertion_limit 50.0
set skew_limit 1.0
