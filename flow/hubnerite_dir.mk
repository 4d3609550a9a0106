# ---------------------------------------------------------------------------
# hubnerite_dir.mk   Implementation targets of the top level
# ---------------------------------------------------------------------------
TOP_FLOW_MK := $(lastword $(MAKEFILE_LIST))
ifndef run_stage
include $(dir $(TOP_FLOW_MK))common/orfs.mk
endif

TOP_FLOW_DIR := flow/hubnerite_dir
TOP_CONFIG   := $(TOP_FLOW_DIR)/config.mk
TOP_WORK     ?= build/hubnerite_dir
TOP_RESULTS   = $(TOP_WORK)/results/asap7/hubnerite_dir/base
TOP_REPORTS   = $(TOP_WORK)/reports/asap7/hubnerite_dir/base
TOP_PLAN      = $(TOP_WORK)/floorplan
TOP_PLACED    = $(TOP_RESULTS)/3_place.odb
TOP_NETLIST   = $(TOP_RESULTS)/1_2_yosys.v

TOP_RTL      ?= rtl/hubnerite_pkg.sv $(filter-out %/directory_sram.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      := constraints/hubnerite_dir.func.sdc

# The shard's views, written with its clock ideal from its placed database
SHARD_PLACED_DB ?= build/hubnerite_shard/results/asap7/hubnerite_shard/base/3_place.odb
SHARD_VIEWS     ?= $(TOP_WORK)/shard_views
SHARD_VIEW_FILES = $(addprefix $(SHARD_VIEWS)/hubnerite_shard,.lef _slow.lib _fast.lib)

TOP_SETTINGS := NUM_CORES SHARD_VIEWS

.PHONY: shard-views-top synth-top floorplan-top place-top scan-top cts-top route-top final-top views-top signoff-top early-top check-floorplan-top check-floorplan-shard \
        check-floorplan-faults check-floorplan-top-final check-floorplan-top-final-fault layer-rc-fit

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),SHARD_VIEWS=$(abspath $(SHARD_VIEWS)) \
           FLOORPLAN_DIR=$(abspath $(TOP_PLAN)) $(1))

# $(1) script, $(2) log name, $(3) variables
top_run = $(call top_orfs,run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3))

# $(1) step and arguments of the floorplan generator
top_floorplan = $(OPENROAD) -python -no_splash -no_init $(TOP_FLOW_DIR)/floorplan.py $(1) --plan $(TOP_PLAN)

# $(1) corner of the shard's views
top_views_run = $(call orfs,flow/hubnerite_shard/config.mk,$(TOP_WORK)/shard_views/work,run \
                RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/shard_views.tcl) RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1) \
                SHARD_DB=$(abspath $(SHARD_PLACED_DB)) SHARD_VIEW_DIR=$(abspath $(SHARD_VIEWS)))

# $(1) stage, from the top_STAGE_* variables below
top_stage = $(call run_stage,$(TOP_WORK),$(1),$(top_$(1)_after),$(top_$(1)_inputs),$(top_$(1)_outputs),$(TOP_SETTINGS),$(top_$(1)_command))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Shard views, one corner a session
top_views_after      :=
top_views_inputs      = $(SHARD_PLACED_DB) constraints/hubnerite_shard.func.sdc $(TOP_FLOW_DIR)/shard_views.tcl
top_views_outputs     = $(SHARD_VIEW_FILES) $(SHARD_VIEWS)/hubnerite_shard_typ.lib
top_views_command     = mkdir -p $(SHARD_VIEWS)/work && \
                        $(foreach corner,slow fast typ,$(call top_views_run,$(corner)) && ) true

# Synthesis, with the shards as black boxes
top_synth_after      := views
top_synth_inputs      = $(TOP_RTL) $(TOP_CONFIG) $(TOP_FLOW_DIR)/synth_keep.tcl $(TOP_FLOW_DIR)/synth.tcl \
                        $(TOP_FLOW_DIR)/flop_invert.v $(SHARD_VIEWS)/hubnerite_shard_slow.lib
