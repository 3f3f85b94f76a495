# DESIGN
export DESIGN_NAME = ptw
export DESIGN_NICKNAME = ptw
export PLATFORM = asap7

# The RTL list is design.json's, so that the flow and sign-off read the same files.
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/ptw_func.sdc

# The flow SDC leaves test_mode and scan_en free (see constraints/ptw_func.sdc).
export PTW_FLOW = 1

MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register-file macro has no layout, only an abstract.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners, and the macros' typical
# Liberty stands in at each of them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang

# LVT gives the flip-flops and clock buffers; RVT and SLVT are there for the optimiser.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Registers keep their RTL names, so that sign-off can pair them with the RTL's: on the second pass
# it found 816 RTL registers without a partner, nearly all in arrays that synthesis had taken for
# memories and widened. State machines keep their RTL encoding, and arrays become flip-flops a word
# at a time before synthesis (flow/synth_arrays.tcl).
export SYNTH_ARGS += -nofsm
export SYNTH_CANONICALIZE_TCL = flow/synth_arrays.tcl

# FLOORPLAN
# The outline comes from the synthesised area (flow/floorplan.tcl), not from CORE_UTILIZATION. Since
# the RTL freeze the core keeps the size derived from the frozen netlist (doc/spec.rst).
export PTW_CORE_SIZE = 254.232 159.030
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/taps.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export IO_PLACER_H = M2 M4 M6
export IO_PLACER_V = M3 M5 M7
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/place_connect.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The first placement's congestion estimate fell from 1.21 to 1.09 in ten inflation rounds and then
# stayed there for thirteen more (runs/place_first.rst), so the target stops at its plateau.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.09

# CTS
# One strong buffer through the tree keeps insertion short on the M5-class trunks (flow/pre_cts.tcl).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/pre_cts.tcl

# Timing repair waits for the tree and the SDC read again with it (flow/post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export PTW_SDC = $(SDC_FILE)

# Sign-off reads hold a few picoseconds worse than the flow, one corner at a time.
export HOLD_SLACK_MARGIN = 10

# Setup repair after the tree started from 3,452 failing endpoints at a second an iteration. On the
# worst tenth it took 18 minutes to reach -28 ps, and its last pass another 17 to reach -15 ps.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTE
# Repair with global-route parasitics took ten iterations in five minutes on the first pass, from a
# worst slack of -29 ps that the tree step had closed on placement estimates; it was stopped after 35
# minutes (runs/route_first.rst), and the routed design was repaired by ECO instead. On the fifth pass
# that left the routed design at -117.3 ps on extracted parasitics against +1.6 ps on placement
# estimates, and the ECO round's repair, on estimates for what it changed, at -77.7 ps. From the sixth
# pass the design is repaired on global-route parasitics before the detailed route, with the margins
# of flow/pre_grt.tcl, since the tree step's repair has since been sped up (TNS_END_PERCENT,
# SKIP_LAST_GASP).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl

# Detailed routing starts only without overflow: the global router stops the flow on any.

# DETAILED ROUTE

# ECO
# One round on the routed database (flow/eco.tcl) repairs setup and hold to 10 ps of hold, the margin
# of the repair after the tree. ECO_SETUP_MARGINS holds a setup margin for each round. The repair
# judges the nets that it changes on placement estimates: on the fifth pass it read +0.01 ps and the
# routed result -77.7 ps, and on one netlist the estimate read -17.2 ps where extraction read
# -89.7 ps (runs/route_fifth.rst). So it repairs to a margin of 60 ps, under that gap.
export ECO_SETUP_MARGINS = 60
export ECO_HOLD_MARGIN = 10
# The round routes every signal net again, with only the clock nets held (flow/eco.tcl, SIGNAL NETS
# ROUTED AGAIN): held as special wires, kept nets hid corner spacing from the router.
export ECO_ROUTE_SIGNALS = 1
# With ECO_VT_ONLY = 1 the round is flow/eco_vt.tcl instead: only threshold-voltage variants change,
# whose pins and metal are the same, so no net is routed again. On the sixth pass, repaired on
# global-route parasitics, the routed base variant missed setup by 4.4 ps at SS and hold by 2.1 ps at
# FF (runs/route_sixth.rst). Margins in ps.
export ECO_VT_ONLY = 1
export ECO_VT_SETUP_MARGIN = 5
export ECO_VT_HOLD_MARGIN = 3
# Clock buffers swap too until the sinks' arrivals spread over at most this much at SS, read with the
# SDC's 5% late derate (80 ps there is 76.2 ps nominal, against make check-clock's limit of 80 ps).
export ECO_VT_SKEW_TARGET = 80
# Clock buffers up each side of a setup path under the margin that may swap, from the leaf.
export ECO_VT_CLOCK_DEPTH = 2
# Revision B's round (flow/revb_eco.tcl) repairs setup to 0 ps.
export ECO_SETUP_MARGIN = 0

# FINISH
# The platform has no metal fill rules. Filler cells close the rows after detailed routing.
export USE_FILL = 0
export POST_FINAL_REPORT_TCL = flow/final_report.tcl

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl
export SKIP_REPORT_METRICS = 1
