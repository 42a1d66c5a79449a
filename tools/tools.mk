# Commands of the team's tools, included by the Makefile

# Synthesis, with run-time copies of the I/O Liberty that it and the router can read
IO_LIBERTY_SOURCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIBERTY_FAST_SOURCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SYNTHESIZE = python3 tools/io_liberty.py $(IO_LIBERTY_SOURCE) $(IO_LIBERTY) && \
    python3 tools/io_liberty.py $(IO_LIBERTY_FAST_SOURCE) $(IO_LIBERTY_FAST) && \
    SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc gatesyn tools/synth.tcl

# The same synthesis of another copy of the RTL: $(call SYNTHESIZE_COPY,folder,files)
SYNTHESIZE_COPY = SYNTH_DIR=$(1) RTL_FILES="$(2)" SDC=constraints/func.sdc gatesyn tools/synth.tcl

# A metal-only change's cone onto the free spare masters: $(call SYNTHESIZE_CONE,folder), which holds
# the cone.v and masters.txt that scripts/metal_cones.py writes
SYNTHESIZE_CONE = CONE_DIR=$(1) gatesyn tools/synth_cone.tcl

# Layout: OpenROAD scripts, run in the router
LAYOUT := laypnr -exit

# Equivalence of a netlist with the RTL: $(call EQUIVALENCE,netlist,folder)
EQUIVALENCE = STAGES=$(BUILD)/synth/stages tools/equivalence.sh $(1) $(2)

# Equivalence of the late change's routed netlist with the patched RTL:
# $(call EQUIVALENCE_COPY,netlist,folder,synthesis folder,design.json)
EQUIVALENCE_COPY = NETLIST=$(3)/$(TOP).v STAGES=$(3)/stages DESIGN_JSON=$(4) tools/equivalence.sh $(1) $(2)

# The equivalence target under the tool's own name
.PHONY: eqcheck
eqcheck: equivalence

# Tools that make ci calls by name, checked before it starts so that a missing one stops the run
# with its name: synthesis, the router, the equivalence checker, sign-off and the Python checks
CI_TOOLS := gatesyn laypnr eqcheck signoff python3

.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(CI_TOOLS); do \
	    if command -v $$tool >/dev/null; then echo "found $$tool: $$(command -v $$tool)"; \
	    else echo "missing tool: $$tool"; missing=$$((missing + 1)); fi; \
	done; \
	test $$missing -eq 0
