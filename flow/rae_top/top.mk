# Top level rae_top: synthesis, floorplan and placement in ORFS. Included by the Makefile, which
# gives FLOW_HOME, PYTHON, PLATFORM_DIR, the platform target, SYNTH_DONT_USE, PLACE_DONT_USE and
# the partition's PART_RESULTS.

TOP_CONFIG  := flow/rae_top/config.mk
TOP_WORK    := build/rae_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rae_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_SDC     := constraints/rae_top.func.sdc constraints/rae_top.shift.sdc
TOP_RTL     ?= $(sort $(wildcard rtl/*.sv))
TOP_CORES   ?= 4

# The partition's abstract, where its flow writes it
TOP_PART_VIEWS ?= $(PART_RESULTS)
TOP_VIEWS = $(addprefix $(TOP_PART_VIEWS)/, rae_part.lef rae_part_slow.lib rae_part_fast.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) NUM_CORES=$(TOP_CORES) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) WORK_HOME=$(abspath $(TOP_WORK)) \
  RAE_TOP_RTL="$(abspath $(TOP_RTL))" RAE_PART_VIEWS=$(abspath $(TOP_PART_VIEWS))
TOP_STAGE = $(PYTHON) flow/stage.py --stamps $(TOP_STAMPS)
TOP_SETUP = $(TOP_CONFIG) $(PLATFORM_DIR)/.derived_from

# Netlist only: the partition is a black box, so no abstract is needed yet
.PHONY: synth-top
synth-top: platform
	$(TOP_STAGE) --name synth --inputs $(TOP_SETUP) $(TOP_RTL) $(TOP_SDC) flow/rae_top/synth_blackbox.tcl \
	  --outputs $(TOP_RESULTS)/1_2_yosys.v -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

.PHONY: floorplan-top
floorplan-top: synth-top
	$(TOP_STAGE) --name floorplan --inputs $(TOP_SETUP) $(TOP_VIEWS) $(TOP_RESULTS)/1_2_yosys.v \
	  flow/rae_top/plan.tcl flow/rae_top/die.tcl flow/rae_top/pins.tcl flow/rae_part/scan_swap.tcl \
	  --outputs $(TOP_RESULTS)/2_1_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-1_synth do-2_1_floorplan do-2_floorplan.sdc
	$(TOP_STAGE) --name macro_place --inputs $(TOP_SETUP) $(TOP_RESULTS)/2_1_floorplan.odb \
	  flow/rae_top/plan.tcl flow/rae_top/macros.tcl \
	  --outputs $(TOP_RESULTS)/2_2_floorplan_macro.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_2_floorplan_macro
	$(TOP_STAGE) --name tapcell --inputs $(TOP_SETUP) $(TOP_RESULTS)/2_2_floorplan_macro.odb \
	  --outputs $(TOP_RESULTS)/2_3_floorplan_tapcell.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_3_floorplan_tapcell
	$(TOP_STAGE) --name pdn --inputs $(TOP_SETUP) $(TOP_RESULTS)/2_3_floorplan_tapcell.odb \
	  flow/rae_top/plan.tcl flow/rae_top/pdn.tcl \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-2_4_floorplan_pdn do-2_floorplan

# Feed points for the sign-off configuration, from the grid as built; rerun when the outline moves
.PHONY: bumps-top
bumps-top: floorplan-top
	openroad -python -exit flow/rae_top/bumps.py $(TOP_RESULTS)/2_floorplan.odb flow/rae_top/bumps.toml

# Global placement with the scan chains, then detailed placement and setup repair
.PHONY: place-top
place-top: floorplan-top
	$(TOP_STAGE) --name global_place --inputs $(TOP_SETUP) $(TOP_RESULTS)/2_floorplan.odb \
	  flow/rae_top/scan_stitch.tcl \
	  --outputs $(TOP_RESULTS)/3_3_place_gp.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/gpl.odb
	$(TOP_STAGE) --name resize --inputs $(TOP_SETUP) $(TOP_RESULTS)/3_3_place_gp.odb \
	  --outputs $(TOP_RESULTS)/3_4_place_resized.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized
	$(TOP_STAGE) --name detail_place --inputs $(TOP_SETUP) $(TOP_RESULTS)/3_4_place_resized.odb \
	  --outputs $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_STAGE) --name place_repair --inputs $(TOP_SETUP) $(TOP_RESULTS)/3_place.odb \
	  flow/rae_top/place_repair.tcl flow/rae_part/timing_report.tcl \
	  --outputs $(TOP_RESULTS)/3_6_place_repair.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/rae_top/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(TOP_RESULTS)/3_6_place_repair.odb $(TOP_WORK)/placed.odb