top_synth_outputs     = $(TOP_NETLIST)
top_synth_command     = $(call top_orfs,do-yosys-canonicalize do-yosys) && \
                        $(top_synth_inverted_check)

# synth.tcl runs its step in place of dfflibmap, which a later ORFS or
# yosys could skip without an error, so the stage fails without its line.
top_synth_inverted_check = grep -q "^Flops stored inverted: [1-9]" $(TOP_WORK)/logs/asap7/hubnerite_dir/base/1_2_yosys.log || \
                           { echo "synth-top: flops were not stored inverted"; exit 1; }

# Netlist database with scan flops
top_scan_after       := synth
top_scan_inputs       = $(TOP_SDC) $(TOP_FLOW_DIR)/flow.sdc $(TOP_FLOW_DIR)/scan_flops.tcl \
                        $(FLOW_COMMON_DIR)/scan.tcl $(FLOW_COMMON_DIR)/report_cells.tcl $(SHARD_FINAL_VIEW_FILES)
top_scan_outputs      = $(TOP_RESULTS)/1_synth.odb $(TOP_REPORTS)/cells_synth.txt
top_scan_command      = cp $(TOP_FLOW_DIR)/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc && \
                        $(call top_final_orfs,do-1_synth) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_cells.tcl,1_3_cells,REPORT_DB=1_synth.odb REPORT_NAME=cells_synth)

# Outline, shards, pins, crypto quarter and power grid
top_floorplan_after  := scan
top_floorplan_inputs  = $(TOP_FLOW_DIR)/floorplan.py $(TOP_FLOW_DIR)/pdn.tcl $(SHARD_FINAL_VIEW_FILES) \
                        $(FLOW_COMMON_DIR)/check_design.tcl
top_floorplan_outputs = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_PLAN)/outline.json
top_floorplan_command = mkdir -p $(TOP_PLAN) && \
                        $(call top_floorplan,outline --database $(TOP_RESULTS)/1_synth.odb) && \
                        $(call top_final_orfs,do-2_1_floorplan) && \
                        $(call top_floorplan,apply --database $(TOP_RESULTS)/2_1_floorplan.odb \
                            --output $(TOP_RESULTS)/2_2_floorplan_macro.odb) && \
                        $(call top_final_orfs,do-2_3_floorplan_tapcell do-2_4_floorplan_pdn) && \
                        $(call top_floorplan,finish --database $(TOP_RESULTS)/2_4_floorplan_pdn.odb \
                            --output $(TOP_RESULTS)/2_floorplan.odb) && \
                        $(call top_final_orfs,do-2_floorplan.sdc) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/check_design.tcl,2_5_checks,CHECK_DB=2_floorplan.odb CHECKS="macros supply_fixed")

# Global placement. Every pin is placed by the floorplan, so the stock pin
# placement is replaced by a copy. The free placement is kept apart from the
# guided one that the next stage writes.
top_gp_after         := floorplan
top_gp_inputs         = $(FLOW_COMMON_DIR)/connect_supply.tcl
top_gp_outputs        = $(TOP_RESULTS)/3_3_place_gp_free.odb
top_gp_command        = $(call top_final_orfs,do-3_1_place_gp_skip_io) && \
                        cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb && \
                        $(call top_final_orfs,do-3_3_place_gp) && \
                        cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_3_place_gp_free.odb

# Hub guides, repair and detailed placement. The placed timing report reads
# the functional SDC, with scan_en and test_mode held as sign-off holds them.
top_place_after      := gp
top_place_inputs      = $(TOP_FLOW_DIR)/guides.py $(TOP_FLOW_DIR)/repair_setup.tcl $(TOP_FLOW_DIR)/repair_placed.tcl \
                        $(FLOW_COMMON_DIR)/check_design.tcl \
                        $(FLOW_COMMON_DIR)/report_cells.tcl $(FLOW_COMMON_DIR)/report_timing.tcl \
                        $(FLOW_COMMON_DIR)/save_picture.tcl
