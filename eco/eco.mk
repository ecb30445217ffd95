# Release 1.3: the queue-space interrupt as a metal-only change on release 1.2's routed top;
# included by the Makefile. rtl/, tb/ and the layout scripts stay as they are, so that make rebuilds
# release 1.2's top. The patches in eco/ are applied to a copy in build/eco/src, which is
# synthesised as the reference, and the change's stages in flow/eco edit the routed top's wiring.

ECO := build/eco
ECO_PNR := build/ecopnr
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(call json_files,designs/meq_top_eco.json)

.PHONY: eco-src eco-synth eco-map eco-leaf eco-edit eco-leaf-mapped eco-route eco-gds eco-picture checks-eco
ECO_CHECKS := eco gds-layers

# Release 1.3 is the changed top: the own checks and the hand-off judge it, beside the partition.
TOP_DESIGN := meq_top_eco
TOP_FINAL_V := $(ECO_PNR)/3_final.v
TOP_FINAL_LAYOUT := $(ECO_PNR)/3_final.odb
TOP_FINAL_DEF := $(ECO_PNR)/3_final.def
TOP_FINAL_GDS := $(ECO_PNR)/6_final.gds
TOP_PLACED_DEF := $(ECO_PNR)/3_final.def
TOP_STITCHED_DEF := $(ECO_PNR)/3_final.def
TOP_SIGNOFF_REPORT := build/signoff/meq_top_eco/report.json
TOP_FINAL_GDS_STEP := make eco-gds (flow/eco, flow/common/gds.py)
USED_SPARES := $(ECO_PNR)/used_spares.txt

# the mask check: the changed top's GDS against the base's, which is release 1.2's
BASE_GDS := $(TOP_PNR)/6_final.gds
ECO_GDS := $(ECO_PNR)/6_final.gds

