# Sennet-RAE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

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

# Global placement, scan stitching and the flow's own checks: the CI flow
.PHONY: gpl-part
gpl-part: floorplan-part
	$(STAGE) --name global_place --inputs $(PART_SETUP) $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc \
	  flow/rae_part/scan_stitch.tcl \
	  --outputs $(PART_RESULTS)/3_3_place_gp.odb $(PART_WORK)/scan_chains.txt -- \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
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

# Partition views for the top, from the placed database: LEF and one Liberty per corner, each
# corner in a session of its own (with both loaded, the fast view takes the slow clock-to-output)
PART_VIEW_SDC := $(PART_WORK)/views.sdc

.PHONY: abstract-part
abstract-part: place-part
	grep -v set_driving_cell constraints/rae_part.func.sdc > $(PART_VIEW_SDC)
	for corner in slow fast; do \
	  $(STAGE) --name abstract_$$corner --inputs $(PART_SETUP) $(PART_WORK)/placed.odb $(PART_VIEW_SDC) \
	    flow/rae_part/abstract.tcl --outputs $(PART_RESULTS)/rae_part_$$corner.lib -- \
	    $(ORFS) run CORNERS=$$corner RAE_VIEW_CORNER=$$corner RAE_VIEW_SOURCE=3_6_place_repair \
	    RAE_VIEW_SDC=$(abspath $(PART_VIEW_SDC)) RAE_VIEW_DIR=$(abspath $(PART_RESULTS)) \
	    RUN_SCRIPT=$(CURDIR)/flow/rae_part/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_$$corner; \
	done

# Top level
include flow/rae_top/top.mk

# Unit tests: models and unit benches
.PHONY: test
test:
	$(PYTHON) -m pytest -q model
	tests/run_unit_benches.sh
