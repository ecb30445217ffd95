# Namibe-MEQ build: synthesis, the partition's layout through placement, checks and sign-off.
# The tool commands are in tools/tools.mk; the top's layout targets in flow/top/top.mk.

SHELL := bash
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk

PART := build/part
TOP := build/top
json_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
PART_RTL := $(call json_files,designs/meq_part.json)
TOP_RTL := $(call json_files,designs/meq_top.json)
ASAP7 := $(FLOW_HOME)/platforms/asap7
PART_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram7_128x64.lib
PART_MACRO_LEFS := $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram7_128x64.lef
TOP_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_256x256.lib $(ASAP7_LIB)/fakeram_256x64.lib
PART_LEF := $(PART)/meq_part.lef
PART_LIB_SS := $(PART)/meq_part_ss.lib
PART_FLOW := flow/part/settings.tcl flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl tools/stage.tcl

# The router's results depend on its thread count, so every partition stage runs at eight, whatever
# make is given.
$(PART)/%: override THREADS := 8

# Spare cells of the top that a metal-only change has taken, one a line (instance, master, cluster,
# role); empty for a full layout, and set by a change's make rules (release 1.3's eco/eco.mk) to the
# list that the change writes. The
# change's constraint checks, the top's scan and floorplan checks and the hand-off's spare list
# take it. The partition's spares carry the same names, so its stages never see the list.
USED_SPARES ?=
$(PART)/%: export ECO_USED_SPARES :=

.PHONY: all sim-extra part part-picture part-synth part-floorplan part-place part-cts part-route part-recover part-gds part-views part-equiv part-check part-hold-report top-synth \
	early-part early-top cases sim signoff ci clean-part recover-loop

all: part-gds part-views part-equiv top-synth top-place

part: part-place

# partition synthesis
$(PART)/rtl.f: designs/meq_part.json
	@mkdir -p $(@D)
	printf '%s\n' $(PART_RTL) > $@

part-synth: $(PART)/1_synth.v
$(PART)/1_synth.v: $(PART)/rtl.f $(PART_RTL) constraints/meq_part_func.sdc tools/synth.tcl
	$(call synthesize,meq_part,constraints/meq_part_func.sdc,$(PART)/rtl.f,$(PART),$(PART_MACRO_LIBS),)

# partition layout
part-floorplan: $(PART)/2_floorplan.odb
$(PART)/2_floorplan.odb: $(PART)/1_synth.v flow/part/2_floorplan.tcl flow/part/pins.tcl flow/part/grid.tcl $(PART_FLOW)
	$(call layout_stage,flow/part/2_floorplan.tcl,power_grid,$(PART)/2_floorplan.log)

part-place: $(PART)/3_place.odb
$(PART)/3_place.odb: $(PART)/2_floorplan.odb flow/part/3_place.tcl constraints/meq_part_func.sdc $(PART_FLOW)
	$(call layout_stage,flow/part/3_place.tcl,placement power_grid clocked timed,$(PART)/3_place.log)
	@grep -E "^worst slack|^tns|^Design area|^outline|^scan_" $(PART)/2_floorplan.log $(PART)/3_place.log | sed 's/^[^:]*://'
$(PART)/3_place.def $(PART)/3_place.v $(PART_LEF): $(PART)/3_place.odb

part-cts: $(PART)/4_cts.odb
$(PART)/4_cts.odb: $(PART)/3_place.odb flow/part/4_cts.tcl flow/common/spares.tcl constraints/meq_part_func.sdc $(PART_FLOW)
	$(call layout_stage,flow/part/4_cts.tcl,placement power_grid clocked timed,$(PART)/4_cts.log)
	@grep -E "^worst slack|^tns|^Design area" $(PART)/4_cts.log

# The technology LEF's density rules on M5 have no router step, and it has no antenna rules; metal
# fill is not done here, and ASAP7 needs no antenna repair. The routing stage's database, DEF and
# netlist are kept as 5_route_base.*, and threshold recovery writes 5_route.* from them, which the
# later steps read.
ROUTE_ALLOWED := DRT-9890,ANT-9700
part-route: $(PART)/5_route.odb
$(PART)/5_route_base.odb: $(PART)/4_cts.odb flow/part/5_route.tcl constraints/meq_part_func.sdc $(PART_FLOW)
	$(call layout_stage,flow/part/5_route.tcl,placement power_grid routed route_violations clocked timed,$(PART)/5_route.log,$(ROUTE_ALLOWED))
	@grep -E "^worst slack|^tns|^Design area" $(PART)/5_route.log
	for kind in odb def v; do mv $(PART)/5_route.$$kind $(PART)/5_route_base.$$kind; done
