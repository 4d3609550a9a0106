# ---------------------------------------------------------------------------
# own_checks_power.mk   Power ratio and static IR drop checks
# ---------------------------------------------------------------------------
PYTHON      ?= python3
OWN_THREADS ?= 4

OWN_SHARD_BASE   ?= build/hubnerite_shard/results/asap7/hubnerite_shard/base
OWN_TOP_BASE     ?= build/hubnerite_dir/results/asap7/hubnerite_dir/base
OWN_SHARD_NETLIST = $(OWN_SHARD_BASE)/6_final.v
OWN_SHARD_SPEF    = $(OWN_SHARD_BASE)/6_final.spef
OWN_SHARD_DB      = $(OWN_SHARD_BASE)/6_final.odb
OWN_TOP_NETLIST   = $(OWN_TOP_BASE)/6_final.v
OWN_TOP_SPEF      = $(OWN_TOP_BASE)/6_final.spef
OWN_TOP_DB        = $(OWN_TOP_BASE)/6_final.odb
OWN_BUMPS        ?= build/hubnerite_dir/floorplan/bumps.json

OWN_POWER_WORK ?= build/own/power
OWN_IR_WORK    ?= build/own/ir

.PHONY: power-ratio power-ratio-fault ir-drop ir-drop-fault

# ---------------------------------------------------------------------------
# Power ratios
# ---------------------------------------------------------------------------
# Idle and quarter-load standard-cell power against full load, on the final
# netlists with extracted parasitics at the typical corner
power-ratio:
	$(PYTHON) scripts/power_ratio.py \
	    --shard-netlist $(OWN_SHARD_NETLIST) --shard-spef $(OWN_SHARD_SPEF) \
	    --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SPEF) \
	    --work $(OWN_POWER_WORK) --threads $(OWN_THREADS)

# Damaged inputs, each of which the power check must fail
power-ratio-fault:
	tests/cases/power/faults.sh --work $(OWN_POWER_WORK)/fault --activity $(OWN_POWER_WORK)/simulation \
	    --shard-netlist $(OWN_SHARD_NETLIST) --shard-spef $(OWN_SHARD_SPEF) \
	    --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SPEF) --threads $(OWN_THREADS)

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
# Both levels at 1.25 times the full-load power of power-ratio
ir-drop:
	$(PYTHON) scripts/ir_drop.py --shard-db $(OWN_SHARD_DB) --top-db $(OWN_TOP_DB) \
	    --bumps $(OWN_BUMPS) --power $(OWN_POWER_WORK) --work $(OWN_IR_WORK)

# Damaged inputs, each of which the drop check must fail
ir-drop-fault:
	tests/cases/ir/faults.sh --work $(OWN_IR_WORK)/fault --power $(OWN_POWER_WORK) \
	    --shard-db $(OWN_SHARD_DB) --top-db $(OWN_TOP_DB) --bumps $(OWN_BUMPS)
