# The project's own checks beside sign-off, on the final netlists and layouts; outputs in build/checks.
# Each prints one PASS or FAIL line and fails on a miss, a missing input or an unread report.

CHECKS := build/checks
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Final netlists and layouts (databases or DEF files) of both levels; chains are stitched at
# placement. The checks name no flow output as a prerequisite, so they never start a layout stage.
PART_FINAL_V ?= $(PART)/5_route.v
PART_FINAL_LAYOUT ?= $(PART)/5_route.odb
PART_PLACED_DEF ?= $(PART)/3_place.def
PART_VIEW_SS ?= $(PART)/meq_part_ss.lib
TOP_FINAL_V ?= $(TOP_PNR)/5_2_route.v
TOP_FINAL_LAYOUT ?= $(TOP_PNR)/5_2_route.odb
TOP_PLACED_DEF ?= $(TOP_PNR)/3_place.def
TOP_SIGNOFF_REPORT ?= build/signoff/meq_top/report.json
TOP_DESIGN ?= meq_top

# window of the workload run inside its sustained part, in ns
POWER_WORKLOAD_WINDOW := 20000 22000

.PHONY: checks checks-scan-part checks-scan-top checks-reset-part checks-reset-top checks-flat-timing checks-flat-split \
	checks-layout checks-power checks-power-banks checks-bist checks-selftest checks-part-parasitics checks-top-parasitics checks-floorplan \
	checks-gds-layers

checks checks-% $(CHECKS)/%: THREADS := 2

CHECK_LIST ?= floorplan scan-part scan-top reset-part reset-top flat-timing layout power bist $(ECO_CHECKS)

checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for check in $(CHECK_LIST); do \
		$(CHECKS_MAKE) checks-$$check > $(CHECKS)/checks-$$check.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)  " $(CHECKS)/checks-$$check.log || echo "FAIL  $$check: no verdict in $(CHECKS)/checks-$$check.log"; \
	done; \
	exit $$status

# an input that is not there fails the check by name
need = @for file in $(1); do test -s $$file || { echo "FAIL  $(2): no $$file"; exit 1; }; done