top_place_outputs     = $(TOP_PLACED) $(TOP_REPORTS)/timing_placed.txt $(TOP_REPORTS)/hubnerite_dir_placed.png
top_place_command     = $(OPENROAD) -python -no_splash -no_init $(TOP_FLOW_DIR)/guides.py --plan $(TOP_PLAN) \
                            --database $(TOP_RESULTS)/3_3_place_gp_free.odb --output $(TOP_RESULTS)/3_3_place_gp.odb && \
                        $(call top_final_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/check_design.tcl,3_6_checks,CHECK_DB=3_place.odb CHECKS="sdc constrained macros supply placement") && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_cells.tcl,3_7_cells,REPORT_DB=3_place.odb REPORT_NAME=cells_placed) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_timing.tcl,3_8_timing,REPORT_DB=3_place.odb REPORT_NAME=timing_placed \
                            SDC_FILE=$(abspath $(TOP_SDC))) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/save_picture.tcl,3_9_picture,REPORT_DB=3_place.odb REPORT_NAME=hubnerite_dir_placed QT_QPA_PLATFORM=offscreen)

# Picture of the placed top, with the cells as a density map
top_picture_after    := place
top_picture_inputs    = $(TOP_FLOW_DIR)/picture.tcl
top_picture_outputs   = $(TOP_WORK)/hubnerite_dir_placed.png
top_picture_command   = $(call top_final_run,$(TOP_FLOW_DIR)/picture.tcl,3_10_density,REPORT_DB=3_place.odb \
                            REPORT_NAME=hubnerite_dir_placed_density QT_QPA_PLATFORM=offscreen) && \
                        cp $(TOP_REPORTS)/hubnerite_dir_placed_density.png $(TOP_WORK)/hubnerite_dir_placed.png

# The synchronizers' first stages, and the reset synchronizers' second
# stages with their asynchronous clear, have no scan twin (scan_flops.tcl).
TOP_UNSCANNED         = *first_stage* *u_reset_control*_sync*data_out*

# Scan chains of the top's own flops, stitched on the detailed placement.
# The stitched database takes the name 3_place.odb, which the clock tree
# step reads, and is always made again from 3_5_place_dp.odb.
top_stitch_after     := place
top_stitch_inputs     = $(TOP_CONFIG) $(FLOW_COMMON_DIR)/stitch_scan.tcl
top_stitch_outputs    = $(TOP_RESULTS)/3_6_place_scan.odb $(TOP_REPORTS)/scan_chains.txt
top_stitch_command    = $(call top_final_run,$(FLOW_COMMON_DIR)/stitch_scan.tcl,3_6_place_scan,STITCH_DB=3_5_place_dp.odb \
                            STITCH_OUTPUT=3_6_place_scan.odb STITCH_UNSCANNED="$(TOP_UNSCANNED)") && \
                        cp $(TOP_RESULTS)/3_6_place_scan.odb $(TOP_PLACED) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/check_design.tcl,3_7_checks_scan,CHECK_DB=3_place.odb \
                            CHECKS="sdc constrained supply placement")

# From the netlist database onwards the flow reads the routed shard's
# views, so that the top's database holds the LEF that sign-off reads.
top_final_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),SHARD_VIEWS=$(abspath $(SHARD_VIEWS_FINAL)) \
                 FLOORPLAN_DIR=$(abspath $(TOP_PLAN)) $(1))
top_final_run  = $(call top_final_orfs,run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3))
SHARD_FINAL_VIEW_FILES = $(addprefix $(SHARD_VIEWS_FINAL)/hubnerite_shard,.lef _slow.lib _fast.lib _typ.lib)

# Clock tree, then setup and hold repair on it. Extraction moved run 17's
# worst scan paths by 32.5 ps, from +15.0 ps after the tree to -17.5 ps
# routed, but a 35 ps margin here stopped at -46.5 ps on the scan-in path
# to chain 32's head, u_register_sync.active, clocked 78 ps after the mean
# at FF, with 6,785 hold buffers against 1,979 (run 18). Hold keeps 15 ps
# here and is repaired on extracted parasitics after routing.
TOP_CTS_HOLD_MARGIN   = 15
top_cts_after        := stitch
top_cts_inputs        = $(TOP_FLOW_DIR)/pre_cts.tcl $(TOP_FLOW_DIR)/post_cts.tcl $(TOP_FLOW_DIR)/flow.sdc \
                        $(TOP_FLOW_DIR)/layer_rc_fit.tcl \
                        $(FLOW_COMMON_DIR)/restitch_scan.tcl $(TOP_SDC) \
                        $(SHARD_FINAL_VIEW_FILES) $(FLOW_COMMON_DIR)/report_corners.tcl
