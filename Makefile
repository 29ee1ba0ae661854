SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# SPEED GRADES
# The 1.06 GHz grade is the default. GRADE=g1150 selects the 1.15 GHz grade, built from the same
# scripts in build/g1150 with its own design description, functional constraints and sign-off
# configuration; every check and view that uses the period takes it from those files. A grade
# whose description and constraints give clk different periods is refused before anything runs.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# OUTLINES
# The default outline is W:H 1.4:1 with the stream running west to east. OUTLINE=portrait selects
# the portrait derivative: the default grade's synthesized netlist laid out again from the
# floorplan on in build/portrait, on a die of W:H 1:1.4 with the stream running north to south,
# with its own design description and sign-off configuration. It is not combined with a grade.
OUTLINE ?=
export OUTLINE
$(if $(filter-out portrait,$(OUTLINE)),$(error the outline '$(OUTLINE)' is refused: only portrait))
$(if $(and $(OUTLINE),$(GRADE)),$(error the portrait derivative is not combined with a grade))
CONFIG_SUFFIX := $(GRADE_SUFFIX)$(if $(OUTLINE),_$(OUTLINE))

BUILD := build$(if $(GRADE),/$(GRADE))$(if $(OUTLINE),/$(OUTLINE))
DESIGN := design$(CONFIG_SUFFIX).json
FUNC_SDC := constraints/lionfish_cac$(GRADE_SUFFIX)_func.sdc
SIGNOFF_CONFIG := signoff/lionfish_cac$(CONFIG_SUFFIX).toml
PERIOD_PS := $(shell python3 checks/grade_period.py --design $(DESIGN) --sdc $(FUNC_SDC))
$(if $(PERIOD_PS),,$(error the grade '$(GRADE)' is refused))
PERIOD_NS := $(shell python3 -c 'print($(PERIOD_PS) / 1000)')

all: place

# CONTENT STAMPS
# A result is made again when the content of its sources changes, not their dates, so a new
# checkout over a kept build folder redoes only what changed. $(call stamp,NAME) is a file that
# is rewritten only when the files listed in STAMP_NAME change.
stamp = $(BUILD)/stamps/$(1).sha

