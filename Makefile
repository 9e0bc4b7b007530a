# Sennet-RAE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

# Platform: RVT and LVT copy of the kit's asap7
PLATFORM_DIR := build/platform/asap7_rl

.PHONY: platform
platform:
	$(PYTHON) flow/platform/derive_platform.py --source $(FLOW_HOME)/platforms/asap7 --target $(PLATFORM_DIR)

# Partition flow
PART_CONFIG  := flow/rae_part/config.mk
PART_RTL     ?= $(sort $(wildcard rtl/*.sv))
PART_WORK    := build/rae_part
PART_RESULTS := $(PART_WORK)/results/asap7/rae_part/base
PART_STAMPS  := $(PART_WORK)/stamps
PART_SDC     := constraints/rae_part.func.sdc constraints/rae_part.shift.sdc

# The platform bars ICG* and SDF*. The RTL's clock gates are instantiated ICGx1 cells, so ICG stays
# usable; scan flops are kept out of synthesis only, since our own script swaps them in.
# DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) NUM_CORES=$(NUM_CORES) \
  RAE_PART_RTL="$(abspath $(PART_RTL))"
STAGE = $(PYTHON) flow/stage.py --stamps $(PART_STAMPS)
SYNTH_SETUP = flow/rae_part/synth.mk $(PLATFORM_DIR)/.derived_from
PART_SETUP = $(PART_CONFIG) $(SYNTH_SETUP)

.PHONY: synth-part
synth-part: platform
	$(STAGE) --name synth --inputs $(SYNTH_SETUP) $(PART_RTL) $(PART_SDC) \
	  --outputs $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_2_yosys.v -- \
	  bash -c '$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth'
	$(STAGE) --name synth_report --inputs $(PART_RESULTS)/1_synth.odb flow/rae_part/synth_report.tcl \
	  flow/rae_part/timing_report.tcl -- \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rae_part/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report

.PHONY: floorplan-part
floorplan-part: synth-part
	$(STAGE) --name floorplan --inputs $(PART_SETUP) $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc \
	  flow/rae_part/pins.tcl flow/rae_part/scan_swap.tcl \
	  --outputs $(PART_RESULTS)/2_1_floorplan.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_1_floorplan do-2_floorplan.sdc
	$(STAGE) --name macro_place --inputs $(PART_SETUP) $(PART_RESULTS)/2_1_floorplan.odb flow/rae_part/floorplan.tcl \
	  --outputs $(PART_RESULTS)/2_2_floorplan_macro.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_2_floorplan_macro
	$(STAGE) --name tapcell --inputs $(PART_SETUP) $(PART_RESULTS)/2_2_floorplan_macro.odb \
	  --outputs $(PART_RESULTS)/2_3_floorplan_tapcell.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_3_floorplan_tapcell
	$(STAGE) --name pdn --inputs $(PART_SETUP) $(PART_RESULTS)/2_3_floorplan_tapcell.odb flow/rae_part/pdn.tcl \
	  --outputs $(PART_RESULTS)/2_floorplan.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_4_floorplan_pdn do-2_floorplan

# Global placement, scan stitching and the flow's own checks: the CI flow. Timing-driven placement
# takes about half an hour at this size, so CI gives GPL_TIMING_DRIVEN=0.
GPL_TIMING_DRIVEN ?= 1

.PHONY: gpl-part
gpl-part: floorplan-part
	$(STAGE) --name global_place --inputs $(PART_SETUP) $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc \
	  flow/rae_part/scan_stitch.tcl \
	  --outputs $(PART_RESULTS)/3_3_place_gp.odb $(PART_WORK)/scan_chains.txt -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(PART_RESULTS)/3_3_place_gp.odb $(PART_WORK)/gpl.odb
	for mode in func shift; do \
	  $(STAGE) --name check_gpl_$$mode --inputs $(PART_SETUP) $(PART_WORK)/gpl.odb flow/rae_part/check_gpl.tcl $(PART_SDC) \
	    -- $(ORFS) run RAE_CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/rae_part/check_gpl.tcl \
	    RUN_LOG_NAME_STEM=3_3_check_gpl_$$mode; \
	done

# Through detailed placement and setup repair at the slow corner
.PHONY: place-part
place-part: gpl-part
	$(STAGE) --name resize --inputs $(PART_SETUP) $(PART_RESULTS)/3_3_place_gp.odb \
	  --outputs $(PART_RESULTS)/3_4_place_resized.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized
	$(STAGE) --name detail_place --inputs $(PART_SETUP) $(PART_RESULTS)/3_4_place_resized.odb \
	  --outputs $(PART_RESULTS)/3_place.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_5_place_dp do-3_place do-3_place.sdc
	$(STAGE) --name place_repair --inputs $(PART_SETUP) $(PART_RESULTS)/3_place.odb flow/rae_part/place_repair.tcl \
	  flow/rae_part/timing_report.tcl \
	  --outputs $(PART_RESULTS)/3_6_place_repair.odb -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/rae_part/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(PART_RESULTS)/3_6_place_repair.odb $(PART_WORK)/placed.odb
	$(STAGE) --name ir_estimate --inputs $(PART_SETUP) $(PART_WORK)/placed.odb flow/rae_part/ir_estimate.tcl -- \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rae_part/ir_estimate.tcl RUN_LOG_NAME_STEM=3_7_ir_estimate

# Floorplan and scan targets, held against the placed database and the flow's settings
FLOORPLAN_DB ?= $(PART_WORK)/gpl.odb

.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_DB) --config $(PART_CONFIG) \
	  --chains $(PART_WORK)/scan_chains.txt

# Clock tree, routing and GDS of the partition
# The detailed router's memory grows with its threads: on 8 it reached 39.5 GB in its first pass
# over the partition and was stopped by the system's memory limit, so it runs on fewer.
PART_ROUTE_CORES ?= 6
# The route runs to the router's last pass (64, counted from 0). PART_ROUTE_LAST_PASS=0 stops it after
# the first pass, whose table of violations by layer judges a placement.
PART_ROUTE_LAST_PASS ?= 63
PART_LATE = flow/rae_part/late.mk
PART_LATE_SETUP = $(PART_LATE) $(PART_SETUP)
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(PART_LATE) NUM_CORES=$(NUM_CORES) \
  RAE_PART_RTL="$(abspath $(PART_RTL))" DONT_USE_CELLS="$(PLACE_DONT_USE)"

.PHONY: cts-part
cts-part: place-part
	$(STAGE) --name cts --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/3_6_place_repair.odb $(PART_RESULTS)/3_place.sdc \
	  flow/rae_part/cts.tcl flow/rae_part/timing_report.tcl constraints/rae_part.func.sdc \
	  --outputs $(PART_RESULTS)/4_1_cts.odb $(PART_RESULTS)/4_1_cts.sdc -- \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/rae_part/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(STAGE) --name scan_enable --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/4_1_cts.odb $(PART_RESULTS)/4_1_cts.sdc \
	  flow/scan_enable.tcl --outputs $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc -- \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl RUN_LOG_NAME_STEM=4_2_scan_enable

.PHONY: route-part
route-part: cts-part
	$(STAGE) --name global_route --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc \
	  flow/grt_repair.tcl flow/rae_part/grt_layers.tcl --outputs $(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/5_1_grt.sdc -- \
	  $(ORFS_LATE) SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_repair.tcl do-5_1_grt
	$(STAGE) --name detail_route --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/5_1_grt.odb \
	  --outputs $(PART_RESULTS)/5_2_route.odb -- \
	  $(ORFS_LATE) NUM_CORES=$(PART_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(PART_ROUTE_LAST_PASS) do-5_2_route
	$(STAGE) --name fillcell --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/5_2_route.odb $(PART_RESULTS)/5_1_grt.sdc \
	  --outputs $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc -- \
	  $(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction and GDS. The timing ECO in the fill step (flow/eco.tcl) repairs setup,
# slew and hold (with the margin that the tree's repair used, HOLD_SLACK_MARGIN of the late
# settings, in ps) on the routed and extracted level, then routes it again. Its route takes about
# as long as the route step (an hour at the partition, with its full memory; half an hour at the
# top). ECO=0 leaves the routed database as it is.
ECO ?= 1
ECO_HOLD_MARGIN ?= 10
# Rounds that route the nets named by the ECO route's violations again (flow/eco_clean.tcl)
ECO_CLEAN_ROUNDS ?= 1 2
# How the timing ECO and the slew step of the final stage route: 'full' clears every signal wire
# after the repair and routes the whole level again from its guides (flow/eco_route.tcl), on the
# route step's threads; 'incremental' routes only the nets that they changed, beside the other
# wires as they are (RAE_ECO_ROUTE=held RAE_ECO_HOLD=0, as the last steps do); 'held' routes those
# nets beside every other wire held as special wiring, which breaks end-of-line and corner rules
# against them. The flow takes 'incremental': on the flow's example design it routed the changed
# nets beside the others with no fault, where the route beside held wires broke the end-of-line
# keep-out (runs/README.rst, sixteenth pass), and it saves the two full routes of about two hours
# each at the partition. The partition and the top ran 'full' up to the sixteenth pass.
ECO_ROUTE ?= incremental
# Setup margin of the ECO's repair in ps, since a full route moves every wire
ECO_SETUP_MARGIN ?= 5
ECO_SETTINGS = RAE_ECO=$(ECO) RAE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RAE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  RAE_ECO_ROUTE=$(if $(filter incremental,$(ECO_ROUTE)),held RAE_ECO_HOLD=0,$(ECO_ROUTE))
# The clean-up rounds after the ECO's and the slew step's routes hold nothing either, with 'incremental'
ECO_CLEAN_SETTINGS = RAE_ECO=$(ECO) $(if $(filter incremental,$(ECO_ROUTE)),RAE_ECO_HOLD=0)

# After the threshold swap, two last steps route only the nets that they change, beside the held
# wires of the rest: a slew step on pins over the limit itself, and the timing ECO again
# (flow/eco_last.tcl), with the clock sinks' buffers first, one for each group of sinks within
# 30 um. The full route after the slew step left 6 pins over the slew limit (up to 424 ps), two
# SRAM clock pins at 320 and 330 ps, the scan outputs 3 and 2 at 614 and 459 ps, and hold at
# -5.1 ps at FF (part-final-15a).
# Held wires are copies of the wires with the router's patches (flow/eco_hold.tcl). The copies
# lacked the patches up to 2e69781, and the routes beside them broke corner and end-of-line rules
# against the patches once the wires came back: nine faults on part-final-15e and 16a, 18 on
# part-final-16c, which the router had not seen. The clean-ups of those runs' pairs
# (flow/rae_part/free_nets.txt, which PART_FREE_NETS names, and flow/rae_part/check_markers.rpt)
# ran in final_last and final_check up to 2e69781 and are off: the pairs belong to those layouts.
PART_FREE_NETS ?=
# The timing ECO runs twice, since its repair judges the nets that it adds on estimates
PART_LAST_ECO_ROUNDS ?= 1 2
# The last steps route the nets that they change incrementally, beside the other nets' wires as
# regular wiring (RAE_ECO_HOLD=0, flow/eco_hold.tcl): routed beside wires held as special wiring,
# which the router only avoids, they left corner and end-of-line faults that it did not count.
# A spacing rule for the routed nets (RAE_ECO_NDR_SPACING) was set up to 8f4c558 as a guard
# against those faults, but create_ndr refused its list (ODB-1009) and it never applied; it is off.
PART_LAST_NDR ?=
PART_LAST_ROUTE = RAE_ECO_HOLD=0 $(PART_LAST_NDR)
PART_LAST_SLEW_SETTINGS = RAE_ECO=$(ECO) RAE_ECO_SLEW_TARGET=100 RAE_ECO_ROUTE=held $(PART_LAST_ROUTE)
PART_LAST_ECO_SETTINGS = RAE_ECO=$(ECO) RAE_ECO_HOLD_MARGIN=5 RAE_ECO_SETUP_MARGIN=0 RAE_ECO_ROUTE=held $(PART_LAST_ROUTE) \
  RAE_ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/eco_clock_sinks.tcl RAE_ECO_CLOCK_CLUSTER=30

# The final stage runs as a chain of stages, each restoring the database that the stage before it
# saved, so that a stopped run goes on from the last one that ended. Each stage names only the
# scripts that it runs, so that a change to a later step keeps the earlier stages. The last steps
# are a stage each (final_last_slew, then final_last_eco1 and 2, one for each of
# PART_LAST_ECO_ROUNDS, which count from 1), since each incremental route of the partition takes
# about 85 minutes; final_last runs the clean-up of PART_FREE_NETS when it is set.
# final_last_slew removes the route markers of the stages before it first: a slew step that changes
# nothing exits before it clears them, and its clean-up rounds then took the 685 markers of
# final_slew's first route, which that stage's clean-up had mended, and freed their 546 nets
# again (part-final-18, stopped).
PART_ECO_SCRIPTS = flow/eco.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/rae_part/grt_layers.tcl \
  flow/eco_clock_sinks.tcl flow/eco_route.tcl flow/eco_clean.tcl
PART_SLEW_SCRIPTS = flow/eco_slew.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/rae_part/grt_layers.tcl \
  flow/eco_route.tcl flow/eco_clean.tcl
PART_VT_SCRIPTS = flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_extract.tcl flow/rae_part/grt_layers.tcl
PART_LAST_SCRIPTS = $(PART_ECO_SCRIPTS) flow/eco_last.tcl
PART_LAST_SLEW_SCRIPTS = flow/eco_slew.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/rae_part/grt_layers.tcl \
  flow/eco_clean.tcl
PART_CHECK_SCRIPTS = flow/eco_check.tcl flow/eco_pairs.tcl flow/eco_clean.tcl flow/eco_hold.tcl
PART_GRT = RAE_ECO_GRT_TCL=$(CURDIR)/flow/rae_part/grt_layers.tcl
PART_RUN = $(ORFS_LATE) NUM_CORES=$(PART_ROUTE_CORES)
PART_FILL = $(PART_RESULTS)/6_1_fill.odb
# Rounds of the router's check of the whole level after the held routes (flow/eco_check.tcl), each
# followed by a clean-up that frees both nets of every marker and the signal nets within half a
# micron of it (flow/eco_pairs.tcl). Off by default: the check in boxes reported 204 markers in one
# quarter of part-route-16's route, which the router had left with none; we take them for the
# checker's false markers at its tiles' edges, which a round would take for faults.
PART_CHECK_ROUNDS ?=
PART_CHECK_CLEAN = RAE_ECO_CLEAN_PICK_TCL=$(CURDIR)/flow/eco_pairs.tcl RAE_ECO_CLEAN_RADIUS=0.5
# Pairs that sign-off's routing check named on a run before, as markers (scripts/free_nets.py
# --markers): one clean-up round frees both nets of each and the signal nets beside it. Off; see
# PART_FREE_NETS above for the file of part-final-16a that it read up to 2e69781.
PART_CHECK_MARKERS ?=
# The pairs' clean-up frees the signal nets whose wires touch a marker's box (20 nm round it), not
# those within half a micron: on part-final-16 the half micron freed 231 nets beside the nine
# markers, and the route of the 241 nets beside the held wires stood at 691 violations (250 M2
# shorts) after its third pass, when it was stopped
PART_MARKERS_CLEAN = RAE_ECO_CLEAN_PICK_TCL=$(CURDIR)/flow/eco_pairs.tcl RAE_ECO_CLEAN_RADIUS=0
PART_REPORTS = $(PART_WORK)/reports/asap7/rae_part/base

# The first of the final stages is a target of its own, so that the early views below can follow it
.PHONY: final-eco-part final-part
final-eco-part: route-part
	$(STAGE) --name final_eco --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc \
	  $(PART_ECO_SCRIPTS) --outputs $(PART_RESULTS)/6_1_eco.odb $(PART_RESULTS)/6_1_fill.sdc $(PART_RESULTS)/6_final.sdc -- \
	  bash -c '$(ORFS_LATE) $(ECO_SETTINGS) $(PART_GRT) RAE_ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/eco_clock_sinks.tcl \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  $(PART_RUN) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route && \
	  for round in $(ECO_CLEAN_ROUNDS); do $(PART_RUN) $(ECO_CLEAN_SETTINGS) RAE_ECO_CLEAN_ROUND=$$round run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_clean$$round || exit 1; done && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_1_eco.odb'

final-part: final-eco-part
	$(STAGE) --name final_slew --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_1_eco.odb $(PART_SLEW_SCRIPTS) \
	  --outputs $(PART_RESULTS)/6_2_slew.odb -- \
	  bash -c 'cp $(PART_RESULTS)/6_1_eco.odb $(PART_FILL) && \
	  $(PART_RUN) $(ECO_SETTINGS) $(PART_GRT) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_1_eco_slew && \
	  $(PART_RUN) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_route && \
	  for round in $(ECO_CLEAN_ROUNDS); do $(PART_RUN) $(ECO_CLEAN_SETTINGS) RAE_ECO_CLEAN_ROUND=$$round run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_clean$$round || exit 1; done && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_2_slew.odb'
	$(STAGE) --name final_vt --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_2_slew.odb $(PART_VT_SCRIPTS) \
	  --outputs $(PART_RESULTS)/6_3_vt.odb -- \
	  bash -c 'cp $(PART_RESULTS)/6_2_slew.odb $(PART_FILL) && \
	  $(PART_RUN) RAE_ECO=$(ECO) $(PART_GRT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_3_vt.odb'
	$(STAGE) --name final_last_slew --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_3_vt.odb $(PART_LAST_SLEW_SCRIPTS) \
	  --outputs $(PART_RESULTS)/6_4_0_last.odb -- \
	  bash -c 'cp $(PART_RESULTS)/6_3_vt.odb $(PART_FILL) && rm -f $(PART_REPORTS)/5_route_eco_drc.rpt && \
	  $(PART_RUN) $(PART_LAST_SLEW_SETTINGS) $(PART_GRT) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_last && \
	  for round in $(ECO_CLEAN_ROUNDS); do $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=$$round $(PART_LAST_ROUTE) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_last_clean$$round || exit 1; done && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_4_0_last.odb'
	previous=0; for last in $(PART_LAST_ECO_ROUNDS); do \
	  $(STAGE) --name final_last_eco$$last --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_4_$${previous}_last.odb $(PART_LAST_SCRIPTS) \
	    --outputs $(PART_RESULTS)/6_4_$${last}_last.odb -- \
	    bash -c 'cp $(PART_RESULTS)/6_4_'$$previous'_last.odb $(PART_FILL) && \
	    $(PART_RUN) $(PART_LAST_ECO_SETTINGS) $(PART_GRT) run RUN_SCRIPT=$(CURDIR)/flow/eco_last.tcl RUN_LOG_NAME_STEM=6_1_eco_last'$$last' && \
	    for round in $(ECO_CLEAN_ROUNDS); do $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=$$round $(PART_LAST_ROUTE) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_last'$$last'_clean$$round || exit 1; done && \
	    cp $(PART_FILL) $(PART_RESULTS)/6_4_'$$last'_last.odb' || exit 1; previous=$$last; done
	$(STAGE) --name final_last --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_4_$(lastword 0 $(PART_LAST_ECO_ROUNDS))_last.odb \
	  $(PART_LAST_SCRIPTS) $(PART_FREE_NETS) --outputs $(PART_RESULTS)/6_4_last.odb -- \
	  bash -c 'cp $(PART_RESULTS)/6_4_$(lastword 0 $(PART_LAST_ECO_ROUNDS))_last.odb $(PART_FILL) && \
	  if [ -n "$(PART_FREE_NETS)" ]; then \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=1 $(PART_LAST_ROUTE) RAE_ECO_FREE_NETS=$(CURDIR)/$(PART_FREE_NETS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_free && \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=2 $(PART_LAST_ROUTE) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_free_clean2; fi && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_4_last.odb'
	$(STAGE) --name final_check --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_4_last.odb $(PART_CHECK_SCRIPTS) $(PART_CHECK_MARKERS) \
	  --outputs $(PART_RESULTS)/6_5_check.odb -- \
	  bash -c 'cp $(PART_RESULTS)/6_4_last.odb $(PART_FILL) && \
	  for check in $(PART_CHECK_ROUNDS); do \
	    $(PART_RUN) RAE_ECO=$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_1_eco_check$$check || exit 1; \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=1 $(PART_LAST_ROUTE) $(PART_CHECK_CLEAN) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_check$${check}_clean || exit 1; \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=2 $(PART_LAST_ROUTE) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_check$${check}_clean2 || exit 1; done && \
	  if [ -n "$(PART_CHECK_MARKERS)" ]; then cp $(PART_CHECK_MARKERS) $(PART_REPORTS)/5_route_eco_drc.rpt && \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=1 $(PART_LAST_ROUTE) $(PART_MARKERS_CLEAN) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_markers_clean && \
	    $(PART_RUN) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=2 $(PART_LAST_ROUTE) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_markers_clean2; fi && \
	  cp $(PART_FILL) $(PART_RESULTS)/6_5_check.odb'
	$(STAGE) --name final --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_5_check.odb flow/final.tcl \
	  --outputs $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef \
	  $(PART_RESULTS)/6_final.sdc -- \
	  bash -c 'cp $(PART_RESULTS)/6_5_check.odb $(PART_FILL) && \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report'
# The top merges the partition's GDS as it is (rae_part.gds, a copy of 6_final.gds, the file that
# the partition's sign-off judges); the top's own grid vias carry names of their own
# (flow/rae_top/unique_vias.tcl), so that no cell of the two levels shares a name and a shape.
	$(STAGE) --name gds --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/6_final.odb \
	  --outputs $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/rae_part.gds -- \
	  bash -c '$(ORFS_LATE) do-gds && cp $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/rae_part.gds'

# Partition views for the top: LEF and one Liberty per corner, each corner in a session of its own
# (with both loaded, the fast view takes the slow clock-to-output). The Liberty comes from a copy
# of the constraints without set_driving_cell, which write_timing_model would count into every arc,
# and without the test pins' case analysis, so that one view serves the top in both modes.
PART_VIEW_SDC := $(PART_WORK)/views.sdc
PART_VIEW_SOURCE ?= 6_final

.PHONY: views-part write-views-part
views-part: final-part
	$(MAKE) --no-print-directory write-views-part

# The folder and stage names of the views that write-views-part writes
PART_VIEW_DIR ?= $(PART_RESULTS)
PART_VIEW_STAGE ?= view

write-views-part:
	grep -v -e set_driving_cell -e set_case_analysis constraints/rae_part.func.sdc > $(PART_VIEW_SDC)
	mkdir -p $(PART_VIEW_DIR)
	for corner in slow fast typical; do \
	  $(STAGE) --name $(PART_VIEW_STAGE)_$$corner --inputs $(PART_LATE_SETUP) $(PART_RESULTS)/$(PART_VIEW_SOURCE).odb \
	    $(PART_VIEW_SDC) flow/views.tcl --outputs $(PART_VIEW_DIR)/rae_part_$$corner.lib -- \
	    $(ORFS_LATE) run CORNERS=$$corner RAE_VIEW_CORNER=$$corner RAE_VIEW_SOURCE=$(PART_VIEW_SOURCE) \
	    RAE_VIEW_SDC=$(abspath $(PART_VIEW_SDC)) RAE_VIEW_DIR=$(abspath $(PART_VIEW_DIR)) \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_$(PART_VIEW_STAGE)_$$corner || exit 1; \
	done

# Views of the routed partition after its first timing ECO (6_1_eco), from which the top is built
# to its route while the partition's last final stages run; the top's final stage reads the final
# views. The routed block's clock latency is in them, which views of the placed or clock-tree block
# lack.
PART_ECO_VIEWS := $(PART_WORK)/views_eco
.PHONY: eco-views-part
eco-views-part: final-eco-part
	$(MAKE) --no-print-directory write-views-part PART_VIEW_SOURCE=6_1_eco PART_VIEW_DIR=$(PART_ECO_VIEWS) \
	  PART_VIEW_STAGE=eco_view

# Early views from the placed database, so that the top can be placed before the partition is routed
.PHONY: abstract-part
abstract-part: place-part
	$(MAKE) --no-print-directory write-views-part PART_VIEW_SOURCE=3_6_place_repair

# Top level
include flow/rae_top/top.mk

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist and SDC
VIEWS := build/views

.PHONY: views
views: views-part views-top
	mkdir -p $(VIEWS)
	for level in rae_part:$(PART_RESULTS) rae_top:$(TOP_RESULTS); do \
	  name=$${level%%:*}; results=$${level#*:}; \
	  if [ $$name = rae_part ]; then cp $$results/rae_part.gds $(VIEWS)/$$name.gds; \
	  else $(PYTHON_EXE) scripts/gds_unique_vias.py $$results/6_final.gds $(VIEWS)/$$name.gds $${name}_; fi; \
	  cp $$results/$$name.lef $(VIEWS)/$$name.lef; \
	  cp $$results/$${name}_slow.lib $$results/$${name}_fast.lib $$results/$${name}_typical.lib $(VIEWS)/; \
	  cp $$results/6_final.v $(VIEWS)/$$name.v; \
	  cp $$results/$${name}_slow.spef $$results/$${name}_fast.spef $$results/$${name}_typical.spef $(VIEWS)/; \
	  cp constraints/$$name.func.sdc constraints/$$name.shift.sdc $(VIEWS)/; \
	done

# The project's own checks on the routed levels, beside the sign-off command. Each writes its
# report under build/checks; a failing check fails the target after all have run.
CHECKS := build/checks
PART_FINAL := $(PART_RESULTS)/6_final
TOP_FINAL := $(TOP_RESULTS)/6_final
OWN_CHECKS := check-vt check-outline scan-flush flat-timing port-skew ir-split drc-nested gds-same

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

check-vt:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_vt.py $(PART_FINAL).v $(PART_FINAL).gds 2>&1 | tee $(CHECKS)/vt_rae_part.txt
	$(PYTHON_EXE) scripts/check_vt.py --top rae_top $(TOP_FINAL).v $(TOP_FINAL).gds 2>&1 | tee $(CHECKS)/vt_rae_top.txt

check-outline:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_outline.py --part $(PART_FINAL).odb --top $(TOP_FINAL).odb \
	  --top-synth $(TOP_RESULTS)/1_synth.odb --report $(CHECKS)/outline.txt

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(PART_FINAL).v --chains $(PART_WORK)/scan_chains.txt \
	  --work $(CHECKS)/scan_part --jobs 4 2>&1 | tee $(CHECKS)/scan_rae_part.txt
	$(PYTHON) scripts/scan_flush.py --netlist $(TOP_FINAL).v --chains $(TOP_WORK)/scan_chains.txt \
	  --part-netlist $(PART_FINAL).v --part-chains $(PART_WORK)/scan_chains.txt \
	  --work $(CHECKS)/scan_top --jobs 4 2>&1 | tee $(CHECKS)/scan_rae_top.txt

# The partition's GDS copy that the top reads against the GDS that sign-off's partition run judged
gds-same:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/gds_same_shapes.py $(PART_FINAL).gds $(PART_RESULTS)/rae_part.gds 2>&1 | tee $(CHECKS)/gds_same.txt

# The top's M4.W.3 markers against the SRAMs inside the partitions (read sign-off's top run first):
# the top's run reads the SRAM in the partition's GDS as an empty cell, where the partition's run
# takes it as a black box drawn as its LEF pins; every marker of the rule must lie inside an SRAM
drc-nested:
	mkdir -p $(CHECKS)
	openroad -python -no_splash -exit scripts/drc_nested_blackbox.py boxes --top-odb $(TOP_FINAL).odb \
	  --block-odb $(PART_FINAL).odb --block rae_part --macro fakeram_256x128 --out $(CHECKS)/sram_outlines.txt
	$(PYTHON) scripts/drc_nested_blackbox.py check --markers build/signoff/rae_top/drc/violations.txt \
	  --boxes $(CHECKS)/sram_outlines.txt --rule M4.W.3 2>&1 | tee $(CHECKS)/drc_nested.txt

# The held routes' copy of the wires (flow/eco_hold.tcl) against the wires, on a routed database:
# every routing and cut layer must come out the same. RAE_HOLD_SCRIPT names another copy to try.
HOLD_CHECK_DB ?= $(PART_RESULTS)/5_route.odb
.PHONY: hold-copy-check
hold-copy-check:
	mkdir -p $(CHECKS)/hold_copy
	RAE_HOLD_DB=$(HOLD_CHECK_DB) RAE_HOLD_OUT=$(CHECKS)/hold_copy/level \
	  openroad -no_init -no_splash -exit scripts/hold_copy.tcl
	$(PYTHON_EXE) scripts/hold_copy_check.py $(CHECKS)/hold_copy/level_wired.def $(CHECKS)/hold_copy/level_held.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef 2>&1 | grep -v '^Warning' | tee $(CHECKS)/hold_copy.txt
	grep -q 'hold copy check: PASS' $(CHECKS)/hold_copy.txt

# Probe of the routes of changed nets on the routed partition (scripts/held_route_probe.tcl): every
# PROBE_EVERY-th signal net inside PROBE_WINDOW (um) is routed again, beside the rest held
# (PROBE_HOLD=1) or incrementally (PROBE_HOLD=0), and the router's checker reads the window
# before and after; reports in build/checks, the log in the partition's logs (probe_PROBE_NAME)
PROBE_WINDOW ?= 90 130 118 150
PROBE_EVERY ?= 4
PROBE_HOLD ?= 0
PROBE_NAME ?= hold$(PROBE_HOLD)
.PHONY: probe-part
probe-part:
	mkdir -p $(CHECKS)
	$(PART_RUN) RAE_HOLD_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RAE_PROBE_HOLD=$(PROBE_HOLD) \
	  RAE_PROBE_WINDOW="$(PROBE_WINDOW)" RAE_PROBE_EVERY=$(PROBE_EVERY) \
	  RAE_PROBE_OUT=$(abspath $(CHECKS))/probe_$(PROBE_NAME) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/held_route_probe.tcl RUN_LOG_NAME_STEM=probe_$(PROBE_NAME)

# Port delays count from the reference registers of sign-off's top run (run the top's sign-off first)
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_FINAL).v --part-netlist $(PART_FINAL).v \
	  --top-spef $(TOP_FINAL).spef --part-spef $(PART_FINAL).spef --threads 4 --out $(CHECKS)/flat \
	  --reference-run build/signoff/rae_top

# The top on the partition's Liberty views, against flat timing (run flat-timing and views first)
.PHONY: view-timing
view-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_FINAL).v --part-views $(VIEWS) \
	  --top-spef $(TOP_FINAL).spef --threads 4 --out $(CHECKS)/views --reference-run build/signoff/rae_top || true
	$(PYTHON) scripts/compare_views.py --flat $(CHECKS)/flat/flat_summary.csv \
	  --views $(CHECKS)/views/views_summary.csv --out $(CHECKS)/views/compare.md

# The port budgets of the partition assume at most 60 ps of spread at its port registers
port-skew:
	scripts/port_skew.sh $(PART_FINAL).odb constraints/rae_part.func.sdc 60 $(CHECKS)/skew_rae_part \
	  $(PART_FINAL).spef

ir-split:
	$(PYTHON) scripts/ir_split.py --level part --db $(PART_FINAL).odb --out $(CHECKS)/ir_rae_part
	$(PYTHON) scripts/ir_split.py --level top --db $(TOP_FINAL).odb \
	  --part-report $(CHECKS)/ir_rae_part/ir_rae_part.rpt --out $(CHECKS)/ir_rae_top

# Every level from a clean checkout to GDS, the sign-off command on each, then the own checks
.PHONY: signoff
signoff: views
	failed=""; \
	signoff run signoff/rae_part.toml || failed="$$failed rae_part"; \
	signoff run signoff/rae_top.toml || failed="$$failed rae_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Four-state run of the top in Icarus: no control output unknown after either reset
.PHONY: four-state
four-state:
	tests/four_state/run_four_state.sh build/four_state

# SymbiYosys proofs of the top's mutant survivors that the sign-off tool does not try at this size
.PHONY: prove
prove:
	tests/formal/prove.sh build/formal

# Unit tests: models and unit benches
.PHONY: test
test:
	$(PYTHON) -m pytest -q model
	tests/run_unit_benches.sh
	PYTHON_EXE=$(PYTHON_EXE) tests/run_check_cases.sh
