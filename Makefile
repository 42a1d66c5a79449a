# bahia-roc build: synthesis, layout through global route, and the checks that CI runs
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := bahia_roc
BUILD := build
THREADS ?= 4
# Core side in um, fixed at RTL freeze. The floorplan step derived it from 52% utilization of the
# frozen RTL's synthesis (cells 765,617 um2 with scan twins, macros 1,249,024 um2, side 1,968.3 um,
# rounded down to the 30.24 um grid). Set it empty to derive the side again.
CORE_SIDE ?= 1965.60

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
IO_LIBERTY := $(BUILD)/synth/sg13g2_io_slow.lib
IO_LIBERTY_FAST := $(BUILD)/synth/sg13g2_io_fast.lib
IO_LIBERTY_TYP := $(BUILD)/handoff/sg13g2_io_typ.lib
NETLIST := $(BUILD)/synth/$(TOP).v

export PDK_ROOT THREADS CORE_SIDE IO_LIBERTY IO_LIBERTY_FAST IO_LIBERTY_TYP NETLIST
export BUILD_DIR := $(BUILD)

include tools/tools.mk
.DEFAULT_GOAL := all

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl


.PHONY: function
.PHONY: all ci synth floorplan place clock groute route final gds handoff signoff early check check-bad equivalence bench image clean

all: groute check equivalence early

ci: function place check check-bad equivalence early

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/io_liberty.py design.json
	mkdir -p $(BUILD)/synth
	{ $(SYNTHESIZE); } 2>&1 | tee $(BUILD)/synth/synth.log
	python3 scripts/cell_count.py $@ | tee $(BUILD)/synth/cells.txt

# Layout stages, each from the database of the one before
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/$(TOP).odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) constraints/func.sdc
	mkdir -p $(BUILD)/floorplan
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/place
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

clock: $(BUILD)/clock/$(TOP).odb

$(BUILD)/clock/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/clock.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/clock
	$(LAYOUT) flow/clock.tcl 2>&1 | tee $(BUILD)/clock/clock.log

groute: $(BUILD)/groute/$(TOP).odb

$(BUILD)/groute/$(TOP).odb: $(BUILD)/clock/$(TOP).odb flow/groute.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/groute
	$(LAYOUT) flow/groute.tcl 2>&1 | tee $(BUILD)/groute/groute.log

route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/$(TOP).odb: $(BUILD)/groute/$(TOP).odb flow/route.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/route
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

final: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/eco.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/eco $(BUILD)/final
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/final/eco.log

# GDS: the kit's layouts merged into the final DEF, bond pads, seal ring and fill
KLAYOUT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

gds: $(BUILD)/final/$(TOP).gds

# The kit's metal fill is used as it is. Its Activ and GatPoly fill runs over the whole flat chip and
# takes far too long at this size, so flow/fill.py puts those layers into the open areas instead.
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py flow/fill.py
	mkdir -p $(BUILD)/gds
	$(KLAYOUT) -r flow/gds.py -rd design=$(BUILD)/final/$(TOP).def -rd output=$(BUILD)/gds/merged.gds \
	    2>&1 | tee $(BUILD)/gds/gds.log
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(BUILD)/final/$(TOP).def) && \
	    $(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$(BUILD)/gds/merged.gds -rd output=$(BUILD)/gds/sealed.gds 2>&1 | tee -a $(BUILD)/gds/gds.log
	$(KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(BUILD)/gds/metal_fill.gds -rd no_activ \
	    $(BUILD)/gds/sealed.gds 2>&1 | tee -a $(BUILD)/gds/gds.log
	$(KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/gds/metal_fill.gds -rd output=$@ 2>&1 | tee -a $(BUILD)/gds/gds.log

# Hand-off views: GDS, abstract, timing model and parasitics per corner, netlist and constraints.
# Each corner is written in a session of its own, so that no view takes another corner's delays.
HANDOFF := $(BUILD)/handoff

handoff: $(HANDOFF)/$(TOP).gds

$(HANDOFF)/$(TOP).gds: $(BUILD)/final/$(TOP).gds flow/handoff.tcl
	mkdir -p $(HANDOFF)
	sed -e '/set_driving_cell/d' constraints/func.sdc > $(HANDOFF)/views.sdc
	python3 tools/io_liberty.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IO_LIBERTY_TYP)
	for corner in slow typ fast; do \
	    CORNERS=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/views.sdc \
	        $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/handoff_$$corner.log; \
	done
	cp $(BUILD)/final/$(TOP).gds $@

# Sources, specification files and the testbench
bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

# The bench on the RTL with its coverage and mutants
function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps of the placed design in every mode
early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design
check: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --chains $(BUILD)/place/$(TOP).chains \
	    --settings flow/settings.tcl --floorplan flow/floorplan.tcl

# The same check must fail on a floorplan that breaks its targets
check-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --chains tests/cases/bad_floorplan.chains \
	    --settings flow/settings.tcl --floorplan flow/floorplan.tcl

# Placed netlist against the RTL
equivalence: $(BUILD)/place/$(TOP).odb
	$(call EQUIVALENCE,$(BUILD)/place/$(TOP).v,$(BUILD)/equivalence)

# Layout pictures for the documents
image: doc/layout_placed.png doc/layout.png

# Generated from the final DEF by flow/image.tcl, the routed chip without its supply grid
doc/layout.png: $(BUILD)/final/$(TOP).odb flow/image.tcl
	DEF=$(BUILD)/final/$(TOP).def IMAGE=$(BUILD)/final/$(TOP).png RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/image.tcl
	convert $(BUILD)/final/$(TOP).png -colors 32 $@

# Generated from the placed DEF by flow/image.tcl. Standard cells are drawn only from about 3.5 um
# a pixel down, so the picture is taken there and reduced to 32 colors to stay small.
doc/layout_placed.png: $(BUILD)/place/$(TOP).odb flow/image.tcl
	DEF=$(BUILD)/place/$(TOP).def IMAGE=$(BUILD)/place/$(TOP).png RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/image.tcl
	convert $(BUILD)/place/$(TOP).png -colors 32 $@

include model/Makefile.inc

# Whole sign-off from a clean checkout: every stage to GDS and the hand-off views, then the sign-off
# command and the project's own checks. Both always run, and either one failing fails the target.
# The own checks read the sign-off run's parasitics and supply currents from its folder.
-include scripts/checks.mk

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_FLAGS ?=

signoff: handoff
	status=0; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/clock $(BUILD)/groute $(BUILD)/equivalence \
	    $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/gds $(BUILD)/handoff $(BUILD)/signoff/$(TOP) \
	    $(BUILD)/signoff/early $(BUILD)/signoff/bench
