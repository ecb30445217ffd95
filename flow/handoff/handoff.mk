# Hand-off views for chip integration, in $(HANDOFF); included by the Makefile
#
# The rules name no layout file as a prerequisite, so they never start a layout stage. Instead the
# layout files are fingerprinted on every run, and the views are rebuilt when one of them changes.

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
PART_SIGNOFF_REPORT ?= build/signoff/meq_part/report.json
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_TOLERANCE := 5
corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# the top's final layout; the Makefile may name another than the frozen flow's
TOP_FINAL_LAYOUT ?= $(TOP_PNR)/5_2_route.odb
TOP_FINAL_DEF ?= $(TOP_PNR)/5_2_route.def
TOP_FINAL_GDS ?= $(TOP_PNR)/6_final.gds
TOP_SIGNOFF_REPORT ?= build/signoff/meq_top/report.json
TOP_FINAL_GDS_STEP ?= make top-gds (flow/common/gds.py)

HANDOFF_LAYOUTS = $(strip $(TOP_FINAL_LAYOUT) $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(PART)/5_route.odb \
	$(PART)/5_route.def $(PART_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(PART)/meq_part_$(corner).lib) $(USED_SPARES))
HANDOFF_STAMP := $(HANDOFF_WORK)/layouts.sha256
HANDOFF_SESSION := flow/handoff/session.tcl flow/handoff/ports.tcl flow/common/platform.tcl

.PHONY: handoff handoff-views handoff-check handoff-layouts

handoff: handoff-check

handoff-layouts:
$(HANDOFF_STAMP): handoff-layouts
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUTS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	@sha256sum $(HANDOFF_LAYOUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# copies of the layout stages' views
$(HANDOFF)/meq_top.gds: $(HANDOFF_STAMP)
	cp $(TOP_FINAL_GDS) $@
$(HANDOFF)/meq_part.lef: $(HANDOFF_STAMP)
	cp $(PART_LEF) $@
$(HANDOFF)/meq_part_%.lib: $(HANDOFF_STAMP)
	cp $(PART)/meq_part_$*.lib $@

# netlists and the top's abstract
$(HANDOFF)/meq_top.v $(HANDOFF)/meq_top_physical.v $(HANDOFF)/meq_top.lef &: $(HANDOFF_STAMP) flow/handoff/layout.tcl \
		flow/top/settings.tcl
	HANDOFF_LAYOUT=$(TOP_FINAL_LAYOUT) HANDOFF_NETLIST=$(HANDOFF)/meq_top.v \
		HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/meq_top_physical.v HANDOFF_LEF=$(HANDOFF)/meq_top.lef \
		$(call layout_stage,flow/handoff/layout.tcl,,$(HANDOFF_WORK)/meq_top_layout.log)
$(HANDOFF)/meq_part.v $(HANDOFF)/meq_part_physical.v &: $(HANDOFF_STAMP) flow/handoff/layout.tcl
	HANDOFF_LAYOUT=$(PART)/5_route.odb HANDOFF_NETLIST=$(HANDOFF)/meq_part.v \
		HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/meq_part_physical.v \
		$(call layout_stage,flow/handoff/layout.tcl,,$(HANDOFF_WORK)/meq_part_layout.log)

# Parasitics as sign-off extracts them, from the routed DEF. The platform's rules hold one corner,
# so one file a level serves as both the slow and the fast extraction.
$(HANDOFF)/meq_top.spef: $(HANDOFF_STAMP) flow/handoff/spef.tcl
	HANDOFF_DEF=$(TOP_FINAL_DEF) HANDOFF_MACROS="$(notdir $(basename $(TOP_MACRO_LIBS)))" PART_LEF=$(PART_LEF) \
		HANDOFF_SPEF=$@ openroad -no_splash -threads $(THREADS) -exit flow/handoff/spef.tcl \
		> $(HANDOFF_WORK)/meq_top_spef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/meq_top_spef.log; false; }
$(HANDOFF)/meq_part.spef: $(HANDOFF_STAMP) flow/handoff/spef.tcl
	HANDOFF_DEF=$(PART)/5_route.def HANDOFF_MACROS="$(notdir $(basename $(PART_MACRO_LIBS)))" \
		HANDOFF_SPEF=$@ openroad -no_splash -threads $(THREADS) -exit flow/handoff/spef.tcl \
		> $(HANDOFF_WORK)/meq_part_spef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/meq_part_spef.log; false; }

# Spare cells of each level with their places, from the routed DEF. Those of the top that a
# metal-only change has taken (USED_SPARES) are marked used, with their function there.
$(HANDOFF)/meq_top_spares.csv: $(HANDOFF_STAMP) flow/handoff/spares.py scripts/used_spares.py
	python3 flow/handoff/spares.py --def $(TOP_FINAL_DEF)$(if $(USED_SPARES), --used-spares $(USED_SPARES)) --out $@
