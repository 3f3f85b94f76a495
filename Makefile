FLOW_HOME ?= /opt/orfs/flow
WORK_HOME = build/ptw
RESULTS = $(WORK_HOME)/results/asap7/ptw/base
# The ECO round and everything after it (fill, final report, GDS) are the flow variant "eco".
ECO_RESULTS = $(WORK_HOME)/results/asap7/ptw/eco
LOGS = $(WORK_HOME)/logs/asap7/ptw/base
REPORTS = $(WORK_HOME)/reports/asap7/ptw/base
STAMPS = $(WORK_HOME)/stamps
THREADS = 8

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = openroad -no_splash -threads $(THREADS) -exit

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/ptw_func.sdc constraints/ptw_shift.sdc constraints/ptw_common.sdc

# config.mk lines of one section, from its capital heading to the next (GLOBAL_ROUTE for "GLOBAL ROUTE")
section = awk -v name="$(1)" 'BEGIN {gsub("_", " ", name)} $$0 == "\# " name {keep = 1; next} /^\# [A-Z ]+$$/ {keep = 0} keep' flow/config.mk

# STAGES
# A stage is rerun when the hash of its inputs' content differs from the one stored at its last
# success. Dates are not used, since every checkout lays the files anew. Each stage hashes the
# previous stage's stamp, so a change reruns everything after it.
# $(call stage,NAME,FILES,CONFIG SECTIONS,RESULT,COMMAND)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); for part in $(3); do $(call section,$$part); done; echo '$(DONT_USE)'; } \
		| sha256sum | cut -c1-32 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(4) ]; then \
		echo "$(1): inputs unchanged since $(4) was built"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running"; \
		$(5) && echo $$hash > $(STAMPS)/$(1); \
	fi; \
	test -f $(STAMPS)/$(1)
endef

.PHONY: all test synth floorplan place cts grt route base-final eco final revb revb-final signoff views model
.PHONY: check-place check-floorplan check-cases check-clock report-place check-copies

all: place

test:
	signoff run signoff/ptw.toml --only lock,design,bench,coverage,mutants

# Only design.json's RTL part enters the hash, so that a change to its bench leaves the layout alone.
synth:
	@mkdir -p $(STAMPS)
	@python3 -c 'import json; d = json.load(open("design.json")); print(json.dumps([d["top"], d["files"], d["inc"]]))' \
		> $(STAMPS)/design_rtl
	$(call stage,synth,$(STAMPS)/design_rtl $(RTL) $(SDC) flow/synth_arrays.tcl,DESIGN CORNERS SYNTHESIS,$(RESULTS)/1_synth.odb,\
		$(ORFS) clean_synth >/dev/null && $(ORFS) synth)
	$(MAKE) --no-print-directory check-copies

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
		flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl,FLOORPLAN ROUTING,$(RESULTS)/2_floorplan.odb,\
		$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/place_connect.tcl,PLACEMENT,\
		$(RESULTS)/3_place.odb,$(ORFS) clean_place >/dev/null && $(ORFS) do-place)
	$(MAKE) --no-print-directory check-place

# FLOW CHECKS
# Register copies made for fanout, each a flip-flop of its own in the synthesised netlist.
check-copies:
	NETLIST=$(RESULTS)/1_2_yosys.v tclsh scripts/check_copies.tcl

# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies.
check-place:
	ODB=$(RESULTS)/3_place.odb LOGS=$(LOGS) SDC_FILE=constraints/ptw_func.sdc \
		$(OPENROAD) scripts/check_place.tcl

check-floorplan:
	ODB=$(RESULTS)/3_place.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | cut -d' ' -f2) \
		MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | cut -d' ' -f2) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Each check must fail on its broken input. The revision-B cases need revision B's final database.
