# Top layout through placement, in build/toppnr; included by the Makefile

TOP_PNR := build/toppnr
TOP_FLOW := flow/top/settings.tcl flow/common/platform.tcl flow/common/checks.tcl tools/stage.tcl

.PHONY: top-floorplan top-grid top-place top-check top-check-test top-picture

# three threads for every top layout stage, and the inputs by the Makefile's names
$(TOP_PNR)/%: THREADS := 3
$(TOP_PNR)/%: export TOP_NETLIST := $(TOP)/1_synth.v
$(TOP_PNR)/%: export PART_LEF := $(PART_LEF)
$(TOP_PNR)/%: export PART_LIB_SS := $(PART_LIB_SS)

top-floorplan: $(TOP_PNR)/2_1_floorplan.odb
$(TOP_PNR)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PART_LEF) constraints/meq_top_func.sdc flow/top/2_floorplan.tcl $(TOP_FLOW)
	@mkdir -p $(@D)
	$(call layout_stage,flow/top/2_floorplan.tcl,,$(TOP_PNR)/2_1_floorplan.log)

top-grid: $(TOP_PNR)/2_2_grid.odb
$(TOP_PNR)/2_2_grid.odb: $(TOP_PNR)/2_1_floorplan.odb flow/top/2_grid.tcl $(TOP_FLOW)
	$(call layout_stage,flow/top/2_grid.tcl,power_grid,$(TOP_PNR)/2_2_grid.log)
$(TOP_PNR)/power_sources.toml: $(TOP_PNR)/2_2_grid.odb

top-place: $(TOP_PNR)/3_place.odb
$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_2_grid.odb flow/top/3_place.tcl constraints/meq_top_func.sdc $(wildcard $(PART_LIB_SS)) $(TOP_FLOW)
	$(call layout_stage,flow/top/3_place.tcl,placement power_grid clocked timed,$(TOP_PNR)/3_place.log)
	@grep -E "^worst slack|^tns|^Design area|^place:" $(TOP_PNR)/3_place.log
$(TOP_PNR)/3_place.def $(TOP_PNR)/3_place.v: $(TOP_PNR)/3_place.odb

# floorplan and scan targets of the placed top; chains are stitched in a later stage
top-check: $(TOP_PNR)/3_place.def
	python3 scripts/check_floorplan.py --level top --def $(TOP_PNR)/3_place.def --unstitched
	sh scripts/check_floorplan_test.sh $(TOP_PNR)/3_place.def

top-picture: $(TOP_PNR)/3_place.png
$(TOP_PNR)/3_place.png: $(TOP_PNR)/3_place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/top/picture.tcl > $(TOP_PNR)/picture.log 2>&1
