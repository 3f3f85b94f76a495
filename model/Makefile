BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
EXPECT_TIME_LIMIT ?= 600
RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16 -pthread

# RUNS AND THEIR CONSTANTS

PASS_RUNS := messages pipeline_demand pipeline_prefetch pipeline_reset pipeline_go_on pipeline_go_on_tlbi pipeline_shapes

messages.model := messages
messages.set :=
pipeline_demand.model := pipeline
pipeline_demand.set := REQUESTS=2 PREFETCHES=0 RESETS=0
pipeline_prefetch.model := pipeline
pipeline_prefetch.set := REQUESTS=1 PREFETCHES=2 RESETS=0
pipeline_reset.model := pipeline
pipeline_reset.set := REQUESTS=1 PREFETCHES=1 RESETS=1
pipeline_shapes.model := pipeline
pipeline_shapes.set := REQUESTS=2 PREFETCHES=0 RESETS=0 REWRITES=0 TLBIS=0 SHAPES=1
# A last step that goes on, with the rewrite or with the TLBI; both together ran past the limit.
pipeline_go_on.model := pipeline
pipeline_go_on.set := REQUESTS=2 PREFETCHES=0 RESETS=0 GO_ON=1 TLBIS=0
pipeline_go_on_tlbi.model := pipeline
pipeline_go_on_tlbi.set := REQUESTS=2 PREFETCHES=0 RESETS=0 GO_ON=1 REWRITES=0

# The earlier rules: no lookup compare and no early slot compare in the search cycle, a walk masked
# from the lookup in the cycle before its write, and the early register shape tried first.
SPEC_RUNS := spec_join spec_compare spec_mask spec_late

spec_join.model := pipeline
spec_join.set := $(pipeline_demand.set) FIX_JOIN=0
spec_join.expect := every waiting request is held by its walk
spec_compare.model := pipeline
spec_compare.set := $(pipeline_demand.set) FIX_COMPARE=0
spec_compare.expect := translation read before a TLBI leaves a port after the TLBI
spec_mask.model := pipeline
spec_mask.set := $(pipeline_demand.set) FIX_MASK=0
spec_mask.expect := no two walks of one prefix in flight
spec_late.model := pipeline
spec_late.set := $(pipeline_shapes.set) FIX_LATE=0
spec_late.expect := hit answered within ten cycles

# Deliberate faults, each expected to break the property named.
stale := translation read before a TLBI leaves a port after the TLBI
stray := L2 response that no walk expects

MUTANT_RUNS :=

define mutant
MUTANT_RUNS += $(1)
$(1).model := $(2)
$(1).set := $(3)
$(1).expect := $(4)
endef

$(eval $(call mutant,messages_m1,messages,MUTANT=1,one walking entry per prefix))
$(eval $(call mutant,messages_m2,messages,MUTANT=2,$(stale)))
$(eval $(call mutant,messages_m3,messages,MUTANT=3,$(stray)))
$(eval $(call mutant,messages_m4,messages,MUTANT=4,every waiting request is held by its walk))
$(eval $(call mutant,messages_m5,messages,MUTANT=5,$(stray)))
$(eval $(call mutant,messages_m6,messages,MUTANT=6,fault reaches a request accepted after the faulting read was issued))
$(eval $(call mutant,messages_m7,messages,MUTANT=7,$(stale)))
$(eval $(call mutant,messages_m8,messages,MUTANT=8,$(stale)))
$(eval $(call mutant,messages_m9,messages,MUTANT=9,L2 response taken by a walk that did not issue it))
$(eval $(call mutant,messages_m10,messages,MUTANT=10,a follower and its leader wait on one walk))
$(eval $(call mutant,pipeline_m1,pipeline,$(pipeline_demand.set) MUTANT=1,no two walks of one prefix in flight))
$(eval $(call mutant,pipeline_m2,pipeline,$(pipeline_demand.set) MUTANT=2,$(stale)))
$(eval $(call mutant,pipeline_m3,pipeline,$(pipeline_reset.set) MUTANT=3,$(stray)))
$(eval $(call mutant,pipeline_m4,pipeline,$(pipeline_demand.set) MUTANT=4,every waiting request is held by its walk))
$(eval $(call mutant,pipeline_m5,pipeline,$(pipeline_demand.set) MUTANT=5,$(stray)))
$(eval $(call mutant,pipeline_m6,pipeline,$(pipeline_demand.set) MUTANT=6,fault reaches a request accepted after the faulting read was issued))
$(eval $(call mutant,pipeline_m7,pipeline,$(pipeline_demand.set) MUTANT=7,$(stale)))
$(eval $(call mutant,pipeline_m8,pipeline,$(pipeline_demand.set) MUTANT=8,$(stale)))
$(eval $(call mutant,pipeline_m9,pipeline,$(pipeline_demand.set) MUTANT=9,$(stale)))
$(eval $(call mutant,pipeline_m10,pipeline,$(pipeline_demand.set) MUTANT=10,every waiting request is held by its walk))
$(eval $(call mutant,pipeline_m11,pipeline,$(pipeline_demand.set) MUTANT=11,$(stale)))
$(eval $(call mutant,pipeline_m12,pipeline,$(pipeline_reset.set) MUTANT=12,L2 response taken by a walk that did not issue it))
$(eval $(call mutant,pipeline_m13,pipeline,$(pipeline_demand.set) MUTANT=13,a follower and its leader wait on one walk))
$(eval $(call mutant,pipeline_m14,pipeline,$(pipeline_demand.set) MUTANT=14,$(stale)))

.PHONY: all spec mutants clean FORCE

all: $(addprefix run-,$(PASS_RUNS))

spec: $(addprefix expect-,$(SPEC_RUNS))

mutants: $(addprefix expect-,$(MUTANT_RUNS))

# VERIFIER BUILD

constant_name = $(firstword $(subst =, ,$(1)))
constant_value = $(lastword $(subst =, ,$(1)))

# A constant that is not found in the model fails the build.
define verifier
$(BUILD)/$(1).m: $($(1).model).m Makefile
	@mkdir -p $(BUILD)
	sed -e 's/^//' $(foreach kv,$($(1).set),-e 's/^  $(call constant_name,$(kv)) : [0-9]*;/  $(call constant_name,$(kv)) : $(call constant_value,$(kv));/') $$< > $$@.tmp
	$(foreach kv,$($(1).set),grep -q '^  $(call constant_name,$(kv)) : $(call constant_value,$(kv));$$$$' $$@.tmp &&) mv $$@.tmp $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c
endef

$(foreach run,$(PASS_RUNS) $(SPEC_RUNS) $(MUTANT_RUNS),$(eval $(call verifier,$(run))))

# RUNS

# A run passes only when the verifier ends by itself and reports no error.
run-%: $(BUILD)/% FORCE
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $<.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $<.log; then \
	  echo "PASS $* in $${seconds} s:$$states"; \
	else \
	  echo "FAIL $* (exit $$status after $${seconds} s, log $<.log)"; \
	  grep -E 'failed|violated|error|deadlock' $<.log | head -5; \
	  exit 1; \
	fi

# A deliberate fault is caught only when the verifier stops on the property named. A broken
# liveness property shows only after the whole state space, hence the longer limit.
expect-%: $(BUILD)/% FORCE
	@start=$$(date +%s); \
	timeout $(EXPECT_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF '$($*.expect)' $<.log; then \
	  echo "CAUGHT $* in $${seconds} s: $($*.expect)"; \
	else \
	  echo "MISSED $* (exit $$status after $${seconds} s, log $<.log)"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
