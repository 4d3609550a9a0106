# ---------------------------------------------------------------------------
# own_checks_scan.mk   Shift test through every chain of the top
# ---------------------------------------------------------------------------
PYTHON ?= python3

SCAN_SHIFT_WORK         := build/scan_shift
SCAN_SHIFT_TOP_NETLIST   = $(TOP_RESULTS)/6_final.v
SCAN_SHIFT_SHARD_NETLIST = $(SHARD_RESULTS)/6_final.v
SCAN_SHIFT_TOP_OPTIONS   = --top hubnerite_dir --block hubnerite_shard=$(SCAN_SHIFT_SHARD_NETLIST)

.PHONY: scan-shift-top scan-shift-top-fault scan-shift-cases

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# Chains 0 to 31 pass through the shards, whose own netlist joins the trace
# and the simulation
scan-shift-top: final-top final-shard
	$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_OPTIONS) \
	    --work $(SCAN_SHIFT_WORK)/hubnerite_dir

# Open and stuck chain of the top, and a stuck chain inside one shard
scan-shift-top-fault: final-top final-shard
	scripts/scan_shift_fault.sh $(SCAN_SHIFT_TOP_NETLIST) --work $(SCAN_SHIFT_WORK)/fault_top $(SCAN_SHIFT_TOP_OPTIONS)

# ---------------------------------------------------------------------------
# Hierarchical cases
# ---------------------------------------------------------------------------
scan-shift-cases:
	tests/cases/scan_shift/run.sh