$(PART)/5_route_base.def $(PART)/5_route_base.v: $(PART)/5_route_base.odb

# Threshold recovery after routing, down to the stop in ps (runs/recovery.rst), on the parasitics
# that flat timing reads. Each level's stop stands in a file that changes only with its value, so
# that a new stop remakes the recovery. RECOVER_METHOD=repair has the timer's own power recovery
# take the place of the threshold steps.
PART_RECOVER_STOP ?= 24
RECOVER_METHOD ?= swap

%_base.spef: %_base.odb scripts/extract_spef.tcl
	CHECK_LAYOUT=$< CHECK_SPEF=$@ $(call layout_stage,scripts/extract_spef.tcl,,$*_base_spef.log)

define write_changed
@mkdir -p $(@D)
@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

.PHONY: FORCE
$(PART)/recover_stop.txt: FORCE
	$(call write_changed,$(PART_RECOVER_STOP))

part-recover: $(PART)/5_route.odb
$(PART)/5_route.odb: $(PART)/5_route_base.odb $(PART)/5_route_base.spef $(PART)/recover_stop.txt flow/part/6_recover.tcl \
		flow/common/recover.tcl constraints/meq_part_func.sdc $(PART_FLOW)
	RECOVER_STOP=$(PART_RECOVER_STOP) RECOVER_METHOD=$(RECOVER_METHOD) $(call layout_stage,flow/part/6_recover.tcl,placement power_grid routed clocked timed,$(PART)/6_recover.log)
	@grep -E "^recover:|^worst slack|^tns" $(PART)/6_recover.log
$(PART)/5_route.def $(PART)/5_route.v: $(PART)/5_route.odb

# GDS: the routed DEF with the cells' drawn layouts; the fakeram macros have none
part-gds: $(PART)/6_final.gds
$(PART)/6_final.gds: $(PART)/5_route.def $(PART)/5_route.odb flow/common/gds.py
	klayout -zz -rd def=$< -rd top=meq_part -rd out=$@ -rd empty='fakeram.*' \
		-rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_MACRO_LEFS)" \
		-rd gds="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-r flow/common/gds.py > $(PART)/6_final_gds.log 2>&1 || { tail -5 $(PART)/6_final_gds.log; false; }

# timing views, one corner a session, without the input drivers
part-views: $(PART)/meq_part_ss.lib $(PART)/meq_part_tt.lib $(PART)/meq_part_ff.lib
$(PART)/meq_part_ss.lib: VIEW_CORNER := SS
$(PART)/meq_part_tt.lib: VIEW_CORNER := TT
$(PART)/meq_part_ff.lib: VIEW_CORNER := FF
$(PART)/meq_part_%.lib: $(PART)/5_route.odb flow/part/views.tcl constraints/meq_part_func.sdc $(PART_FLOW)
	VIEW_CORNER=$(VIEW_CORNER) TIMING_VIEW=1 $(call layout_stage,flow/part/views.tcl,timed,$(PART)/views_$*.log)

# picture of the routed partition
part-picture: $(PART)/5_route.png
$(PART)/5_route.png: $(PART)/5_route.def flow/part/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/part/picture.tcl > $(PART)/picture.log 2>&1 || { tail -5 $(PART)/picture.log; false; }

# equivalence of the placed, stitched partition with its RTL
part-equiv: $(PART)/equiv/verdict.txt
$(PART)/equiv/verdict.txt: $(PART)/3_place.v $(PART)/rtl.f tools/equiv.sh
	$(call equivalence,meq_part,$(PART)/rtl.f,$(PART)/3_place.v,$(PART)/stages,$(PART)/equiv,$(PART_MACRO_LIBS))

# hold buffers by the paths they serve, behind the tree and after routing
part-hold-report: $(PART)/reports/hold_4_cts.txt $(PART)/reports/hold_5_route.txt
$(PART)/reports/hold_%.txt: $(PART)/%.odb flow/part/hold_report.tcl
	HOLD_STAGE=$* $(call layout_stage,flow/part/hold_report.tcl,,$(PART)/reports/hold_$*.log)
	sed -n '/^hold_report:/,/^The run ends/p' $(PART)/reports/hold_$*.log | grep -v '^\[\|^The run ends' > $@
	cat $@

# floorplan and scan targets of the placed partition
part-check: $(PART)/3_place.def
	python3 scripts/check_floorplan.py --level part --targets scripts/check_floorplan_part.toml --def $(PART)/3_place.def

# top synthesis, with the partition as a hardened block
$(TOP)/rtl.f: designs/meq_top.json
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

