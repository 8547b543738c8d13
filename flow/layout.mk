# LAYOUT
# Each stage reads the database of the one before and writes its own .odb and .def, so make
# restarts from the stage whose script or input changed. LAYOUT, the command that runs a stage
# script, comes from tools/layout.mk.
LAYOUT_DIR ?= build/ocm
LAYOUT_NETLIST ?= build/ocm/synth/ocm.v
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES)
LAYOUT_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_MODES := func capture bist shift
IMAGE_VIEWER ?= openroad -no_splash
PYTHON ?= python3

define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	NETLIST=$(LAYOUT_NETLIST) BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
		|| (tail -30 $(LAYOUT_DIR)/$(2).log; exit 1)
endef

$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_COMMON)
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(LAYOUT_DIR)/power_grid.odb: flow/power_grid.tcl $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON)
	$(call layout_stage,flow/power_grid.tcl,power_grid)

$(LAYOUT_DIR)/scan_insert.odb: flow/scan_insert.tcl $(LAYOUT_DIR)/power_grid.odb $(LAYOUT_COMMON)
	$(call layout_stage,flow/scan_insert.tcl,scan_insert)

$(LAYOUT_DIR)/global_place.odb: flow/global_place.tcl $(LAYOUT_DIR)/scan_insert.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/global_place.tcl,global_place)

$(LAYOUT_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/global_place.odb $(LAYOUT_COMMON)
	$(call layout_stage,flow/scan_stitch.tcl,scan_stitch)

$(LAYOUT_DIR)/detail_place.odb: flow/detail_place.tcl $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/detail_place.tcl,detail_place)

$(LAYOUT_DIR)/clock_tree.odb: flow/clock_tree.tcl $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/clock_tree.tcl,clock_tree)

$(LAYOUT_DIR)/timing_repair.odb: flow/timing_repair.tcl $(LAYOUT_DIR)/clock_tree.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/timing_repair.tcl,timing_repair)

$(LAYOUT_DIR)/global_route.odb: flow/global_route.tcl $(LAYOUT_DIR)/timing_repair.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/global_route.tcl,global_route)

$(LAYOUT_DIR)/route.odb: flow/route.tcl $(LAYOUT_DIR)/global_route.odb $(LAYOUT_COMMON)
	$(call layout_stage,flow/route.tcl,route)

# FINISH
# The GDS is streamed from the final DEF, so that it holds the same cells and wires as the database.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: flow/finish.tcl $(LAYOUT_DIR)/route.odb $(LAYOUT_COMMON)
	$(call layout_stage,flow/finish.tcl,finish)

$(LAYOUT_DIR)/final.gds: flow/merge_gds.py $(LAYOUT_DIR)/final.def flow/settings.tcl
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --output $@ \
		> $(LAYOUT_DIR)/merge_gds.log 2>&1 || (tail -30 $(LAYOUT_DIR)/merge_gds.log; exit 1)

$(LAYOUT_DIR)/reports/final.rpt: flow/final_report.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_COMMON) $(LAYOUT_SDC)
	$(call layout_stage,flow/final_report.tcl,final_report)

$(LAYOUT_DIR)/reports/summary_%.rpt: flow/report_timing.tcl $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_SDC)
	@mkdir -p $(LAYOUT_DIR)/reports
	MODE=$* NETLIST=$(LAYOUT_NETLIST) BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/report_timing.tcl \
		> $(LAYOUT_DIR)/reports/timing_$*.log 2>&1 || (tail -30 $(LAYOUT_DIR)/reports/timing_$*.log; exit 1)
	cat $@

# The viewer writes the picture without a window.
runs/ocm_detail_place.png: flow/picture.tcl $(LAYOUT_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LAYOUT_DIR) PICTURE_STAGE=detail_place PICTURE=$@ \
		$(IMAGE_VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture.log; exit 1)

# The README's picture: the routed design at 0.6 um a pixel.
runs/ocm_layout.png: flow/picture.tcl $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LAYOUT_DIR) PICTURE_STAGE=final PICTURE_RESOLUTION=0.6 PICTURE=$@ \
		$(IMAGE_VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture.log; exit 1)

.PHONY: floorplan power_grid place clock_tree timing_repair global_route route layout final_report layout_timing \
	layout_picture check_targets check_targets_bad
floorplan: $(LAYOUT_DIR)/floorplan.odb
power_grid: $(LAYOUT_DIR)/power_grid.odb
place: $(LAYOUT_DIR)/detail_place.odb
clock_tree: $(LAYOUT_DIR)/clock_tree.odb
timing_repair: $(LAYOUT_DIR)/timing_repair.odb
global_route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/route.odb
layout: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
final_report: $(LAYOUT_DIR)/reports/final.rpt
layout_timing: $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/reports/summary_$(mode).rpt)
layout_picture: runs/ocm_detail_place.png runs/ocm_layout.png

check_targets: $(LAYOUT_DIR)/detail_place.odb
	$(PYTHON) flow/check_targets.py --def $(LAYOUT_DIR)/detail_place.def \
		--start $(LAYOUT_DIR)/scan_insert.def --chains $(LAYOUT_DIR)/scan_chains.txt

# The check must refuse a layout with a turned macro.
check_targets_bad: $(LAYOUT_DIR)/detail_place.odb
	$(PYTHON) tests/cases/rotated_macro.py $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/rotated_macro.def
	! $(PYTHON) flow/check_targets.py --def $(LAYOUT_DIR)/rotated_macro.def \
		--start $(LAYOUT_DIR)/scan_insert.def --chains $(LAYOUT_DIR)/scan_chains.txt
