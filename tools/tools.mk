# Tool commands: synthesis, layout, equivalence and simulation. Nothing outside tools/ names them.

THREADS ?= 4
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
	$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# $(call synthesize,TOP,SDC,FILE_LIST,OUT_DIR,BOX_LIBERTY,BOX_MODULES)
define synthesize
$(SYNTH) tools/synth.tcl top $(1) sdc $(2) files $(3) out $(4) box_libs "$(5)" boxes "$(6)" threads $(THREADS) \
	> $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; false; }
endef

# $(call layout_stage,SCRIPT,END_CHECKS,LOG[,ALLOWED])
# The run stops at any constraint that matches nothing and at anything the tool would guess, but for
# the message codes in ALLOWED, and ends with its own checks (placement, power_grid, routed,
# route_violations, clocked, timed).
define layout_stage
STAGE_SCRIPT=$(1) STAGE_CHECKS="$(2)" $(PNR) --no-guess $(if $(4),--allow $(4)) -threads $(THREADS) -exit tools/stage.tcl \
	> $(3) 2>&1 || { tail -30 $(3); false; }
endef

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK,MACRO_LIBERTY)
define equivalence
bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(SS_LIBS) $(6)
endef

# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG): one run of a testbench, with the kit's models of the
# cells that the RTL instantiates
define simulate
$(SIM) sim -f $(1) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	--top $(2) --threads $(THREADS) $(3) > $(4) 2>&1
endef

# The layout tool's note that a timing model leaves out the exceptions that have -to, which the
# hand-off's Liberty stage lets pass
MODEL_ALLOWED := LPN-0006

# The layout tool's error that a Liberty model's pin has no max_transition, which OpenROAD's own
# model writer leaves out; the hand-off probe lets it pass to read that model back
OPEN_MODEL_ALLOWED := STA-9793

# The metal-only change routes in a scratch design that holds only its own nets, so every other cell
# pin is on no net; the layout tool names these (STA-9701, STA-9702) and the change's stage lets them
# pass.
ECO_SCRATCH_ALLOWED := STA-9701,STA-9702