check-cases:
	@mkdir -p build/cases
	python3 scripts/def_split_tails.py tests/cases/split_tails.def build/cases/split_tails.def
	test $$(grep -c "NEW M2 ( 180690 8595 ) ( 180693 \* 0 )\|NEW M2 ( 37050 61605 ) ( 36189 \* )" build/cases/split_tails.def) = 2
	printf 'VERSION 5.8 ;\nEND DESIGN\n' > build/cases/no_nets.def
	! python3 scripts/def_split_tails.py build/cases/no_nets.def build/cases/no_nets_split.def
	tclsh tests/cases/break_copies.tcl $(RESULTS)/1_2_yosys.v build/cases/merged_copies.v
	! NETLIST=build/cases/merged_copies.v tclsh scripts/check_copies.tcl > build/cases/check_copies.log 2>&1
	grep "FAIL missing u_walk_sequencer.line_general" build/cases/check_copies.log
	grep -F "FAIL missing u_lookup_arbiter.copy_page: 1 of 108" build/cases/check_copies.log
	$(OPENROAD) tests/cases/break_floorplan.tcl
	! ODB=build/cases/broken_floorplan.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		MIN_ROUTING_LAYER=M1 MAX_ROUTING_LAYER=M8 $(OPENROAD) scripts/check_floorplan.tcl \
		> build/cases/check_floorplan.log 2>&1
	grep -c FAIL build/cases/check_floorplan.log
	! ODB=build/cases/broken_floorplan.odb LOGS=tests/cases/logs SDC_FILE=tests/cases/broken.sdc \
		$(OPENROAD) scripts/check_place.tcl > build/cases/check_place.log 2>&1
	grep -c FAIL build/cases/check_place.log
	! $(call clock_tree,build/cases/missing.odb,placement,SLOW) > build/cases/clock_missing.log 2>&1
	grep "FAIL missing file" build/cases/clock_missing.log
	! LIMITS=tests/cases/clock_tree_garbled.tcl $(call clock_tree,$(CLOCK_ODB),$(PARASITICS),SLOW) \
		> build/cases/clock_garbled.log 2>&1
	grep "FAIL limits are not numbers" build/cases/clock_garbled.log
	! LIMITS=tests/cases/clock_tree_tight.tcl $(call clock_tree,$(CLOCK_ODB),$(PARASITICS),SLOW) \
		> build/cases/clock_tight.log 2>&1
	grep -E "FAIL (insertion|skew)" build/cases/clock_tight.log
	ODB=$(RESULTS)/5_route.odb OUT=build/cases/clock_wire_broken.odb $(OPENROAD) tests/cases/break_clock_wire.tcl
	! BEFORE=$(RESULTS)/5_route.odb AFTER=build/cases/clock_wire_broken.odb $(OPENROAD) scripts/compare_clock_wires.tcl \
		> build/cases/clock_wire.log 2>&1
	grep "FAIL .*: its wire differs" build/cases/clock_wire.log
	@mkdir -p build/cases/revb_arrivals
	ODB=$(REVB_RESULTS)/6_final.odb OUT=build/cases/revb_clock_resized.odb CASE=clock_resized \
		$(OPENROAD) tests/cases/break_revb.tcl
	$(call arrivals,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,constraints/ptw_func.sdc,SLOW,\
		build/cases/revb_arrivals/reva_SLOW.txt)
	$(call arrivals,build/cases/revb_clock_resized.odb,$(REVB_RESULTS)/6_final.spef,$(REVB_SDC),SLOW,\
		build/cases/revb_arrivals/revb_SLOW.txt)
	! STEP=compare REVA_ODB=$(ECO_RESULTS)/6_final.odb REVB_ODB=build/cases/revb_clock_resized.odb ARRIVALS=SLOW \
		ARRIVAL_DIR=build/cases/revb_arrivals $(OPENROAD) scripts/compare_revb.tcl > build/cases/compare_revb.log 2>&1
	grep "^FAIL clock cell .*: resized" build/cases/compare_revb.log
	grep "^FAIL SLOW .*: insertion" build/cases/compare_revb.log
	ODB=$(REVB_RESULTS)/6_final.odb OUT=build/cases/revb_touched.odb CASE=touched $(OPENROAD) tests/cases/break_revb.tcl
	! REVA_ODB=$(ECO_RESULTS)/6_final.odb REVB_ODB=build/cases/revb_touched.odb $(OPENROAD) scripts/count_touched.tcl \
		> build/cases/count_touched.log 2>&1
	grep "^FAIL touched" build/cases/count_touched.log