top_cts_outputs       = $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/timing_cts.txt $(TOP_REPORTS)/scan_chains_cts.txt
top_cts_command       = $(call top_final_orfs,do-4_1_cts do-4_cts HOLD_SLACK_MARGIN=$(TOP_CTS_HOLD_MARGIN)) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_corners.tcl,4_2_timing,REPORT_DB=4_cts.odb \
                            REPORT_NAME=timing_cts REPORT_PARASITICS=placement SDC_FILE=$(abspath $(TOP_SDC)))

# Global route, then repair on its parasitics. Without that repair the
# routed top kept 684 slew misses on long wires and missed setup by 232 ps
# at the slice-gate enables, which the estimates after the tree had not
# shown. Derating M2 and M3 over the hub left a few hundred gcells over
# after 25 rounds of minutes each, so the platform's adjustments stand,
# with 20 rounds and congestion allowed. The stock step allows congestion
# in its first route only: after the design repair of run 16, its
# incremental route stopped on 179 overflowed gcells (GRT-0232), a count
# that the first route's limit would have passed. global_route.tcl takes
# the stock step's order and allows congestion in every route, and the
# route is kept when at most TOP_GRT_OVERFLOW gcells are over.
TOP_GRT_OVERFLOW      = 400
TOP_GRT_ARGUMENTS     = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
# The repair at global route works to a wider setup margin than the stages
# before it, since extraction read the routed top worse than the global
# route's estimate: the crossbar paths repaired to +20 ps read -44.3 ps at
# SS (runs/10). Slew and capacitance get 25% and 20%. Hold keeps 15 ps,
# because wider margins stall on the scan paths: 30 ps left 7,689
# endpoints under the margin after 40 minutes and 2,000 buffers (runs/11),
# and 22 ps found 5,939 and inserted about 35 buffers a minute, stuck at
# +12.1 ps on a scan input (run 19, stopped after 50 minutes).
TOP_GRT_MARGINS       = SETUP_SLACK_MARGIN=70 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=25 CAP_MARGIN=20
top_grt_after        := cts
top_grt_inputs        = $(TOP_FLOW_DIR)/global_route.sh $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/layer_rc_fit.tcl
top_grt_outputs       = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc
top_grt_command       = $(TOP_FLOW_DIR)/global_route.sh $(TOP_REPORTS) $(TOP_GRT_OVERFLOW) \
                            $(call top_final_run,$(TOP_FLOW_DIR)/global_route.tcl,5_1_grt,$(TOP_GRT_MARGINS) \
                            GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGUMENTS)")

# Detailed route on those guides, and filler cells. It runs alone, on a
# fixed 12 threads.
TOP_ROUTE_THREADS     = 12
top_route_after      := grt
top_route_inputs      = $(TOP_FLOW_DIR)/detail_route.tcl
top_route_outputs     = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc
top_route_command     = $(call top_final_run,$(TOP_FLOW_DIR)/detail_route.tcl,5_2_route,ROUTE_THREADS=$(TOP_ROUTE_THREADS)) && \
                        $(call top_final_orfs,do-5_3_fillcell do-5_route.sdc)

