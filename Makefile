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
                 power-ratio-fault ir-drop-fault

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
# each level, gathered in build/handoff.
HANDOFF := build/handoff

handoff: views-shard views-top
	@for level in hubnerite_shard hubnerite_dir; do \
	    results=build/$$level/results/asap7/$$level/base; \
	    target=$(HANDOFF)/$$level; \
	    rm -rf $$target && mkdir -p $$target; \
	    cp $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $$target/; \
	    cp build/$$level/views/$$level.lef build/$$level/views/$$level\_*.lib $$target/; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$target/; \
	    ls -l $$target; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The function checks and the flow run side by side in .ci/run.
ci-function: model-test four-state clock-gating clock-gating-fault
	$(SIGNOFF) run signoff/hubnerite_dir.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci_function
	$(SIGNOFF) run signoff/hubnerite_shard.toml --only lock,design --out build/signoff/ci_shard_design

ci-flow: place-shard check-floorplan-shard early-shard synth-top early-top