# CLOCK TREE
# Insertion and skew at each corner, in a session each. PARASITICS=placement reads a database before routing.
CLOCK_ODB = $(ECO_RESULTS)/6_final.odb
PARASITICS = $(ECO_RESULTS)/6_final.spef
orfs_value = $$($(ORFS) print-$(1) | sed 's/^[A-Z_]*: //')
clock_tree = ODB=$(1) PARASITICS=$(2) CORNER=$(3) LIBS="$(call orfs_value,$(3)_LIB_FILES)" \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) SDC=constraints/ptw_func.sdc $(OPENROAD) scripts/clock_tree.tcl

check-clock:
	@mkdir -p $(REPORTS)
	$(call clock_tree,$(CLOCK_ODB),$(PARASITICS),SLOW) > $(REPORTS)/clock_tree_slow.txt 2>&1; \
	slow=$$?; \
	$(call clock_tree,$(CLOCK_ODB),$(PARASITICS),FAST) > $(REPORTS)/clock_tree_fast.txt 2>&1; \
	fast=$$?; \
	grep -h "^FAIL\|^PASS\|^corner\|^earliest\|^latest\|^clock tree" $(REPORTS)/clock_tree_slow.txt \
		$(REPORTS)/clock_tree_fast.txt; \
	test $$slow = 0 -a $$fast = 0

report-place:
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/report_place.tcl | tee $(REPORTS)/place_summary.txt
	ODB=$(RESULTS)/3_place.odb PNG=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl

cts: place
	$(call stage,cts,$(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl $(SDC),CTS,$(RESULTS)/4_cts.odb,\
		$(ORFS) clean_cts >/dev/null && $(ORFS) do-cts)

# Detailed routing starts only from a global route without overflow: the router's error stops the flow.
grt: cts
	$(call stage,grt,$(STAMPS)/cts flow/pre_grt.tcl,GLOBAL_ROUTE,$(RESULTS)/5_1_grt.odb,\
		$(ORFS) clean_route >/dev/null && $(ORFS) do-grt)
	@grep -hi "overflow" $(LOGS)/5_1_grt.log | tail -3

route: grt
	$(call stage,route,$(STAMPS)/grt,DETAILED_ROUTE,$(RESULTS)/5_route.odb,\
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		&& $(strip_reference_pins) -i $(RESULTS)/5_route.sdc)
	@grep -h "violations" $(LOGS)/5_2_route.log | tail -2

# The SDC that the flow writes names the port budgets' reference pins, and OpenROAD stops with
# ORD-2018 in the arrival search when it reads such a name back from the routed database. The ECO
# rounds load the design without them and source the project's SDC again, which chooses the pins anew.
strip_reference_pins = sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//'

# ECO
# A scripted round on the routed database (flow/eco.tcl) in the flow variant "eco": repair with
# extracted parasitics, then the changed nets routed again. Fill, the final report and the GDS follow
# in that variant, and sign-off reads its results.
eco: route
	$(call stage,eco,$(STAMPS)/route flow/eco.tcl flow/eco_vt.tcl flow/eco_route.tcl flow/eco_step.tcl \
		scripts/eco_route_loop.sh flow/sdc_out.tcl $(SDC),ECO,$(ECO_RESULTS)/5_route.odb,\
		mkdir -p $(ECO_RESULTS) && rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_eco_route_*.odb \
		&& cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_2_route_pre_eco.odb \
		&& $(strip_reference_pins) $(RESULTS)/5_route.sdc > $(ECO_RESULTS)/5_2_route_pre_eco.sdc \
		&& if [ "$(call orfs_value,ECO_VT_ONLY)" = 1 ]; then \
			$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
				ECO_IN=5_2_route_pre_eco ECO_OUT=5_route run; \
		else \
			$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
				ECO_ROUND=1 ECO_IN=5_2_route_pre_eco ECO_OUT=5_route run \
			&& $(eco_route_loop) eco eco 5_2_route_pre_eco $(call orfs_value,ECO_ROUTE_SIGNALS); \
		fi \
		&& test -f $(ECO_RESULTS)/5_route.odb)

# The router's check and the routes of what it finds, each in a session of its own, then fill
eco_route_loop = ORFS="$(ORFS)" WORK_HOME=$(WORK_HOME) sh scripts/eco_route_loop.sh

# The DEF from which the GDS is streamed has its paths split at points with an explicit extension
# (scripts/def_split_tails.py), so that KLayout draws every wire end as the database has it.
split_tails = python3 scripts/def_split_tails.py $(1)/6_final.def $(1)/6_final_split.def \
	&& mv $(1)/6_final_split.def $(1)/6_final.def

# The routed base variant's final report and GDS, for sign-off with -D variant=base (its fill is the
# route stage's). Its SDC has no reference pins (the route stage strips them, as above).
base-final: route
	$(call stage,base_final,$(STAMPS)/route flow/final_rc.tcl flow/final_report.tcl scripts/def_split_tails.py,FINISH REPORTS,\
		$(RESULTS)/6_final.gds,$(ORFS) do-finish && $(call split_tails,$(RESULTS)) && $(ORFS) do-gds)

final: eco
	$(call stage,final,$(STAMPS)/eco flow/final_rc.tcl flow/final_report.tcl scripts/def_split_tails.py,FINISH REPORTS,\
		$(ECO_RESULTS)/6_final.gds,$(ORFS) FLOW_VARIANT=eco do-finish && $(call split_tails,$(ECO_RESULTS)) \
		&& $(ORFS) FLOW_VARIANT=eco do-gds)

# REVISION B
# An ECO on revision A's final database (flow/revb_eco.tcl) in the flow variant "revb": the L2 port
# moves to the north edge, its paths are repaired, and only the changed nets are routed again. Fill,
# the final report and the GDS follow in that variant. Revision A's stages and results stay as they are.
REVB_RESULTS = $(WORK_HOME)/results/asap7/ptw/revb
REVB_SDC = constraints/ptw_revb_func.sdc

revb: final
	$(call stage,revb,$(STAMPS)/final flow/revb_eco.tcl flow/eco_route.tcl flow/eco_step.tcl flow/revb_step.tcl scripts/revb_route_loop.sh \
		flow/sdc_out.tcl $(REVB_SDC) $(SDC),ECO,$(REVB_RESULTS)/5_route.odb,\
		mkdir -p $(REVB_RESULTS) && rm -f $(REVB_RESULTS)/5_route.odb $(REVB_RESULTS)/5_3_revb_route_*.odb \
		&& cp $(ECO_RESULTS)/6_final.odb $(REVB_RESULTS)/5_2_route_reva.odb \
		&& $(strip_reference_pins) $(ECO_RESULTS)/6_final.sdc > $(REVB_RESULTS)/5_2_route_reva.sdc \
		&& $(ORFS) FLOW_VARIANT=revb RUN_SCRIPT=flow/revb_eco.tcl RUN_LOG_NAME_STEM=5_5_revb PTW_REVB_SDC=$(REVB_SDC) run \
		&& ORFS="$(ORFS)" WORK_HOME=$(WORK_HOME) sh scripts/revb_route_loop.sh revb revb 5_2_route_reva \
		&& test -f $(REVB_RESULTS)/5_route.odb)

revb-final: revb
	$(call stage,revb-final,$(STAMPS)/revb flow/final_rc.tcl flow/final_report.tcl scripts/def_split_tails.py $(REVB_SDC),\
		FINISH REPORTS,$(REVB_RESULTS)/6_final.gds,$(ORFS) FLOW_VARIANT=revb PTW_REVB_SDC=$(REVB_SDC) do-finish \
		&& $(call split_tails,$(REVB_RESULTS)) && $(ORFS) FLOW_VARIANT=revb do-gds)

# HAND-OFF VIEWS
# For each revision, in build/views/REVISION. The SDC is the functional one as the layout reads it, less
# set_driving_cell: a driver there would go into every arc of the timing model. Each Liberty corner is
# written in a session of its own. The pin order is also written to doc/pins_REVISION.csv, which is
# committed.
VIEWS = build/views
# Arguments are stripped, since one continued onto a new line starts with a space.
view = VIEW=$(1) CORNER=$(2) LIBS="$(3)" OUT=$(strip $(4)) SDC=$(strip $(5)) ODB=$(strip $(6))/6_final.odb \
	SPEF=$(strip $(6))/6_final.spef \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) $(OPENROAD) scripts/views.tcl