$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(STAMP_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

include tools/tools.mk

# SYNTHESIS
synth: $(SYNTH_NETLIST)

sizes: size-10 size-12 size-14 size-16

# LAYOUT: FLOORPLAN TO PLACEMENT
# Each stage reads the database of the stage before it from $(FLOW_BUILD) and saves its own, so
# any stage can be run again from the saved one.
FLOW_BUILD := $(BUILD)/flow
FLOW_COMMON := flow/settings.tcl flow/procs.tcl $(if $(OUTLINE),flow/settings_$(OUTLINE).tcl)
FLOW_STAGES := floorplan pdn tapcell scan_swap global_place scan_stitch place

STAMP_floorplan := flow/floorplan.tcl flow/plan_$(or $(OUTLINE),landscape).tcl $(FLOW_COMMON) $(FUNC_SDC)
STAMP_pdn := flow/pdn.tcl $(FLOW_COMMON)
STAMP_tapcell := flow/tapcell.tcl $(FLOW_COMMON)
STAMP_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_global_place := flow/global_place.tcl flow/spares.tcl $(FLOW_COMMON)
STAMP_scan_stitch := flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_place := flow/place.tcl $(FLOW_COMMON)
STAMP_picture := flow/save_image.tcl

$(FLOW_BUILD)/%.odb: export FLOW_DIR = $(FLOW_BUILD)
$(FLOW_BUILD)/%.odb: export NETLIST = $(SYNTH_NETLIST)
$(FLOW_BUILD)/%.odb: export SDC = $(FUNC_SDC)

# A grade other than the default keeps the default grade's floorplan: its floorplan stage plans the
# array and the regions on the unit areas that the default grade's floorplan stage wrote, and its
# pins are copied from that grade's placed DEF.
ifneq ($(GRADE),)
PLAN_AREAS := build/flow/plan_areas.tcl
PLAN_PINS := build/flow/7_place.def
$(PLAN_AREAS) $(PLAN_PINS) &: FORCE
	PLAN_AREAS= PLAN_PINS= $(MAKE) --no-print-directory GRADE= build/flow/7_place.odb
	test -f $(PLAN_AREAS) -a -f $(PLAN_PINS)
STAMP_floorplan += $(PLAN_AREAS) $(PLAN_PINS)
$(call stamp,floorplan): $(PLAN_AREAS) $(PLAN_PINS)
$(FLOW_BUILD)/%.odb: export PLAN_AREAS := $(PLAN_AREAS)
$(FLOW_BUILD)/%.odb: export PLAN_PINS := $(PLAN_PINS)
endif

$(FLOW_BUILD)/1_floorplan.odb: $(call stamp,floorplan) $(SYNTH_NETLIST)
	$(call pnr_stage,flow/floorplan.tcl,floorplan)

# A die off its outline or over the area limit stops before the grid and placement.
STAMP_outline := flow/check_floorplan.py $(FLOW_COMMON) signoff/lionfish_cac.limits.toml
$(FLOW_BUILD)/outline.txt: $(call stamp,outline) $(FLOW_BUILD)/1_floorplan.odb
	python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks outline $(FLOW_BUILD)/1_floorplan.def | tee $@.log
	mv $@.log $@

$(FLOW_BUILD)/2_pdn.odb: $(call stamp,pdn) $(FLOW_BUILD)/1_floorplan.odb | $(FLOW_BUILD)/outline.txt
	$(call pnr_stage,flow/pdn.tcl,pdn)

$(FLOW_BUILD)/3_tapcell.odb: $(call stamp,tapcell) $(FLOW_BUILD)/2_pdn.odb
	$(call pnr_stage,flow/tapcell.tcl,tapcell)

$(FLOW_BUILD)/4_scan_swap.odb: $(call stamp,scan_swap) $(FLOW_BUILD)/3_tapcell.odb
	$(call pnr_stage,flow/scan_swap.tcl,scan_swap)

$(FLOW_BUILD)/5_global_place.odb: $(call stamp,global_place) $(FLOW_BUILD)/4_scan_swap.odb
	$(call pnr_stage,flow/global_place.tcl,global_place)

$(FLOW_BUILD)/6_scan_stitch.odb: $(call stamp,scan_stitch) $(FLOW_BUILD)/5_global_place.odb
	$(call pnr_stage,flow/scan_stitch.tcl,scan_stitch)

$(FLOW_BUILD)/7_place.odb: $(call stamp,place) $(FLOW_BUILD)/6_scan_stitch.odb
	$(call pnr_stage,flow/place.tcl,place)

# Pictures come from the DEF through OpenROAD without a display.
flow_picture = DEF=$(basename $(1)).def IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/save_image.tcl

$(FLOW_BUILD)/global_place.png: $(FLOW_BUILD)/5_global_place.odb $(call stamp,picture)
	$(call flow_picture,$<,$@)

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/7_place.odb $(call stamp,picture)
	$(call flow_picture,$<,$@)

# The README's picture is the final layout's picture, scaled down, one for each grade.
readme-picture: $(FLOW_BUILD)/final.png
	convert $< -resize 640x -colors 64 doc/images/final$(CONFIG_SUFFIX).png

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
tapcell: $(FLOW_BUILD)/3_tapcell.odb
scan_swap: $(FLOW_BUILD)/4_scan_swap.odb
global_place: $(FLOW_BUILD)/5_global_place.odb $(FLOW_BUILD)/global_place.png
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/place.png

# The placed design against its outline's floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/7_place.odb
	python3 flow/check_floorplan.py --outline '$(OUTLINE)' $(FLOW_BUILD)/7_place.def

# The check must refuse a pin on the wrong edge.
test-check-floorplan:
	! python3 flow/check_floorplan.py --checks pins tests/cases/floorplan_pin_wrong_edge.def

# The outline check must refuse a die one row taller, and the pin check a stream pin on the east edge.
OUTLINE_WRONG = $(CHECKS)/floorplan/outline_wrong
OUTLINE_PIN_WRONG = $(CHECKS)/floorplan/outline_pin_wrong
test-check-floorplan-outline: $(FLOW_BUILD)/1_floorplan.odb
	python3 checks/break_outline.py tests/cases/outline_wrong.txt $(FLOW_BUILD)/1_floorplan.def $(OUTLINE_WRONG).def
	! python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks outline $(OUTLINE_WRONG).def | tee $(OUTLINE_WRONG).log
	grep -q '^FAIL outline: die [0-9.]* x [0-9.]* um, [0-9.]* um2 over the limit of [0-9.]* um2' $(OUTLINE_WRONG).log
	python3 checks/break_outline.py tests/cases/outline_pin_wrong.txt $(FLOW_BUILD)/1_floorplan.def $(OUTLINE_PIN_WRONG).def
	! python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks pins $(OUTLINE_PIN_WRONG).def | tee $(OUTLINE_PIN_WRONG).log
	grep -q '^FAIL pins: pin s_axis_tdata\[0\] is on east ' $(OUTLINE_PIN_WRONG).log

# The spare check must refuse a cluster left movable, a cluster in an SRAM halo and a region
# without clusters.
SPARES_WRONG = $(CHECKS)/floorplan/spares_wrong
test-check-floorplan-spares: $(FLOW_BUILD)/7_place.odb
	python3 checks/break_spares.py tests/cases/spares_wrong.txt $(FLOW_BUILD)/7_place.def $(SPARES_WRONG).def
	! python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks spares $(SPARES_WRONG).def | tee $(SPARES_WRONG).log
	grep -q '^FAIL spares: [0-9]* spare cells are not FIXED' $(SPARES_WRONG).log
	grep -q '^FAIL spares: [0-9]* spare cells lie in an SRAM halo' $(SPARES_WRONG).log
	grep -q '^FAIL spares: region interp_b holds no spare cluster' $(SPARES_WRONG).log

# Each input's first cell is its port buffer, fixed beside the pin from the clock tree stage on.
check-floorplan-ports: $(FLOW_BUILD)/final.def
	python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks ports $(FLOW_BUILD)/final.def

# The port check must refuse a port buffer moved 40 um from its pin and one left movable.
PORTS_WRONG = $(CHECKS)/floorplan/ports_wrong
test-check-floorplan-ports: $(FLOW_BUILD)/final.def
	python3 checks/break_port_buffers.py tests/cases/ports_wrong.txt $(FLOW_BUILD)/final.def $(PORTS_WRONG).def
	! python3 flow/check_floorplan.py --outline '$(OUTLINE)' --checks ports $(PORTS_WRONG).def | tee $(PORTS_WRONG).log
	grep -q '^FAIL ports: [0-9]* of [0-9]* input ports lie more than [0-9.]* um from their first cell, cfg_load at [0-9.]* um from ' \
		$(PORTS_WRONG).log
	grep -q '^FAIL ports: [0-9]* input ports start on a cell that is not a FIXED buffer, s_axis_tvalid on ' $(PORTS_WRONG).log

# The grid stage must refuse a grid whose stacks it could not draw: here the first pair beside
# the array stands against the SRAMs' halo.
PDN_TEST := $(BUILD)/pdn_test
test-pdn-stacks: $(FLOW_BUILD)/1_floorplan.odb
	mkdir -p $(PDN_TEST)
	cp $(FLOW_BUILD)/1_floorplan.odb $(PDN_TEST)/
	! (export FLOW_DIR=$(PDN_TEST) M9_MACRO_CLEARANCE=0; $(call pnr_stage,flow/pdn.tcl,pdn_stacks_test))
	grep -q '^Error: [0-9]* vias of the core grid failed' $(FLOW_BUILD)/pdn_stacks_test.log

# The placed and stitched netlist against the RTL
equivalence-placed: $(FLOW_BUILD)/7_place.odb
	$(MAKE) equivalence-scan SCAN_NETLIST=$(FLOW_BUILD)/7_place.v

# The final netlist (clock tree, repair and hold buffers, spares, fill) against the RTL, in a
# folder of its own
equivalence-final: $(FLOW_BUILD)/final.v
	$(MAKE) equivalence-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v EQ_SCAN=$(BUILD)/equivalence/final

# LAYOUT: CLOCK TREE TO GDS
# The same stage scripts from the placed database on, each reading the one before it. Stages
# from the clock tree on time the slow and the fast corner in both modes (flow/closing.tcl).
FLOW_CLOSING_COMMON := $(FLOW_COMMON) flow/closing.tcl $(FUNC_SDC) $(SHIFT_SDC)
FLOW_CLOSING := cts route eco final
CLOSING_DATABASES := $(addprefix $(FLOW_BUILD)/,8_cts.odb 9_route.odb 10_eco.odb 11_final.odb)

$(CLOSING_DATABASES): export SHIFT_SDC := $(SHIFT_SDC)

STAMP_cts := flow/cts.tcl flow/port_buffers.tcl $(FLOW_CLOSING_COMMON)
STAMP_route := flow/route.tcl $(PNR_HOOKS) $(FLOW_CLOSING_COMMON)
STAMP_eco := flow/eco.tcl $(FLOW_CLOSING_COMMON)
STAMP_final := flow/final.tcl flow/merge_gds.py flow/save_image.tcl $(FLOW_CLOSING_COMMON)

$(FLOW_BUILD)/8_cts.odb: $(call stamp,cts) $(FLOW_BUILD)/7_place.odb
	$(call pnr_stage,flow/cts.tcl,cts)

$(FLOW_BUILD)/9_route.odb: $(call stamp,route) $(FLOW_BUILD)/8_cts.odb
	$(call pnr_stage,flow/route.tcl,route)

$(FLOW_BUILD)/10_eco.odb: $(call stamp,eco) $(FLOW_BUILD)/9_route.odb
	$(call pnr_stage,flow/eco.tcl,eco)

$(FLOW_BUILD)/11_final.odb: $(call stamp,final) $(FLOW_BUILD)/10_eco.odb
	$(call pnr_stage,flow/final.tcl,final)

# The final stage writes the DEF, the netlist, the merged GDS and the picture with its database.
FINAL_FILES := $(addprefix $(FLOW_BUILD)/final.,def v gds png)
$(FINAL_FILES): $(FLOW_BUILD)/11_final.odb
	test -f $@

# A placement repaired on global routes, stopped before power recovery, with its setup endpoints
# grouped by class: make route-classes GRADE=g1150
$(FLOW_BUILD)/9_repaired.odb: export ROUTE_STOP = repaired
$(FLOW_BUILD)/9_repaired.odb: $(call stamp,route) $(FLOW_BUILD)/8_cts.odb
	$(call pnr_stage,flow/route.tcl,route_repaired)

# The default grade's signed-off netlist and parasitics at SS under this grade's constraints, with
# the same classes and each clock gate's enable bound on the insertion delay. It reads the default
# grade's sign-off: make quick-look GRADE=g1150 after make signoff
QUICK_LOOK_NETLIST := build/flow/final.v
QUICK_LOOK_SPEF := build/signoff/full/parasitics/SS.spef
quick-look: export NETLIST = $(QUICK_LOOK_NETLIST)
quick-look: export SPEF = $(QUICK_LOOK_SPEF)
quick-look: export SDC = $(FUNC_SDC)
quick-look: export OUT = $(FLOW_BUILD)/quick_look_classes.txt
quick-look:
	test -f $(QUICK_LOOK_NETLIST) -a -f $(QUICK_LOOK_SPEF)
	$(call pnr_stage,flow/timing_classes_netlist.tcl,quick_look)

cts: $(FLOW_BUILD)/8_cts.odb
route-classes: $(FLOW_BUILD)/9_repaired.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
final: $(FINAL_FILES)

# Clock insertion, skew and port registers against the mean at SS and FF, on any stage's
# database: make clock-report CLOCK_STAGE=9_route
CLOCK_STAGE ?= 11_final
clock-report test-clock-report: export FLOW_DIR = $(FLOW_BUILD)
clock-report test-clock-report: export SDC = $(FUNC_SDC)
clock-report: export STAGE = $(CLOCK_STAGE)
clock-report: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	$(call pnr_stage,flow/clock_report.tcl,clock_report_$(CLOCK_STAGE))

# The report must refuse a tree whose wake flop hangs on the short branch without delay cells.
test-clock-report: export STAGE = unpadded_wake
test-clock-report: $(FLOW_BUILD)/8_cts.odb
	$(call pnr_stage,flow/unpad_wake.tcl,unpad_wake)
	if $(call pnr_stage,flow/clock_report.tcl,clock_report_unpadded_wake); then \
		echo "the clock report passed a wake flop on the short branch"; exit 1; fi

.PHONY: $(FLOW_CLOSING) route-classes quick-look clock-report test-clock-report

# HAND-OFF
# The views of the block for the chip, all from the final database, with checks of the abstract,
# of the stand-alone constraints against the sign-off's and of the timing models against flat
# timing of the same layout: make handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_LIMITS := signoff/lionfish_cac.limits.toml
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
# The router's abstract stands for the session's views, which the chip's abstract is made from.
HANDOFF_ABSTRACT := $(HANDOFF)/abstract/$(TOP).lef
HANDOFF_LAYOUT := $(HANDOFF_ABSTRACT) $(addprefix $(HANDOFF)/$(TOP),.v .pg.v .max.spef .min.spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_MODEL_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/model/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF_LAYOUT) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

# One session writes the router's abstract, both netlists and the parasitics.
HANDOFF_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
$(HANDOFF_ABSTRACT): flow/handoff.tcl $(FLOW_CLOSING_COMMON) $(FLOW_BUILD)/11_final.odb
	$(call pnr_handoff,flow/handoff.tcl,$(HANDOFF),handoff,FLOW_DIR=$(FLOW_BUILD) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC))

$(filter-out %.lef,$(HANDOFF_LAYOUT)): $(HANDOFF_ABSTRACT)
	test -f $@

# The router's abstract obstructs each used layer over the whole die, its own pins included, so
# the chip's router could reach no pin. The chip's abstract opens each layer's obstruction around
# the pins on it by one routing pitch.
$(HANDOFF)/$(TOP).lef: flow/handoff_lef.py $(HANDOFF_ABSTRACT) $(HANDOFF_TECH_LEF)
	python3 flow/handoff_lef.py $(HANDOFF_ABSTRACT) $@ --tech $(HANDOFF_TECH_LEF)

