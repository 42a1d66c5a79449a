# Deep-buffer derivative bahia_roc_deep, included by the Makefile
# The derivative is built in a tree of its own, laid out as this repository is. Its RTL, benches and
# models are copies that take the late change's patches, the busy mask's and then those in deep/. Its
# flow, checks and tool scripts are copies of the shared ones with the 1024x32 data SRAM named wherever
# they name the 512x32. Its block files in flow/deep/ take the place of the shared setup, floorplan and
# clock files. The base's Makefile then runs in that tree, with the derivative's build folder.
DEEP := $(BUILD)/deep
DEEP_ROOT := $(DEEP)/root
DEEP_PATCHES := $(sort $(wildcard deep/*.patch))
DEEP_BLOCK_FILES := $(sort $(wildcard flow/deep/*))
DEEP_SHARED := $(wildcard flow/*.tcl flow/*.py scripts/*.py scripts/*.tcl scripts/*.mk tools/*.tcl tools/*.sh tools/*.py tools/*.mk) Makefile
# Core side in um, fixed at the derivative's RTL freeze. The floorplan step derived it from 52% utilization
# of the frozen RTL's synthesis (cells 757,875 um2 with scan twins, macros 1,930,127 um2, side 2,273.6 um,
# rounded down to 75 steps of 30.24 um). Set it empty to derive the side again.
DEEP_CORE_SIDE ?= 2268.00

# Its placement leaves 800 um windows of standard cells and filler cells under 25% of Metal1, so its GDS
# takes Metal1 fill in the core as well (flow/fill.py).
DEEP_MAKE = $(MAKE) --no-print-directory -C $(DEEP_ROOT) BUILD=$(abspath $(DEEP)) CORE_SIDE=$(DEEP_CORE_SIDE) \
    THREADS=$(THREADS) FILL_METAL1=yes

.PHONY: deep-tree deep-synth deep-floorplan deep-place deep-clock deep-groute deep-route deep-final deep-gds \
    deep-handoff deep-equivalence deep-bench deep-function deep-early deep-check deep-ci deep-large-event-bad \
    deep-kit-timing

deep-tree: $(DEEP_ROOT)/design.json

# The tree is written to a scratch folder and synchronized by content, so a file whose content is the
# same keeps its time and make rebuilds only the stages whose inputs changed.
$(DEEP_ROOT)/design.json: $(ECO_PATCHES) $(METAL_PATCHES) $(DEEP_PATCHES) $(FROZEN_SOURCES) $(DEEP_BLOCK_FILES) \
        $(DEEP_SHARED) scripts/deep.mk
	rm -rf $(DEEP)/tree
	mkdir -p $(DEEP)/tree/tests $(DEEP)/tree/flow
	cp -r rtl tb model design.json $(DEEP)/tree/
	cp -r tests/unit $(DEEP)/tree/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(DEEP_PATCHES); do \
	    patch -d $(DEEP)/tree -p1 --no-backup-if-mismatch < $$patch; done
	for file in $(DEEP_SHARED); do \
	    mkdir -p $(DEEP)/tree/$$(dirname $$file); \
	    sed -e 's/512x32/1024x32/g' $$file > $(DEEP)/tree/$$file; \
	    chmod --reference=$$file $(DEEP)/tree/$$file; \
	done
	cp flow/deep/* $(DEEP)/tree/flow/
	for link in constraints signoff tests/cases tests/gates tests/scan; do \
	    ln -s $(CURDIR)/$$link $(DEEP)/tree/$$link; done
	mkdir -p $(DEEP_ROOT)
	rsync -rlc --delete $(DEEP)/tree/ $(DEEP_ROOT)/
	rm -rf $(DEEP)/tree
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["macros"])' $@ | grep -q 1024x32
	cp $@ $(DEEP)/design.json
	python3 scripts/eco_sources.py $(DEEP)/design.json $(DEEP_ROOT)

# Stages of the derivative, each the base's target in the derivative's tree
deep-synth deep-floorplan deep-place deep-clock deep-groute deep-route deep-final deep-gds deep-handoff \
        deep-equivalence: deep-%: $(DEEP_ROOT)/design.json
	$(DEEP_MAKE) $*

# Sign-off configuration of the derivative, run from this repository
DEEP_SIGNOFF = signoff run signoff/$(TOP)_deep.toml -D build=$(BUILD) -j $(THREADS)

# The bench on the derivative's RTL, with coverage and mutants outside CI
deep-bench: $(DEEP_ROOT)/design.json
	$(DEEP_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/deep-bench

deep-function: $(DEEP_ROOT)/design.json
	$(DEEP_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/deep-function

deep-early: deep-place
	$(DEEP_SIGNOFF) --early $(DEEP)/place/$(TOP).def --out $(BUILD)/signoff/deep-early

# Floorplan and scan targets of the derivative's placed design, against its own floorplan and settings.
# The check's bad case is the base's, which make check-bad runs with the same script.
deep-check: deep-place
	$(DEEP_MAKE) check

deep-ci: deep-bench deep-large-event-bad deep-place deep-check deep-equivalence deep-early

# The derivative's stages run in a make of their own, so equivalence waits for placement there rather than
# build it a second time beside it
deep-equivalence: deep-place

# The large-event run must fail on the base's 512-word data FIFO: it is forced onto the metal-only
# change's sources, whose data address has 9 bits, and this target passes only if it drops hits there
deep-large-event-bad: $(METAL_SOURCES)/design.json
	python3 tests/cases/large_event_512_words.py --sources $(METAL_SOURCES) \
	    --folder $(BUILD)/cases/large_event_512_words --simulate '$(SIMULATE_RTL)'

# The derivative's layout timed with the kit's newer standard-cell Liberty on its sign-off run's parasitics
deep-kit-timing: $(DEEP_ROOT)/design.json
	$(DEEP_MAKE) kit-timing KIT_SIGNOFF=$(abspath $(BUILD))/signoff/$(TOP)_deep MARGIN_DIR=$(abspath $(BUILD))/margin-deep

# Layout picture of the derivative, generated from its final DEF by flow/image.tcl in its tree
doc/layout_deep.png: deep-final
	cd $(DEEP_ROOT) && DEF=$(abspath $(DEEP))/final/$(TOP).def IMAGE=$(abspath $(DEEP))/final/$(TOP).png RESOLUTION=3.5 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl
	convert $(DEEP)/final/$(TOP).png -colors 32 $@