$(HANDOFF)/meq_part_spares.csv: $(HANDOFF_STAMP) flow/handoff/spares.py scripts/used_spares.py
	python3 flow/handoff/spares.py --def $(PART)/5_route.def --out $@

# constraints by mode and corner, each session relinking the netlist for its later passes
HANDOFF_SDC_ALLOWED := ORD-2100
$(HANDOFF)/meq_top_%.sdc: $(HANDOFF)/meq_top.v $(HANDOFF)/meq_top.spef $(HANDOFF)/meq_part.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/meq_part_$(corner).lib) \
		constraints/meq_top_func.sdc constraints/meq_top_shift.sdc flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	HANDOFF_LEVEL=meq_top HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(call corner_name,$(word 2,$(subst _, ,$*))) \
		HANDOFF_NETLIST=$(HANDOFF)/meq_top.v HANDOFF_SPEF=$(HANDOFF)/meq_top.spef HANDOFF_SDC=$@ \
		PART_LEF=$(HANDOFF)/meq_part.lef PART_LIB=$(HANDOFF)/meq_part_$(word 2,$(subst _, ,$*)).lib \
		$(call layout_stage,flow/handoff/sdc.tcl,,$(HANDOFF_WORK)/meq_top_$*_sdc.log,$(HANDOFF_SDC_ALLOWED))
$(HANDOFF)/meq_part_%.sdc: $(HANDOFF)/meq_part.v $(HANDOFF)/meq_part.spef \
		constraints/meq_part_func.sdc constraints/meq_part_shift.sdc flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	HANDOFF_LEVEL=meq_part HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(call corner_name,$(word 2,$(subst _, ,$*))) \
		HANDOFF_NETLIST=$(HANDOFF)/meq_part.v HANDOFF_SPEF=$(HANDOFF)/meq_part.spef HANDOFF_SDC=$@ \
		$(call layout_stage,flow/handoff/sdc.tcl,,$(HANDOFF_WORK)/meq_part_$*_sdc.log,$(HANDOFF_SDC_ALLOWED))

# The timing model leaves out the exceptions that have -to: the false path to the scan outputs and
# the bounds between clk and hclk. The read-back times every port of the model under the full SDC
# and compares it with the netlist.
HANDOFF_MODEL_ALLOWED := $(MODEL_ALLOWED)
$(HANDOFF)/meq_top_%.lib: $(HANDOFF)/meq_top.v $(HANDOFF)/meq_top.spef $(HANDOFF)/meq_top_func_%.sdc \
		$(HANDOFF)/meq_part.lef $(HANDOFF)/meq_part_%.lib flow/handoff/model.tcl $(HANDOFF_SESSION)
	HANDOFF_LEVEL=meq_top HANDOFF_CORNER=$(call corner_name,$*) HANDOFF_NETLIST=$(HANDOFF)/meq_top.v \
		HANDOFF_SPEF=$(HANDOFF)/meq_top.spef HANDOFF_SDC=$(HANDOFF)/meq_top_func_$*.sdc HANDOFF_LIB=$@ \
		PART_LEF=$(HANDOFF)/meq_part.lef PART_LIB=$(HANDOFF)/meq_part_$*.lib \
		$(call layout_stage,flow/handoff/model.tcl,,$(HANDOFF_WORK)/meq_top_$*_lib.log,$(HANDOFF_MODEL_ALLOWED))

# manifest: file, view, stage
HANDOFF_GIT_PATHS := flow/handoff flow/common flow/top/settings.tcl constraints tools/stage.tcl
HANDOFF_ENTRIES = \
	meq_top.gds "Top GDS: routed top merged with the kit's standard cells and the partition's GDS; the SRAMs are empty cells, placed by name with no shapes and no outline, as the kit has no layout for them" \
		"$(TOP_FINAL_GDS_STEP), copied from $(TOP_FINAL_GDS)" \
	meq_top.lef "Top LEF abstract: signal pins, obstructions over the die on M1 to M7, VDD and VSS as the M8 and M9 mesh straps and as 16 um bump pads on the Pad layer (the pads are not drawn in the GDS)" \
		"make handoff (flow/handoff/layout.tcl)" \
	meq_part.lef "Partition LEF abstract" "make part-place (flow/part/3_place.tcl), copied from $(PART_LEF)" \
	$(foreach corner,$(HANDOFF_CORNERS), \
		meq_top_$(corner).lib "Top Liberty model, functional mode, $(call corner_name,$(corner)), with the partitions by meq_part_$(corner).lib" \
			"make handoff (flow/handoff/model.tcl)" \
		meq_part_$(corner).lib "Partition Liberty model, functional mode, $(call corner_name,$(corner))" \
			"make part-views (flow/part/views.tcl), copied from $(PART)/meq_part_$(corner).lib") \
	$(foreach level,meq_top meq_part, \
		$(level).v "Routed netlist of $(level) without fill, decap and tap cells, for timing" "make handoff (flow/handoff/layout.tcl)" \
		$(level)_physical.v "Routed netlist of $(level) with fill, decap and tap cells" "make handoff (flow/handoff/layout.tcl)" \
		$(level).spef "Parasitics of $(level), slow and fast extraction corner alike (the kit's rules hold one corner)" \
			"make handoff (flow/handoff/spef.tcl)" \
		$(level)_spares.csv "Spare cells of $(level) with their places, for a metal-only change$(if $(USED_SPARES),$(if $(filter meq_top,$(level)), (those that the change took marked used with their function)))" \
			"make handoff (flow/handoff/spares.py from the routed DEF)" \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
			$(level)_$(mode)_$(corner).sdc "Constraints of $(level), $(mode) mode, $(call corner_name,$(corner)) corner, one file, port budgets as numbers" \
				"make handoff (flow/handoff/sdc.tcl from constraints/$(level)_$(mode).sdc)")))
