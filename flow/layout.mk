# LAYOUT
# Each stage reads the database of the one before and writes its own .odb and .def, so make
# restarts from the stage whose script or input changed. LAYOUT, the command that runs a stage
# script, comes from tools/layout.mk.
LAYOUT_DIR ?= build/ocm
LAYOUT_NETLIST ?= build/ocm/synth/ocm.v
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES) $(LEVEL_SETTINGS)
LAYOUT_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_MODES := func capture bist shift
IMAGE_VIEWER ?= openroad -no_splash
PYTHON ?= python3

STAMP_DIR := $(LAYOUT_DIR)/stamps

# Each stage's peak memory and wall time go to memory/STAGE.txt, for the schedule of the every-level run.
MEASURE ?= $(PYTHON) flow/peak_memory.py

define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	NETLIST=$(LAYOUT_NETLIST) BUILD_DIR=$(LAYOUT_DIR) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
		$(MEASURE) --output $(LAYOUT_DIR)/memory/$(2).txt -- env $(LAYOUT) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
		|| (tail -30 $(LAYOUT_DIR)/$(2).log; exit 1)
endef

$(eval $(call content_stamp,$(STAMP_DIR)/floorplan.sum,flow/floorplan.tcl $(LAYOUT_COMMON) $(FLOORPLAN_INPUTS)))
$(LAYOUT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum $(LAYOUT_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(eval $(call content_stamp,$(STAMP_DIR)/power_grid.sum,flow/power_grid.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/power_grid.odb: $(STAMP_DIR)/power_grid.sum $(LAYOUT_DIR)/floorplan.odb
	$(call layout_stage,flow/power_grid.tcl,power_grid)

$(eval $(call content_stamp,$(STAMP_DIR)/scan_insert.sum,flow/scan_insert.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/scan_insert.odb: $(STAMP_DIR)/scan_insert.sum $(LAYOUT_DIR)/power_grid.odb
	$(call layout_stage,flow/scan_insert.tcl,scan_insert)

$(eval $(call content_stamp,$(STAMP_DIR)/global_place.sum,flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/global_place.odb: $(STAMP_DIR)/global_place.sum $(LAYOUT_DIR)/scan_insert.odb
	$(call layout_stage,flow/global_place.tcl,global_place)

$(eval $(call content_stamp,$(STAMP_DIR)/scan_stitch.sum,flow/scan_stitch.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/scan_stitch.odb: $(STAMP_DIR)/scan_stitch.sum $(LAYOUT_DIR)/global_place.odb
	$(call layout_stage,flow/scan_stitch.tcl,scan_stitch)

$(eval $(call content_stamp,$(STAMP_DIR)/detail_place.sum,flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/detail_place.odb: $(STAMP_DIR)/detail_place.sum $(LAYOUT_DIR)/scan_stitch.odb
	$(call layout_stage,flow/detail_place.tcl,detail_place)

$(eval $(call content_stamp,$(STAMP_DIR)/clock_tree.sum,flow/clock_tree.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/clock_tree.odb: $(STAMP_DIR)/clock_tree.sum $(LAYOUT_DIR)/detail_place.odb
	$(call layout_stage,flow/clock_tree.tcl,clock_tree)

$(eval $(call content_stamp,$(STAMP_DIR)/timing_repair.sum,flow/timing_repair.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/timing_repair.odb: $(STAMP_DIR)/timing_repair.sum $(LAYOUT_DIR)/clock_tree.odb
	$(call layout_stage,flow/timing_repair.tcl,timing_repair)

# SPARE CELLS
# Only a level whose GLOBAL_ROUTE_START names this stage builds it, between timing repair and global
# routing (GLOBAL_ROUTE_START, with the same name in its settings).
GLOBAL_ROUTE_START ?= timing_repair
$(eval $(call content_stamp,$(STAMP_DIR)/spare_cells.sum,flow/spare_cells.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/spare_cells.odb: $(STAMP_DIR)/spare_cells.sum $(LAYOUT_DIR)/timing_repair.odb
	$(call layout_stage,flow/spare_cells.tcl,spare_cells)

$(eval $(call content_stamp,$(STAMP_DIR)/global_route.sum,flow/global_route.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/global_route.odb: $(STAMP_DIR)/global_route.sum $(LAYOUT_DIR)/$(GLOBAL_ROUTE_START).odb
	$(call layout_stage,flow/global_route.tcl,global_route)

$(eval $(call content_stamp,$(STAMP_DIR)/route.sum,flow/route.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/route.odb: $(STAMP_DIR)/route.sum $(LAYOUT_DIR)/global_route.odb
	$(call layout_stage,flow/route.tcl,route)

# FINISH
# The GDS is streamed from the final DEF, so that it holds the same cells and wires as the database.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(eval $(call content_stamp,$(STAMP_DIR)/finish.sum,flow/finish.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(STAMP_DIR)/finish.sum $(LAYOUT_DIR)/route.odb
	$(call layout_stage,flow/finish.tcl,finish)

$(eval $(call content_stamp,$(STAMP_DIR)/merge_gds.sum,flow/merge_gds.py flow/settings.tcl))
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/merge_gds.sum $(LAYOUT_DIR)/final.def
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --output $@ \
		> $(LAYOUT_DIR)/merge_gds.log 2>&1 || (tail -30 $(LAYOUT_DIR)/merge_gds.log; exit 1)

$(eval $(call content_stamp,$(STAMP_DIR)/final_report.sum,flow/final_report.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/reports/final.rpt: $(STAMP_DIR)/final_report.sum $(LAYOUT_DIR)/final.odb
	$(call layout_stage,flow/final_report.tcl,final_report)

$(LAYOUT_DIR)/reports/summary_%.rpt: flow/report_timing.tcl $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_SDC)
	@mkdir -p $(LAYOUT_DIR)/reports
	MODE=$* NETLIST=$(LAYOUT_NETLIST) BUILD_DIR=$(LAYOUT_DIR) LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(LAYOUT) flow/report_timing.tcl \
		> $(LAYOUT_DIR)/reports/timing_$*.log 2>&1 || (tail -30 $(LAYOUT_DIR)/reports/timing_$*.log; exit 1)
	cat $@

# The viewer writes the picture without a window.
runs/$(LEVEL)_detail_place.png: flow/picture.tcl $(LAYOUT_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LAYOUT_DIR) PICTURE_STAGE=detail_place PICTURE=$@ \
		$(IMAGE_VIEWER) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture.log; exit 1)

# The README's picture: the routed design at 0.6 um a pixel.
runs/$(LEVEL)_layout.png: flow/picture.tcl $(LAYOUT_DIR)/final.def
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
layout_picture: runs/$(LEVEL)_detail_place.png runs/$(LEVEL)_layout.png

# A derivative is also held to the pin order of its reference floorplan.
CHECK_TARGETS := LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(PYTHON) flow/check_targets.py \
	--start $(LAYOUT_DIR)/scan_insert.def --chains $(LAYOUT_DIR)/scan_chains.txt \
	$(if $(PIN_REFERENCE_DEF),--pin-reference $(PIN_REFERENCE_DEF))

check_targets: $(LAYOUT_DIR)/detail_place.odb
	$(CHECK_TARGETS) --def $(LAYOUT_DIR)/detail_place.def

# The check must refuse a layout with a turned macro, and a derivative one with two pins exchanged.
check_targets_bad: $(LAYOUT_DIR)/detail_place.odb
	$(PYTHON) tests/cases/rotated_macro.py $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/rotated_macro.def
	! $(CHECK_TARGETS) --def $(LAYOUT_DIR)/rotated_macro.def
ifneq ($(PIN_REFERENCE_DEF),)
	$(PYTHON) tests/cases/swapped_pins.py $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/swapped_pins.def \
		"ldpc_rd_data[0]" "ldpc_rd_data[200]"
	! $(CHECK_TARGETS) --def $(LAYOUT_DIR)/swapped_pins.def > $(LAYOUT_DIR)/swapped_pins.log
	grep '^FAIL pin order' $(LAYOUT_DIR)/swapped_pins.log
	! grep -v '^FAIL pin order\|^PASS\|^1 failed' $(LAYOUT_DIR)/swapped_pins.log
endif
