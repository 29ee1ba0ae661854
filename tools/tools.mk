# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# DESIGN
TOP := lionfish_cac
RTL := $(wildcard rtl/*.v)
MACRO_MODELS := $(wildcard rtl/macro/*.v)
SHIFT_SDC := constraints/lionfish_cac_shift.sdc
# The portrait derivative lays out the default grade's netlist, which it has synthesized in build/.
SYNTH_BUILD := $(if $(OUTLINE),build,$(BUILD))
SYNTH_NETLIST := $(SYNTH_BUILD)/synth/$(TOP).v
# How synthesis built the operators, which a metal-only ECO's synthesis follows
SYNTH_CHOICES := $(SYNTH_BUILD)/synth/choices.txt

# Slow-corner cells in both thresholds, with the register file last
ASAP7 := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
	$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
STAMP_synth := tools/synth.tcl $(RTL) $(FUNC_SDC)

ifeq ($(SYNTH_BUILD),$(BUILD))
$(SYNTH_NETLIST): $(call stamp,synth)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl -sdc $(FUNC_SDC) -out $(@D) 2>&1 | tee $(@D)/synth.log
else
$(SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory GRADE= OUTLINE= $@
endif

$(SYNTH_CHOICES): $(SYNTH_NETLIST)
	test -f $@

# Window sizes for the trial placements: make size-14
size-%: tools/synth.tcl $(RTL) $(FUNC_SDC)
	mkdir -p $(BUILD)/size/w$*
	$(SYNTH) tools/synth.tcl -sdc $(FUNC_SDC) -window_cols $* -out $(BUILD)/size/w$* 2>&1 | tee $(BUILD)/size/w$*/synth.log

# LAYOUT
# A stage script in flow/ runs on 8 threads with its own log: $(call pnr_stage,flow/place.tcl,place)
PNR_THREADS := 8
# Setup repair after power recovery in the routing stage uses an option of the router's own.
PNR_HOOKS := tools/hooks/repair_after_recovery.tcl
pnr_stage = mkdir -p $(FLOW_BUILD) && REPAIR_AFTER_RECOVERY=$(PNR_HOOKS) \
	$(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(FLOW_BUILD)/$(2).log $(1)

# SIMULATION
BENCH_TOP ?= $(TOP)_tb
BENCH_FILES ?= $(wildcard tb/*.sv tb/*.v tb/models/*.v)
SEED ?= 1
PLUSARGS ?=
sim:
	$(SIM) sim --threads 4 --build-threads 4 --timescale 1ns/1ps $(RTL) $(MACRO_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) $(PLUSARGS)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real
# build folder with its inputs in in/.
comma := ,
empty :=
space := $(empty) $(empty)
# Repair in layout may also pick RVT cells, so the netlist side reads all three thresholds.
LAYOUT_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*)) $(LIBERTY)
EQ_LIBERTY := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LAYOUT_LIBERTY),'$(lib)')))]
eq_reference = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) $(1) \
	--findings $(2)/in/findings.txt -o $(2)/in/reference.v $(or $(3),$(RTL))
eq_run = grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt || true; \
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml

equivalence: $(SYNTH_NETLIST)
	rm -rf $(BUILD)/equivalence/synth && mkdir -p $(BUILD)/equivalence/synth/in
	$(call eq_reference,,$(BUILD)/equivalence/synth)
	cp $(SYNTH_NETLIST) $(BUILD)/equivalence/synth/in/netlist.v
	cp -r $(SYNTH_BUILD)/synth/stages $(BUILD)/equivalence/synth/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/synth.yaml > $(BUILD)/equivalence/synth/job.yaml
	$(call eq_run,$(BUILD)/equivalence/synth)

# A stitched netlist from layout: make equivalence-scan SCAN_NETLIST=build/...v [EQ_SCAN=folder]
EQ_SCAN ?= $(BUILD)/equivalence/scan
equivalence-scan: $(SYNTH_NETLIST)
	test -f "$(SCAN_NETLIST)"
	rm -rf $(EQ_SCAN) && mkdir -p $(EQ_SCAN)/in
	$(call eq_reference,--remove-port scan_out,$(EQ_SCAN))
	python3 tools/eqcheck/drop_outputs.py $(SCAN_NETLIST) $(EQ_SCAN)/in/netlist.v $(TOP) scan_out
	cp -r $(SYNTH_BUILD)/synth/stages $(EQ_SCAN)/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/scan.yaml > $(EQ_SCAN)/job.yaml
	$(call eq_run,$(EQ_SCAN))

# A metal-only ECO's final netlist against its patched RTL, guided by the patched RTL's synthesis:
# make equivalence-eco ECO=eco/NAME after make eco-metal ECO=eco/NAME
equivalence-eco:
	test -f $(ECO_BUILD)/final.v -a -d $(ECO_BUILD)/synth/stages -a -n "$(wildcard $(ECO_SOURCE)/rtl/*.v)"
	rm -rf $(ECO_BUILD)/equivalence && mkdir -p $(ECO_BUILD)/equivalence/in
	$(call eq_reference,--remove-port scan_out,$(ECO_BUILD)/equivalence,$(wildcard $(ECO_SOURCE)/rtl/*.v))
	python3 tools/eqcheck/drop_outputs.py $(ECO_BUILD)/final.v $(ECO_BUILD)/equivalence/in/netlist.v $(TOP) scan_out
	cp -r $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equivalence/in/stages
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/scan.yaml > $(ECO_BUILD)/equivalence/job.yaml
	$(call eq_run,$(ECO_BUILD)/equivalence)

# The final netlist's check must refuse a wrong netlist: the port buffer of m_axis_tdata[0] turned
# into an inverter, found as a difference at that port (about 11 minutes)
EQ_WRONG := $(BUILD)/equivalence/final_inverted
test-equivalence-final:
	test -f $(FLOW_BUILD)/final.v
	mkdir -p $(EQ_WRONG)
	awk 'NR > 1 { if ($$0 ~ /\.Y\(m_axis_tdata\[0\]\)\);/) changed += sub(/^ BUFx2_/, " INVx2_", prev); print prev } \
		{ prev = $$0 } END { print prev; if (changed != 1) exit 1 }' $(FLOW_BUILD)/final.v > $(EQ_WRONG).v
	test "$$(diff $(FLOW_BUILD)/final.v $(EQ_WRONG).v | grep -c '^>')" = 1
	! $(MAKE) equivalence-scan SCAN_NETLIST=$(EQ_WRONG).v EQ_SCAN=$(EQ_WRONG)
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_WRONG)/eqcheck.log
	grep -q 'Found difference for PO: m_axis_tdata\[0\]' $(EQ_WRONG)/eqcheck.log

.PHONY: sim equivalence equivalence-scan equivalence-eco test-equivalence-final

# HAND-OFF
# A hand-off script runs on 4 threads with its log beside the views, and takes the settings
# it needs from the environment: $(call pnr_handoff,flow/handoff_model.tcl,DIR,LOG,MODE=func CORNER=ss)
HANDOFF_THREADS := 4
# The timing models are written with the timer set as flat timing is (hooks/handoff_model_timer.tcl).
HANDOFF_MODEL_HOOK := tools/hooks/handoff_model_timer.tcl
pnr_handoff = mkdir -p $(2) && $(4) THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(2) MODEL_TIMER_SETTINGS=$(HANDOFF_MODEL_HOOK) \
	$(PNR) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit -log $(2)/$(3).log $(1)

# METAL-ONLY ECO
# The patched RTL in a folder of its own, built by the choices of the start's synthesis, so that
# its operators take the start's forms and the equivalence check can pair the two:
# $(call eco_synth,RTL_DIR,OUT_DIR)
eco_synth = mkdir -p $(2) && $(SYNTH) tools/synth.tcl -sdc $(FUNC_SDC) -rtl $(1) -like $(SYNTH_CHOICES) -out $(2) \
	2>&1 | tee $(2)/synth.log

# The ECO stage on 8 threads with its log in the ECO's folder: $(call pnr_eco,SCRIPT,DIR,LOG)
pnr_eco = mkdir -p $(2) && $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(2)/$(3).log $(1)
