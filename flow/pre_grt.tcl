# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Run by the flow's global route step before its repair (PRE_GLOBAL_ROUTE_TCL), which the
# configuration turns on (SKIP_INCREMENTAL_REPAIR = 0). On the fifth pass the repair after the tree
# read +1.6 ps of setup on placement estimates, and the routed result read -117.3 ps on extracted
# parasitics: the estimates do not see the routed load of the high-fanout enable nets
# (runs/route_fifth.rst). The global route does, so the design is repaired again on its parasitics,
# with margins that only this step's repair sees (the tree step's repair runs without them):
# - setup to 30 ps, since the global route's estimate still leaves out the detailed route's detours
#   and coupling;
# - slew to 15% under the SDC's limit, as the fifth pass's ECO round, whose repair with that margin
#   left no pin over the limit at SS, TT and FF where 109, 86 and 142 had been over before it.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 15
puts "pre_grt: repair on global-route parasitics with a setup margin of $::env(SETUP_SLACK_MARGIN) ps and a slew margin of $::env(SLEW_MARGIN)%"
