# Top level rae_top: synthesis, floorplan and placement in ORFS. Included by the Makefile, which
# gives FLOW_HOME, PYTHON, PLATFORM_DIR, the platform target, SYNTH_DONT_USE, PLACE_DONT_USE and
# the partition's PART_RESULTS.

TOP_CONFIG  := flow/rae_top/config.mk
TOP_WORK    := build/rae_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rae_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rae_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_SDC     := constraints/rae_top.func.sdc constraints/rae_top.shift.sdc
TOP_RTL     ?= $(sort $(wildcard rtl/*.sv))
TOP_CORES   ?= 4
# The detailed router runs alone once the partition's router is done, so it may take more threads
TOP_ROUTE_CORES ?= $(TOP_CORES)

# The partition's views that the top is built on to its route: those of the routed partition after
# its first timing ECO (eco-views-part), so that the top can be built while the partition's last
# final stages run. TOP_PART_VIEWS_TARGET is the target that writes them.
TOP_PART_VIEWS ?= $(PART_ECO_VIEWS)
TOP_PART_VIEWS_TARGET ?= eco-views-part
TOP_VIEWS = $(addprefix $(TOP_PART_VIEWS)/, rae_part.lef rae_part_slow.lib rae_part_fast.lib rae_part_typical.lib)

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
floorplan-top: synth-top $(TOP_PART_VIEWS_TARGET)
	$(TOP_STAGE) --name floorplan --inputs $(TOP_SETUP) $(TOP_VIEWS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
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

# Clock tree, routing and GDS
TOP_LATE = flow/rae_top/late.mk
TOP_LATE_SETUP = $(TOP_LATE) $(TOP_SETUP)
TOP_ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_LATE) NUM_CORES=$(TOP_CORES) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) WORK_HOME=$(abspath $(TOP_WORK)) \
  RAE_TOP_RTL="$(abspath $(TOP_RTL))" RAE_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
  DONT_USE_CELLS="$(PLACE_DONT_USE)" $(if $(RAE_PART_INSERTION),"RAE_PART_INSERTION=$(RAE_PART_INSERTION)")

# The tree reads the partition's insertion delay from its views. Views from a placed partition have
# none yet: give it then as RAE_PART_INSERTION="slow PS fast PS".

.PHONY: cts-top
cts-top: place-top
	$(TOP_STAGE) --name cts --inputs $(TOP_LATE_SETUP) $(TOP_VIEWS) $(TOP_RESULTS)/3_6_place_repair.odb \
	  $(TOP_RESULTS)/3_place.sdc flow/rae_top/cts.tcl flow/rae_top/cts_report.tcl flow/rae_top/plan.tcl constraints/rae_top.func.sdc \
	  --outputs $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_1_cts.sdc -- \
	  $(TOP_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/rae_top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(TOP_STAGE) --name scan_enable --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_1_cts.sdc \
	  flow/scan_enable.tcl --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	  $(TOP_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl RUN_LOG_NAME_STEM=4_2_scan_enable

.PHONY: route-top
route-top: cts-top
	$(TOP_STAGE) --name global_route --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc -- \
	  $(TOP_ORFS_LATE) do-5_1_grt
	$(TOP_STAGE) --name detail_route --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/5_1_grt.odb \
	  --outputs $(TOP_RESULTS)/5_2_route.odb -- \
	  $(TOP_ORFS_LATE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	$(TOP_STAGE) --name fillcell --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	  $(TOP_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

# The final step's two stages with full routes (final_eco and final_slew) time the partitions on the
# views that the top was built on, so that they can run while the partition's last final stages
# run. The stages after them (the last timing ECO with held routes, the report and the GDS) read the
# partition's final views and GDS from TOP_FINAL_VIEWS, which TOP_FINAL_VIEWS_TARGET writes: the
# last ECO repairs against the views of the partition as it is signed off.
TOP_ROUTE_VIEWS ?= $(TOP_PART_VIEWS)
TOP_ROUTE_VIEWS_FILES = $(addprefix $(TOP_ROUTE_VIEWS)/, rae_part.lef rae_part_slow.lib rae_part_fast.lib rae_part_typical.lib)
TOP_FINAL_VIEWS ?= $(PART_RESULTS)
TOP_FINAL_VIEWS_TARGET ?= views-part
TOP_FINAL_VIEWS_FILES = $(addprefix $(TOP_FINAL_VIEWS)/, rae_part.lef rae_part_slow.lib rae_part_fast.lib rae_part_typical.lib)
# The final step routes the whole top again, twice; its runs in runs/README.rst (top-final-9 to
# top-final-12) took 8 threads, and a route repeats exactly only at the same thread count
TOP_FINAL_CORES ?= 8
TOP_ORFS_FINAL = $(TOP_ORFS_LATE) NUM_CORES=$(TOP_FINAL_CORES) RAE_PART_VIEWS=$(abspath $(TOP_FINAL_VIEWS))
TOP_ORFS_ROUTE = $(TOP_ORFS_LATE) NUM_CORES=$(TOP_FINAL_CORES) RAE_PART_VIEWS=$(abspath $(TOP_ROUTE_VIEWS))

# The slew step (flow/eco_slew.tcl) at the top splits no clock net and repairs no timing on the new
# nets: on top-final-10 it split the strip's clock trunk and repaired hold to 20 ps while the new
# nets had no parasitics, and the full route after it read -267.7 ps of setup and -56.6 ps of hold
# (runs/README.rst, ninth pass). Its target is 75% of the limit, since after the full route that
# follows it load pins that had passed read up to 395 ps (u_fanout/wire6320/A, top-final-12's
# first try at 85%). It upsizes drivers over the target, and gives the scan inputs
# under 10 ps of hold slack hold cells up to 30 ps, since the full route after the timing ECO moved
# one scan link by 27 ps (top-final-11). A split net gets a chain of buffers where its driver
# lies more than 80 um from its loads, so that no leg is longer (on top-final-12 every first leg of
# 167 um or more read 0.33 to 0.40 ns, from a BUFx2 or a BUFx16f alike), each buffer at the free
# place that makes its longer leg shortest. The threshold swap follows each full route. The step's
# rule for long nets (RAE_ECO_SLEW_MAX_SPAN) is not set: at 150 um, with each clock leaf fed from its
# nearest driver, it cleared every slew pin of top-final-13c, but the chains on the path into the
# strip gate's enable took setup to -49.5 ps, and the port-register skew read 62.6 ps against 62.5
# (runs/README.rst, eleventh pass). The last step
# gives the top's grid vias names of their own (flow/rae_top/unique_vias.tcl), so that the GDS
# merge reads the partition's GDS as its sign-off judged it.
TOP_SLEW_SETTINGS = RAE_ECO_SLEW_UPSIZE=1 RAE_ECO_SLEW_AVOID_MACROS=1 RAE_ECO_SLEW_SCAN_HOLD="10 30" \
  RAE_ECO_SLEW_TARGET=75 RAE_ECO_SLEW_SKIP_BLOCKS=1 RAE_ECO_SLEW_MAX_LEG=80
# The last threshold swap asks 40 ps of setup at the partitions' reset pins, which the top times on
# the partition's view without the derate inside the partition (flat timing read -16.3 ps where the
# top read +14.5 ps on top-final-11)
TOP_VT_PINS = u_part_*/rst_n 40
# A last slew step after the grid's via names, on pins over the limit itself, whose new nets are
# routed beside the held wires of the rest: top-final-13 left one pin (wire5762/A, 0.375 ns at SS,
# 201 um from its driver) that the first step had read under its target
TOP_SLEW_LAST_SETTINGS = RAE_ECO_SLEW_AVOID_MACROS=1 RAE_ECO_SLEW_TARGET=100 RAE_ECO_SLEW_SKIP_BLOCKS=1 \
  RAE_ECO_SLEW_MAX_LEG=80 RAE_ECO_ROUTE=held RAE_ECO_HOLD=0
# A last timing ECO (flow/eco_last.tcl) routes only the nets that it changes, and a threshold swap
# follows it: after the full routes the swap left setup at -48.1 ps, since it drops the resizes of
# its repair (u_ingress/place3893), and hold at -3.8 ps (top-final-15a); the last ECO alone read
# -15.2 ps and +6.6 ps (top-final-15b). It runs twice, with 5 ps of setup margin, since its repair
# judges the nets that it changes on estimates. The last steps and their clean-up rounds route the
# nets that they change incrementally, beside the other wires as regular wiring (RAE_ECO_HOLD=0,
# flow/eco_hold.tcl): beside wires held as special wiring they left corner faults that the router
# did not count (top-final-15b: two).
TOP_LAST_ECO_ROUNDS ?= 1 2
TOP_LAST_ECO_SETTINGS = RAE_ECO=$(ECO) RAE_ECO_HOLD_MARGIN=5 RAE_ECO_SETUP_MARGIN=5 RAE_ECO_ROUTE=held RAE_ECO_HOLD=0

# The final stage runs as five stages, each restoring the database that the stage before it saved,
# so that a stopped run goes on from the last one that ended. Each stage names only the scripts
# that it runs. final_slew removes the timing ECO's route markers first, since a slew step that
# changes nothing leaves them, and its clean-up rounds would free their nets again (as at the
# partition's last slew step on part-final-18). The router's check of the whole level and its clean-up rounds (as at the partition,
# PART_CHECK_ROUNDS) are off by default.
TOP_ECO_SCRIPTS = flow/eco.tcl flow/eco_hold.tcl flow/eco_clean.tcl flow/eco_extract.tcl flow/eco_route.tcl \
  flow/rae_top/layer_rc.tcl flow/rae_top/port_balance.tcl flow/rae_top/reset_drive.tcl flow/eco_vt.tcl \
  flow/eco_vt_apply.tcl
TOP_SLEW_SCRIPTS = $(TOP_ECO_SCRIPTS) flow/eco_slew.tcl flow/rae_top/unique_vias.tcl
TOP_LAST_SCRIPTS = $(TOP_ECO_SCRIPTS) flow/eco_slew.tcl flow/eco_last.tcl
TOP_CHECK_SCRIPTS = flow/eco_check.tcl flow/eco_pairs.tcl flow/eco_clean.tcl flow/eco_hold.tcl
TOP_FILL = $(TOP_RESULTS)/6_1_fill.odb
TOP_CHECK_ROUNDS ?=

.PHONY: final-route-top final-top
final-route-top: route-top
	$(TOP_STAGE) --name final_eco --inputs $(TOP_LATE_SETUP) $(TOP_ROUTE_VIEWS_FILES) $(TOP_RESULTS)/5_route.odb \
	  $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_SCRIPTS) \
	  --outputs $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc -- \
	  bash -c '$(TOP_ORFS_ROUTE) $(ECO_SETTINGS) RAE_ECO_PRE_REPAIR_TCL="$(CURDIR)/flow/rae_top/reset_drive.tcl $(CURDIR)/flow/rae_top/port_balance.tcl" \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  $(TOP_ORFS_ROUTE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route && \
	  for round in $(ECO_CLEAN_ROUNDS); do $(TOP_ORFS_ROUTE) $(ECO_CLEAN_SETTINGS) RAE_ECO_CLEAN_ROUND=$$round run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_clean$$round || exit 1; done && \
	  $(TOP_ORFS_ROUTE) RAE_ECO=$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt && \
	  cp $(TOP_FILL) $(TOP_RESULTS)/6_1_eco.odb'
	$(TOP_STAGE) --name final_slew --inputs $(TOP_LATE_SETUP) $(TOP_ROUTE_VIEWS_FILES) $(TOP_RESULTS)/6_1_eco.odb \
	  $(TOP_SLEW_SCRIPTS) --outputs $(TOP_RESULTS)/6_2_slew.odb -- \
	  bash -c 'cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_FILL) && rm -f $(TOP_REPORTS)/5_route_eco_drc.rpt && \
	  $(TOP_ORFS_ROUTE) $(ECO_SETTINGS) $(TOP_SLEW_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_1_eco_slew && \
	  $(TOP_ORFS_ROUTE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_route && \
	  for round in $(ECO_CLEAN_ROUNDS); do $(TOP_ORFS_ROUTE) $(ECO_CLEAN_SETTINGS) RAE_ECO_CLEAN_ROUND=$$round run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_slew_clean$$round || exit 1; done && \
	  $(TOP_ORFS_ROUTE) RAE_ECO=$(ECO) RAE_ECO_VT_PINS="$(TOP_VT_PINS)" run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_slew_vt && \
	  $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/rae_top/unique_vias.tcl RUN_LOG_NAME_STEM=6_1_unique_vias && \
	  cp $(TOP_FILL) $(TOP_RESULTS)/6_2_slew.odb'

final-top: final-route-top $(TOP_FINAL_VIEWS_TARGET)
	$(TOP_STAGE) --name final_last --inputs $(TOP_LATE_SETUP) $(TOP_FINAL_VIEWS_FILES) $(TOP_RESULTS)/6_2_slew.odb \
	  $(TOP_LAST_SCRIPTS) --outputs $(TOP_RESULTS)/6_3_last.odb -- \
	  bash -c 'cp $(TOP_RESULTS)/6_2_slew.odb $(TOP_FILL) && \
	  $(TOP_ORFS_FINAL) $(ECO_SETTINGS) $(TOP_SLEW_LAST_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_slew_last && \
	  for last in $(TOP_LAST_ECO_ROUNDS); do $(TOP_ORFS_FINAL) $(TOP_LAST_ECO_SETTINGS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_last.tcl RUN_LOG_NAME_STEM=6_1_eco_last$$last || exit 1; \
	    for round in $(ECO_CLEAN_ROUNDS); do $(TOP_ORFS_FINAL) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=$$round RAE_ECO_HOLD=0 run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_last$${last}_clean$$round || exit 1; done; done && \
	  $(TOP_ORFS_FINAL) RAE_ECO=$(ECO) RAE_ECO_VT_PINS="$(TOP_VT_PINS)" run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_last_vt && \
	  cp $(TOP_FILL) $(TOP_RESULTS)/6_3_last.odb'
	$(TOP_STAGE) --name final_check --inputs $(TOP_LATE_SETUP) $(TOP_FINAL_VIEWS_FILES) $(TOP_RESULTS)/6_3_last.odb \
	  $(TOP_CHECK_SCRIPTS) --outputs $(TOP_RESULTS)/6_4_check.odb -- \
	  bash -c 'cp $(TOP_RESULTS)/6_3_last.odb $(TOP_FILL) && \
	  for check in $(TOP_CHECK_ROUNDS); do \
	    $(TOP_ORFS_FINAL) RAE_ECO=$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_1_eco_check$$check || exit 1; \
	    $(TOP_ORFS_FINAL) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=1 RAE_ECO_CLEAN_PICK_TCL=$(CURDIR)/flow/eco_pairs.tcl RAE_ECO_CLEAN_RADIUS=0.5 run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_check$${check}_clean || exit 1; \
	    $(TOP_ORFS_FINAL) RAE_ECO=$(ECO) RAE_ECO_CLEAN_ROUND=2 run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_1_eco_check$${check}_clean2 || exit 1; done && \
	  cp $(TOP_FILL) $(TOP_RESULTS)/6_4_check.odb'
	$(TOP_STAGE) --name final --inputs $(TOP_LATE_SETUP) $(TOP_FINAL_VIEWS_FILES) $(TOP_RESULTS)/6_4_check.odb \
	  flow/final.tcl --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc -- \
	  bash -c 'cp $(TOP_RESULTS)/6_4_check.odb $(TOP_FILL) && \
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report'
	$(TOP_STAGE) --name gds --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_VIEWS)/rae_part.gds \
	  --outputs $(TOP_RESULTS)/6_final.gds -- \
	  $(TOP_ORFS_FINAL) do-gds

# Views of the top for chip integration, each corner in a session of its own, on the partition views
# that the final step timed the top on
TOP_VIEW_SDC := $(TOP_WORK)/views.sdc

.PHONY: views-top
views-top: final-top
	grep -v -e set_driving_cell -e set_case_analysis constraints/rae_top.func.sdc > $(TOP_VIEW_SDC)
	for corner in slow fast typical; do \
	  $(TOP_STAGE) --name view_$$corner --inputs $(TOP_LATE_SETUP) $(TOP_RESULTS)/6_final.odb \
	    $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDC) flow/views.tcl $(TOP_FINAL_VIEWS_FILES) \
	    --outputs $(TOP_RESULTS)/rae_top_$$corner.lib -- \
	    $(TOP_ORFS_LATE) RAE_PART_VIEWS=$(abspath $(TOP_FINAL_VIEWS)) run CORNERS=$$corner RAE_VIEW_CORNER=$$corner RAE_VIEW_SOURCE=6_final \
	    RAE_VIEW_SDC=$(abspath $(TOP_VIEW_SDC)) RAE_VIEW_DIR=$(abspath $(TOP_RESULTS)) \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_view_$$corner; \
	done
