# ---------------------------------------------------------------------------
# orfs.mk   Stage runner and ORFS call shared by every level
# ---------------------------------------------------------------------------
ifndef FLOW_COMMON_DIR
FLOW_COMMON_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
OPENROAD   ?= openroad
# Every stage runs on eight threads whatever the caller asks for, since the
# placer and router give other results at another count, and the thread
# count joins every stage key.
override NUM_CORES := 8
# The sign-off command's jobs, which do not change its results
SIGNOFF_JOBS ?= $(NUM_CORES)

# Tool versions join every stage key
FLOW_TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | tr -d '\n'); $(shell $(OPENROAD) -version 2>/dev/null | tr -d '\n')

# ORFS files that every stage reads
FLOW_SHARED_INPUTS := $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7/config.mk

# ---------------------------------------------------------------------------
# run_stage
# ---------------------------------------------------------------------------
# $(1) build folder, $(2) stage, $(3) stages it follows, $(4) input files and
# folders, $(5) outputs, $(6) names of make variables that change the result,
# $(7) command, one shell string. It runs only when the content key changed.
run_stage = $(PYTHON) $(FLOW_COMMON_DIR)/stage.py \
	--work $(1) --stage $(2) \
	$(addprefix --after ,$(3)) \
	$(addprefix --input ,$(4) $(FLOW_SHARED_INPUTS)) \
	$(addprefix --output ,$(5)) \
	--setting 'tools=$(FLOW_TOOL_VERSIONS)' \
	$(foreach name,$(6),--setting '$(name)=$($(name))') \
	-- '$(7)'

# ---------------------------------------------------------------------------
# orfs
# ---------------------------------------------------------------------------
# $(1) design config, $(2) build folder, $(3) ORFS do- targets and variables.
# Only do- targets are called, so that ORFS's file dates never decide what
# runs, and -j1 keeps them in order under a parallel make.
orfs = $(MAKE) --no-print-directory -j1 -C $(2) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) $(3)

endif