# Repair of the routed top on its extracted parasitics, for the hold and
# setup misses that only the extracted wires show. Only the nets of new and
# resized cells are rerouted. The stage's report gives the violations that
# detailed route leaves, as the route stage's log does. The margins cover
# the difference between this extraction and sign-off's. The extraction
# comes from the timing report before the repair, in a session of its own,
# since detailed route in the session that extracted read every existing
# wire as broken (runs/12).
#
# Global route reads the clock nets about a fifth above their extracted
# capacitance (run 20: 1.22 of it over 1,555 clock nets, 1.01 over the
# signal nets, with the same layer lengths), and not evenly: pipeline 0's
# port registers came out 46 ps earlier at FF than on global route's
# parasitics and its class queues 20 ps, so hold repaired to +15 ps there
# read -12.3 ps extracted, on 382 endpoints. This stage repairs hold on the
# extraction itself. Its hold margin covers the difference between its own
# reading and the extraction after its reroute: at 5 ps it read +5.1 ps
# where the new extraction read -3.2 ps on four paths that it had not
# touched (run 20); at 12 ps the final extraction read +7.1 ps (run 21).
TOP_ECO_MARGINS       = ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 ECO_SHARD_HOLD_MARGIN=25
top_eco_after        := route
top_eco_inputs        = $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_pin_wires.tcl $(TOP_FLOW_DIR)/layer_rc.tcl $(FLOW_COMMON_DIR)/report_corners.tcl $(TOP_SDC)
top_eco_outputs       = $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/timing_routed.txt $(TOP_REPORTS)/eco.txt

# In run 17 the repair's detailed route stopped in its third round, 45
# minutes in, on a scan-enable pin without an access point (DRT-1231 at
# g_pipeline[0].u_ingress.g_class[0].u_queue/g_entry[1].stored_data[2]):
# a kept wire cut on the pin at a gcell line (eco_pin_wires.tcl). With the
# 39 such nets rerouted, the stage ran to its end on run 17's database on
# 6 threads: 1 h 48 min, 21.1 GiB at its peak, 0 violations after seven
# rounds. On a new extraction hold at FF went from -17.5 to +5.2 ps and
# setup at SS from +6.4 to +14.5 ps, but slew pins at SS rose from 37 to
# 82, 58 of them in u_control_registers where design repair added 35
# buffers on nets without parasitics (EST-0027). Design repair is now left
# out of this stage, and setup is repaired by sizing only (eco.tcl).
# TOP_ROUTE_REPAIR = 0 passes the routed database on unrepaired, and
# eco.txt says so.
TOP_ROUTE_REPAIR     ?= 1
top_eco_repair        = $(if $(filter 1,$(TOP_ROUTE_REPAIR)),\
                        $(call top_final_run,$(TOP_FLOW_DIR)/eco.tcl,5_5_eco,ECO_THREADS=$(TOP_ROUTE_THREADS) \
                            ECO_SDC=$(abspath $(TOP_SDC)) $(TOP_ECO_MARGINS)),\
                        cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb && \
                        echo "repair  not run (TOP_ROUTE_REPAIR = 0): 5_route.odb is the routed 5_3_fillcell.odb" \
                            > $(TOP_REPORTS)/eco.txt)
top_eco_command       = $(call top_final_run,$(FLOW_COMMON_DIR)/report_corners.tcl,5_4_timing,REPORT_DB=5_3_fillcell.odb \
                            REPORT_NAME=timing_routed REPORT_PARASITICS=extracted SDC_FILE=$(abspath $(TOP_SDC))) && \
                        $(top_eco_repair)

# Final database, netlist and GDS with the shards merged, timed on
# extracted parasitics. Ahead of the final report, trim.tcl extracts the
# repaired top again and mends what its own changes moved: late port
# registers, slew, setup by Vt swaps only, and hold (trim.txt). Its setup
# and shard-pin hold margins are the repair stage's; its hold margin is
# smaller, since it routes only the few nets that it changes. It moves
# only port registers over the window: on a copy of the repaired top a
# target 10 ps inside it moved three of pipeline 2's port registers that
# were within it, and their rerouted leaves cost 8 ps of hold at FF
# (+9.2 to +1.1 ps, the project's OpenSTA script on its own extraction).
# The nets over the slew limit are routed with M2 and M3 at a tenth of
# their capacity, to move their long runs up; in run 24 the two nets that
# got no buffer came back on their old M2 and M3 route all the same.
TOP_TRIM_MARGINS      = TRIM_SETUP_MARGIN=15 TRIM_HOLD_MARGIN=8 TRIM_PORT_MARGIN=0 TRIM_CLOCK_SLEW=60 \
                        TRIM_LOW_LAYER_ADJUSTMENT=0.9 ECO_SHARD_HOLD_MARGIN=25
