# Top layout, in build/toppnr; included by the Makefile

TOP_PNR := build/toppnr
TOP_FLOW := flow/top/settings.tcl flow/top/session.tcl flow/top/timing.tcl flow/common/platform.tcl flow/common/checks.tcl \
	flow/common/clocks.tcl flow/common/scan.tcl tools/stage.tcl

.PHONY: top-floorplan top-grid top-place top-check top-check-test top-picture top-cts top-groute top-route top-recover top-gds \
	top-route-picture top-hold-report top-hold-report-routed

PART_LIB_FF := $(PART)/meq_part_ff.lib
PART_GDS := $(PART)/6_final.gds

# four threads for every top layout stage, whatever make is given, and the inputs by the Makefile's
# names; the base's stages take no used-spare list, which only the metal-only change's stages have
$(TOP_PNR)/%: override THREADS := 4
$(TOP_PNR)/%: export TOP_NETLIST := $(TOP)/1_synth.v
$(TOP_PNR)/%: export PART_LEF := $(PART_LEF)
$(TOP_PNR)/%: export PART_LIB_SS := $(PART_LIB_SS)
$(TOP_PNR)/%: export PART_LIB_FF := $(PART_LIB_FF)
$(TOP_PNR)/%: export ECO_USED_SPARES :=

top-floorplan: $(TOP_PNR)/2_1_floorplan.odb
$(TOP_PNR)/2_1_floorplan.odb: $(TOP)/1_synth.v $(PART_LEF) constraints/meq_top_func.sdc flow/top/2_floorplan.tcl flow/top/pins.tcl $(TOP_FLOW)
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

# clock tree with repair at SS and FF, against the partition's views
# Behind the tree the layout timer lists the unused inputs as unconstrained endpoints (STA-9764),
# and its end check "timed" counts them as untimed ends. The stages check the constraints
# themselves instead (check_top_constraints), passing those inputs and stopping on any other.
TOP_TIMED_ALLOWED := STA-9764
TOP_ROUTE_ALLOWED := $(ROUTE_ALLOWED),$(TOP_TIMED_ALLOWED)
top-cts: $(TOP_PNR)/4_cts.odb
$(TOP_PNR)/4_cts.odb: $(TOP_PNR)/3_place.odb flow/top/4_cts.tcl flow/common/spares.tcl constraints/meq_top_func.sdc $(PART_LIB_SS) $(PART_LIB_FF) $(TOP_FLOW)
	$(call layout_stage,flow/top/4_cts.tcl,placement power_grid clocked,$(TOP_PNR)/4_cts.log,$(TOP_TIMED_ALLOWED))
	@grep -E "^worst slack|^tns|^Design area|^cts:" $(TOP_PNR)/4_cts.log

# global route, stopped by overflow or a setup miss beyond the detailed route's reach
top-groute: $(TOP_PNR)/5_1_groute.odb
$(TOP_PNR)/5_1_groute.odb: $(TOP_PNR)/4_cts.odb flow/top/5_1_groute.tcl $(TOP_FLOW)
	$(call layout_stage,flow/top/5_1_groute.tcl,placement power_grid clocked,$(TOP_PNR)/5_1_groute.log,$(TOP_TIMED_ALLOWED))
	@grep -E "^worst slack|^tns|^Design area|^groute:|Total *[0-9]" $(TOP_PNR)/5_1_groute.log

# As at the partition, the routing stage's outputs are kept as 5_2_route_base.*, and threshold
# recovery writes 5_2_route.* from them.
top-route: $(TOP_PNR)/5_2_route.odb
$(TOP_PNR)/5_2_route_base.odb: $(TOP_PNR)/5_1_groute.odb flow/top/5_2_route.tcl $(TOP_FLOW)
	$(call layout_stage,flow/top/5_2_route.tcl,placement power_grid routed route_violations clocked,$(TOP_PNR)/5_2_route.log,$(TOP_ROUTE_ALLOWED))
	@grep -E "^worst slack|^tns|^Design area" $(TOP_PNR)/5_2_route.log
	for kind in odb def v; do mv $(TOP_PNR)/5_2_route.$$kind $(TOP_PNR)/5_2_route_base.$$kind; done