HANDOFF_FILES = $(addprefix $(HANDOFF)/,meq_top.gds meq_top.lef meq_part.lef \
	$(foreach corner,$(HANDOFF_CORNERS),meq_top_$(corner).lib meq_part_$(corner).lib) \
	$(foreach level,meq_top meq_part,$(level).v $(level)_physical.v $(level).spef $(level)_spares.csv \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).sdc))))

handoff-views: $(HANDOFF)/MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/handoff/manifest.py
	@commit=$$(git rev-parse --short HEAD) && \
	if [ -n "$$(git status --porcelain -- $(HANDOFF_GIT_PATHS))" ]; then commit=$$commit+changes; fi && \
	cd $(HANDOFF) && python3 $(CURDIR)/flow/handoff/manifest.py --out MANIFEST --commit $$commit $(HANDOFF_ENTRIES)

# Read-back: each view once, in sessions of their own, one corner a session; the verdict compares
# the worst slacks with the sign-off reports of both levels and the top's Liberty with its netlist.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_VIEWS_ALLOWED := ORD-2100,ORD-2011
handoff-check: handoff-views
	@mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/*
	-for level in meq_top meq_part; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		ports=$$([ $$level$$mode = meq_topfunc ] && echo HANDOFF_PORTS=$(HANDOFF_CHECK)/ports_session_$$corner.txt); \
		env $$ports HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$(echo $$corner | tr a-z A-Z) \
			HANDOFF_NETLIST=$(HANDOFF)/$$level.v HANDOFF_SPEF=$(HANDOFF)/$$level.spef \
			HANDOFF_SDC=$(HANDOFF)/$${level}_$${mode}_$$corner.sdc \
			PART_LEF=$(HANDOFF)/meq_part.lef PART_LIB=$(HANDOFF)/meq_part_$$corner.lib \
			$(call layout_stage,flow/handoff/timing.tcl,,$(HANDOFF_CHECK)/timing_$${level}_$${mode}_$$corner.log); \
	done; done; done
	-for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$(echo $$corner | tr a-z A-Z) HANDOFF_LEF=$(HANDOFF)/meq_top.lef HANDOFF_LIB=$(HANDOFF)/meq_top_$$corner.lib \
			HANDOFF_NETLIST=$(HANDOFF)/meq_top.v HANDOFF_SDC=$(HANDOFF)/meq_top_func_$$corner.sdc \
			HANDOFF_PORTS=$(HANDOFF_CHECK)/ports_model_$$corner.txt \
			$(call layout_stage,flow/handoff/model_check.tcl,,$(HANDOFF_CHECK)/model_$$corner.log); \
	done
	-HANDOFF_LEF=$(HANDOFF)/meq_top.lef HANDOFF_PART_LEF=$(HANDOFF)/meq_part.lef \
		HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/meq_top_physical.v HANDOFF_PART_PHYSICAL_NETLIST=$(HANDOFF)/meq_part_physical.v \
		$(call layout_stage,flow/handoff/views_check.tcl,,$(HANDOFF_CHECK)/views.log,$(HANDOFF_VIEWS_ALLOWED))
	-klayout -zz -rd gds=$(HANDOFF)/meq_top.gds \
		$$(awk '/^MACRO meq_top/ { top = 1 } top && $$1 == "SIZE" { print "-rd width=" $$2 " -rd height=" $$4; exit }' $(HANDOFF)/meq_top.lef) \
		-r flow/handoff/gds_check.py > $(HANDOFF_CHECK)/gds.log 2>&1
	set -o pipefail; python3 flow/handoff/judge.py --work $(HANDOFF_CHECK) --top-signoff $(TOP_SIGNOFF_REPORT) \
		--part-signoff $(PART_SIGNOFF_REPORT) --tolerance $(HANDOFF_TOLERANCE) | tee $(HANDOFF_WORK)/check.txt

# Probe of the read-back's gap at the AHB read data (Integration notes, Release 1.2), after make
# handoff, at SS. First the hand-off's model writer and the netlist's timing at three outputs:
# on the routed netlist, and with one of the two branches by which u_regs.data_index[4] reaches the
# last gate of ahb_hrdata[0] (OAI22 _24703_) opened: its complement (through _24686_ and _24687_
# to A2) or its true value (through _24702_ to B2). The cells are those of the release 1.2 layout;
# a pin that is not there ends the probe. Then OpenROAD's own model writer in place of the Liberty
# stage, read back as the hand-off's model is. It prints figures and gives no verdict.
HANDOFF_PROBE := $(HANDOFF_WORK)/probe
HANDOFF_PROBE_PORTS := ahb_hrdata[0] ahb_hrdata[1] ahb_hrdata[19]
HANDOFF_PROBE_CASES := routed: complement_opened:_24687_/A true_opened:_24702_/A
HANDOFF_PROBE_SESSION = HANDOFF_LEVEL=meq_top HANDOFF_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/meq_top.v \
	HANDOFF_SPEF=$(HANDOFF)/meq_top.spef PART_LEF=$(HANDOFF)/meq_part.lef PART_LIB=$(HANDOFF)/meq_part_ss.lib \
	PROBE_SDC=$(HANDOFF_WORK)/meq_top_ss.undriven.sdc

.PHONY: handoff-probe
handoff-probe:
	@for file in $(HANDOFF_CHECK)/ports_session_ss.txt $(HANDOFF_CHECK)/ports_model_ss.txt $(HANDOFF_WORK)/meq_top_ss.undriven.sdc; do \
		test -s $$file || { echo "handoff-probe: no $$file (run make handoff first)"; exit 1; }; done
	@mkdir -p $(HANDOFF_PROBE)
	rm -f $(HANDOFF_PROBE)/*
	set -e; for case in $(HANDOFF_PROBE_CASES); do name=$${case%%:*}; \
		$(HANDOFF_PROBE_SESSION) PROBE_OPEN="$$(echo $${case#*:} | tr , ' ')" PROBE_PORTS="$(HANDOFF_PROBE_PORTS)" \
			PROBE_LIB=$(HANDOFF_PROBE)/$$name.lib PROBE_ARRIVALS=$(HANDOFF_PROBE)/$$name.txt \
			$(call layout_stage,flow/handoff/probe.tcl,,$(HANDOFF_PROBE)/$$name.log,$(MODEL_ALLOWED)); \
		python3 flow/handoff/probe.py arcs --name $$name --lib $(HANDOFF_PROBE)/$$name.lib \
			--arrivals $(HANDOFF_PROBE)/$$name.txt >> $(HANDOFF_PROBE)/probe.txt; \
	done
	$(HANDOFF_PROBE_SESSION) HANDOFF_LIB=$(HANDOFF_PROBE)/open_writer_ss.lib \
		openroad -no_splash -threads $(THREADS) -exit flow/handoff/model_open.tcl \
		> $(HANDOFF_PROBE)/open_writer_ss.log 2>&1 || { tail -5 $(HANDOFF_PROBE)/open_writer_ss.log; false; }
	HANDOFF_CORNER=SS HANDOFF_LEF=$(HANDOFF)/meq_top.lef HANDOFF_LIB=$(HANDOFF_PROBE)/open_writer_ss.lib \
		HANDOFF_NETLIST=$(HANDOFF)/meq_top.v HANDOFF_SDC=$(HANDOFF)/meq_top_func_ss.sdc \
		HANDOFF_PORTS=$(HANDOFF_PROBE)/ports_open_writer_ss.txt \
		$(call layout_stage,flow/handoff/model_check.tcl,,$(HANDOFF_PROBE)/open_writer_check.log,$(OPEN_MODEL_ALLOWED))
	python3 flow/handoff/probe.py ports --name "hand-off model" --session $(HANDOFF_CHECK)/ports_session_ss.txt \
		--model $(HANDOFF_CHECK)/ports_model_ss.txt --tolerance $(HANDOFF_TOLERANCE) >> $(HANDOFF_PROBE)/probe.txt
	python3 flow/handoff/probe.py ports --name "OpenROAD's writer" --session $(HANDOFF_CHECK)/ports_session_ss.txt \
		--model $(HANDOFF_PROBE)/ports_open_writer_ss.txt --tolerance $(HANDOFF_TOLERANCE) >> $(HANDOFF_PROBE)/probe.txt
	cat $(HANDOFF_PROBE)/probe.txt