# $(call revision_views,REVISION,RESULTS,SDC)
define revision_views
	@mkdir -p $(VIEWS)/$(1)
	$(call view,sdc,slow,$(call orfs_value,SLOW_LIB_FILES),$(VIEWS)/$(1)/ptw_layout.sdc,$(3),$(2))
	grep -v "^set_driving_cell" $(VIEWS)/$(1)/ptw_layout.sdc > $(VIEWS)/$(1)/ptw.sdc
	$(call view,liberty,slow,$(call orfs_value,SLOW_LIB_FILES),$(VIEWS)/$(1)/ptw_slow.lib,$(VIEWS)/$(1)/ptw.sdc,$(2))
	$(call view,liberty,typical,$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS),\
		$(VIEWS)/$(1)/ptw_typical.lib,$(VIEWS)/$(1)/ptw.sdc,$(2))
	$(call view,liberty,fast,$(call orfs_value,FAST_LIB_FILES),$(VIEWS)/$(1)/ptw_fast.lib,$(VIEWS)/$(1)/ptw.sdc,$(2))
	$(call view,lef,slow,$(call orfs_value,SLOW_LIB_FILES),$(VIEWS)/$(1)/ptw.lef,$(VIEWS)/$(1)/ptw.sdc,$(2))
	cp $(2)/6_final.gds $(VIEWS)/$(1)/ptw.gds
	cp $(2)/6_final.v $(VIEWS)/$(1)/ptw.v
	cp $(2)/6_final.spef $(VIEWS)/$(1)/ptw.spef
	ODB=$(2)/6_final.odb OUT=doc/pins_$(1).csv $(OPENROAD) scripts/pin_order.tcl
	cp doc/pins_$(1).csv $(VIEWS)/$(1)/ptw_pins.csv
endef

.PHONY: views-reva views-revb
views: views-reva views-revb
views-reva: final
	$(call revision_views,reva,$(ECO_RESULTS),constraints/ptw_func.sdc)
views-revb: revb-final
	$(call revision_views,revb,$(REVB_RESULTS),$(REVB_SDC))

# SIGN-OFF
# Every stage from synthesis, the views, the sign-off command and the project's own checks. Each runs
# even when one before it failed, so that one pass lists every miss. The two configurations run side
# by side, seven cores each (a full run takes about 2 h 40 min, most of it in the timing audits), each
# into its own folder and log, which are printed when both have ended.
SIGNOFF_JOBS = 7
signoff: final
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/ptw.toml -j $(SIGNOFF_JOBS) > build/signoff/ptw.log 2>&1 & reva=$$!; \
	signoff run signoff/ptw_revb.toml -j $(SIGNOFF_JOBS) > build/signoff/ptw_revb.log 2>&1 & revb=$$!; \
	wait $$reva || status=1; \
	wait $$revb || status=1; \
	cat build/signoff/ptw.log build/signoff/ptw_revb.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-revb || status=1; \
	$(MAKE) --no-print-directory check-touched || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-cases || status=1; \
	$(MAKE) --no-print-directory check-script-cases || status=1; \
	exit $$status

# PROJECT CHECKS
# What signoff does not measure, on the final database unless CHECK_ODB names another: scan shift
# through every chain, no unknown control output after reset, SLVT share, utilization against the
# outline, and idle standard-cell power against full load.
CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb
# the extraction of CHECK_ODB for idle power, or "placement" for a database before routing
CHECK_SPEF ?= $(ECO_RESULTS)/6_final.spef

.PHONY: check-scan check-x check-vt check-util check-idle-power check-eco-clock revb-trial check-script-cases checks

check-scan:
	ODB=$(CHECK_ODB) tclsh scripts/netlist_sim.tcl scan

check-x:
	ODB=$(CHECK_ODB) tclsh scripts/netlist_sim.tcl x

check-vt:
	ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_vt.tcl

check-util:
	ODB=$(CHECK_ODB) SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/check_util.tcl

check-idle-power:
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) tclsh scripts/idle_power.tcl

# The ECO round keeps the clock nets' wires: each must match the routed database it started from.
check-eco-clock:
	BEFORE=$(RESULTS)/5_route.odb AFTER=$(ECO_RESULTS)/5_route.odb $(OPENROAD) scripts/compare_clock_wires.tcl

checks:
	status=0; \
	for check in check-scan check-x check-vt check-util check-idle-power check-clock check-eco-clock; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# REVISION-B CHECKS