# The cells of the hand-off's OpenSTA sessions, with the SEQ libraries read from run-time copies.
# With scan_en at 1 the condition of a clock gate's conditional fall arc holds, and OpenSTA then
# disables the gate's unconditioned CLK to GCLK arc, the only one with a rising edge, so every
# register behind a gate loses its clock in shift mode. The copies drop that condition, so a gate
# held open passes the rising edge as it does in sign-off's timer and the router's.
# make build/handoff/liberty/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
HANDOFF_CELLS := $(HANDOFF)/liberty
handoff_kit = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,\
	$(wildcard $(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_,2201* 2111*)))) \
	$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
handoff_libraries = $(foreach lib,$(call handoff_kit,$(1)),\
	$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_CELLS)/$(notdir $(lib)),$(lib)))
HANDOFF_SEQ := $(foreach corner,SS FF,$(filter $(HANDOFF_CELLS)/%,$(call handoff_libraries,$(corner))))

$(HANDOFF_CELLS)/%.lib: flow/handoff_liberty.py $(ASAP7)/lib/NLDM/%.lib
	python3 flow/handoff_liberty.py $(ASAP7)/lib/NLDM/$*.lib $@

# The mean clock arrivals that the constraints are built on, in one OpenSTA session for each mode
# and corner, set up as the constraints check times them. make build/handoff/arrivals/shift_ff.txt
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/arrivals/$(mode)_$(corner).txt))

# The sign-off's constraints of a mode: the grade's in func, the shared ones in shift
handoff_signoff_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
handoff_arrivals = MODE=$(1) CORNER=$(2) OUT=$(3) TOP=$(TOP) NETLIST=$(FLOW_BUILD)/final.v \
	SDC=$(call handoff_signoff_sdc,$(1)) SPEF=$(call handoff_spef,$(2)) \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff_arrivals.tcl > $(basename $(3)).log 2>&1

$(HANDOFF)/arrivals/%.txt: export LIBERTY_FILES = $(call handoff_libraries,$(call handoff_upper,$*))
$(HANDOFF)/arrivals/%.txt: flow/handoff_arrivals.tcl $(FLOW_BUILD)/final.v $(HANDOFF_LAYOUT) $(HANDOFF_SEQ) \
		$(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	$(call handoff_arrivals,$(call handoff_mode,$*),$(call handoff_corner,$*),$@) || { tail -3 $(basename $@).log; exit 1; }

$(HANDOFF)/clock_arrivals.txt: $(HANDOFF_ARRIVALS)
	cat $^ > $@

# The register file has no layout, so its cell stays empty in the GDS.
$(HANDOFF)/$(TOP).gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# The constraints of the chip's view, and the copies that the timing models are written from,
# which leave the driving cell out. Budgets, uncertainties and the shift mode come from the limits,
# and clk's functional period from the grade's design description.
$(HANDOFF_SDC) &: flow/handoff_sdc.py $(HANDOFF_LIMITS) $(DESIGN) $(HANDOFF)/clock_arrivals.txt
	python3 flow/handoff_sdc.py --design $(DESIGN) $(HANDOFF_LIMITS) $(HANDOFF)/clock_arrivals.txt $(HANDOFF)

$(HANDOFF_MODEL_SDC) &: flow/handoff_sdc.py $(HANDOFF_LIMITS) $(DESIGN) $(HANDOFF)/clock_arrivals.txt
	python3 flow/handoff_sdc.py --no-driver --design $(DESIGN) $(HANDOFF_LIMITS) $(HANDOFF)/clock_arrivals.txt \
		$(HANDOFF)/model

# One session for each mode and corner: make build/handoff/lionfish_cac_func_ff.lib
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF)/$(TOP)_%.lib: flow/handoff_model.tcl $(HANDOFF_MODEL_HOOK) $(FLOW_CLOSING_COMMON) $(HANDOFF_MODEL_SDC) \
		$(HANDOFF_LAYOUT)
	$(call pnr_handoff,flow/handoff_model.tcl,$(HANDOFF),model_$*,\
		FLOW_DIR=$(FLOW_BUILD) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*))

handoff-views: $(HANDOFF_VIEWS)

# Each port's worst slack, setup at SS and hold at FF, in one OpenSTA session each: flat under the
# stand-alone constraints (flat_), flat under the sign-off's (signoff_), and through the model in a
# wrapper (model_). make build/handoff/check/flat_func_ss.tsv
handoff_side = $(if $(findstring ss,$(1)),max,min)
handoff_upper = $(if $(findstring ss,$(1)),SS,FF)
handoff_spef = $(HANDOFF)/$(TOP).$(if $(findstring ss,$(1)),max,min).spef
handoff_buffers = $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_2*) \
	$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
handoff_ports = SIDE=$(call handoff_side,$(2)) OUT=$(strip $(1)) TOP=$(strip $(3)) NETLIST=$(strip $(4)) \
	SDC=$(strip $(5)) SPEF=$(strip $(6)) $(if $(7),LIBERTY_FILES="$(strip $(7))") \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit checks/handoff_ports.tcl > $(basename $(1)).log 2>&1 \
	|| { tail -3 $(basename $(1)).log; exit 1; }

$(HANDOFF_CHECK)/wrapper.v: checks/handoff_wrapper.py $(FLOW_BUILD)/final.v
	python3 checks/handoff_wrapper.py $(FLOW_BUILD)/final.v $(TOP) $@

$(HANDOFF_CHECK)/flat_%.tsv $(HANDOFF_CHECK)/signoff_%.tsv: \
	export LIBERTY_FILES = $(call handoff_libraries,$(call handoff_upper,$*))
$(HANDOFF_CHECK)/model_%.tsv: export LIBERTY_FILES = $(HANDOFF)/$(TOP)_$*.lib $(call handoff_buffers,$(call handoff_upper,$*))

$(HANDOFF_CHECK)/flat_%.tsv: checks/handoff_ports.tcl $(FLOW_BUILD)/final.v $(HANDOFF_SDC) $(HANDOFF_LAYOUT) $(HANDOFF_SEQ)
	mkdir -p $(@D)
	$(call handoff_ports,$@,$*,$(TOP),$(FLOW_BUILD)/final.v,$(HANDOFF)/$(TOP)_$(call handoff_mode,$*).sdc,\
		$(call handoff_spef,$*))

$(HANDOFF_CHECK)/signoff_%.tsv: checks/handoff_ports.tcl $(FLOW_BUILD)/final.v $(HANDOFF_LAYOUT) $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_SEQ)
	mkdir -p $(@D)
	$(call handoff_ports,$@,$*,$(TOP),$(FLOW_BUILD)/final.v,$(call handoff_signoff_sdc,$(call handoff_mode,$*)),\
		$(call handoff_spef,$*))

$(HANDOFF_CHECK)/model_%.tsv: checks/handoff_ports.tcl $(HANDOFF_CHECK)/wrapper.v $(HANDOFF)/$(TOP)_%.lib $(HANDOFF_SDC)
	$(call handoff_ports,$@,$*,$(TOP)_wrapper,$(HANDOFF_CHECK)/wrapper.v,$(HANDOFF)/$(TOP)_$(call handoff_mode,$*).sdc,)

HANDOFF_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/model_$(mode)_$(corner).tsv \
	$(HANDOFF_CHECK)/flat_$(mode)_$(corner).tsv $(HANDOFF_CHECK)/signoff_$(mode)_$(corner).tsv))
.SECONDARY: $(HANDOFF_PORTS)

# $(call handoff_compare,WHAT,MODE,CANDIDATE PREFIX,OUT PREFIX,MODELS)
handoff_compare = python3 checks/handoff_compare.py $(1) --mode $(2) --netlist $(FLOW_BUILD)/final.v \
	--sdc $(HANDOFF)/$(TOP)_$(2).sdc $(if $(5),--models $(5)) \
	--reference $(HANDOFF_CHECK)/$(if $(findstring model,$(1)),flat,signoff)_$(2)_ss.tsv \
	$(HANDOFF_CHECK)/$(if $(findstring model,$(1)),flat,signoff)_$(2)_ff.tsv \
	--candidate $(3)_$(2)_ss.tsv $(3)_$(2)_ff.tsv --out $(4).table 2>&1 | tee $(4).log

# One comparison for each mode, of both corners' models: make build/handoff/check/model_shift.txt
$(HANDOFF_CHECK)/model_%.txt: checks/handoff_compare.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_%_$(corner).lib \
		$(HANDOFF_CHECK)/flat_%_$(corner).tsv $(HANDOFF_CHECK)/model_%_$(corner).tsv)
	$(call handoff_compare,model,$*,$(HANDOFF_CHECK)/model,$(basename $@),$(filter %.lib,$^))
	grep -q '^handoff model $*: PASS' $(basename $@).log
	mv $(basename $@).log $@

$(HANDOFF_CHECK)/constraints_%.txt: checks/handoff_compare.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_%_$(corner).tsv $(HANDOFF_CHECK)/signoff_%_$(corner).tsv)
	$(call handoff_compare,constraints,$*,$(HANDOFF_CHECK)/flat,$(basename $@),)
	grep -q '^handoff constraints $*: PASS' $(basename $@).log
	mv $(basename $@).log $@

check-handoff-model: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/model_$(mode).txt)

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/constraints_$(mode).txt)

# The M9 supply pins are held to the pairs of the integration notes' IR drop table, the portrait
# derivative's to its own table, and the signal pins to the outline's pin plan.
HANDOFF_LEF_OPTIONS := $(if $(OUTLINE),--settings flow/settings.tcl --settings flow/settings_$(OUTLINE).tcl \
	--section 'Portrait IR drop')
