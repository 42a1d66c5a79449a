# Metal-only change, included by the Makefile after the late change
# A copy of the sources takes the late change's patches and then those in eco/metal/. Its synthesis is
# compared with the late change, the changed cones are synthesized again onto the masters of the free
# spares, and flow/metal_change.tcl puts them on spares of the late change's routed database.
METAL := $(BUILD)/metal
METAL_SOURCES := $(METAL)/src
METAL_PATCHES ?= $(sort $(wildcard eco/metal/*.patch))
METAL_CONE := $(METAL)/cone
# Empty keeps the reach of flow/settings.tcl
SPARE_REACH_UM ?=

.PHONY: metal-sources metal-synth metal-cone metal metal-gds metal-handoff metal-equivalence metal-check-bad

metal-sources: $(METAL_SOURCES)/design.json

$(METAL_SOURCES)/design.json: $(ECO_PATCHES) $(METAL_PATCHES) $(FROZEN_SOURCES)
	test -n "$(METAL_PATCHES)" || { echo "no patch in eco/metal"; exit 1; }
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)/tests
	cp -r rtl tb model design.json $(METAL_SOURCES)/
	cp -r tests/unit $(METAL_SOURCES)/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -d $(METAL_SOURCES) -p1 --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_sources.py $(METAL_SOURCES)/design.json $(METAL_SOURCES)

metal-synth: $(METAL)/synth/$(TOP).v

$(METAL)/synth/$(TOP).v: $(METAL_SOURCES)/design.json $(NETLIST) constraints/func.sdc tools/synth.tcl
	mkdir -p $(METAL)/synth
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<) && \
	    { $(call SYNTHESIZE_COPY,$(METAL)/synth,$$files); } 2>&1 | tee $(METAL)/synth/synth.log
	python3 scripts/cell_count.py $@ | tee $(METAL)/synth/cells.txt

# Cones against the late change's routed netlist, whose nets are the cut points. The changed registers
# are checked against the late change's own synthesis as well. Scan and test mode are held off, as the
# equivalence check holds them, since the routed netlist has scan chains that synthesis never had.
METAL_NETLISTS = --frozen $(LATE)/final/$(TOP).v --patched $(METAL)/synth/$(TOP).v $(addprefix --liberty ,$(CONE_LIBERTY)) \
    --hold scan_en --hold test_mode

metal-cone: $(METAL)/change.json

$(METAL_CONE)/change.json: $(LATE)/final/$(TOP).odb $(LATE)/synth/$(TOP).v $(METAL)/synth/$(TOP).v scripts/metal_cones.py scripts/eco_cones.py
	mkdir -p $(METAL_CONE)
	python3 scripts/metal_cones.py cone $(METAL_NETLISTS) --late $(LATE)/synth/$(TOP).v --out $(METAL_CONE) 2>&1 | \
	    tee $(METAL_CONE)/cone.log

$(METAL_CONE)/mapped.v: $(METAL_CONE)/change.json tools/synth_cone.tcl
	{ $(call SYNTHESIZE_CONE,$(METAL_CONE)); } 2>&1 | tee $(METAL_CONE)/synth.log

$(METAL)/change.json: $(METAL_CONE)/mapped.v
	python3 scripts/metal_cones.py map $(METAL_NETLISTS) --change $(METAL_CONE)/change.json \
	    --masters $(METAL_CONE)/masters.txt --mapped $< --out $@ 2>&1 | tee $(METAL_CONE)/map.log

$(METAL)/change.tcl: $(METAL)/change.json scripts/tcl_data.py
	python3 scripts/tcl_data.py $< $@

# Spares, connections and routes on the late change's routed database
metal: $(METAL)/final/$(TOP).odb

$(METAL)/final/$(TOP).odb: $(LATE)/final/$(TOP).odb $(METAL)/change.tcl flow/metal_change.tcl $(FLOW_COMMON) flow/scan.tcl
	mkdir -p $(METAL)/final
	CHANGE_LIST=$(METAL)/change.tcl SPARE_REACH_UM=$(SPARE_REACH_UM) $(LAYOUT) flow/metal_change.tcl 2>&1 | tee $(METAL)/final/metal_change.log

# GDS as for the other databases, then every layer but Metal1 to Metal5, Via1 to Via4 and their fill
# is taken from the late change's GDS
metal-gds: $(METAL)/final/$(TOP).gds

$(METAL)/final/$(TOP).gds: $(METAL)/final/$(TOP).odb $(LATE)/final/$(TOP).gds flow/gds.py flow/fill.py flow/gds_metal.py
	$(call MAKE_GDS,$(METAL)/final/$(TOP).def,$(METAL)/gds,$(METAL)/gds/routed.gds)
	$(KLAYOUT) -r flow/gds_metal.py -rd base=$(LATE)/final/$(TOP).gds -rd changed=$(METAL)/gds/routed.gds \
	    -rd output=$@ 2>&1 | tee -a $(METAL)/gds/gds.log

metal-handoff: $(METAL)/handoff/$(TOP).gds

# The typical I/O view goes to the frozen chip's hand-off folder, which may not be there yet
$(METAL)/handoff/$(TOP).gds: $(METAL)/final/$(TOP).gds flow/handoff.tcl scripts/pad_list.py
	mkdir -p $(dir $(IO_LIBERTY_TYP))
	$(call MAKE_HANDOFF,metal/final,$(METAL)/handoff)

# The metal change's routed netlist against the patched RTL
metal-equivalence: $(METAL)/final/$(TOP).odb
	$(call EQUIVALENCE_COPY,$(METAL)/final/$(TOP).v,$(METAL)/equivalence,$(METAL)/synth,$(METAL_SOURCES)/design.json)

# The mapping must fail its self-check on a broken mapping, and the stage must refuse a cell that no
# spare can stand for (an AND gate on rst_n, in tests/cases/metal_change_bad.json)
metal-check-bad: $(METAL_CONE)/mapped.v $(LATE)/final/$(TOP).odb
	mkdir -p $(METAL)/bad
	! python3 scripts/metal_cones.py map $(METAL_NETLISTS) --change $(METAL_CONE)/change.json \
	    --masters $(METAL_CONE)/masters.txt --mapped $(METAL_CONE)/mapped.v --out $(METAL)/bad/change.json \
	    --break-for-test > $(METAL)/bad/map.log 2>&1
	grep -q "self-check FAILED" $(METAL)/bad/map.log
	python3 scripts/tcl_data.py tests/cases/metal_change_bad.json $(METAL)/bad/change.tcl
	! CHANGE_LIST=$(METAL)/bad/change.tcl $(LAYOUT) flow/metal_change.tcl > $(METAL)/bad/metal_change.log 2>&1
	grep -q "FLOW ERROR: metal change: 1 of 1 items find no spare .* no free sg13g2_and2_1" $(METAL)/bad/metal_change.log