top_final_after      := eco
top_final_inputs      = $(TOP_FLOW_DIR)/layer_rc.tcl $(FLOW_COMMON_DIR)/report_corners.tcl $(FLOW_COMMON_DIR)/save_picture.tcl \
                        $(TOP_FLOW_DIR)/trim.tcl $(TOP_FLOW_DIR)/eco_pin_wires.tcl $(TOP_SDC) $(SHARD_RESULTS)/6_final.gds
top_final_outputs     = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
                        $(TOP_RESULTS)/6_final.spef $(TOP_REPORTS)/timing_trim.txt $(TOP_REPORTS)/trim.txt \
                        $(TOP_REPORTS)/timing_final.txt
top_final_command     = $(call top_final_orfs,do-6_1_fill) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_corners.tcl,5_6_timing,REPORT_DB=6_1_fill.odb \
                            REPORT_NAME=timing_trim REPORT_PARASITICS=extracted SDC_FILE=$(abspath $(TOP_SDC))) && \
                        $(call top_final_run,$(TOP_FLOW_DIR)/trim.tcl,5_6_trim,ECO_SDC=$(abspath $(TOP_SDC)) \
                            TRIM_THREADS=$(TOP_ROUTE_THREADS) $(TOP_TRIM_MARGINS)) && \
                        $(call top_final_orfs,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/report_corners.tcl,6_2_timing,REPORT_DB=6_final.odb \
                            REPORT_NAME=timing_final REPORT_PARASITICS=extracted SDC_FILE=$(abspath $(TOP_SDC))) && \
                        $(call top_final_run,$(FLOW_COMMON_DIR)/save_picture.tcl,6_3_picture,REPORT_DB=6_final.odb \
                            REPORT_NAME=hubnerite_dir_routed QT_QPA_PLATFORM=offscreen)

# Hand-off views of the routed top, one corner a session. The top's
# configuration lists no typical Liberty, so the typical view names the
# kit's TT files of its two Vt flavours and the shard's typical view.
TOP_VIEWS_FINAL       = $(TOP_WORK)/views
TOP_TYP_LIBS          = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                        $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
                        $(abspath $(SHARD_VIEWS_FINAL))/hubnerite_shard_typ.lib
top_views_final_after   := final
top_views_final_inputs   = $(TOP_SDC) $(FLOW_COMMON_DIR)/abstract.tcl
top_views_final_outputs  = $(TOP_VIEWS_FINAL)/hubnerite_dir.lef \
                           $(foreach corner,slow typ fast,$(TOP_VIEWS_FINAL)/hubnerite_dir_$(corner).lib)
top_views_final_command  = $(foreach corner,slow typ fast,$(call top_final_run,$(FLOW_COMMON_DIR)/abstract.tcl,7_views_$(corner),\
                           CORNERS=$(corner) ABSTRACT_DB=6_final.odb ABSTRACT_SPEF=6_final.spef TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
                           ABSTRACT_DIR=$(abspath $(TOP_VIEWS_FINAL)) SDC_FILE=$(abspath $(TOP_SDC))) && ) true

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
shard-views-top:
	@$(call top_stage,views)

synth-top: shard-views-top
	@$(call top_stage,synth)

# The netlist database takes the routed shard's LEF, so that the top's
# database holds the abstract that sign-off reads.
floorplan-top: synth-top views-shard
	@$(call top_stage,scan)
	@cat $(TOP_REPORTS)/cells_synth.txt
	@$(call top_stage,floorplan)

place-top: floorplan-top
	@$(call top_stage,gp)
	@$(call top_stage,place)
	@$(call top_stage,picture)
	@cat $(TOP_REPORTS)/cells_placed.txt $(TOP_REPORTS)/timing_placed.txt

scan-top: place-top
	@$(call top_stage,stitch)
	@cat $(TOP_REPORTS)/scan_chains.txt

cts-top: scan-top
	@$(call top_stage,cts)
	@cat $(TOP_REPORTS)/timing_cts.txt