CELL_MODELS = $(CHECKS)/cells.v tests/models/ICGx1_ASAP7_75t_R.sv $(wildcard macros/*.sv)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP_DESIGN).json'))['bench']['files']))")

# cell models from Liberty
$(CHECKS)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# Netlists without fill, decap and tap cells, which have no timing view, and parasitics of each
# level with the flow's extraction rules
checks-part-parasitics:
	$(call need,$(PART_FINAL_V) $(PART_FINAL_LAYOUT),parasitics part)
	@mkdir -p $(CHECKS)
	grep -vE '^ (DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(PART_FINAL_V) > $(CHECKS)/part_final.v
	CHECK_LAYOUT=$(PART_FINAL_LAYOUT) CHECK_MACROS="fakeram7_64x256 fakeram7_128x64" CHECK_SPEF=$(CHECKS)/part.spef \
		$(call layout_stage,scripts/extract_spef.tcl,,$(CHECKS)/part_spef.log)

checks-top-parasitics:
	$(call need,$(TOP_FINAL_V) $(TOP_FINAL_LAYOUT),parasitics top)
	@mkdir -p $(CHECKS)
	grep -vE '^ (DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(TOP_FINAL_V) > $(CHECKS)/top_final.v
	CHECK_LAYOUT=$(TOP_FINAL_LAYOUT) CHECK_MACROS="fakeram7_256x256 fakeram_256x64" PART_LEF=$(PART_LEF) \
		CHECK_SPEF=$(CHECKS)/top.spef $(call layout_stage,scripts/extract_spef.tcl,,$(CHECKS)/top_spef.log)

# spare cells that a metal-only change has taken, for the top's checks alone
used_spares_option = $(if $(USED_SPARES), --used-spares $(USED_SPARES))

# floorplan and scan targets: the partition as placed, the top once its chains are stitched
TOP_STITCHED_DEF ?= $(TOP_PNR)/4_cts.def
checks-floorplan:
	$(call need,$(strip $(PART_PLACED_DEF) $(TOP_STITCHED_DEF) $(USED_SPARES)),floorplan)
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/check_floorplan.py --level part --targets scripts/check_floorplan_part.toml --def $(PART_PLACED_DEF) \
		> $(CHECKS)/floorplan_part.log 2>&1 || status=1; \
	python3 scripts/check_floorplan.py --level top --def $(TOP_STITCHED_DEF)$(used_spares_option) > $(CHECKS)/floorplan_top.log 2>&1 || status=1; \
	grep "^FAIL" $(CHECKS)/floorplan_part.log $(CHECKS)/floorplan_top.log; \
	if [ $$status -eq 0 ]; then \
		echo "PASS  floorplan: $$(grep -c '^PASS' $(CHECKS)/floorplan_part.log) items of $(PART_PLACED_DEF) and $$(grep -c '^PASS' $(CHECKS)/floorplan_top.log) of $(TOP_STITCHED_DEF)"; \
	else \
		echo "FAIL  floorplan: see $(CHECKS)/floorplan_part.log and $(CHECKS)/floorplan_top.log"; \
	fi; \
	exit $$status

# scan flush through every chain in shift mode
checks-scan-part: $(CHECKS)/cells.v
	$(call need,$(PART_FINAL_V) $(PART_PLACED_DEF),scan flush part)
	python3 scripts/scan_flush.py trace --def $(PART_PLACED_DEF) --out $(CHECKS)/part_chains.txt
	printf '%s\n' $(CELL_MODELS) $(PART_FINAL_V) scripts/gate_part_tb.sv > $(CHECKS)/part_gate.f
	$(call simulate,$(CHECKS)/part_gate.f,gate_part_tb,+shift=$$(awk '$$2 > most { most = $$2 } END { print most + 512 }' $(CHECKS)/part_chains.txt),$(CHECKS)/part_shift.log) || true
	python3 scripts/scan_flush.py judge --chains $(CHECKS)/part_chains.txt --log $(CHECKS)/part_shift.log --netlist $(PART_FINAL_V)

checks-scan-top: $(CHECKS)/cells.v
	$(call need,$(strip $(TOP_FINAL_V) $(TOP_PLACED_DEF) $(PART_FINAL_V) $(PART_PLACED_DEF) $(USED_SPARES)),scan flush top)
	python3 scripts/scan_flush.py trace --def $(TOP_PLACED_DEF) --block-def $(PART_PLACED_DEF)$(used_spares_option) --out $(CHECKS)/top_chains.txt
	printf '%s\n' $(CELL_MODELS) $(PART_FINAL_V) $(TOP_FINAL_V) scripts/gate_top_tb.sv > $(CHECKS)/top_gate.f
	$(call simulate,$(CHECKS)/top_gate.f,gate_top_tb,+shift=$$(awk '$$2 > most { most = $$2 } END { print most + 512 }' $(CHECKS)/top_chains.txt),$(CHECKS)/top_shift.log) || true
	python3 scripts/scan_flush.py judge --chains $(CHECKS)/top_chains.txt --log $(CHECKS)/top_shift.log --netlist "$(TOP_FINAL_V) with $(PART_FINAL_V)"

# reset from unknown, on the RTL and on the final netlist
checks-reset-part: $(CHECKS)/cells.v
	printf '%s\n' $(call design_files,meq_part) $(filter-out $(CHECKS)/cells.v,$(CELL_MODELS)) scripts/gate_part_tb.sv > $(CHECKS)/part_rtl.f
	$(call simulate,$(CHECKS)/part_rtl.f,gate_part_tb,+reset,$(CHECKS)/part_reset_rtl.log) || true
	printf '%s\n' $(CELL_MODELS) $(PART_FINAL_V) scripts/gate_part_tb.sv > $(CHECKS)/part_gate.f
	rm -f $(CHECKS)/part_reset_gate.log
	test ! -s $(PART_FINAL_V) || $(call simulate,$(CHECKS)/part_gate.f,gate_part_tb,+reset,$(CHECKS)/part_reset_gate.log) || true
	@status=0; \
	python3 scripts/reset_check.py $(CHECKS)/part_reset_rtl.log "part RTL" || status=1; \
	python3 scripts/reset_check.py $(CHECKS)/part_reset_gate.log "part $(PART_FINAL_V)" || status=1; \
	exit $$status

checks-reset-top: $(CHECKS)/cells.v
	printf '%s\n' $(call design_files,$(TOP_DESIGN)) $(filter-out $(CHECKS)/cells.v,$(CELL_MODELS)) scripts/gate_top_tb.sv > $(CHECKS)/top_rtl.f
	$(call simulate,$(CHECKS)/top_rtl.f,gate_top_tb,+reset,$(CHECKS)/top_reset_rtl.log) || true
	printf '%s\n' $(CELL_MODELS) $(PART_FINAL_V) $(TOP_FINAL_V) scripts/gate_top_tb.sv > $(CHECKS)/top_gate.f
	rm -f $(CHECKS)/top_reset_gate.log
	test ! -s $(PART_FINAL_V) -o ! -s $(TOP_FINAL_V) || $(call simulate,$(CHECKS)/top_gate.f,gate_top_tb,+reset,$(CHECKS)/top_reset_gate.log) || true
	@status=0; \
	python3 scripts/reset_check.py $(CHECKS)/top_reset_rtl.log "top RTL" || status=1; \
	python3 scripts/reset_check.py $(CHECKS)/top_reset_gate.log "top $(TOP_FINAL_V) with $(PART_FINAL_V)" || status=1; \
	exit $$status

# flat timing of the top with its four partitions, one corner a session
FLAT_SETUP = TOP_NETLIST=$(CHECKS)/top_final.v TOP_SPEF=$(CHECKS)/top.spef PART_NETLIST=$(CHECKS)/part_final.v \
	PART_SPEF=$(CHECKS)/part.spef

checks-flat-timing:
	$(call need,$(TOP_FINAL_V) $(TOP_FINAL_LAYOUT) $(PART_FINAL_V) $(PART_FINAL_LAYOUT),flat timing)
	$(CHECKS_MAKE) checks-part-parasitics checks-top-parasitics
	rm -f $(CHECKS)/flat_SS.log $(CHECKS)/flat_FF.log
	-CHECK_CORNER=SS $(FLAT_SETUP) $(call layout_stage,scripts/flat_timing.tcl,,$(CHECKS)/flat_SS.log)
	-CHECK_CORNER=FF $(FLAT_SETUP) $(call layout_stage,scripts/flat_timing.tcl,,$(CHECKS)/flat_FF.log)
	python3 scripts/flat_check.py --logs $(CHECKS)/flat_SS.log $(CHECKS)/flat_FF.log --signoff $(TOP_SIGNOFF_REPORT)

# Flat timing split by where paths start and end (inside a partition, in the top, or across an
# edge), for the threshold recovery loop
checks-flat-split:
	$(call need,$(TOP_FINAL_V) $(TOP_FINAL_LAYOUT) $(PART_FINAL_V) $(PART_FINAL_LAYOUT),flat split)
	$(CHECKS_MAKE) checks-part-parasitics checks-top-parasitics
	rm -f $(CHECKS)/flat_split_SS.log $(CHECKS)/flat_split_FF.log
	for corner in SS FF; do \
		CHECK_CORNER=$$corner $(FLAT_SETUP) $(call layout_stage,flow/common/recover_flat.tcl,,$(CHECKS)/flat_split_$$corner.log) || exit 1; \
	done
	@grep -h "^FLAT .* \(inside\|outside\|across\) " $(CHECKS)/flat_split_SS.log $(CHECKS)/flat_split_FF.log

# utilization, threshold flavours and clock trees of both levels
checks-layout:
	rm -f $(CHECKS)/layout_part.log $(CHECKS)/layout_top.log
	-$(CHECKS_MAKE) checks-part-parasitics && \
	CHECK_LAYOUT=$(PART_FINAL_LAYOUT) CHECK_SPEF=$(CHECKS)/part.spef CHECK_SDC=constraints/meq_part_func.sdc \
		CHECK_MACROS="fakeram7_64x256 fakeram7_128x64" \
		$(call layout_stage,scripts/layout_figures.tcl,,$(CHECKS)/layout_part.log)
	-$(CHECKS_MAKE) checks-top-parasitics && \
	CHECK_LAYOUT=$(TOP_FINAL_LAYOUT) CHECK_SPEF=$(CHECKS)/top.spef CHECK_SDC=constraints/meq_top_func.sdc \
		CHECK_MACROS="fakeram7_256x256 fakeram_256x64" PART_LEF=$(PART_LEF) PART_LIB=$(PART_VIEW_SS) \
		$(call layout_stage,scripts/layout_figures.tcl,,$(CHECKS)/layout_top.log)
	python3 scripts/layout_check.py --part $(CHECKS)/layout_part.log --top $(CHECKS)/layout_top.log

# Power ratios from a simulation of the final netlists under the top's testbench: each run's net
# activity is dumped over a window and read by the timer with the extracted parasitics. The idle
# and one-partition windows are the ones that those runs print on the RTL. The ratios count the
# standard cells only. The figures give the SRAMs beside them, and the idle run must hold every
# SRAM disabled.
checks-power: $(CHECKS)/cells.v
	$(call need,$(TOP_FINAL_V) $(TOP_FINAL_LAYOUT) $(PART_FINAL_V) $(PART_FINAL_LAYOUT),power)
	$(CHECKS_MAKE) checks-part-parasitics checks-top-parasitics
	printf '%s\n' $(call design_files,$(TOP_DESIGN)) $(wildcard macros/*.sv) $(BENCH_FILES) > $(CHECKS)/bench_rtl.f
	printf '%s\n' $(CELL_MODELS) $(CHECKS)/part_final.v $(CHECKS)/top_final.v rtl/common/meq_pkg.sv $(BENCH_FILES) \
		scripts/power_dump.sv > $(CHECKS)/bench_gate.f
	rm -f $(CHECKS)/power_*.log $(CHECKS)/power_*.vcd
	-for test in workload idle one_part; do \
		$(call simulate,$(CHECKS)/bench_rtl.f,meq_tb,+test=$$test,$(CHECKS)/power_rtl_$$test.log); \
		window=$$(python3 scripts/power_check.py window $$test $(CHECKS)/power_rtl_$$test.log "$(POWER_WORKLOAD_WINDOW)") || \
			{ echo "$$window"; continue; }; \
		$(call simulate,$(CHECKS)/bench_gate.f,meq_tb,+test=$$test $$window +dump_file=$(CHECKS)/power_$$test.vcd,$(CHECKS)/power_gate_$$test.log); \
		grep -q "^POWER DUMP END" $(CHECKS)/power_gate_$$test.log || { tail -5 $(CHECKS)/power_gate_$$test.log; continue; }; \
		POWER_VCD=$(CHECKS)/power_$$test.vcd $(FLAT_SETUP) \
			$(call layout_stage,scripts/power_report.tcl,,$(CHECKS)/power_$$test.log) && \
		grep "^POWER DUMP END" $(CHECKS)/power_gate_$$test.log >> $(CHECKS)/power_$$test.log; \
		rm -f $(CHECKS)/power_$$test.vcd; \
	done
	@status=0; \
	python3 scripts/power_check.py judge $(CHECKS)/power_workload.log $(CHECKS)/power_idle.log $(CHECKS)/power_one_part.log || status=1; \
	python3 scripts/power_check.py figures $(CHECKS)/power_workload.log $(CHECKS)/power_idle.log $(CHECKS)/power_one_part.log || status=1; \
	exit $$status

# Power record beside the check: the timer's groups, leakage by threshold flavour and hold buffers
# of each level at the three loads, and the clock-pin power of each register bank, over the windows
# of checks-power, whose parasitics and RTL runs it takes. The check deletes its dumps, so the
# netlist runs are repeated.
checks-power-banks: $(CHECKS)/cells.v
	$(call need,$(CHECKS)/part.spef $(CHECKS)/top.spef $(CHECKS)/bench_gate.f,power banks)
	@status=0; \
	for test in workload idle one_part; do \
		window=$$(python3 scripts/power_check.py window $$test $(CHECKS)/power_rtl_$$test.log "$(POWER_WORKLOAD_WINDOW)") || \
			{ echo "$$window"; status=1; continue; }; \
		$(call simulate,$(CHECKS)/bench_gate.f,meq_tb,+test=$$test $$window +dump_file=$(CHECKS)/banks.vcd,$(CHECKS)/banks_gate_$$test.log); \
		grep -q "^POWER DUMP END" $(CHECKS)/banks_gate_$$test.log || { echo "FAIL  power banks: no dump in $(CHECKS)/banks_gate_$$test.log"; status=1; continue; }; \
		POWER_VCD=$(CHECKS)/banks.vcd $(FLAT_SETUP) $(call layout_stage,scripts/power_banks.tcl,,$(CHECKS)/power_banks_$$test.log) || status=1; \
		rm -f $(CHECKS)/banks.vcd; \
		echo "power banks: $$test"; \
		python3 scripts/power_banks.py $(CHECKS)/power_banks_$$test.log $(CHECKS)/power_banks_$$test.tsv || status=1; \
	done; \
	python3 scripts/hold_split.py $(PART_FINAL_V) $(TOP_FINAL_V) || status=1; \
	exit $$status

# March BIST of the final netlists under the top's testbench: a clean run, then runs with a fault
# planted where an SRAM's instance path holds the given text, each with the fail bits it must raise
# (BIST_STATUS bits 16:4, hex). The simulator names the netlist's escaped instances as the RTL's,
# so the texts are those of the RTL runs. One SRAM of each kind, then every H memory and every
# other SRAM at once.
BIST_FAULTS := u_est_mem.g_sram[2]:004 u_noise_mem:010 u_part1.u_hmem:080 u_part3.u_smem:1000 u_hmem:aa0 u_s:155f

checks-bist: $(CHECKS)/cells.v
	$(call need,$(TOP_FINAL_V) $(PART_FINAL_V),bist)
	printf '%s\n' $(CELL_MODELS) $(PART_FINAL_V) $(TOP_FINAL_V) rtl/common/meq_pkg.sv $(BENCH_FILES) > $(CHECKS)/bist_gate.f
	rm -f $(CHECKS)/bist_*.log
	@set -f; status=0; \
	for run in clean:0 $(foreach fault,$(BIST_FAULTS),'$(fault)'); do \
		fault=$${run%:*}; \
		bits=$${run##*:}; \
		log=$(CHECKS)/bist_$$(echo "$$fault" | tr -c 'A-Za-z0-9_\n' '_').log; \
		arguments="+test=bist_fault +sram_fault=$$fault +fail_bits=$$bits"; \
		test "$$fault" != clean || arguments=+test=bist; \
		start=$$SECONDS; \
		$(call simulate,$(CHECKS)/bist_gate.f,meq_tb,$$arguments,$$log) || true; \
		expected=$$(printf '0x%08x' $$(( (0x$$bits << 4) | ((0x$$bits != 0) << 1) | 1 ))); \
		seen=$$(sed -n 's/^bist status //p' $$log | head -1); \
		verdict=$$(tail -1 $$log); \
		if [ "$$verdict" = "BENCH PASS" ] && [ "$$seen" = "$$expected" ]; then \
			echo "PASS  bist $$fault: BIST_STATUS $$seen as expected ($$arguments, $$((SECONDS - start)) s)"; \
		elif [ -z "$$seen" ]; then \
			echo "FAIL  bist $$fault: no BIST_STATUS in $$log ($$arguments): $$verdict"; status=1; \
		else \
			echo "FAIL  bist $$fault: BIST_STATUS $$seen, expected $$expected ($$arguments): $$verdict, see $$log"; status=1; \
		fi; \
	done; \
	echo "bist: final netlists $(TOP_FINAL_V) with $(PART_FINAL_V)"; \
	exit $$status

# Layers on which two GDS files of the top differ, named by the kit's layer map: release 1.2's top
# against the one after a metal-only change, which may differ on metal and via layers alone. It
# is not in CHECK_LIST and needs both files given.
BASE_GDS ?=
ECO_GDS ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
checks-gds-layers:
	@test -n "$(BASE_GDS)" -a -n "$(ECO_GDS)" || { echo "FAIL  gds layers: give both BASE_GDS and ECO_GDS"; exit 1; }
	$(call need,$(BASE_GDS) $(ECO_GDS),gds layers)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --base $(BASE_GDS) --eco $(ECO_GDS) --layers $(ASAP7)/KLayout/asap7.lyp --top meq_top

# every check must fail on a bad input
checks-selftest:
	python3 scripts/checks_selftest.py

# Register bank loads and SRAM access duty of the top on the workload, from the RTL (not a check;
# figures for runs/top_gating.rst)
ACTIVITY := build/activity

.PHONY: activity
activity:
	@mkdir -p $(ACTIVITY)
	python3 scripts/activity.py probe $(ACTIVITY)
	printf '%s\n' $(call design_files,meq_top) $(wildcard macros/*.sv) $(BENCH_FILES) scripts/sram_duty.sv \
		$(ACTIVITY)/bank_probe.sv > $(ACTIVITY)/bench.f
	$(call simulate,$(ACTIVITY)/bench.f,meq_tb,+test=workload,$(ACTIVITY)/workload.log)
	python3 scripts/activity.py sram $(ACTIVITY)/workload.log | tee $(ACTIVITY)/sram_duty.txt
	python3 scripts/activity.py banks $(ACTIVITY) $(ACTIVITY)/workload.log | tee $(ACTIVITY)/bank_load.txt
