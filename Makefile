# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off entry points of Hubnerite-DIR
# ---------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff

.PHONY: all test bench model-test four-state clock-gating clock-gating-fault ci-function ci-flow clean signoff handoff

all: place-shard place-top

# ---------------------------------------------------------------------------
# Fragments
# ---------------------------------------------------------------------------
include flow/flow.mk
include flow/hubnerite_dir.mk
include flow/own_checks_scan.mk
include flow/own_checks_timing.mk
include flow/own_checks_power.mk
include model/model.mk

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/hubnerite_dir.toml --only lock,design,bench --out build/signoff/bench

model-test:
	$(PYTHON) -m pytest -q model

four-state:
	tests/four_state/run.sh
	tests/four_state/fault.sh

clock-gating:
	tests/clock_gating/run.sh

clock-gating-fault:
	tests/clock_gating/fault.sh

test: model-test four-state clock-gating bench

clean:
	rm -rf build/*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels from RTL to GDS, the sign-off command on the shard and then on
# the top, and the project's own checks. The shard is built first; then
# its sign-off runs beside the top's build, and the top's sign-off beside
# the own checks (scripts/run_lanes.sh). Every step runs, each logs to
# build/signoff_steps/STEP.log, and the target fails at the end if any of
# them failed. SIGNOFF_FLAGS can add --record, SIGNOFF_JOBS sets the sign-off
# command's jobs.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := build/signoff_steps
SIGNOFF_OWN   := four-state clock-gating scan-shift-shard scan-shift-top flat-timing design-share power-ratio \
                 ir-drop clock-gating-fault scan-shift-top-fault flat-timing-fault design-share-fault \
                 power-ratio-fault ir-drop-fault check-floorplan-top-final check-floorplan-top-final-fault

signoff:
	@status=0; \
	scripts/run_lanes.sh $(SIGNOFF_LOGS) "views-shard" || status=1; \
	scripts/run_lanes.sh $(SIGNOFF_LOGS) "signoff-shard" "views-top" || status=1; \
	scripts/run_lanes.sh $(SIGNOFF_LOGS) "signoff-top" "$(SIGNOFF_OWN)" || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed, see above"; exit 1; fi; \
	echo "make signoff: every step passed"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# GDS, LEF, Liberty at each corner, netlist, SPEF and both modes' SDC of
# each level, gathered in build/handoff with the logs that wrote the views,
# then checked against the routed databases and flat timing.
# handoff-check gathers and checks a finished build folder (HANDOFF_BUILD)
# without building.
HANDOFF       ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_FLAT  ?= $(HANDOFF_BUILD)/own/flat
HANDOFF_WORK  ?= build/handoff_check

handoff_results = $(HANDOFF_BUILD)/$(1)/results/asap7/$(1)/base

handoff_gather = for level in hubnerite_shard hubnerite_dir; do \
	    results=$(HANDOFF_BUILD)/$$level/results/asap7/$$level/base; \
	    views=$(HANDOFF_BUILD)/$$level/views; \
	    target=$(HANDOFF)/$$level; \
	    rm -rf $$target && mkdir -p $$target/logs; \
	    cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $$target/; \
	    cp $$views/$$level.lef $$views/$$level\_slow.lib $$views/$$level\_typ.lib $$views/$$level\_fast.lib $$target/; \
	    cp $(HANDOFF_BUILD)/$$level/logs/asap7/$$level/base/7_views_*.log $$target/logs/; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$target/; \
	    ls -l $$target; \
	done

handoff_check = $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) \
	    --shard-db $(call handoff_results,hubnerite_shard)/6_final.odb \
	    --top-db $(call handoff_results,hubnerite_dir)/6_final.odb \
	    --flat $(HANDOFF_FLAT) $(call own_liberty,$(OWN_SHARD_CONFIG)) --work $(HANDOFF_WORK) --threads 4

.PHONY: handoff-check handoff-fault

handoff: views-shard views-top
	@$(handoff_gather)
	$(handoff_check)

handoff-check:
	@$(handoff_gather)
	$(handoff_check)

# Damaged copies of a gathered hand-off, each of which the check must fail
handoff-fault:
	tests/cases/handoff/faults.sh --work $(HANDOFF_WORK)/fault --handoff $(HANDOFF) \
	    --shard-db $(call handoff_results,hubnerite_shard)/6_final.odb \
	    --top-db $(call handoff_results,hubnerite_dir)/6_final.odb \
	    --flat $(HANDOFF_FLAT) --ideal-views $(HANDOFF_BUILD)/hubnerite_dir/shard_views \
	    $(call own_liberty,$(OWN_SHARD_CONFIG))

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The function checks and the flow run side by side in .ci/run.
ci-function: model-test four-state clock-gating clock-gating-fault
	$(SIGNOFF) run signoff/hubnerite_dir.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_function
	$(SIGNOFF) run signoff/hubnerite_shard.toml --only lock,design --out build/signoff/ci_shard_design

ci-flow: place-shard check-floorplan-shard early-shard synth-top early-top
