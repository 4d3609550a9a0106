# ---------------------------------------------------------------------------
# own_checks_timing.mk   Flat timing and design share of both levels
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

OWN_FLAT_WORK    := build/own/flat
OWN_SHARE_WORK   := build/own/share
OWN_SHARD_CONFIG := flow/hubnerite_shard/config.mk
OWN_TOP_CONFIG   := flow/hubnerite_dir/config.mk
OWN_SHARD_SDC    := constraints/hubnerite_shard.func.sdc
OWN_TOP_SDC      := constraints/hubnerite_dir.func.sdc

.PHONY: flat-timing flat-timing-fault design-share design-share-fault

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
# $(1) ORFS variable, $(2) design config: the value that the flow reads
own_flow_value = $(filter-out $(1):,$(shell MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -s \
                 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) WORK_HOME=$(abspath build/own) \
                 FLOW_VARIANT=base print-$(1)))

# $(1) design config: Liberty of the slow and fast corners, as the flow lists them
own_liberty = $(addprefix --liberty slow=,$(call own_flow_value,SLOW_LIB_FILES,$(1))) \
              $(addprefix --liberty fast=,$(call own_flow_value,FAST_LIB_FILES,$(1)))

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Sign-off's exports of each level by default. FLAT_SOURCE=flow reads the
# flow's final netlists and its one SPEF instead.
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),flow)
FLAT_SHARD_NETLIST   ?= build/hubnerite_shard/results/asap7/hubnerite_shard/base/6_final.v
FLAT_TOP_NETLIST     ?= build/hubnerite_dir/results/asap7/hubnerite_dir/base/6_final.v
FLAT_SHARD_SPEF_SLOW ?= build/hubnerite_shard/results/asap7/hubnerite_shard/base/6_final.spef
FLAT_SHARD_SPEF_FAST ?= $(FLAT_SHARD_SPEF_SLOW)
FLAT_TOP_SPEF_SLOW   ?= build/hubnerite_dir/results/asap7/hubnerite_dir/base/6_final.spef
FLAT_TOP_SPEF_FAST   ?= $(FLAT_TOP_SPEF_SLOW)
else
FLAT_SHARD_NETLIST   ?= build/signoff/hubnerite_shard/layout/final.v
FLAT_TOP_NETLIST     ?= build/signoff/hubnerite_dir/layout/final.v
FLAT_SHARD_SPEF_SLOW ?= build/signoff/hubnerite_shard/parasitics/SS.spef
FLAT_SHARD_SPEF_FAST ?= build/signoff/hubnerite_shard/parasitics/FF.spef
FLAT_TOP_SPEF_SLOW   ?= build/signoff/hubnerite_dir/parasitics/SS.spef
FLAT_TOP_SPEF_FAST   ?= build/signoff/hubnerite_dir/parasitics/FF.spef
endif

# The hand-off check reads the worst paths between a shard and the top from
# these lists, and ten a group left them unsettled at SS in run 17.
FLAT_PATHS ?= 40

# The standard cells of both levels come from the shard's lists, which
# hold the SRAM too. The top's lists hold the shard's Liberty view, which
# the flat run replaces by the shard's netlist. A flat session takes about
# 18 GB, so the corners run one after the other, each on two threads.
flat_arguments = --top hubnerite_dir --top-netlist $(FLAT_TOP_NETLIST) \
                 --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
                 --block hubnerite_shard --block-count 8 --block-netlist $(FLAT_SHARD_NETLIST) \
                 --block-spef slow=$(FLAT_SHARD_SPEF_SLOW) --block-spef fast=$(FLAT_SHARD_SPEF_FAST) \
                 --held scan_en=0 --held test_mode=0 --typical-only fakeram7_256x32 \
                 --sdc $(OWN_TOP_SDC) --sdc scripts/flat_timing.sdc \
                 $(call own_liberty,$(OWN_SHARD_CONFIG)) --jobs 1 --threads 2 --paths $(FLAT_PATHS)

# The shard alone with its own SDC, for the faults that need a whole session
flat_shard_arguments = --top hubnerite_shard --top-netlist $(FLAT_SHARD_NETLIST) \
                       --top-spef slow=$(FLAT_SHARD_SPEF_SLOW) --top-spef fast=$(FLAT_SHARD_SPEF_FAST) \
                       --typical-only fakeram7_256x32 --sdc $(OWN_SHARD_SDC) \
                       $(call own_liberty,$(OWN_SHARD_CONFIG)) --jobs 2 --threads 2

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(flat_arguments) \
	    --work $(OWN_FLAT_WORK) --report $(OWN_FLAT_WORK)/flat_timing.txt

# Damaged inputs, each of which flat_timing.py must fail on. A missing SPEF
# and a missing module fail before timing and use the flat inputs. A net
# left out of the SPEF and a missed setup need a whole session, which the
# shard alone gives in a minute.
flat-timing-fault:
	status=0; \
	$(PYTHON) tests/cases/flat_timing/faults.py --work $(OWN_FLAT_WORK)/fault/flat \
	    --case missing_spef --case module_removed -- $(flat_arguments) || status=1; \
	$(PYTHON) tests/cases/flat_timing/faults.py --work $(OWN_FLAT_WORK)/fault/shard \
	    --case net_unannotated --case setup_missed -- $(flat_shard_arguments) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Design share
# ---------------------------------------------------------------------------
SHARE_SHARD_DB ?= build/hubnerite_shard/results/asap7/hubnerite_shard/base/6_final.odb
SHARE_TOP_DB   ?= build/hubnerite_dir/results/asap7/hubnerite_dir/base/6_final.odb

# $(1) level, $(2) database, $(3) SDC, $(4) design config
share_measure = $(PYTHON) scripts/design_share.py measure --name $(1) --database $(2) --sdc $(3) \
                --rcx $(call own_flow_value,RCX_RULES,$(4)) $(call own_liberty,$(4)) \
                --facts $(OWN_SHARE_WORK)/$(1).facts --jobs 2

# Each level is measured, and the report is written even where one failed
design-share:
	status=0; \
	$(call share_measure,hubnerite_shard,$(SHARE_SHARD_DB),$(OWN_SHARD_SDC),$(OWN_SHARD_CONFIG)) || status=1; \
	$(call share_measure,hubnerite_dir,$(SHARE_TOP_DB),$(OWN_TOP_SDC),$(OWN_TOP_CONFIG)) || status=1; \
	$(PYTHON) scripts/design_share.py report --facts $(OWN_SHARE_WORK)/hubnerite_shard.facts \
	    --facts $(OWN_SHARE_WORK)/hubnerite_dir.facts --report $(OWN_SHARE_WORK)/design_share.txt || status=1; \
	exit $$status

# A missing database and damaged cell lists, each of which must fail
design-share-fault:
	$(PYTHON) tests/cases/design_share/faults.py --work $(OWN_SHARE_WORK)/fault \
	    --sdc $(OWN_SHARD_SDC) --rcx $(call own_flow_value,RCX_RULES,$(OWN_SHARD_CONFIG)) \
	    $(call own_liberty,$(OWN_SHARD_CONFIG))
