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

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl flow/timing.tcl


.PHONY: function
.PHONY: all ci ci-parts synth floorplan place clock groute route final gds handoff signoff early check check-bad equivalence bench image clean \
    late-sources late-synth late late-gds late-handoff late-equivalence

all: groute check equivalence early

# CI runs its parts three at a time: the two benches, which spend most of their time compiling, beside the
# flow through placement of both chips
CI_JOBS ?= 3
CI_THREADS ?= 5

ci:
	$(MAKE) -j $(CI_JOBS) THREADS=$(CI_THREADS) ci-parts

ci-parts: function deep-bench unit place check check-bad equivalence early deep-ci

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

$(BUILD)/place/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/place.tcl flow/scan.tcl scripts/spare_sea.py $(FLOW_COMMON)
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
# $(call MAKE_GDS,def,work folder,gds)
define MAKE_GDS
	mkdir -p $(2)
	$(KLAYOUT) -r flow/gds.py -rd design=$(1) -rd output=$(2)/merged.gds 2>&1 | tee $(2)/gds.log
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(1)) && \
	    $(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$(2)/merged.gds -rd output=$(2)/sealed.gds 2>&1 | tee -a $(2)/gds.log
	$(KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/metal_fill.gds -rd no_activ \
	    $(2)/sealed.gds 2>&1 | tee -a $(2)/gds.log
	$(KLAYOUT) -r flow/fill.py -rd input=$(2)/metal_fill.gds -rd output=$(3) -rd metal1=$(FILL_METAL1) 2>&1 \
	    | tee -a $(2)/gds.log
endef

# Metal1 fill in the core (flow/fill.py): the base databases are released without it, the derivative
# takes it (scripts/deep.mk)
FILL_METAL1 ?= no

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py flow/fill.py
	$(call MAKE_GDS,$(BUILD)/final/$(TOP).def,$(BUILD)/gds,$@)

# Hand-off views: GDS, abstract, timing model and parasitics per corner, netlist, constraints by mode
# and the pad list. Each corner is written in a session of its own, so that no view takes another
# corner's delays.
HANDOFF := $(BUILD)/handoff

# $(call MAKE_HANDOFF,stage,folder)
define MAKE_HANDOFF
	mkdir -p $(2)
	sed -e '/set_driving_cell/d' constraints/func.sdc > $(2)/views.sdc
	python3 tools/io_liberty.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(IO_LIBERTY_TYP)
	for corner in slow typ fast; do \
	    CORNERS=$$corner HANDOFF_STAGE=$(1) HANDOFF_DIR=$(2) HANDOFF_SDC=$(2)/views.sdc \
	        $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(2)/handoff_$$corner.log; \
	done
	for mode in func shift capture; do cp constraints/$$mode.sdc $(2)/$(TOP).$$mode.sdc; done
	python3 scripts/pad_list.py $(BUILD)/$(1)/$(TOP).def > $(2)/$(TOP).pads.csv
	cp $(BUILD)/$(1)/$(TOP).gds $(2)/$(TOP).gds
endef

handoff: $(HANDOFF)/$(TOP).gds

$(HANDOFF)/$(TOP).gds: $(BUILD)/final/$(TOP).gds flow/handoff.tcl scripts/pad_list.py
	$(call MAKE_HANDOFF,final,$(HANDOFF))

# Late change
# The frozen sources stay as they are. A copy of the RTL, benches and models takes the patches in eco/,
# is synthesized, and its changed registers and their cones are copied into the routed database.
LATE := $(BUILD)/late
LATE_SOURCES := $(LATE)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SOURCES := $(RTL_FILES) $(wildcard tb/* tests/unit/* model/*) design.json
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONE_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib

late-sources: $(LATE_SOURCES)/design.json

$(LATE_SOURCES)/design.json: $(ECO_PATCHES) $(FROZEN_SOURCES)
	rm -rf $(LATE_SOURCES)
	mkdir -p $(LATE_SOURCES)/tests
	cp -r rtl tb model design.json $(LATE_SOURCES)/
	cp -r tests/unit $(LATE_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(LATE_SOURCES) -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_sources.py $(LATE_SOURCES)/design.json $(LATE_SOURCES)

late-synth: $(LATE)/synth/$(TOP).v

$(LATE)/synth/$(TOP).v: $(LATE_SOURCES)/design.json $(NETLIST) constraints/func.sdc tools/synth.tcl
	mkdir -p $(LATE)/synth
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) && \
	    { $(call SYNTHESIZE_COPY,$(LATE)/synth,$$files); } 2>&1 | tee $(LATE)/synth/synth.log
	python3 scripts/cell_count.py $@ | tee $(LATE)/synth/cells.txt

$(LATE)/change.json: $(NETLIST) $(LATE)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb scripts/eco_cones.py
	python3 scripts/eco_cones.py --frozen $(NETLIST) --patched $(LATE)/synth/$(TOP).v $(addprefix --liberty ,$(CONE_LIBERTY)) \
	    --layout $(BUILD)/final/$(TOP).v --out $@ --write-netlist $(LATE)/synth/frozen_patched.v 2>&1 | tee $(LATE)/change.log

$(LATE)/change.tcl: $(LATE)/change.json scripts/tcl_data.py
	python3 scripts/tcl_data.py $< $@

late: $(LATE)/final/$(TOP).odb

$(LATE)/final/$(TOP).odb: $(BUILD)/final/$(TOP).odb $(LATE)/change.tcl flow/late_change.tcl $(FLOW_COMMON) flow/scan.tcl
	mkdir -p $(LATE)/final
	CHANGE_LIST=$(LATE)/change.tcl $(LAYOUT) flow/late_change.tcl 2>&1 | tee $(LATE)/final/late_change.log

late-gds: $(LATE)/final/$(TOP).gds

$(LATE)/final/$(TOP).gds: $(LATE)/final/$(TOP).odb flow/gds.py flow/fill.py
	$(call MAKE_GDS,$(LATE)/final/$(TOP).def,$(LATE)/gds,$@)

late-handoff: $(LATE)/handoff/$(TOP).gds

$(LATE)/handoff/$(TOP).gds: $(LATE)/final/$(TOP).gds flow/handoff.tcl scripts/pad_list.py
	$(call MAKE_HANDOFF,late/final,$(LATE)/handoff)

# The late change's routed netlist against the patched RTL
late-equivalence: $(LATE)/final/$(TOP).odb
	$(call EQUIVALENCE_COPY,$(LATE)/final/$(TOP).v,$(LATE)/equivalence,$(LATE)/synth,$(LATE_SOURCES)/design.json)

include scripts/metal.mk
include scripts/deep.mk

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
image: doc/layout_placed.png doc/layout.png doc/layout_late.png doc/layout_metal.png

# Generated from the final DEF by flow/image.tcl, the routed chip without its supply grid
doc/layout.png: $(BUILD)/final/$(TOP).odb flow/image.tcl
	DEF=$(BUILD)/final/$(TOP).def IMAGE=$(BUILD)/final/$(TOP).png RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/image.tcl
	convert $(BUILD)/final/$(TOP).png -colors 32 $@

# Generated from a change's DEF by flow/image_change.tcl: the die and a zoom onto the changed cells,
# side by side, with each added cell and each spare that the change took circled in red.
# $(call CHANGE_IMAGE,stage folder,DEF of the start database,picture)
define CHANGE_IMAGE
	DEF=$(1)/$(TOP).def FROZEN_DEF=$(2) IMAGE=$(1)/$(TOP).png ZOOM_IMAGE=$(1)/$(TOP)_zoom.png RESOLUTION=3.5 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image_change.tcl
	convert $(1)/$(TOP).png -draw "$$(cat $(1)/$(TOP).png.mvg)" $(1)/$(TOP)_marked.png
	convert $(1)/$(TOP)_zoom.png -draw "$$(cat $(1)/$(TOP)_zoom.png.mvg)" $(1)/$(TOP)_zoom_marked.png
	convert $(1)/$(TOP)_marked.png $(1)/$(TOP)_zoom_marked.png -resize x756 +append -colors 32 $(3)
endef

doc/layout_late.png: $(LATE)/final/$(TOP).odb $(BUILD)/final/$(TOP).odb flow/image_change.tcl
	$(call CHANGE_IMAGE,$(LATE)/final,$(BUILD)/final/$(TOP).def,$@)

doc/layout_metal.png: $(METAL)/final/$(TOP).odb $(LATE)/final/$(TOP).odb flow/image_change.tcl
	$(call CHANGE_IMAGE,$(METAL)/final,$(LATE)/final/$(TOP).def,$@)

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
SIGNOFF_THREADS ?= 7

# The sign-off run's timing and static IR-drop reports join the hand-off views:
# $(call HANDOFF_REPORTS,sign-off folder,hand-off folder)
HANDOFF_REPORTS = rm -rf $(2)/reports && mkdir -p $(2)/reports/ir && \
    for mode in func shift capture; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
        mkdir -p $(2)/reports/timing/$$mode/$$corner && \
        cp $(1)/timing/$$mode/$$corner/setup.rpt $(1)/timing/$$mode/$$corner/hold.rpt $(2)/reports/timing/$$mode/$$corner/ || exit 1; \
    done; done && cp $(1)/ir/VDD.log $(1)/ir/VSS.log $(1)/ir/VDD.voltage.csv $(1)/ir/VSS.voltage.csv $(2)/reports/ir/

# The frozen chip, its late change and the metal-only change are each judged with their own sign-off
# folder and own checks. The changes' own checks take their layout, their patched sources and their
# sign-off run, and the metal-only change's also compare its masks with the late change's.
LATE_CHECKS = BUILD=$(BUILD) LAYOUT_DIR=$(LATE)/final LAYOUT_GDS=$(LATE)/gds/merged.gds CHAINS=$(LATE)/final/$(TOP).chains \
    SYNTH_NETLIST=$(LATE)/synth/$(TOP).v SOURCE_DIR=$(LATE_SOURCES) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)-eco \
    CHECKS_DIR=$(BUILD)/checks-eco
METAL_CHECKS = BUILD=$(BUILD) LAYOUT_DIR=$(METAL)/final LAYOUT_GDS=$(METAL)/gds/merged.gds CHAINS=$(METAL)/final/$(TOP).chains \
    SYNTH_NETLIST=$(METAL)/synth/$(TOP).v SOURCE_DIR=$(METAL_SOURCES) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)-metal \
    CHECKS_DIR=$(BUILD)/checks-metal "OWN_CHECKS=$(OWN_CHECKS) mask_compare" CELLS_PLANNED=$(METAL_CELLS_PLANNED)
# The metal-only change's synthesis is held to the planned size plus the busy mask's 180 cells (plan,
# section Spare cells)
METAL_CELLS_PLANNED := 29422

# The derivative's own checks run in its tree, on its layout and sources, with this repository's
# pending list and the derivative's sign-off folder.
DEEP_CHECKS = SIGNOFF_OUT=$(abspath $(BUILD))/signoff/$(TOP)_deep PENDING=$(CURDIR)/signoff/pending \
    CHECKS_DIR=$(abspath $(BUILD))/checks-deep "OWN_CHECKS=$(OWN_CHECKS) downsize_floor" CELLS_PLANNED=$(DEEP_CELLS_PLANNED)
# The derivative's synthesis is held to its planned size (plan, section Outline)
DEEP_CELLS_PLANNED := 29767

# Two sign-off runs at a time fit in memory, so the metal-only change's starts when the frozen chip's ends
# and the derivative's when the late change's ends.
# $(call SIGNOFF_RUN,configuration,name)
SIGNOFF_RUN = signoff run signoff/$(1).toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
    --out $(BUILD)/signoff/$(2) > $(BUILD)/signoff/$(2).log 2>&1

signoff: handoff late-handoff late-equivalence metal-handoff metal-equivalence deep-handoff deep-equivalence
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(call SIGNOFF_RUN,$(TOP),$(TOP)) & frozen=$$!; \
	$(call SIGNOFF_RUN,$(TOP)_eco,$(TOP)-eco) & late=$$!; \
	wait $$frozen || status=1; \
	$(call SIGNOFF_RUN,$(TOP)_metal,$(TOP)-metal) & metal=$$!; \
	wait $$late || status=1; \
	$(call SIGNOFF_RUN,$(TOP)_deep,$(TOP)_deep) & deep=$$!; \
	wait $$metal || status=1; \
	wait $$deep || status=1; \
	cat $(BUILD)/signoff/$(TOP).log $(BUILD)/signoff/$(TOP)-eco.log $(BUILD)/signoff/$(TOP)-metal.log \
	    $(BUILD)/signoff/$(TOP)_deep.log; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

# The reports and own checks of make signoff, on its four sign-off folders, also run alone
.PHONY: signoff-checks
signoff-checks:
	status=0; \
	$(call HANDOFF_REPORTS,$(BUILD)/signoff/$(TOP),$(HANDOFF)) || status=1; \
	$(call HANDOFF_REPORTS,$(BUILD)/signoff/$(TOP)-eco,$(LATE)/handoff) || status=1; \
	$(call HANDOFF_REPORTS,$(BUILD)/signoff/$(TOP)-metal,$(METAL)/handoff) || status=1; \
	$(call HANDOFF_REPORTS,$(BUILD)/signoff/$(TOP)_deep,$(DEEP)/handoff) || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) power-report SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)-eco || status=1; \
	$(MAKE) power-report SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)-metal || status=1; \
	$(MAKE) power-report SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_deep || status=1; \
	$(MAKE) own-checks "OWN_CHECKS=$(OWN_CHECKS) downsize_floor" > $(BUILD)/checks.log 2>&1 & frozen=$$!; \
	PENDING_KEY_PREFIX=eco_ $(MAKE) own-checks $(LATE_CHECKS) > $(BUILD)/checks-eco.log 2>&1 & late=$$!; \
	PENDING_KEY_PREFIX=metal_ $(MAKE) own-checks $(METAL_CHECKS) > $(BUILD)/checks-metal.log 2>&1 & metal=$$!; \
	wait $$frozen || status=1; \
	PENDING_KEY_PREFIX=deep_ $(DEEP_MAKE) own-checks $(DEEP_CHECKS) > $(BUILD)/checks-deep.log 2>&1 & deep=$$!; \
	wait $$late || status=1; \
	wait $$metal || status=1; \
	wait $$deep || status=1; \
	cat $(BUILD)/checks.log $(BUILD)/checks-eco.log $(BUILD)/checks-metal.log $(BUILD)/checks-deep.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/clock $(BUILD)/groute $(BUILD)/equivalence \
	    $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/gds $(BUILD)/handoff $(BUILD)/signoff/$(TOP) \
	    $(BUILD)/signoff/early $(BUILD)/signoff/bench