check-handoff-lef: $(HANDOFF)/$(TOP).lef $(FLOW_BUILD)/final.def doc/integration.rst checks/check_handoff_lef.py
	mkdir -p $(HANDOFF_CHECK)
	python3 checks/check_handoff_lef.py $< --netlist $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def \
		--tech $(HANDOFF_TECH_LEF) $(HANDOFF_LEF_OPTIONS) | tee $(HANDOFF_CHECK)/lef.txt

# The netlist for the chip's LVS against the final netlist, with the supply pins of each master
# read from the cell and register file abstracts
HANDOFF_CELL_LEF := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeregfile_128x64.lef
handoff_pg = python3 checks/check_handoff_pg.py $(1) --netlist $(FLOW_BUILD)/final.v --lef $(HANDOFF_CELL_LEF)

check-handoff-pg: $(HANDOFF)/$(TOP).pg.v $(FLOW_BUILD)/final.v checks/check_handoff_pg.py
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_pg,$<) | tee $(HANDOFF_CHECK)/pg.txt

handoff: handoff-views check-handoff-lef check-handoff-pg check-handoff-sdc check-handoff-model

# Each check must refuse its wrong input: a model with a shifted arc, a dropped arc and a missing
# port, a shift model with a check on an unread input, constraints with a tighter budget, arrivals
# timed with the kit's clock gates, and an abstract with pins on wrong layers, a missing pin, a
# missing obstruction and a moved supply strap.
# The wrong views are made from the right ones by the recipes in tests/cases.
HANDOFF_TEST := $(BUILD)/handoff_test
handoff_break = python3 checks/break_handoff_view.py tests/cases/$(1) $(2) $(3)

test-handoff-model: $(HANDOFF_LIBERTY) $(HANDOFF_CHECK)/wrapper.v \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(mode)_$(corner).tsv))
	mkdir -p $(HANDOFF_TEST)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_break,handoff_model_wrong.txt,\
		$(HANDOFF)/$(TOP)_func_$(corner).lib,$(HANDOFF_TEST)/$(TOP)_func_$(corner).lib) &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ports,$(HANDOFF_TEST)/model_func_$(corner).tsv,func_$(corner),\
		$(TOP)_wrapper,$(HANDOFF_CHECK)/wrapper.v,$(HANDOFF)/$(TOP)_func.sdc,,\
		$(HANDOFF_TEST)/$(TOP)_func_$(corner).lib $(call handoff_buffers,$(call handoff_upper,$(corner)))) &&) true
	! $(call handoff_compare,model,func,$(HANDOFF_TEST)/model,$(HANDOFF_TEST)/model_func,\
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TEST)/$(TOP)_func_$(corner).lib))
	grep -q '^handoff model func: FAIL' $(HANDOFF_TEST)/model_func.log
	grep -q '^  m_axis_tvalid setup slack' $(HANDOFF_TEST)/model_func.log
	grep -q '^  s_axis_tvalid has no hold arc in the model' $(HANDOFF_TEST)/model_func.log
	grep -q '^  cfg_sdo is missing from' $(HANDOFF_TEST)/model_func.log
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_break,handoff_shift_model_wrong.txt,\
		$(HANDOFF)/$(TOP)_shift_$(corner).lib,$(HANDOFF_TEST)/$(TOP)_shift_$(corner).lib) &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ports,$(HANDOFF_TEST)/model_shift_$(corner).tsv,shift_$(corner),\
		$(TOP)_wrapper,$(HANDOFF_CHECK)/wrapper.v,$(HANDOFF)/$(TOP)_shift.sdc,,\
		$(HANDOFF_TEST)/$(TOP)_shift_$(corner).lib $(call handoff_buffers,$(call handoff_upper,$(corner)))) &&) true
	! $(call handoff_compare,model,shift,$(HANDOFF_TEST)/model,$(HANDOFF_TEST)/model_shift,\
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TEST)/$(TOP)_shift_$(corner).lib))
	grep -q '^handoff model shift: FAIL 1 differences' $(HANDOFF_TEST)/model_shift.log
	grep -q '^  s_axis_tdata\[63\] is timed for setup in the model alone' $(HANDOFF_TEST)/model_shift.log

test-handoff-sdc: $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF_CHECK)/signoff_shift_ss.tsv $(HANDOFF_CHECK)/signoff_shift_ff.tsv \
		$(HANDOFF_SEQ)
	mkdir -p $(HANDOFF_TEST)
	$(call handoff_break,handoff_sdc_wrong.txt,$<,$(HANDOFF_TEST)/$(TOP)_shift.sdc)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ports,$(HANDOFF_TEST)/flat_shift_$(corner).tsv,shift_$(corner),\
		$(TOP),$(FLOW_BUILD)/final.v,$(HANDOFF_TEST)/$(TOP)_shift.sdc,$(call handoff_spef,$(corner)),\
		$(call handoff_libraries,$(call handoff_upper,$(corner)))) &&) true
	! $(call handoff_compare,constraints,shift,$(HANDOFF_TEST)/flat,$(HANDOFF_TEST)/constraints_shift,)
	grep -q '^handoff constraints shift: FAIL' $(HANDOFF_TEST)/constraints_shift.log
	grep -q '^  cfg_sdo setup slack' $(HANDOFF_TEST)/constraints_shift.log

# The kit's own clock gate views leave the gated registers without a rising edge in shift mode.
test-handoff-arrivals: export LIBERTY_FILES = $(call handoff_kit,FF)
test-handoff-arrivals: flow/handoff_arrivals.tcl $(FLOW_BUILD)/final.v $(HANDOFF_LAYOUT) $(SHIFT_SDC)
	mkdir -p $(HANDOFF_TEST)
	! $(call handoff_arrivals,shift,ff,$(HANDOFF_TEST)/arrivals_shift_ff.txt)
	grep -q '^handoff arrivals: FAIL [0-9]* of [0-9]* clk registers see no rising edge in shift at ff' \
		$(HANDOFF_TEST)/arrivals_shift_ff.log

# The router's own abstract, with every pin under an obstruction of its layer, is refused too.
# The broken copy's problems, the moved pair and strap, and the router's abstract's problems, for
# each outline
HANDOFF_LEF_WRONG := $(if $(OUTLINE),handoff_lef_wrong_$(OUTLINE).txt 24 65.14 65.024 66.624 190,\
	handoff_lef_wrong.txt 22 80.78 80.664 82.264 186)
test-handoff-lef: $(HANDOFF)/$(TOP).lef $(HANDOFF_ABSTRACT) $(FLOW_BUILD)/final.def doc/integration.rst
	mkdir -p $(HANDOFF_TEST)
	$(call handoff_break,$(word 1,$(HANDOFF_LEF_WRONG)),$<,$(HANDOFF_TEST)/$(TOP).lef)
	! python3 checks/check_handoff_lef.py $(HANDOFF_TEST)/$(TOP).lef --netlist $(FLOW_BUILD)/final.v \
		--def $(FLOW_BUILD)/final.def --tech $(HANDOFF_TECH_LEF) $(HANDOFF_LEF_OPTIONS) | tee $(HANDOFF_TEST)/lef.log
	grep -q '^handoff LEF: FAIL $(word 2,$(HANDOFF_LEF_WRONG)) problems' $(HANDOFF_TEST)/lef.log
	grep -q '^  M9 pair at $(word 3,$(HANDOFF_LEF_WRONG)) um has no VDD pin' $(HANDOFF_TEST)/lef.log
	grep -q '^  VDD pin at x $(word 4,$(HANDOFF_LEF_WRONG)) to $(word 5,$(HANDOFF_LEF_WRONG)) um belongs to no listed M9 pair' \
		$(HANDOFF_TEST)/lef.log
	grep -q '^  VDD at $(word 4,$(HANDOFF_LEF_WRONG)) 2.151 lies under an obstruction on M9' $(HANDOFF_TEST)/lef.log
	! python3 checks/check_handoff_lef.py $(HANDOFF_ABSTRACT) --netlist $(FLOW_BUILD)/final.v \
		--def $(FLOW_BUILD)/final.def --tech $(HANDOFF_TECH_LEF) $(HANDOFF_LEF_OPTIONS) | tee $(HANDOFF_TEST)/lef_abstract.log
	grep -q '^handoff LEF: FAIL $(word 6,$(HANDOFF_LEF_WRONG)) problems' $(HANDOFF_TEST)/lef_abstract.log
	test "$$(grep -c '^  .* lies under an obstruction on M[459]$$' $(HANDOFF_TEST)/lef_abstract.log)" = \
		$(word 6,$(HANDOFF_LEF_WRONG))

# A power netlist with one supply pin left off
test-handoff-pg: $(HANDOFF)/$(TOP).pg.v $(FLOW_BUILD)/final.v
	mkdir -p $(HANDOFF_TEST)
	$(call handoff_break,handoff_pg_wrong.txt,$<,$(HANDOFF_TEST)/$(TOP).pg.v)
	! $(call handoff_pg,$(HANDOFF_TEST)/$(TOP).pg.v) | tee $(HANDOFF_TEST)/pg.log
	grep -q '^handoff pg netlist: FAIL 1 problems' $(HANDOFF_TEST)/pg.log
	grep -q '^  \\u_line_buffer.g_sram\[0\].u_sram.u_regfile: VSS is not connected' $(HANDOFF_TEST)/pg.log

test-handoff: test-handoff-lef test-handoff-pg test-handoff-arrivals test-handoff-sdc test-handoff-model

