SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
SIGNOFF_CONFIG := signoff/lionfish_cac.toml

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
FLOW_COMMON := flow/settings.tcl flow/procs.tcl
FLOW_STAGES := floorplan pdn tapcell scan_swap global_place scan_stitch place

STAMP_floorplan := flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)
STAMP_pdn := flow/pdn.tcl $(FLOW_COMMON)
STAMP_tapcell := flow/tapcell.tcl $(FLOW_COMMON)
STAMP_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_global_place := flow/global_place.tcl $(FLOW_COMMON)
STAMP_scan_stitch := flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_place := flow/place.tcl $(FLOW_COMMON)
STAMP_picture := flow/save_image.tcl

$(FLOW_BUILD)/%.odb: export FLOW_DIR = $(FLOW_BUILD)
$(FLOW_BUILD)/%.odb: export NETLIST = $(SYNTH_NETLIST)
$(FLOW_BUILD)/%.odb: export SDC = $(FUNC_SDC)

$(FLOW_BUILD)/1_floorplan.odb: $(call stamp,floorplan) $(SYNTH_NETLIST)
	$(call pnr_stage,flow/floorplan.tcl,floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(call stamp,pdn) $(FLOW_BUILD)/1_floorplan.odb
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

# The README's picture is the placement picture, scaled down.
readme-picture: $(FLOW_BUILD)/place.png
	convert $< -resize 640x -colors 64 doc/images/place.png

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
tapcell: $(FLOW_BUILD)/3_tapcell.odb
scan_swap: $(FLOW_BUILD)/4_scan_swap.odb
global_place: $(FLOW_BUILD)/5_global_place.odb $(FLOW_BUILD)/global_place.png
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/place.png

# The placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/7_place.odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/7_place.def

# The check must refuse a pin on the wrong edge.
test-check-floorplan:
	! python3 flow/check_floorplan.py --checks pins tests/cases/floorplan_pin_wrong_edge.def

# The placed and stitched netlist against the RTL
equivalence-placed: $(FLOW_BUILD)/7_place.odb
	$(MAKE) equivalence-scan SCAN_NETLIST=$(FLOW_BUILD)/7_place.v

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the folder it writes.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(FLOW_BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/7_place.def --out $(BUILD)/signoff/early

# The committed cases are what the generator writes.
cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# CONTINUOUS INTEGRATION
ci: cases function place check-floorplan test-check-floorplan equivalence-placed early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/size $(BUILD)/equivalence $(BUILD)/layout $(FLOW_BUILD) \
		$(BUILD)/signoff $(BUILD)/stamps

.PHONY: all synth sizes readme-picture $(FLOW_STAGES) check-floorplan test-check-floorplan equivalence-placed \
	function early cases ci clean