# patched copy of the RTL, the bench and the unit benches
eco-src: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(TOP_RTL) tb/meq_tb.sv $(wildcard tests/unit/regs/* tests/models/* macros/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/unit
	cp -r rtl tb macros $(ECO_SRC)/
	cp -r tests/models $(ECO_SRC)/tests/
	cp -r tests/unit/regs $(ECO_SRC)/tests/unit/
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

# the change's stages, at four threads
ECO_FLOW := flow/top/settings.tcl flow/top/session.tcl flow/top/timing.tcl flow/common/platform.tcl flow/common/checks.tcl \
	flow/common/clocks.tcl tools/stage.tcl
$(ECO_PNR)/%: override THREADS := 4
$(ECO_PNR)/%: export PART_LEF := $(PART_LEF)
$(ECO_PNR)/%: export PART_LIB_SS := $(PART_LIB_SS)
$(ECO_PNR)/%: export PART_LIB_FF := $(PART_LIB_FF)
$(ECO_PNR)/%: export ECO_USED_SPARES := $(USED_SPARES)
ECO_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)

# spares for each new flop and gate
eco-map: $(ECO_PNR)/map.tcl
$(ECO_PNR)/map.tcl: flow/eco/change.toml flow/eco/map.py $(TOP_PNR)/5_2_route.def
	@mkdir -p $(@D)
	python3 flow/eco/map.py --change flow/eco/change.toml --def $(TOP_PNR)/5_2_route.def --tcl $@ --used $(USED_SPARES)
$(USED_SPARES): $(ECO_PNR)/map.tcl

# the hclk leaves near the new flops, on the base, from which change.toml's qualified leaves come
eco-leaf: $(ECO_PNR)/reports/leaf_base.txt
$(ECO_PNR)/reports/leaf_base.txt: $(TOP_PNR)/5_2_route.odb $(ECO_PNR)/map.tcl flow/eco/leaf.tcl $(PART)/meq_part_tt.lib $(PART_LIB_FF) $(ECO_FLOW)
	@mkdir -p $(@D)
	LEAF_DATABASE=$< LEAF_PARASITICS=extracted LEAF_REPORT=$@ LEAF_REACH=30 \
		$(call layout_stage,flow/eco/leaf.tcl,,$(ECO_PNR)/leaf_base.log,$(TOP_TIMED_ALLOWED))
	@grep "^leaf:" $(ECO_PNR)/leaf_base.log

# the netlist change on the base's database: spares connected, nets to route listed
eco-edit: $(ECO_PNR)/1_map.odb
$(ECO_PNR)/1_map.odb: $(ECO_PNR)/map.tcl $(TOP_PNR)/5_2_route.odb flow/eco/1_map.tcl $(ECO_FLOW)
	$(call layout_stage,flow/eco/1_map.tcl,,$(ECO_PNR)/1_map.log)
	@grep "^eco:" $(ECO_PNR)/1_map.log
$(ECO_PNR)/1_map.def $(ECO_PNR)/1_map.v $(ECO_PNR)/routes.txt: $(ECO_PNR)/1_map.odb

# the chosen leaf with the new flops, timed before routing on placement estimates
eco-leaf-mapped: $(ECO_PNR)/reports/leaf_mapped.txt
$(ECO_PNR)/reports/leaf_mapped.txt: $(ECO_PNR)/1_map.odb flow/eco/leaf.tcl $(PART)/meq_part_tt.lib $(PART_LIB_FF) $(ECO_FLOW)
	LEAF_DATABASE=$< LEAF_PARASITICS=placement LEAF_REPORT=$@ LEAF_REACH=30 \
		$(call layout_stage,flow/eco/leaf.tcl,,$(ECO_PNR)/leaf_mapped.log,$(TOP_TIMED_ALLOWED))

# Routing in a scratch design with every other wire held (flow/eco/wires.py), the routed wiring
# spliced into the mapped DEF, and the changed top read back with its end checks.
ECO_ROUTE_ALLOWED := $(ECO_SCRATCH_ALLOWED),$(ROUTE_ALLOWED)
eco-route: $(ECO_PNR)/3_final.odb
$(ECO_PNR)/scratch.def: $(ECO_PNR)/1_map.def $(ECO_PNR)/routes.txt flow/eco/wires.py $(PART_LEF)
	python3 flow/eco/wires.py scratch --def $< --routes $(ECO_PNR)/routes.txt $(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@
$(ECO_PNR)/2_scratch_routed.def: $(ECO_PNR)/scratch.def flow/eco/2_route.tcl $(ECO_FLOW)
	$(call layout_stage,flow/eco/2_route.tcl,,$(ECO_PNR)/2_route.log,$(ECO_ROUTE_ALLOWED))
	@grep -E "Number of violations|Violations left" $(ECO_PNR)/2_route.log | tail -1
$(ECO_PNR)/2_splice.def: $(ECO_PNR)/2_scratch_routed.def $(ECO_PNR)/1_map.def flow/eco/wires.py
	python3 flow/eco/wires.py splice --def $(ECO_PNR)/1_map.def --routed $< --routes $(ECO_PNR)/routes.txt --out $@
$(ECO_PNR)/3_final.odb: $(ECO_PNR)/2_splice.def $(USED_SPARES) flow/eco/3_final.tcl $(PART_LIB_SS) $(PART_LIB_FF) $(ECO_FLOW)
	$(call layout_stage,flow/eco/3_final.tcl,placement power_grid routed clocked,$(ECO_PNR)/3_final.log,$(TOP_ROUTE_ALLOWED))
	@grep -E "^eco:|^worst slack|^tns" $(ECO_PNR)/3_final.log
$(ECO_PNR)/3_final.def $(ECO_PNR)/3_final.v: $(ECO_PNR)/3_final.odb

eco-gds: $(ECO_PNR)/6_final.gds
$(ECO_PNR)/6_final.gds: $(ECO_PNR)/3_final.def $(ECO_PNR)/3_final.odb $(PART_GDS) flow/common/gds.py
	klayout -zz -rd def=$< -rd top=meq_top -rd out=$@ -rd empty='fakeram.*' \
		-rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_MACRO_LEFS) $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)" \
		-rd gds="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_GDS)" \
		-r flow/common/gds.py > $(ECO_PNR)/6_final_gds.log 2>&1 || { tail -5 $(ECO_PNR)/6_final_gds.log; false; }

# the die and the register block after the change: used spares red, routed nets blue
ECO_PICTURE_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x256.lef \
	$(ASAP7)/lef/fakeram_256x64.lef $(PART_LEF)
eco-picture: $(ECO_PNR)/3_final_die.png $(ECO_PNR)/3_final_block.png
$(ECO_PNR)/3_final_die.png: ECO_PICTURE_REGION := die
$(ECO_PNR)/3_final_block.png: ECO_PICTURE_REGION := 60,115,140,240
$(ECO_PNR)/3_final_%.png: $(ECO_PNR)/3_final.def $(ECO_PNR)/routes.txt $(USED_SPARES) flow/eco/picture.py
	klayout -zz -rd layout_def=$< -rd routes=$(ECO_PNR)/routes.txt -rd used=$(USED_SPARES) -rd region=$(ECO_PICTURE_REGION) \
		-rd lefs="$(ECO_PICTURE_LEFS)" -rd out=$@ -r flow/eco/picture.py > $(ECO_PNR)/picture_$*.log 2>&1 || { tail -5 $(ECO_PNR)/picture_$*.log; false; }

# the base as release 1.2 signed it off, and the base nets that the change taps
checks-eco:
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/eco_check.py base --digests eco/base.sha256 || status=1; \
	python3 flow/eco/taps.py --netlist $(TOP_PNR)/5_2_route.v --change flow/eco/change.toml || status=1; \
	exit $$status