$(TOP_PNR)/5_2_route_base.def $(TOP_PNR)/5_2_route_base.v: $(TOP_PNR)/5_2_route_base.odb

# The partitions' views carry no power, which the timer's power report names (STA-9720); the
# recovery's figures count the top's own cells. At a stop of 20 ps the record run's sign-off read
# +4.8 ps at SS and flat timing +13.9 ps, on the scan inputs' buffer chains into the partitions,
# where the layout timer read 20.1 ps: a gap of 15.3 ps (runs/release_1_2.rst). The stop is 15 ps plus
# that gap, rounded up.
TOP_RECOVER_STOP ?= 31
TOP_RECOVER_ALLOWED := $(TOP_ROUTE_ALLOWED),STA-9720
$(TOP_PNR)/recover_stop.txt: FORCE
	$(call write_changed,$(TOP_RECOVER_STOP))

top-recover: $(TOP_PNR)/5_2_route.odb
$(TOP_PNR)/5_2_route.odb: $(TOP_PNR)/5_2_route_base.odb $(TOP_PNR)/5_2_route_base.spef $(TOP_PNR)/recover_stop.txt \
		flow/top/6_recover.tcl flow/common/recover.tcl constraints/meq_top_func.sdc $(PART_LIB_SS) $(PART_LIB_FF) $(TOP_FLOW)
	RECOVER_STOP=$(TOP_RECOVER_STOP) RECOVER_METHOD=$(RECOVER_METHOD) $(call layout_stage,flow/top/6_recover.tcl,placement power_grid routed clocked,$(TOP_PNR)/6_recover.log,$(TOP_RECOVER_ALLOWED))
	@grep -E "^recover:|^worst slack|^tns" $(TOP_PNR)/6_recover.log
$(TOP_PNR)/5_2_route.def $(TOP_PNR)/5_2_route.v: $(TOP_PNR)/5_2_route.odb

# GDS: the routed DEF with the cells' and the partition's drawn layouts; the fakeram macros have none
top-gds: $(TOP_PNR)/6_final.gds
$(TOP_PNR)/6_final.gds: $(TOP_PNR)/5_2_route.def $(TOP_PNR)/5_2_route.odb $(PART_GDS) flow/common/gds.py
	klayout -zz -rd def=$< -rd top=meq_top -rd out=$@ -rd empty='fakeram.*' \
		-rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_MACRO_LEFS) $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)" \
		-rd gds="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_GDS)" \
		-r flow/common/gds.py > $(TOP_PNR)/6_final_gds.log 2>&1 || { tail -5 $(TOP_PNR)/6_final_gds.log; false; }

# pictures of the placed and the routed top
top-picture: $(TOP_PNR)/3_place.png
top-route-picture: $(TOP_PNR)/5_2_route.png
$(TOP_PNR)/%.png: $(TOP_PNR)/%.def flow/top/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/top/picture.tcl > $(TOP_PNR)/picture_$*.log 2>&1

# hold buffers by endpoint group and cause, behind the tree and on global routes, and after routing
top-hold-report: $(TOP_PNR)/reports/hold_4_cts.txt $(TOP_PNR)/reports/hold_5_1_groute.txt
top-hold-report-routed: $(TOP_PNR)/reports/hold_5_2_route.txt
$(TOP_PNR)/reports/hold_%.txt: $(TOP_PNR)/%.odb flow/top/hold_report.tcl $(TOP_FLOW)
	HOLD_STAGE=$* $(call layout_stage,flow/top/hold_report.tcl,,$(TOP_PNR)/reports/hold_$*.log,$(TOP_TIMED_ALLOWED))
	sed -n '/^hold_report:/,/^The run ends/p' $(TOP_PNR)/reports/hold_$*.log | grep -v '^\[\|^The run ends' > $@
	cat $@