.PHONY: handoff handoff-views check-handoff-model check-handoff-sdc check-handoff-lef check-handoff-pg \
	test-handoff test-handoff-model test-handoff-arrivals test-handoff-sdc test-handoff-lef test-handoff-pg

# TRIAL TOP
# Three instances of the block in a top of their own, built from the hand-off views alone: the
# abstract for layout and the timing models for the clock report. make trial-layout, and a size
# of the plan from the command line for a trial of it:
# make trial-global TRIAL=build/trial/size/channel_0.54 TRIAL_CHANNEL=0.54
# TRIAL_LEF names another abstract, for a diagnostic run into a folder of its own. OUTLINE=portrait
# sets the portrait block's three instances side by side, with its own settings and sizes.
TRIAL := $(BUILD)/trial
TRIAL_LEF := $(HANDOFF)/$(TOP).lef
TRIAL_MODELS := $(foreach corner,ss ff,$(HANDOFF)/$(TOP)_func_$(corner).lib)
TRIAL_THREADS := 4
TRIAL_OUTLINE_SETTINGS := $(if $(OUTLINE),trial/settings_$(OUTLINE).tcl)
TRIAL_COMMON := trial/settings.tcl trial/procs.tcl $(TRIAL_OUTLINE_SETTINGS)
TRIAL_TECH := $(ASAP7)/lef/asap7_tech_1x_201209.lef
TRIAL_OUTPUTS := $(addprefix $(TRIAL)/cac_trial_top.,v spef def odb) $(TRIAL)/layout.txt $(TRIAL)/clock.txt
pnr_trial = mkdir -p $(TRIAL) && TRIAL_DIR=$(TRIAL) HANDOFF_DIR=$(HANDOFF) BLOCK_LEF=$(TRIAL_LEF) \
	THREADS=$(TRIAL_THREADS) $(2) $(PNR) -threads $(TRIAL_THREADS) -no_init -no_splash -exit -log $(TRIAL)/$(1).log \
	trial/$(1).tcl

# The sizes given on the command line, kept in a file that changes only when they do
TRIAL_SIZE_NAMES := WEST_STRIP CHANNEL CORRIDOR NORTH_STRIP $(if $(OUTLINE),EAST_STRIP,SOUTH_STRIP)
TRIAL_SIZES := $(foreach size,$(TRIAL_SIZE_NAMES),$(size)=$(TRIAL_$(size)))
$(TRIAL)/sizes.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo "$(TRIAL_SIZES)" > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The hand-off views are read, never made here: their content is stamped, once for each trial folder.
TRIAL_VIEWS := trial_views_$(subst /,_,$(TRIAL))
STAMP_$(TRIAL_VIEWS) = $(TRIAL_LEF) $(TRIAL_MODELS)

$(TRIAL)/0_netlist.v $(TRIAL)/0_plan.tcl &: trial/top_netlist.py trial/settings.tcl $(TRIAL_OUTLINE_SETTINGS) \
		$(call stamp,$(TRIAL_VIEWS)) $(TRIAL)/sizes.txt
	$(foreach size,$(TRIAL_SIZES),TRIAL_$(size)) python3 trial/top_netlist.py --lef $(TRIAL_LEF) \
		--settings trial/settings.tcl --netlist $(TRIAL)/0_netlist.v --plan $(TRIAL)/0_plan.tcl

$(TRIAL)/1_floorplan.odb: trial/floorplan.tcl $(TRIAL_COMMON) $(TRIAL)/0_netlist.v
	$(call pnr_trial,floorplan)

$(TRIAL)/2_pdn.odb: trial/pdn.tcl $(TRIAL_COMMON) $(TRIAL)/1_floorplan.odb
	$(call pnr_trial,pdn)

$(TRIAL)/3_place.odb: trial/place.tcl $(TRIAL_COMMON) $(TRIAL)/2_pdn.odb
	$(call pnr_trial,place)

# Sizes are judged on the global route, which stops here with its overflow when it does not converge.
$(TRIAL)/4_global.odb: trial/route.tcl $(TRIAL_COMMON) $(TRIAL)/3_place.odb
	$(call pnr_trial,route,ROUTE_STOP=global)

$(TRIAL)/4_route.odb: trial/route.tcl $(TRIAL_COMMON) $(TRIAL)/3_place.odb
	$(call pnr_trial,route)

$(TRIAL_OUTPUTS) &: trial/final.tcl $(TRIAL_COMMON) $(TRIAL)/4_route.odb
	$(call pnr_trial,final)

# The V9 vias on each M9 strap of each instance, from the final DEF
TRIAL_STRAPS = python3 trial/check_straps.py $(1) --lef $(TRIAL_LEF) --tech $(TRIAL_TECH) --instances p0 p1 p2
$(TRIAL)/straps.txt: trial/check_straps.py trial/straps.py $(TRIAL)/cac_trial_top.def
	$(call TRIAL_STRAPS,$(TRIAL)/cac_trial_top.def) --table $(TRIAL)/strap_table.txt | tee $@.log
	mv $@.log $@

# The check must refuse a copy of the final DEF with one strap's vias taken out.
TRIAL_TEST := $(TRIAL)/test
test-trial-straps: trial/check_straps.py trial/break_straps.py trial/straps.py tests/cases/trial_straps_wrong.txt \
		$(TRIAL)/cac_trial_top.def
	mkdir -p $(TRIAL_TEST)
	python3 trial/break_straps.py tests/cases/trial_straps_wrong.txt $(TRIAL)/cac_trial_top.def \
		$(TRIAL_TEST)/cac_trial_top.def --lef $(TRIAL_LEF) --tech $(TRIAL_TECH)
	! $(call TRIAL_STRAPS,$(TRIAL_TEST)/cac_trial_top.def) | tee $(TRIAL_TEST)/straps.log
	grep -q '^trial straps: FAIL 1 problems' $(TRIAL_TEST)/straps.log
	grep -q '^  p1 VDD strap 6 at x .* has no V9 via$$' $(TRIAL_TEST)/straps.log

# The picture of the trial, scaled down for the documents as the README's is, one for each outline
$(TRIAL)/trial_top.png: trial/save_image.tcl $(TRIAL)/cac_trial_top.def
	DEF=$(TRIAL)/cac_trial_top.def IMAGE=$@ BLOCK_LEF=$(TRIAL_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit trial/save_image.tcl

trial-picture: $(TRIAL)/trial_top.png
	convert $< -resize 640x -colors 64 doc/images/trial_top$(if $(OUTLINE),_$(OUTLINE)).png

trial-global: $(TRIAL)/4_global.odb
trial-layout: $(TRIAL_OUTPUTS) $(TRIAL)/straps.txt $(TRIAL)/trial_top.png
trial: trial-layout trial-timing

.PHONY: trial trial-layout trial-global trial-picture test-trial-straps

# TRIAL TOP: TIMING
# The trial top timed twice, with its instances as the hand-off's timing models (hierarchical) and
# as the block's netlist with its parasitics at each instance (flat), setup at SS and hold at FF, one
# OpenSTA session each, and every check through a top port or an instance pin compared between the
# two: make trial-timing, and make trial-timing GRADE=g1150
TRIAL_TIMING := $(TRIAL)/timing
TRIAL_LABEL := $(or $(GRADE),$(OUTLINE),default)
TRIAL_TIMING_TOP := $(TRIAL)/cac_trial_top
TRIAL_TIMING_SDC := $(foreach mode,$(HANDOFF_MODES),$(TRIAL_TIMING_TOP)_$(mode).sdc)

# The hand-off views are read, never made here: their content is stamped, the block's netlist,
# parasitics, constraints and cell copies together and each timing model on its own.
TRIAL_TIMING_STAMP := trial_timing_$(subst /,_,$(TRIAL))
STAMP_$(TRIAL_TIMING_STAMP)_block = $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).max.spef $(HANDOFF)/$(TOP).min.spef \
	$(HANDOFF_SDC) $(HANDOFF)/clock_arrivals.txt $(HANDOFF_SEQ)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval STAMP_$(TRIAL_TIMING_STAMP)_$(mode)_$(corner) = $(HANDOFF)/$(TOP)_$(mode)_$(corner).lib)))
TRIAL_TIMING_BLOCK := $(call stamp,$(TRIAL_TIMING_STAMP)_block)

# The top's constraints of both modes, from the grade's hand-off constraints
$(TRIAL_TIMING_SDC) &: trial/top_sdc.py $(DESIGN) $(TRIAL_TIMING_BLOCK) $(TRIAL_TIMING_TOP).v
	python3 trial/top_sdc.py --design $(DESIGN) --handoff $(HANDOFF) --netlist $(TRIAL_TIMING_TOP).v --out $(@D)

# $(call trial_timing_sta,VIEW,MODE_CORNER,OUT): make build/trial/timing/flat_func_ss.tsv
trial_timing_sta = VIEW=$(1) CORNER=$(call handoff_corner,$(2)) OUT=$(3) LATENCY_OUT=$(basename $(3))_latency.tsv \
	TOP_NETLIST=$(TRIAL_TIMING_TOP).v TOP_SPEF=$(TRIAL_TIMING_TOP).spef SDC=$(TRIAL_TIMING_TOP)_$(call handoff_mode,$(2)).sdc \
	BLOCK_NETLIST=$(HANDOFF)/$(TOP).v BLOCK_SPEF=$(call handoff_spef,$(call handoff_corner,$(2))) \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit trial/sta_top.tcl > $(basename $(3)).log 2>&1 \
	|| { tail -3 $(basename $(3)).log; exit 1; }