top-synth: $(TOP)/1_synth.v
$(TOP)/1_synth.v: $(TOP)/rtl.f $(TOP_RTL) constraints/meq_top_func.sdc tools/synth.tcl $(wildcard $(PART_LIB_SS))
	$(call synthesize,meq_top,constraints/meq_top_func.sdc,$(TOP)/rtl.f,$(TOP),$(TOP_MACRO_LIBS) $(wildcard $(PART_LIB_SS)),meq_part)

-include flow/top/top.mk
-include flow/handoff/handoff.mk
include scripts/checks.mk

# constraints of both levels against the specification, before routing
early-part: $(PART)/3_place.def
	signoff run signoff/meq_part.toml -j $(THREADS) --early $(PART)/3_place.def

early-top: $(TOP_PNR)/3_place.def
	signoff run signoff/meq_top.toml -j $(THREADS) --early $(TOP_PNR)/3_place.def

# Threshold recovery with flat timing in the loop (runs/recovery.rst). Both levels are recovered
# down to their stops, from the starting stops on, and flat timing is split by where the paths
# run: inside a partition, in the top, or across an edge. Where setup at SS falls under the guard,
# each level's stop rises by the shortfalls of the classes that run through it, added up and
# rounded up, and the loop goes round again; a new partition stop rebuilds the top on the new
# views. The stops that pass are the ones to commit as PART_RECOVER_STOP and TOP_RECOVER_STOP,
# raised where a level's own sign-off reads less than its own timer.
FLAT_GUARD := 15
PART_RECOVER_START := 16
TOP_RECOVER_START := 16
RECOVER_TRIES := 4
recover-loop:
	@mkdir -p $(CHECKS)
	@part_stop=$(PART_RECOVER_START); top_stop=$(TOP_RECOVER_START); \
	for try in $$(seq $(RECOVER_TRIES)); do \
		log=$(CHECKS)/recover_loop_$$try.log; \
		echo "recover-loop: try $$try, stops $$part_stop ps (partition) and $$top_stop ps (top), log $$log"; \
		$(MAKE) --no-print-directory part-views top-recover checks-flat-split \
			PART_RECOVER_STOP=$$part_stop TOP_RECOVER_STOP=$$top_stop > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -E "^recover: after|^FLAT " $$log; \
		read part_short top_short hold_missed < <(awk -v guard=$(FLAT_GUARD) ' \
			$$1 == "FLAT" && $$3 == "max" && $$5 != "none" && $$5 < guard { short[$$4] = guard - $$5 } \
			$$1 == "FLAT" && $$3 == "min" && $$5 != "none" && $$5 < 0 { missed = 1 } \
			END { print short["inside"] + short["across"] + 0, short["outside"] + short["across"] + 0, missed + 0 }' \
			$(CHECKS)/flat_split_SS.log $(CHECKS)/flat_split_FF.log); \
		if [ "$$hold_missed" = 1 ]; then echo "recover-loop: flat hold missed, see $(CHECKS)/flat_split_*.log"; exit 1; fi; \
		if [ "$$part_short" = 0 ] && [ "$$top_short" = 0 ]; then \
			echo "recover-loop: flat setup at SS meets $(FLAT_GUARD) ps at stops of $$part_stop ps (partition) and $$top_stop ps (top)"; \
			exit 0; \
		fi; \
		part_stop=$$(awk -v stop=$$part_stop -v short=$$part_short 'BEGIN { print stop + int(short + 0.999) }'); \
		top_stop=$$(awk -v stop=$$top_stop -v short=$$top_short 'BEGIN { print stop + int(short + 0.999) }'); \
	done; \
	echo "recover-loop: flat setup still under $(FLAT_GUARD) ps after $(RECOVER_TRIES) tries"; exit 1

# vectors and testbench
cases:
	python3 model/gen_cases.py tests/cases