route-top: cts-top
	@$(call top_stage,grt)
	@$(call top_stage,route)
	@$(call top_stage,eco)
	@cat $(TOP_REPORTS)/timing_routed.txt $(TOP_REPORTS)/eco.txt

final-top: route-top
	@$(call top_stage,final)
	@cat $(TOP_REPORTS)/timing_final.txt

views-top: final-top
	@$(call top_stage,views_final)

signoff-top: views-top
	$(SIGNOFF) run signoff/hubnerite_dir.toml --out build/signoff/hubnerite_dir -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

early-top:
	signoff run signoff/hubnerite_dir.toml --early \
	    $(firstword $(wildcard $(TOP_PLACED)) $(TOP_NETLIST)) --out build/signoff_early/hubnerite_dir

# ---------------------------------------------------------------------------
# Floorplan and scan checks of both levels
# ---------------------------------------------------------------------------
check-floorplan-top:
	$(OPENROAD) -python -no_splash -no_init scripts/check_floorplan.py --level top \
	    --database $(TOP_PLACED) --config $(TOP_CONFIG) --plan $(TOP_PLAN)/outline.json

# The routed top after its clock tree, routing and repair stage
check-floorplan-top-final:
	$(OPENROAD) -python -no_splash -no_init scripts/check_floorplan.py --level top \
	    --database $(TOP_RESULTS)/6_final.odb --config $(TOP_CONFIG) --plan $(TOP_PLAN)/outline.json

check-floorplan-shard:
	$(OPENROAD) -python -no_splash -no_init scripts/check_floorplan.py --level shard \
	    --database build/hubnerite_shard/results/asap7/hubnerite_shard/base/3_place.odb \
	    --config flow/hubnerite_shard/config.mk

# Damaged copies of both placed databases, each of which the check must fail
check-floorplan-faults:
	$(OPENROAD) -python -no_splash -no_init tests/cases/check_floorplan/faults.py \
	    --top $(TOP_PLACED) --plan $(TOP_PLAN)/outline.json \
	    --shard build/hubnerite_shard/results/asap7/hubnerite_shard/base/3_place.odb \
	    --work build/check_floorplan

# The same damage to the routed top
check-floorplan-top-final-fault:
	$(OPENROAD) -python -no_splash -no_init tests/cases/check_floorplan/faults.py \
	    --top $(TOP_RESULTS)/6_final.odb --plan $(TOP_PLAN)/outline.json \
	    --shard build/hubnerite_shard/results/asap7/hubnerite_shard/base/3_place.odb \
	    --work build/check_floorplan_final

# ---------------------------------------------------------------------------
# Layer resistance and capacitance fitted to a routed top
# ---------------------------------------------------------------------------
# Writes flow/hubnerite_dir/layer_rc_fit.tcl from the routed top in this
# build: its extraction (5_3_fillcell.spef) against its global routes
# (5_1_grt.odb). Not part of the build, since the fit comes from a routed
# top and the tree and global route read it; the committed file names the
# run it came from.
LAYER_RC_SOURCE ?= routed top of this build
layer-rc-fit:
	$(call top_final_run,$(FLOW_COMMON_DIR)/layer_rc_data.tcl,8_rc_extracted,REPORT_DB=6_final.odb \
	    REPORT_SPEF=$(abspath $(TOP_RESULTS))/5_3_fillcell.spef REPORT_OUT=$(abspath $(TOP_REPORTS))/rc_extracted.csv)
	$(call top_final_run,$(FLOW_COMMON_DIR)/layer_rc_data.tcl,8_rc_global_route,REPORT_DB=5_1_grt.odb \
	    REPORT_SPEF=global_routing REPORT_OUT=$(abspath $(TOP_REPORTS))/rc_global_route.csv)
	$(PYTHON) $(FLOW_COMMON_DIR)/fit_layer_rc.py $(TOP_REPORTS)/rc_extracted.csv \
	    $(TOP_REPORTS)/rc_global_route.csv $(TOP_FLOW_DIR)/layer_rc_fit.tcl "$(LAYER_RC_SOURCE)"
