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

.PHONY: power-ratio power-ratio-fault ir-drop ir-drop-fault ir-pictures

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
	    --bumps $(OWN_BUMPS) --power $(OWN_POWER_WORK) --work $(OWN_IR_WORK) \
	    --pictures $(OWN_IR_WORK)/pictures --threads $(OWN_THREADS)

# The four maps of the last ir-drop run, for the run records
IR_PICTURES := ir_shard_vdd ir_shard_vss ir_top_vdd ir_top_vss

ir-pictures:
	@for name in $(IR_PICTURES); do \
	    if [ ! -s $(OWN_IR_WORK)/pictures/$$name.png ]; then \
	        echo "ir-pictures: no $(OWN_IR_WORK)/pictures/$$name.png, run make ir-drop first"; exit 1; \
	    fi; \
	done
	mkdir -p runs/pictures
	cp $(foreach name,$(IR_PICTURES),$(OWN_IR_WORK)/pictures/$(name).png) runs/pictures/
	@echo "runs/pictures: $(addsuffix .png,$(IR_PICTURES)) made by scripts/ir_drop.py (make ir-drop)," \
	    "as $(OWN_IR_WORK)/ir_drop.txt reports them"

# Damaged inputs, each of which the drop check must fail
ir-drop-fault:
	tests/cases/ir/faults.sh --work $(OWN_IR_WORK)/fault --power $(OWN_POWER_WORK) \
	    --shard-db $(OWN_SHARD_DB) --top-db $(OWN_TOP_DB) --bumps $(OWN_BUMPS)
