#!/bin/sh
# THE ROUTER'S CHECK AND THE ROUTES OF WHAT IT FINDS, FOR REVISION B'S ROUND
# As scripts/eco_route_loop.sh, but corner spacing is routed too. After the round's first held route
# (5_3_NAME_route_0.odb, written by flow/revb_eco.tcl), each step a session of its own
# (flow/eco_step.tcl):
#   1. the router's check of the round's input INPUT (its database and SDC, fill taken off);
#   2. the check of the last route; the markers that the input did not have are the round's, corner
#      spacing among them. None: go to 4. Otherwise, up to six times, the signal nets of those
#      markers lose their wires and are routed again (5_3_NAME_route_N.odb) with the held nets' shapes
#      near them given to the router as obstructions (ECO_HOLD_OBSTRUCTIONS=1), against which the
#      router sees corner spacing, which it cannot see against held special wires; 2 follows again;
#   3. after a sixth route, its check reports what is left;
#   4. fill and supplies on the last route, written as 5_route.odb.
# The first route holds every shape as a special wire: obstructions in every global-route cell of its
# nets' guides came to 3,054,465 on the fifth pass, more than the router could carry
# (flow/eco_route.tcl). Later routes take obstructions only around their markers: with them in every
# cell of the markers' nets' guides, the sixth pass's first such route grew to 37.6 GB and was stopped.
# Usage: ORFS='make command of the flow' WORK_HOME=... scripts/revb_route_loop.sh VARIANT NAME INPUT
set -eu
variant=$1
name=$2
input=$3
results=$WORK_HOME/results/asap7/ptw/$variant
reports=$WORK_HOME/reports/asap7/ptw/$variant
step() {
    eval "$ORFS FLOW_VARIANT=$variant RUN_SCRIPT=flow/eco_step.tcl $* run"
}
test -f "$results/5_3_${name}_route_0.odb"
input_markers=$reports/5_route_drc_${name}_input.rpt
rm -f "$input_markers" "$reports"/5_route_drc_${name}_check_*
step RUN_LOG_NAME_STEM=5_6_${name}_input ECO_STEP=check ECO_STEP_IN=$input ECO_STEP_SDC=$input \
    ECO_REMOVE_FILLERS=1 ECO_MARKERS=$input_markers
test -f "$input_markers"
echo "revb_route_loop: $(grep -c . "$input_markers" || true) markers in the router's check of $input"
last=0
n=1
while :; do
    markers=$reports/5_route_drc_${name}_check_$n.rpt
    step RUN_LOG_NAME_STEM=5_6_${name}_check_$n ECO_STEP=check ECO_STEP_IN=5_3_${name}_route_$last \
        ECO_STEP_SDC=5_route ECO_MARKERS=$markers ECO_INPUT_MARKERS=$input_markers
    test -f "$markers.new" -a -f "$markers.corner"
    # the step's reroute reads the markers of FILE.new: every new marker, corner spacing included
    cat "$markers.new" "$markers.corner" > "$markers.all.new"
    count=$(grep -c . "$markers.all.new" || true)
    echo "revb_route_loop: check $n of 5_3_${name}_route_$last: $count markers that the input did not have, $(grep -c . "$markers.corner" || true) of them corner spacing"
    if [ "$count" -eq 0 ]; then
        break
    fi
    if [ "$n" -gt 6 ]; then
        echo "revb_route_loop: $count markers left after six routes"
        break
    fi
    eval "$ORFS FLOW_VARIANT=$variant RUN_SCRIPT=flow/revb_step.tcl RUN_LOG_NAME_STEM=5_7_${name}_route_$n \
        ECO_STEP_IN=5_3_${name}_route_$last ECO_STEP_SDC=5_route ECO_MARKERS=$markers.all \
        ECO_STEP_OUT=5_3_${name}_route_$n run"
    test -f "$results/5_3_${name}_route_$n.odb"
    last=$n
    n=$((n + 1))
done
step RUN_LOG_NAME_STEM=5_8_${name}_finish ECO_STEP=finish ECO_STEP_IN=5_3_${name}_route_$last \
    ECO_STEP_SDC=5_route ECO_STEP_OUT=5_route