trial_timing_tables = $(foreach corner,$(HANDOFF_CORNERS),$(TRIAL_TIMING)/$(1)_$(2)_$(corner).tsv)
trial_timing_latency = $(foreach view,hierarchical flat,$(foreach corner,$(HANDOFF_CORNERS),\
	$(TRIAL_TIMING)/$(view)_$(1)_$(corner)_latency.tsv))

$(TRIAL_TIMING)/flat_%.tsv: export LIBERTY_FILES = $(call handoff_libraries,$(call handoff_upper,$(call handoff_corner,$*)))
$(TRIAL_TIMING)/flat_%.tsv: trial/sta_top.tcl $(TRIAL_TIMING_SDC) $(TRIAL_TIMING_TOP).v $(TRIAL_TIMING_TOP).spef \
		$(TRIAL_TIMING_BLOCK)
	mkdir -p $(@D)
	$(call trial_timing_sta,flat,$*,$@)

$(TRIAL_TIMING)/hierarchical_%.tsv: export LIBERTY_FILES = $(HANDOFF)/$(TOP)_$*.lib \
	$(call handoff_libraries,$(call handoff_upper,$(call handoff_corner,$*)))
$(TRIAL_TIMING)/hierarchical_%.tsv: trial/sta_top.tcl $(TRIAL_TIMING_SDC) $(TRIAL_TIMING_TOP).v $(TRIAL_TIMING_TOP).spef \
		$(call stamp,$(TRIAL_TIMING_STAMP)_%) $(TRIAL_TIMING_BLOCK)
	mkdir -p $(@D)
	$(call trial_timing_sta,hierarchical,$*,$@)

$(TRIAL_TIMING)/%_latency.tsv: $(TRIAL_TIMING)/%.tsv
	test -f $@

# A mode is timed hierarchically only on timing models that the hand-off has written; without them
# its comparison fails and says so.
trial_timing_models = $(wildcard $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(1)_$(corner).lib))
define trial_timing_compare
$(TRIAL_TIMING)/compare_$(1).txt: trial/compare.py $(call trial_timing_tables,flat,$(1)) \
		$(if $(call trial_timing_models,$(1)),$(call trial_timing_tables,hierarchical,$(1)) $(call trial_timing_latency,$(1)))
	python3 trial/compare.py --mode $(1) --grade $(TRIAL_LABEL) --flat $(call trial_timing_tables,flat,$(1)) \
		$(if $(call trial_timing_models,$(1)),--hierarchical $(call trial_timing_tables,hierarchical,$(1)) \
		--latency $(call trial_timing_latency,$(1)),--not-run "no $(1) timing models in $(HANDOFF)") \
		--out $$(basename $$@).table 2>&1 | tee $$(basename $$@).log
	mv $$(basename $$@).log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call trial_timing_compare,$(mode))))

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach view,hierarchical flat,$(call trial_timing_tables,$(view),$(mode)))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call stamp,$(TRIAL_TIMING_STAMP)_$(mode)_$(corner))))

trial-timing: $(foreach mode,$(HANDOFF_MODES),$(TRIAL_TIMING)/compare_$(mode).txt)

# The comparison must refuse tables with one check moved by 5 ps and one check gone.
TRIAL_TIMING_TEST := $(TRIAL)/timing_test
test-trial-timing: trial/break_table.py trial/compare.py tests/cases/trial_timing_wrong.txt \
		$(foreach view,hierarchical flat,$(call trial_timing_tables,$(view),func))
	rm -rf $(TRIAL_TIMING_TEST) && mkdir -p $(TRIAL_TIMING_TEST)
	python3 trial/break_table.py tests/cases/trial_timing_wrong.txt $(TRIAL_TIMING) $(TRIAL_TIMING_TEST)
	! python3 trial/compare.py --mode func --grade $(TRIAL_LABEL) \
		--hierarchical $(subst $(TRIAL_TIMING)/,$(TRIAL_TIMING_TEST)/,$(call trial_timing_tables,hierarchical,func)) \
		--flat $(subst $(TRIAL_TIMING)/,$(TRIAL_TIMING_TEST)/,$(call trial_timing_tables,flat,func)) \
		--out $(TRIAL_TIMING_TEST)/compare_func.table 2>&1 | tee $(TRIAL_TIMING_TEST)/compare_func.log
	grep -q '^trial timing func $(TRIAL_LABEL): FAIL 2 checks' $(TRIAL_TIMING_TEST)/compare_func.log
	grep -q '^  p1/cfg_sdi hold slack' $(TRIAL_TIMING_TEST)/compare_func.log
	grep -q '^  p2_m_axis_tready is missing from the hierarchical setup table' $(TRIAL_TIMING_TEST)/compare_func.log

test-trial: test-trial-straps test-trial-timing

.PHONY: trial-timing test-trial-timing test-trial

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the folder it writes.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The configuration, lock and design description of a grade alone: make design-check GRADE=g1150
design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff/design