# Revision B's clock cells against revision A's, and the insertion delay at every register and macro
# clock pin within 5 ps of revision A's at SS and FF on extracted parasitics, each database and corner
# in a session of its own. Then the instances that the ECO added, resized, moved or removed, against 3%
# of revision A's.
REVB_CHECKS = build/revb_checks
arrivals = STEP=arrivals ODB=$(1) SPEF=$(2) SDC=$(3) CORNER=$(4) OUT=$(strip $(5)) LIBS="$(call orfs_value,$(4)_LIB_FILES)" \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) $(OPENROAD) scripts/compare_revb.tcl
compare_revb = STEP=compare REVA_ODB=$(ECO_RESULTS)/6_final.odb REVB_ODB=$(1) ARRIVALS="SLOW FAST" ARRIVAL_DIR=$(2) \
	$(OPENROAD) scripts/compare_revb.tcl

.PHONY: check-revb check-touched
check-revb:
	@mkdir -p $(REVB_CHECKS)
	$(call arrivals,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,constraints/ptw_func.sdc,SLOW,$(REVB_CHECKS)/reva_SLOW.txt)
	$(call arrivals,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,constraints/ptw_func.sdc,FAST,$(REVB_CHECKS)/reva_FAST.txt)
	$(call arrivals,$(REVB_RESULTS)/6_final.odb,$(REVB_RESULTS)/6_final.spef,$(REVB_SDC),SLOW,$(REVB_CHECKS)/revb_SLOW.txt)
	$(call arrivals,$(REVB_RESULTS)/6_final.odb,$(REVB_RESULTS)/6_final.spef,$(REVB_SDC),FAST,$(REVB_CHECKS)/revb_FAST.txt)
	$(call compare_revb,$(REVB_RESULTS)/6_final.odb,$(REVB_CHECKS))
	BEFORE=$(ECO_RESULTS)/6_final.odb AFTER=$(REVB_RESULTS)/6_final.odb $(OPENROAD) scripts/compare_clock_wires.tcl

check-touched:
	REVA_ODB=$(ECO_RESULTS)/6_final.odb REVB_ODB=$(REVB_RESULTS)/6_final.odb $(OPENROAD) scripts/count_touched.tcl

# The revision-B trial works on the placed database and writes build/revb/revb_trial.odb.
revb-trial:
	ODB=$(RESULTS)/3_place.odb OUT=build/revb $(OPENROAD) scripts/revb_trial.tcl

# Each check must fail on its broken copy of the placed database, and for the expected reason.
# CASES picks some; CI runs the quick ones. The copies are placed, not routed, so the idle power check
# reads the placer's parasitic estimate (SPEF=placement).
CASES ?= scan_enable reset slvt outline revb_far gates_open macro_shift
check-script-cases:
	@mkdir -p build/cases
	for name in $(CASES); do \
		ODB=$(RESULTS)/3_place.odb CASE=$$name $(OPENROAD) tests/cases/break_checks.tcl > build/cases/break_$$name.log 2>&1 \
			|| { echo "could not build case $$name"; exit 1; }; \
		case $$name in \
		scan_enable) command="tclsh scripts/netlist_sim.tcl scan"; expect='^FAIL chain 2:';; \
		reset) command="tclsh scripts/netlist_sim.tcl x"; expect='^FAIL inv_ready:';; \
		slvt) command="$(OPENROAD) scripts/check_vt.tcl"; expect='^FAIL slvt_share:';; \
		outline) command="$(OPENROAD) scripts/check_util.tcl"; expect='^FAIL aspect_ratio:';; \
		revb_far) command="$(OPENROAD) scripts/revb_trial.tcl"; expect='^FAIL l2_timing:';; \
		gates_open) command="tclsh scripts/idle_power.tcl"; expect='^FAIL idle_power_SS:';; \
		macro_shift) command="$(OPENROAD) scripts/check_macro_access.tcl"; expect='^FAIL strap_clearance u_stage1_cache.u_way0';; \
		*) echo "unknown case $$name"; exit 1;; \
		esac; \
		if ODB=build/cases/$$name.odb OUT=build/cases/$$name SYNTH_ODB=$(RESULTS)/1_synth.odb SPEF=placement $$command \
			> build/cases/check_$$name.log 2>&1; then \
			echo "case $$name: the check passed a broken input"; exit 1; \
		fi; \
		grep -q "$$expect" build/cases/check_$$name.log || { echo "case $$name: no '$$expect'"; exit 1; }; \
		echo "case $$name: failed as it must"; \
	done

model:
	$(MAKE) -C model
