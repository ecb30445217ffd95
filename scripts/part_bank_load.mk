# Load share of the partition's register banks over a window of the workload run:
# make -f scripts/part_bank_load.mk, table in build/bank_load/part_bank_load.txt

SHELL := bash
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

THREADS := 2
BANK_DIR := build/bank_load
BANK_FROM_NS := 20000
BANK_TO_NS := 24000
bench_files = $(shell python3 -c "import json; design = json.load(open('designs/meq_top.json')); \
	print(' '.join(design['files'] + design['bench']['files']))")

.PHONY: part-bank-load
part-bank-load:
	@mkdir -p $(BANK_DIR)
	printf '%s\n' $(bench_files) $(wildcard macros/*.sv) scripts/part_bank_load.sv > $(BANK_DIR)/bench.f
	$(call simulate,$(BANK_DIR)/bench.f,meq_tb,+test=workload +bank_from_ns=$(BANK_FROM_NS) +bank_to_ns=$(BANK_TO_NS),$(BANK_DIR)/workload.log) || true
	python3 scripts/part_bank_load.py $(BANK_DIR)/workload.log > $(BANK_DIR)/part_bank_load.txt
	@cat $(BANK_DIR)/part_bank_load.txt