early: $(FLOW_BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/7_place.def --out $(BUILD)/signoff/early

# The whole sign-off on the final layout, then the own checks on its netlist with the parasitics
# that sign-off extracted. It runs outside CI: about 20 minutes and 17 GB, and 15 more for the
# own checks.
SIGNOFF_OUT := $(BUILD)/signoff/full
FINAL_CHECKS := CHECK_NETLIST=$(FLOW_BUILD)/final.v CHECK_DEF=$(FLOW_BUILD)/final.def \
	CHECK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CHECK_SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef

# Each ECO in eco/ is then built on the released layout and signed off whole, and its netlist's
# scan chains are flushed.
ECOS = $(patsubst %/map.tcl,%,$(wildcard eco/*/map.tcl))
signoff: $(FINAL_FILES)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)
	$(MAKE) checks reset-x-final clock-report equivalence-final check-floorplan-ports $(FINAL_CHECKS)
	$(foreach eco,$(ECOS),$(MAKE) eco-metal eco-signoff ECO=$(eco) ECO_ONLY= && \
		$(MAKE) scan-flush CHECK_NETLIST=$(BUILD)/eco/$(notdir $(eco))/final.v CHECKS=$(BUILD)/eco/$(notdir $(eco))/checks &&) true

# The committed cases are what the generator writes.
cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# GRADE FILES
# Each grade's functional constraints are the default grade's with the grade's period, and the
# committed ones are what the generator writes.
GRADES := g1150
GRADE_SDC := $(foreach grade,$(GRADES),constraints/$(TOP)_$(grade)_func.sdc)
grade-files:
	$(foreach grade,$(GRADES),python3 constraints/grade_sdc.py design_$(grade).json constraints/$(TOP)_$(grade)_func.sdc &&) true
	git diff --exit-code --stat -- $(GRADE_SDC)

# A grade whose constraints give clk another period than its description must be refused before
# anything runs: here the 1.15 GHz grade with the default grade's constraints.
GRADE_TEST = $(CHECKS)/grade
test-grade-period:
	mkdir -p $(GRADE_TEST)
	! $(MAKE) --no-print-directory -n synth GRADE=g1150 FUNC_SDC=constraints/$(TOP)_func.sdc 2>&1 \
		| tee $(GRADE_TEST)/period.log
	grep -q '^grade period: REFUSED design_g1150.json gives clk 870 ps and constraints/$(TOP)_func.sdc gives it 943 ps$$' \
		$(GRADE_TEST)/period.log

# CONTINUOUS INTEGRATION
ci: cases grade-files test-grade-period function place check-floorplan test-check-floorplan \
	test-check-floorplan-outline test-check-floorplan-spares test-pdn-stacks equivalence-placed early \
	slvt-share rf-read-slack reset-x test-slvt-share test-rf-read-slack test-reset-x
	$(MAKE) --no-print-directory design-check GRADE=g1150
	$(MAKE) --no-print-directory OUTLINE=portrait place check-floorplan test-check-floorplan-outline early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/size $(BUILD)/equivalence $(BUILD)/layout $(FLOW_BUILD) \
		$(BUILD)/signoff $(BUILD)/stamps $(HANDOFF) $(HANDOFF_TEST) $(TRIAL)

.PHONY: all synth sizes readme-picture $(FLOW_STAGES) check-floorplan test-check-floorplan test-check-floorplan-outline \
	test-check-floorplan-spares check-floorplan-ports test-check-floorplan-ports test-pdn-stacks equivalence-placed \
	function design-check early signoff cases grade-files test-grade-period ci clean

# OWN SIGN-OFF CHECKS
# Targets that the sign-off command does not measure, each on one netlist at a time:
# make checks CHECK_NETLIST=build/flow/final.v CHECK_DEF=build/flow/final.def CHECK_SPEF_SS=... CHECK_SPEF_TT=...
# Without SPEF files the power and the read slack come from placement estimates.
CHECKS := $(BUILD)/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/7_place.v
CHECK_DEF ?= $(FLOW_BUILD)/7_place.def
CHECK_SPEF_SS ?=
CHECK_SPEF_TT ?=
CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))
# The clock is ideal before the tree is built.
CHECK_CLOCK ?= $(if $(findstring place,$(CHECK_NAME)),ideal,propagated)

check_libraries = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,\
	$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*)))
CHECK_CELLS_TT := $(call check_libraries,TT)
CHECK_LIBERTY_SS := $(call check_libraries,SS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
CHECK_LIBERTY_TT := $(CHECK_CELLS_TT) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
CHECK_CELL_LEF := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEF) $(ASAP7)/lef/fakeregfile_128x64.lef
CHECK_MODELS := $(CHECKS)/cells/cells.v

# Simulation models of the cells, from Liberty, with an own model of the clock gate
$(CHECK_MODELS): checks/cell_models.py checks/icg.v
	python3 checks/cell_models.py $@ $(CHECK_CELLS_TT) $(addprefix --lef ,$(CHECK_CELL_LEF))

scan_flush = python3 checks/scan_flush.py $(1) --cells $(CHECK_MODELS) --macro $(MACRO_MODELS) --out $(2)

scan-flush: $(CHECK_MODELS)
	mkdir -p $(CHECKS)/scan/$(CHECK_NAME)
	$(call scan_flush,$(CHECK_NETLIST),$(CHECKS)/scan/$(CHECK_NAME)) | tee $(CHECKS)/scan/$(CHECK_NAME).log

test-scan-flush: $(CHECK_MODELS)
	python3 checks/cut_scan_link.py $(CHECK_NETLIST) $(CHECKS)/scan/cut/netlist.v
	! $(call scan_flush,$(CHECKS)/scan/cut/netlist.v,$(CHECKS)/scan/cut) | tee $(CHECKS)/scan/cut.log
	grep -q '^scan flush: FAIL chain [0-9] broken' $(CHECKS)/scan/cut.log

# A spare flop put to use off the chains
test-scan-flush-spare: $(CHECK_MODELS)
	python3 checks/use_spare_flop.py $(CHECK_NETLIST) $(CHECKS)/scan/spare/netlist.v
	! $(call scan_flush,$(CHECKS)/scan/spare/netlist.v,$(CHECKS)/scan/spare) | tee $(CHECKS)/scan/spare.log
	grep -q '^scan flush: FAIL the chains hold [0-9]* flops, the netlist has [0-9]* scan flops' $(CHECKS)/scan/spare.log

slvt-share:
	mkdir -p $(CHECKS)
	python3 checks/slvt_share.py $(CHECK_NETLIST) | tee $(CHECKS)/slvt_share.log
	python3 checks/slvt_share.py $(CHECK_DEF) | tee -a $(CHECKS)/slvt_share.log

test-slvt-share:
	mkdir -p $(CHECKS)
	! python3 checks/slvt_share.py tests/cases/slvt_over_limit.def | tee $(CHECKS)/slvt_share_test.log
	grep -q '^SLVT share: FAIL 33.3%' $(CHECKS)/slvt_share_test.log

idle-ratio test-idle-ratio: export LIBERTY_FILES = $(CHECK_LIBERTY_TT)
idle-ratio test-idle-ratio: export LEF_FILES = $(CHECK_LEF)
idle_ratio = python3 checks/idle_ratio.py $(1) $(2) --cells $(CHECK_MODELS) --macro $(MACRO_MODELS) \
	--bench tb/lionfish_cac_tb.sv --design $(DESIGN) --sdc $(FUNC_SDC) --out $(3)
idle_parasitics = $(if $(CHECK_SPEF_TT),--spef $(CHECK_SPEF_TT),--def $(CHECK_DEF))

idle-ratio: $(CHECK_MODELS)
	mkdir -p $(CHECKS)/idle
	$(call idle_ratio,$(CHECK_NETLIST),$(idle_parasitics),$(CHECKS)/idle/$(CHECK_NAME)) \
		| tee $(CHECKS)/idle/$(CHECK_NAME).log

# Free-running flops on the ungated clock: the design still works, but idles at a higher power.
# Holding the root gate open alone was not enough to fail (4.6% at placement).
IDLE_LOAD := $(CHECKS)/idle/idle_load
idle_load_parasitics = $(if $(CHECK_SPEF_TT),--spef $(CHECK_SPEF_TT),--def $(IDLE_LOAD)/layout.def)

test-idle-ratio: $(CHECK_MODELS)
	python3 checks/add_idle_load.py $(CHECK_NETLIST) $(IDLE_LOAD) $(if $(CHECK_SPEF_TT),,--def $(CHECK_DEF))
	! $(call idle_ratio,$(IDLE_LOAD)/netlist.v,$(idle_load_parasitics),$(IDLE_LOAD)) | tee $(IDLE_LOAD).log
	grep -q '^idle ratio: FAIL [0-9.]*% (idle' $(IDLE_LOAD).log

rf-read-slack test-rf-read-slack: export LIBERTY_FILES = $(CHECK_LIBERTY_SS)
rf-read-slack test-rf-read-slack: export LEF_FILES = $(CHECK_LEF)
rf_read = LIMITS=signoff/lionfish_cac.limits.toml DESIGN=$(or $(3),$(DESIGN)) OUT=$(2) $(1) \
	openroad -no_init -no_splash -exit checks/rf_read_slack.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]'
rf_read_design = $(if $(CHECK_SPEF_SS),NETLIST=$(CHECK_NETLIST) SPEF=$(CHECK_SPEF_SS),DEF=$(CHECK_DEF)) CLOCK=$(CHECK_CLOCK)

rf-read-slack:
	mkdir -p $(CHECKS)/rf_read
	$(call rf_read,$(rf_read_design),$(CHECKS)/rf_read/$(CHECK_NAME)) | tee $(CHECKS)/rf_read/$(CHECK_NAME).log
	grep -q '^rf_read slack: PASS' $(CHECKS)/rf_read/$(CHECK_NAME).log

# A read path far longer than a cycle, a netlist with no register of the group, and a design
# description without clk's period
test-rf-read-slack:
	mkdir -p $(CHECKS)/rf_read
	python3 checks/make_rf_read_cases.py
	git diff --exit-code --stat -- tests/cases/rf_read_slow.v tests/cases/rf_read_no_group.v
	! $(call rf_read,NETLIST=tests/cases/rf_read_slow.v,$(CHECKS)/rf_read/slow) | tee $(CHECKS)/rf_read/slow.log
	grep -q '^rf_read slack: FAIL -[0-9.]* ps' $(CHECKS)/rf_read/slow.log
	! $(call rf_read,NETLIST=tests/cases/rf_read_no_group.v,$(CHECKS)/rf_read/no_group) \
		| tee $(CHECKS)/rf_read/no_group.log
	grep -q '^rf_read slack: FAIL the rf_read group is empty' $(CHECKS)/rf_read/no_group.log
	sed -E '/"period_ns": 0\./d' $(DESIGN) > $(CHECKS)/rf_read/no_period.json
	! $(call rf_read,NETLIST=tests/cases/rf_read_slow.v,$(CHECKS)/rf_read/no_period,$(CHECKS)/rf_read/no_period.json) \
		| tee $(CHECKS)/rf_read/no_period.log
	grep -q '^rf_read slack: FAIL no single period_ns of clk in ' $(CHECKS)/rf_read/no_period.log

# The reset check runs in the four-state simulator, on the RTL and on the synthesized netlist.
# Each is run with the ring reset released last and with the core reset released last, with the
# grade's period: $(call reset_x,MAKE ARGUMENTS,LOG,PLUSARGS)
reset_x = $(MAKE) --no-print-directory sim BENCH_TOP=reset_x_tb \
	BENCH_FILES="checks/reset_x_tb.sv $(CHECK_MODELS)" PLUSARGS="$(strip +period_ns=$(PERIOD_NS) $(3))" $(1) 2>&1 | tee $(2)
reset_x_passes = $(call reset_x,$(1),$(2),$(3)) && grep -q '^reset X: PASS' $(2)

reset-x: $(CHECK_MODELS) $(SYNTH_NETLIST)
	mkdir -p $(CHECKS)/reset_x
	$(call reset_x_passes,,$(CHECKS)/reset_x/rtl.log)
	$(call reset_x_passes,,$(CHECKS)/reset_x/rtl_core_last.log,+core_last)
	$(call reset_x_passes,RTL=$(SYNTH_NETLIST),$(CHECKS)/reset_x/synth.log)
	$(call reset_x_passes,RTL=$(SYNTH_NETLIST),$(CHECKS)/reset_x/synth_core_last.log,+core_last)

# The ring's reset taken out, so cfg_sdo stays unknown, and a run without the period, where the
# later PLUSARGS on the command line replaces the one with the period
test-reset-x: $(CHECK_MODELS)
	mkdir -p $(CHECKS)/reset_x
	python3 checks/drop_reset.py rtl $(CHECKS)/reset_x/no_ring_reset
	! $(call reset_x,RTL="$$(echo $(CHECKS)/reset_x/no_ring_reset/*.v)",$(CHECKS)/reset_x/no_ring_reset.log)
	grep -q '^reset X: FAIL cfg_sdo is unknown' $(CHECKS)/reset_x/no_ring_reset.log
	! $(call reset_x,PLUSARGS=+core_last,$(CHECKS)/reset_x/no_period.log)
	grep -q '^reset X: FAIL no period_ns plusarg' $(CHECKS)/reset_x/no_period.log

# The routed netlist, whose chains end on reset flops, so that scan_out is known too
reset-x-final: $(CHECK_MODELS) $(FLOW_BUILD)/final.v
	mkdir -p $(CHECKS)/reset_x
	$(call reset_x_passes,RTL=$(FLOW_BUILD)/final.v,$(CHECKS)/reset_x/final.log)
	$(call reset_x_passes,RTL=$(FLOW_BUILD)/final.v,$(CHECKS)/reset_x/final_core_last.log,+core_last)

checks: scan-flush slvt-share idle-ratio rf-read-slack reset-x

# Drop, load and distance to the stacks of the register files' clock cells and of the worst cells
# of each rail, from the ir folder of a sign-off run: make ir-cells IR_RUN=build/signoff/full
IR_RUN ?= $(SIGNOFF_OUT)
IR_SPEF ?= $(IR_RUN)/parasitics/TT.spef
ir-cells:
	mkdir -p $(CHECKS)/ir
	LIBERTY_FILES="$(CHECK_LIBERTY_TT)" NETLIST=$(FLOW_BUILD)/final.v SPEF=$(IR_SPEF) OUT=$(CHECKS)/ir/loads.txt \
		sta -threads 4 -no_init -no_splash -exit flow/ir_cell_loads.tcl > $(CHECKS)/ir/loads.log 2>&1 \
		|| { tail -3 $(CHECKS)/ir/loads.log; exit 1; }
	python3 flow/ir_cells.py --def $(FLOW_BUILD)/final.def --ir $(IR_RUN)/ir --loads $(CHECKS)/ir/loads.txt \
		| tee $(CHECKS)/ir/cells.txt

# The current that each M9 pair delivers on each rail, for the integration notes
ir-pairs:
	mkdir -p $(CHECKS)/ir
	python3 flow/ir_pairs.py --ir $(IR_RUN)/ir --def $(FLOW_BUILD)/final.def | tee $(CHECKS)/ir/pairs.txt

# The drop on each rail over the array's east edge, VDD left and VSS right, blue at 0 and red at
# the 14 mV limit, with the M9 straps' edges in white (VDD) and black (VSS)
ir-map:
	python3 flow/ir_map.py --ir $(IR_RUN)/ir --def $(FLOW_BUILD)/final.def --window 40 100 0 122.58 --scale 6 \
		--out $(CHECKS)/ir/ir_map.png

# The drop with a heavier load on the register files' clock: sign-off's ir on the final layout with
# a run-time copy of the register file's view whose clock pins are IR_LOAD_SCALE times the kit's
# 25 fF, then the clock cells' drops. The ir verdict at that load is a measurement, so a FAIL of
# the limit does not stop the target; a run that ends otherwise does.
IR_LOAD_SCALE ?= 3.5
IR_LOAD := $(BUILD)/ir_load/x$(IR_LOAD_SCALE)
IR_LOAD_RUN := $(BUILD)/signoff/ir_load_x$(IR_LOAD_SCALE)
ir-load: $(FLOW_BUILD)/final.def
	python3 flow/ir_load_trial.py --lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib --config $(SIGNOFF_CONFIG) \
		--scale $(IR_LOAD_SCALE) --out $(IR_LOAD)
	signoff run $(IR_LOAD)/$(TOP)_rfclk.toml --only ir --out $(IR_LOAD_RUN) > $(IR_LOAD)/signoff.log 2>&1 || true
	tail -4 $(IR_LOAD)/signoff.log
	grep -Eq '^SIGNOFF (PARTIAL|FAIL) $(TOP)-rfclk \(not signed off\): [01] passed; (failed: ir; )?not run: ' \
		$(IR_LOAD)/signoff.log
	$(MAKE) ir-cells IR_RUN=$(IR_LOAD_RUN) CHECKS=$(IR_LOAD)/checks \
		CHECK_LIBERTY_TT="$(CHECK_CELLS_TT) $(IR_LOAD)/fakeregfile_128x64.lib"

test-checks: test-scan-flush test-scan-flush-spare test-slvt-share test-idle-ratio test-rf-read-slack test-reset-x

.PHONY: equivalence-placed equivalence-final checks test-checks ir-cells ir-pairs ir-map ir-load scan-flush test-scan-flush test-scan-flush-spare slvt-share test-slvt-share idle-ratio test-idle-ratio \
	rf-read-slack test-rf-read-slack reset-x reset-x-final test-reset-x

# METAL-ONLY ECO
# A change after release is a folder of patches to rtl/ and tb/ (for patch -p1), a script map.tcl
# that wires it onto the spare cells of the released layout, and its own sign-off entries in
# signoff.toml, as the notes "Metal-only ECOs" in eco/ describe. The frozen RTL and bench stay as they are: the patches
# go to copies in the ECO's own build folder, and the layout starts from the released final
# database in $(ECO_START), which is never rebuilt from here.
# make eco-metal ECO=eco/NAME, then make eco-signoff ECO=eco/NAME
ECO ?=
ECO_NAME = $(notdir $(abspath $(ECO)))
ECO_BUILD = $(BUILD)/eco/$(ECO_NAME)
ECO_START ?= $(FLOW_BUILD)
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard $(ECO)/*.patch))
ECO_CONFIG := signoff/lionfish_cac_eco.toml
ECO_SIGNOFF_OUT = $(ECO_BUILD)/signoff
ECO_LAYOUT := $(addprefix $(ECO_BUILD)/final.,odb def v gds)
ECO_ONLY ?= design,bench,size,equiv,rtl,structure,frozen,placement,routing,antenna,slack,electrical,clocks,goals

eco_ready = test -n "$(ECO)" -a -f "$(ECO)/map.tcl" -a -f "$(ECO)/signoff.toml" -a -n "$(ECO_PATCHES)" \
	|| { echo "ECO=eco/NAME names a folder with patches, map.tcl and signoff.toml"; exit 1; }

$(ECO_SOURCE)/patched.txt: $(ECO_PATCHES) $(RTL) $(MACRO_MODELS) $(wildcard tb/*.sv tb/models/*.v)
	@$(eco_ready)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -N --no-backup-if-mismatch -d $(ECO_SOURCE) < $(patch) &&) true
	printf '%s\n' $(ECO_PATCHES) > $@

# The design's description with its sources and bench taken from the patched copies
$(ECO_BUILD)/design.json: $(DESIGN) $(ECO_SOURCE)/patched.txt
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' $< > $@

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_SOURCE)/patched.txt tools/synth.tcl $(FUNC_SDC) $(SYNTH_CHOICES)
	$(call eco_synth,$(ECO_SOURCE)/rtl,$(@D))

# The start is read from $(ECO_START) and never written.
$(ECO_BUILD)/final.odb: export FLOW_DIR = $(ECO_BUILD)
$(ECO_BUILD)/final.odb: export START_DIR = $(ECO_START)
$(ECO_BUILD)/final.odb: export ECO_MAP = $(ECO)/map.tcl
$(ECO_BUILD)/final.odb: export SDC := $(FUNC_SDC)
$(ECO_BUILD)/final.odb: export SHIFT_SDC := $(SHIFT_SDC)
$(ECO_BUILD)/final.odb: flow/eco_metal.tcl flow/eco_procs.tcl flow/merge_gds.py $(FLOW_CLOSING_COMMON) \
		$(ECO)/map.tcl $(ECO_BUILD)/synth/$(TOP).v $(ECO_START)/11_final.odb
	$(call pnr_eco,flow/eco_metal.tcl,$(ECO_BUILD),eco_metal)

$(filter-out %.odb,$(ECO_LAYOUT)): $(ECO_BUILD)/final.odb
	test -f $@

eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth/$(TOP).v
eco-metal: $(ECO_LAYOUT) $(ECO_BUILD)/design.json

# Sign-off of the ECO in groups, each with its own folder: make eco-signoff ECO=... ECO_ONLY=frozen,equiv
# With ECO_ONLY empty the whole sign-off runs. The configuration's defaults serve the default
# grade, another grade passes its name suffix and its goals, and the portrait derivative its name
# suffix.
ECO_GRADE = $(if $(GRADE),-D grade=-$(GRADE) -D grade_goals=signoff/grade_$(GRADE).toml)$(if $(OUTLINE),-D grade=-$(OUTLINE))
eco-signoff: $(ECO_LAYOUT) $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO) -D eco_build=$(ECO_BUILD) -D start=$(ECO_START) \
		-D func_sdc=$(FUNC_SDC) $(ECO_GRADE) \
		$(if $(ECO_ONLY),--only $(ECO_ONLY)) --out $(ECO_SIGNOFF_OUT)/$(if $(ECO_ONLY),$(subst $(comma),_,$(ECO_ONLY)),full)

# The stage must refuse a mapping that moves a cell: the trial's mapping with a spare turned over.
ECO_TEST := $(BUILD)/eco/test_moved_cell
test-eco-metal: export FLOW_DIR = $(ECO_TEST)
test-eco-metal: export START_DIR = $(ECO_START)
test-eco-metal: export ECO_MAP = tests/cases/eco_moved_cell.tcl
test-eco-metal: export SDC := $(FUNC_SDC)
test-eco-metal: export SHIFT_SDC := $(SHIFT_SDC)
test-eco-metal:
	test -f $(ECO_START)/11_final.odb
	if $(call pnr_eco,flow/eco_metal.tcl,$(ECO_TEST),eco_metal); then \
		echo "the ECO stage passed a turned cell"; exit 1; fi
	grep -q '^cells added, removed, resized or moved: [1-9]' $(ECO_TEST)/eco_metal.log

.PHONY: eco-source eco-synth eco-metal eco-signoff test-eco-metal