# every run of the top's testbench in the simulator; a run passes on its last line, BENCH PASS
SIM_DIR := build/sim
bench_field = $(shell python3 -c "import json; bench = json.load(open('designs/meq_top.json'))['bench'] or {}; print(' '.join(bench.get('$(1)', [])) if isinstance(bench.get('$(1)'), list) else bench.get('$(1)', ''))")
$(SIM_DIR)/bench.f: designs/meq_top.json
	@mkdir -p $(@D)
	@test -n "$(call bench_field,top)" || { echo "designs/meq_top.json names no bench"; false; }
	printf '%s\n' $(TOP_RTL) $(wildcard macros/*.sv) $(call bench_field,files) > $@

sim: $(SIM_DIR)/bench.f
	@python3 -c "import json; print('\n'.join(json.load(open('designs/meq_top.json'))['bench']['plusargs']))" | \
	while read -r arguments; do \
		log=$(SIM_DIR)/$$(echo "$$arguments" | tr -c 'A-Za-z0-9=_\n' '_').log; \
		$(call simulate,$(SIM_DIR)/bench.f,$(call bench_field,top),$$arguments,$$log) || true; \
		if tail -1 $$log | grep -q "BENCH PASS"; then echo "PASS  $$arguments"; else echo "FAIL  $$arguments ($$log)"; fi; \
	done | tee $(SIM_DIR)/summary.txt
	@! grep -q "^FAIL" $(SIM_DIR)/summary.txt

# Runs of the top's testbench outside the sign-off list: starts of the engine (test starts),
# at two seeds and over the sweep of job sizes. Each must end in BENCH PASS; each spoiled run, a
# tighter gap bound or the late push's own gap counted as a loss, must not.
SIM_EXTRA_RUNS := +test=starts+seed=1 +test=starts+seed=2 \
	+test=starts+start_sweep+watchdog_ns=600000+seed=3
SIM_EXTRA_FAILS := +test=starts+seed=1+start_gap_limit=56 +test=starts+seed=1+start_count_push
sim-extra: $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(SIM_EXTRA_RUNS) $(SIM_EXTRA_FAILS:%=must_fail%); do \
		arguments=$$(echo "$${run#must_fail}" | sed 's/+/ +/g; s/^ //'); \
		log=$(SIM_DIR)/extra_$$(echo "$$run" | tr -c 'A-Za-z0-9=_\n' '_').log; \
		$(call simulate,$(SIM_DIR)/bench.f,$(call bench_field,top),$$arguments,$$log) || true; \
		if tail -1 $$log | grep -q "BENCH PASS"; then verdict=pass; else verdict=fail; fi; \
		case "$$run" in \
		must_fail*) if [ $$verdict = fail ] && grep -q "^ERROR" $$log; then \
			echo "PASS  spoiled run failed: $$arguments: $$(grep -m 1 '^ERROR' $$log)"; \
			else echo "FAIL  spoiled run passed or did not run: $$arguments ($$log)"; status=1; fi ;; \
		*) if [ $$verdict = pass ]; then echo "PASS  $$arguments: $$(grep -h 'largest gap' $$log)"; \
			else echo "FAIL  $$arguments ($$log)"; status=1; fi ;; \
		esac; \
	done; exit $$status

# Every level from a clean checkout: the partition to GDS and timing views, and the top to GDS on
# them. Then the partition's sign-off run beside the own checks, the top's run, and flat timing,
# which compares with the top's run. The top's run waits for the partition's, since it takes the
# partition's power from that run and its check levels wants that run's pass. Each level's verdict
# and each own check's line come last; anything short of SIGNOFF PASS fails.
# SIGNOFF_ARGS=--release runs both levels against the release bars.
SIGNOFF_LOGS := build/signoff
SIGNOFF_ARGS ?=
SIGNOFF_TOP := meq_top
signoff:
	@mkdir -p $(SIGNOFF_LOGS) $(CHECKS)
	@start=$$SECONDS; status=0; \
	echo "signoff: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	$(MAKE) --no-print-directory part-gds part-views part-picture || status=1; \
	$(MAKE) --no-print-directory top-gds top-route-picture || status=1; \
	echo "signoff: layouts done after $$(( (SECONDS - start) / 60 )) min"; \
	signoff run signoff/meq_part.toml -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/meq_part.log 2>&1 & part_run=$$!; \
	$(MAKE) --no-print-directory checks CHECK_LIST="$(filter-out flat-timing,$(CHECK_LIST))" > $(SIGNOFF_LOGS)/checks.log 2>&1; \
	wait $$part_run; \
	signoff run signoff/$(SIGNOFF_TOP).toml -j 12 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(SIGNOFF_TOP).log 2>&1; \
	$(MAKE) --no-print-directory checks CHECK_LIST=flat-timing >> $(SIGNOFF_LOGS)/checks.log 2>&1; \
	echo "signoff: done after $$(( (SECONDS - start) / 60 )) min"; \
	for level in meq_part $(SIGNOFF_TOP); do \
		verdict=$$(tail -1 $(SIGNOFF_LOGS)/$$level.log); \
		echo "$$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	grep -E "^(PASS|FAIL)  " $(SIGNOFF_LOGS)/checks.log; \
	grep -q "^FAIL  " $(SIGNOFF_LOGS)/checks.log && status=1; \
	grep -q "^PASS  " $(SIGNOFF_LOGS)/checks.log || { echo "FAIL  checks: no verdict in $(SIGNOFF_LOGS)/checks.log"; status=1; }; \
	exit $$status

# the checks of continuous integration
ci:
	bash scripts/ci_checks.sh

clean-part:
	rm -rf $(PART)
