# Release 1.1: interrupt coalescing as a functional ECO on the frozen top; included by the Makefile.
# The frozen design's RTL and layout scripts are not touched. The patches in eco/ are applied to a
# copy in build/eco/src, which is synthesised as the reference, and the ECO's stages edit the
# routed top of the frozen flow.

ECO := build/eco
ECO_PNR := build/ecopnr
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(call json_files,designs/meq_top_eco.json)

.PHONY: eco-src eco-synth

# Release 1.1 is the ECO'd top: the own checks and the hand-off judge it, beside the partition.
TOP_DESIGN := meq_top_eco
TOP_FINAL_V := $(ECO_PNR)/2_route.v
TOP_FINAL_LAYOUT := $(ECO_PNR)/2_route.odb
TOP_FINAL_DEF := $(ECO_PNR)/2_route.def
TOP_FINAL_GDS := $(ECO_PNR)/6_final.gds
TOP_PLACED_DEF := $(ECO_PNR)/1_edit.def
TOP_STITCHED_DEF := $(ECO_PNR)/1_edit.def
TOP_SIGNOFF_REPORT := build/signoff/meq_top_eco/report.json
TOP_FINAL_GDS_STEP := make eco-gds (flow/eco/1_eco.tcl, flow/common/gds.py)

# patched copy of the RTL and the bench
eco-src: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(TOP_RTL) tb/meq_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@
$(filter $(ECO_SRC)/%,$(ECO_RTL)) $(ECO_SRC)/tb/meq_tb.sv: $(ECO_SRC)/patched.txt

# reference: the patched copy through the committed synthesis script, with the partition's view
$(ECO)/rtl.f: designs/meq_top_eco.json
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $@

eco-synth: $(ECO)/1_synth.v
$(ECO)/1_synth.v: $(ECO)/rtl.f $(ECO_SRC)/patched.txt $(ECO_RTL) constraints/meq_top_func.sdc tools/synth.tcl $(PART_LIB_SS)
	$(call synthesize,meq_top,constraints/meq_top_func.sdc,$(ECO)/rtl.f,$(ECO),$(TOP_MACRO_LIBS) $(PART_LIB_SS),meq_part)

# the ECO's layout, in build/ecopnr, on the frozen top's routed database
ECO_FLOW := flow/eco/settings.tcl flow/eco/session.tcl $(TOP_FLOW)

.PHONY: eco-change eco-route eco-gds eco-picture checks-eco
ECO_GROUP := north_strip
ECO_CHECKS := eco

$(ECO_PNR)/%: override THREADS := 4
$(ECO_PNR)/%: export TOP_NETLIST := $(TOP)/1_synth.v
$(ECO_PNR)/%: export PART_LEF := $(PART_LEF)
$(ECO_PNR)/%: export PART_LIB_SS := $(PART_LIB_SS)
$(ECO_PNR)/%: export PART_LIB_FF := $(PART_LIB_FF)

# the netlist change, by endpoint, from the reference
eco-change: $(ECO_PNR)/change.tcl
$(ECO_PNR)/change.tcl: $(ECO)/1_synth.v $(TOP_PNR)/5_2_route.v flow/eco/cones.py flow/eco/change.toml
	@mkdir -p $(@D)
	python3 flow/eco/cones.py --reference $(ECO)/1_synth.v --base $(TOP_PNR)/5_2_route.v --change flow/eco/change.toml \
		--out $@ --report $(ECO_PNR)/cones.txt

# edit, placement, clock leaf, scan, routing and repair of the changed nets, fill
eco-route: $(ECO_PNR)/2_route.odb
$(ECO_PNR)/2_route.odb: $(ECO_PNR)/change.tcl $(TOP_PNR)/5_2_route.odb flow/eco/1_eco.tcl $(ECO_FLOW)
	$(call layout_stage,flow/eco/1_eco.tcl,placement power_grid routed route_violations clocked,$(ECO_PNR)/1_eco.log,$(TOP_ROUTE_ALLOWED))
	@grep -E "^eco:|^worst slack|^tns|^Design area" $(ECO_PNR)/1_eco.log
$(ECO_PNR)/2_route.def $(ECO_PNR)/2_route.v $(ECO_PNR)/1_edit.def: $(ECO_PNR)/2_route.odb

eco-gds: $(ECO_PNR)/6_final.gds
$(ECO_PNR)/6_final.gds: $(ECO_PNR)/2_route.def $(ECO_PNR)/2_route.odb $(PART_GDS) flow/common/gds.py
	klayout -zz -rd def=$< -rd top=meq_top -rd out=$@ -rd empty='fakeram.*' \
		-rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_MACRO_LEFS) $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)" \
		-rd gds="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_GDS)" \
		-r flow/common/gds.py > $(ECO_PNR)/6_final_gds.log 2>&1 || { tail -5 $(ECO_PNR)/6_final_gds.log; false; }

# the frozen top as signed off, and the new cells in the register strip
checks-eco:
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/eco_check.py base --digests eco/base.sha256 || status=1; \
	python3 scripts/eco_check.py placement --base-def $(TOP_PNR)/5_2_route.def --def $(ECO_PNR)/2_route.def --group $(ECO_GROUP) || status=1; \
	exit $$status

# the die and the register strip after the ECO, new cells red
eco-picture: $(ECO_PNR)/2_route_die.png $(ECO_PNR)/2_route_strip.png
$(ECO_PNR)/2_route_strip.png: ECO_PICTURE_REGION := $(ECO_GROUP)
$(ECO_PNR)/2_route_die.png: ECO_PICTURE_REGION := die
$(ECO_PNR)/2_route_%.png: $(ECO_PNR)/2_route.def $(TOP_PNR)/5_2_route.def flow/eco/picture.py
	klayout -zz -rd base=$(TOP_PNR)/5_2_route.def -rd eco=$(ECO_PNR)/2_route.def -rd region=$(ECO_PICTURE_REGION) -rd out=$@ \
		-rd lefs="$(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)" \
		-r flow/eco/picture.py > $(ECO_PNR)/picture_$*.log 2>&1 || { tail -5 $(ECO_PNR)/picture_$*.log; false; }
