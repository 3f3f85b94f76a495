#!/bin/sh
# THE ROUTER'S CHECK AND THE ROUTES OF WHAT IT FINDS, FOR ONE ECO ROUND
# Each step is a session of its own (flow/eco_step.tcl), since the router reads the design only once
# in a session. After the round's first held route (5_3_NAME_route_0.odb, written by flow/eco.tcl or
# flow/revb_eco.tcl):
#   1. the router's check of the round's input INPUT (its database and SDC, fill taken off);
#   2. the check of the last route; the markers that the input did not have are the round's, but
#      for corner spacing, which the held route cannot see and which is left. None: go to 4. Otherwise, up to five times, the signal nets of those markers are routed again
#      (5_3_NAME_route_N.odb), and 2 follows again;
#   3. after a fifth route, its check reports what is left;
#   4. fill and supplies on the last route, written as 5_route.odb.
# With SIGNALS=1 (revision A's round with ECO_ROUTE_SIGNALS=1) the first route took every signal net
# against every other, as the base variant's route did, and only the clock nets were held. Then the
# router's check is not run: on the routed base variant, which sign-off passed, it found 1,273
# markers (Metal Spacing 196, Corner Spacing 111, end-of-line keep-out and more), so the markers of a
# fresh route would differ from the input's wherever both have such markers, and the held routes of
# step 2 would chase them; the route's own report is shown, sign-off judges the result, and step 4
# follows.
# Usage: ORFS='make command of the flow' WORK_HOME=... scripts/eco_route_loop.sh VARIANT NAME INPUT [SIGNALS]
set -eu
variant=$1
name=$2
input=$3
signals=${4:-0}
results=$WORK_HOME/results/asap7/ptw/$variant
reports=$WORK_HOME/reports/asap7/ptw/$variant
step() {
    eval "$ORFS FLOW_VARIANT=$variant RUN_SCRIPT=flow/eco_step.tcl $* run"
}
test -f "$results/5_3_${name}_route_0.odb"
if [ "$signals" = 1 ]; then
    route_report=$reports/5_route_drc_${name}_1.rpt
    if [ -f "$route_report" ]; then
        echo "eco_route_loop: every signal net was routed; the route's own report lists $(grep -c '^violation type' "$route_report" || true) violations"
    else
        echo "eco_route_loop: every signal net was routed; the route wrote no violation report ($route_report)"
    fi
    step RUN_LOG_NAME_STEM=5_8_${name}_finish ECO_STEP=finish ECO_STEP_IN=5_3_${name}_route_0 \
        ECO_STEP_SDC=5_route ECO_STEP_OUT=5_route
    exit 0
fi
input_markers=$reports/5_route_drc_${name}_input.rpt
rm -f "$input_markers" "$reports"/5_route_drc_${name}_check_*
step RUN_LOG_NAME_STEM=5_6_${name}_input ECO_STEP=check ECO_STEP_IN=$input ECO_STEP_SDC=$input \
    ECO_REMOVE_FILLERS=1 ECO_MARKERS=$input_markers
test -f "$input_markers"
echo "eco_route_loop: $(grep -c . "$input_markers" || true) markers in the router's check of $input"
last=0
n=1
while :; do
    markers=$reports/5_route_drc_${name}_check_$n.rpt
    step RUN_LOG_NAME_STEM=5_6_${name}_check_$n ECO_STEP=check ECO_STEP_IN=5_3_${name}_route_$last \
        ECO_STEP_SDC=5_route ECO_MARKERS=$markers ECO_INPUT_MARKERS=$input_markers
    test -f "$markers.new"
    count=$(grep -c . "$markers.new" || true)
    echo "eco_route_loop: check $n of 5_3_${name}_route_$last: $count markers that the input did not have, besides $(grep -c . "$markers.corner" || true) corner-spacing markers, which are left"
    if [ "$count" -eq 0 ]; then
        break
    fi
    if [ "$n" -gt 5 ]; then
        echo "eco_route_loop: $count markers left after five routes"
        break
    fi
    step RUN_LOG_NAME_STEM=5_7_${name}_route_$n ECO_STEP=reroute ECO_STEP_IN=5_3_${name}_route_$last \
        ECO_STEP_SDC=5_route ECO_MARKERS=$markers ECO_STEP_OUT=5_3_${name}_route_$n
    test -f "$results/5_3_${name}_route_$n.odb"
    last=$n
    n=$((n + 1))
done
step RUN_LOG_NAME_STEM=5_8_${name}_finish ECO_STEP=finish ECO_STEP_IN=5_3_${name}_route_$last \
    ECO_STEP_SDC=5_route ECO_STEP_OUT=5_route
