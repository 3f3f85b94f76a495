FLOW_HOME ?= /opt/orfs/flow
WORK_HOME = build/ptw
RESULTS = $(WORK_HOME)/results/asap7/ptw/base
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

# config.mk lines of one section, from its capital heading to the next
section = awk -v name="$(1)" '$$0 == "\# " name {keep = 1; next} /^\# [A-Z ]+$$/ {keep = 0} keep' flow/config.mk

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

.PHONY: all test synth floorplan place cts route final signoff views model
.PHONY: check-place check-floorplan check-cases report-place

all: place

test:
	signoff run signoff/ptw.toml --only lock,design,bench,mutants

synth:
	$(call stage,synth,design.json $(RTL) $(SDC),DESIGN CORNERS SYNTHESIS,$(RESULTS)/1_synth.odb,\
		$(ORFS) clean_synth >/dev/null && $(ORFS) synth)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
		flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl,FLOORPLAN ROUTING,$(RESULTS)/2_floorplan.odb,\
		$(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/place_connect.tcl,PLACEMENT,\
		$(RESULTS)/3_place.odb,$(ORFS) clean_place >/dev/null && $(ORFS) do-place)
	$(MAKE) --no-print-directory check-place

# FLOW CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies.
check-place:
	ODB=$(RESULTS)/3_place.odb LOGS=$(LOGS) SDC_FILE=constraints/ptw_func.sdc \
		$(OPENROAD) scripts/check_place.tcl

check-floorplan:
	ODB=$(RESULTS)/3_place.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | cut -d' ' -f2) \
		MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | cut -d' ' -f2) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Each check must fail on its broken input.
check-cases:
	$(OPENROAD) tests/cases/break_floorplan.tcl
	! ODB=build/cases/broken_floorplan.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		MIN_ROUTING_LAYER=M1 MAX_ROUTING_LAYER=M8 $(OPENROAD) scripts/check_floorplan.tcl \
		> build/cases/check_floorplan.log 2>&1
	grep -c FAIL build/cases/check_floorplan.log
	! ODB=build/cases/broken_floorplan.odb LOGS=tests/cases/logs SDC_FILE=tests/cases/broken.sdc \
		$(OPENROAD) scripts/check_place.tcl > build/cases/check_place.log 2>&1
	grep -c FAIL build/cases/check_place.log

report-place:
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/report_place.tcl | tee $(REPORTS)/place_summary.txt
	ODB=$(RESULTS)/3_place.odb PNG=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_image.tcl

# LATER STAGES
cts route final signoff views:
	@echo "$@: not built yet; the flow stops at placement for now"
	@false

model:
	$(MAKE) -C model
