# The project's own checks of the layout, beside the sign-off run. Included by the Makefile, or
# run alone with make -f scripts/checks.mk own-checks.

BUILD ?= build
TOP ?= bahia_roc
THREADS ?= 4
PENDING ?= signoff/pending
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
CHECKS_DIR ?= $(BUILD)/checks

include tools/simulator.mk

# The routed layout once it exists, the placed one until then. The late change's layout is checked by
# giving these its own folders and sources.
LAYOUT_DIR ?= $(if $(wildcard $(BUILD)/final/$(TOP).def),$(BUILD)/final,$(BUILD)/place)
LAYOUT_NETLIST := $(LAYOUT_DIR)/$(TOP).v
LAYOUT_DEF := $(LAYOUT_DIR)/$(TOP).def
LAYOUT_GDS ?= $(BUILD)/gds/merged.gds
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
CHAINS ?= $(BUILD)/clock/$(TOP).chains
SOURCE_DIR ?= .

# One command per check, each judged on its own
COMMAND_scan_shift = python3 scripts/check_scan.py --netlist $(LAYOUT_NETLIST) --simulate '$(SIMULATE_NETLIST)' \
    --folder $(CHECKS_DIR)/scan --pending $(PENDING)
COMMAND_reset_unknown = python3 scripts/check_unknown.py --netlist $(LAYOUT_NETLIST) --simulate '$(SIMULATE_NETLIST)' \
    --folder $(CHECKS_DIR)/unknown --pending $(PENDING)
COMMAND_clock_tree = python3 scripts/check_clocks.py --def $(LAYOUT_DEF) --spef '$(SIGNOFF_OUT)/parasitics/{corner}.spef' \
    --folder $(CHECKS_DIR)/clocks --pending $(PENDING)
COMMAND_current_density = python3 scripts/check_current.py --def $(LAYOUT_DEF) --ir $(SIGNOFF_OUT)/ir --pending $(PENDING)
COMMAND_readout_latency = python3 scripts/check_latency.py --rtl $(SOURCE_DIR)/rtl --bench $(SOURCE_DIR)/tests/unit/readout_tb.sv \
    --simulate '$(SIMULATE_RTL)' --folder $(CHECKS_DIR)/latency --pending $(PENDING)
COMMAND_cell_count = python3 scripts/check_cells.py --netlist $(SYNTH_NETLIST) $(if $(CELLS_PLANNED),--planned $(CELLS_PLANNED)) \
    --pending $(PENDING)
# The floorplan and scan targets again on the routed layout, with the chains as the clock stage ordered them
COMMAND_floorplan = python3 scripts/check_floorplan.py --def $(LAYOUT_DEF) --chains $(CHAINS) \
    --settings flow/settings.tcl --floorplan flow/floorplan.tcl --pending $(PENDING)
# Antennas on the merged GDS, since seal ring and fill join no gate
COMMAND_antenna = python3 scripts/check_antenna.py --gds $(LAYOUT_GDS) --top $(TOP) --folder $(CHECKS_DIR)/antenna \
    --threads $(THREADS) --pending $(PENDING)
# Masks of the metal-only change against its base, the late change's GDS
MASK_BASE_GDS ?= $(BUILD)/late/final/$(TOP).gds
MASK_CHANGED_GDS ?= $(BUILD)/metal/final/$(TOP).gds
COMMAND_mask_compare = python3 scripts/check_masks.py --base $(MASK_BASE_GDS) --changed $(MASK_CHANGED_GDS) --top $(TOP) \
    --threads $(THREADS) --pending $(PENDING)

# The spare-cell sea: count by region and domain, reach of every register, a module at each channel mouth
COMMAND_spare_sea = python3 scripts/check_spares.py --def $(LAYOUT_DEF) --settings flow/settings.tcl --pending $(PENDING)

# Hold cells by the endpoint that they protect, held to the limit for the frozen chip. The endpoint list
# feeds scripts/hold_classes.tcl.
HOLD_CELLS_MAX ?= 1700
COMMAND_hold_cells = python3 scripts/hold_cells.py --netlist $(LAYOUT_NETLIST) --def $(LAYOUT_DEF) --settings flow/settings.tcl \
    --max $(HOLD_CELLS_MAX) --endpoints $(CHECKS_DIR)/hold_endpoints.tsv --area-table $(CHECKS_DIR)/cell_area.rst \
    --pending $(PENDING)

# Endpoints behind the cells that the global-route stage made smaller, at sign-off's slow corner. The
# frozen chip alone is held to the floor; a change on it may take slack from them.
DOWNSIZED ?= $(BUILD)/groute/$(TOP).downsized.tsv
COMMAND_downsize_floor = SLACK_CORNER=slow SLACK_CELLS=flow SLACK_DEF=$(LAYOUT_DEF) \
    SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SLACK_OUT=$(CHECKS_DIR)/signoff_slow_slacks.tsv \
    THREADS=$(THREADS) openroad -exit -no_init scripts/endpoint_slacks.tcl > $(CHECKS_DIR)/signoff_slow_slacks.log 2>&1 && \
    python3 scripts/check_downsized.py --downsized $(DOWNSIZED) --slacks $(CHECKS_DIR)/signoff_slow_slacks.tsv \
    --settings flow/settings.tcl --log $(CHECKS_DIR)/downsized.log --pending $(PENDING)

OWN_CHECKS := scan_shift reset_unknown clock_tree current_density readout_latency cell_count floorplan antenna spare_sea hold_cells

.PHONY: check-spares check-spares-bad check-hold check-hold-bad check-downsized check-downsized-bad
.PHONY: own-checks own-checks-bad check-scan check-unknown check-clocks check-current check-latency check-cells check-layout \
    check-antenna check-scan-bad check-unknown-bad check-clocks-bad check-current-bad check-latency-bad check-cells-bad \
    check-antenna-bad check-masks check-masks-bad

check-scan:
	$(COMMAND_scan_shift)

check-unknown:
	$(COMMAND_reset_unknown)

check-clocks:
	$(COMMAND_clock_tree)

check-current:
	$(COMMAND_current_density)

check-latency:
	$(COMMAND_readout_latency)

check-cells:
	$(COMMAND_cell_count)

check-layout:
	$(COMMAND_floorplan)

check-antenna:
	$(COMMAND_antenna)

check-masks:
	$(COMMAND_mask_compare)

# Every check runs, whatever the others gave, and its figures and verdict are printed
own-checks:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	$(foreach check,$(OWN_CHECKS),{ $(COMMAND_$(check)) > $(CHECKS_DIR)/$(check).log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(FIGURE |$(check): )' $(CHECKS_DIR)/$(check).log || echo "$(check): FAIL no verdict, see $(CHECKS_DIR)/$(check).log"; };) \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed, logs in $(CHECKS_DIR)"; test $$failed -eq 0

# Bad inputs that each check must reject. Their rows go to a pending file of their own.
CASES_DIR := $(CHECKS_DIR)/cases
CASES_PENDING := $(CASES_DIR)/pending

check-scan-bad:
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/scan_enable_cut.sed $(LAYOUT_NETLIST) > $(CASES_DIR)/scan_enable_cut.v
	! cmp -s $(LAYOUT_NETLIST) $(CASES_DIR)/scan_enable_cut.v
	! python3 scripts/check_scan.py --netlist $(CASES_DIR)/scan_enable_cut.v --simulate '$(SIMULATE_NETLIST)' \
	    --folder $(CASES_DIR)/scan --pending $(CASES_PENDING)

check-unknown-bad:
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/busy_pad_open.sed $(LAYOUT_NETLIST) > $(CASES_DIR)/busy_pad_open.v
	! cmp -s $(LAYOUT_NETLIST) $(CASES_DIR)/busy_pad_open.v
	! python3 scripts/check_unknown.py --netlist $(CASES_DIR)/busy_pad_open.v --simulate '$(SIMULATE_NETLIST)' \
	    --folder $(CASES_DIR)/unknown --pending $(CASES_PENDING)

check-clocks-bad:
	mkdir -p $(CASES_DIR)
	! python3 scripts/check_clocks.py --def $(LAYOUT_DEF) --spef '$(SIGNOFF_OUT)/parasitics/{corner}.spef' \
	    --edit tests/cases/clock_link_untreed.tcl --folder $(CASES_DIR)/clocks --pending $(CASES_PENDING)

check-current-bad:
	! python3 scripts/check_current.py --def tests/cases/current_over/$(TOP).def --ir tests/cases/current_over/ir \
	    --pending $(CASES_PENDING)

check-latency-bad:
	rm -rf $(CASES_DIR)/latency
	mkdir -p $(CASES_DIR)/latency
	cp -r rtl $(CASES_DIR)/latency/
	patch -p1 -d $(CASES_DIR)/latency < tests/cases/framer_extra_stage.patch
	! python3 scripts/check_latency.py --rtl $(CASES_DIR)/latency/rtl --simulate '$(SIMULATE_RTL)' \
	    --folder $(CASES_DIR)/latency/run --pending $(CASES_PENDING)

check-cells-bad:
	! python3 scripts/check_cells.py --netlist tests/cases/cells_over.v --pending $(CASES_PENDING)

# The check must fail on the gate's own antenna items, not on a run that could not start
check-antenna-bad:
	mkdir -p $(CASES_DIR)/antenna
	klayout -b -r tests/cases/antenna_long_gate.py -rd output=$(abspath $(CASES_DIR))/antenna/long_gate.gds
	status=0; python3 scripts/check_antenna.py --gds $(CASES_DIR)/antenna/long_gate.gds --top antenna_long_gate \
	    --folder $(CASES_DIR)/antenna --threads $(THREADS) --pending $(CASES_PENDING) > $(CASES_DIR)/antenna/check.log \
	    || status=$$?; cat $(CASES_DIR)/antenna/check.log; test $$status -ne 0
	grep -q '^antenna: FAIL [0-9]* items' $(CASES_DIR)/antenna/check.log

# One logic cell of the base moved by 10 um, which must fail on the base masks and not on a run that could not start
check-masks-bad:
	mkdir -p $(CASES_DIR)/masks
	klayout -b -r tests/cases/moved_cell.py -rd input=$(abspath $(MASK_BASE_GDS)) \
	    -rd output=$(abspath $(CASES_DIR))/masks/moved_cell.gds
	status=0; python3 scripts/check_masks.py --base $(MASK_BASE_GDS) --changed $(CASES_DIR)/masks/moved_cell.gds \
	    --top $(TOP) --threads $(THREADS) --pending $(CASES_PENDING) > $(CASES_DIR)/masks/check.log || status=$$?; \
	    cat $(CASES_DIR)/masks/check.log; test $$status -ne 0
	grep -q '^mask_compare: FAIL [0-9]* base masks changed (Activ, GatPoly' $(CASES_DIR)/masks/check.log

# Power by unit and by class from a sign-off run's instance table, held to the run's own figures
POWER_REPORT = python3 scripts/power_report.py $(1)/power/instances.tsv --report $(1)/report.json > $(2)

.PHONY: power-report check-power-bad

power-report:
	$(call POWER_REPORT,$(SIGNOFF_OUT),$(SIGNOFF_OUT)/power_report.rst)
	grep '^FIGURE core_power_mw' $(SIGNOFF_OUT)/power_report.rst

# The report must stop on a table row that it cannot read
check-power-bad:
	mkdir -p $(CASES_DIR)
	! python3 scripts/power_report.py tests/cases/power_truncated.tsv > $(CASES_DIR)/power_bad.log 2>&1
	grep -q 'power_truncated.tsv:6: cannot parse row' $(CASES_DIR)/power_bad.log

own-checks-bad: check-scan-bad check-unknown-bad check-clocks-bad check-current-bad check-latency-bad check-cells-bad \
    check-antenna-bad check-power-bad check-spares-bad check-hold-bad check-downsized-bad

# Unit benches, each judged by its closing line, because the simulator can exit 0 after a failed check
UNIT_DIR ?= $(BUILD)/unit
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.sv))))

.PHONY: unit

unit:
	@mkdir -p $(UNIT_DIR); failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    log=$(UNIT_DIR)/$$bench.log; \
	    if $(subst {top},$$bench,$(subst {files},tests/unit/$$bench.f,$(SIMULATE_RTL))) > $$log 2>&1 \
	        && grep -Eq "^(PASS $$bench|$$bench PASS|$$bench: [0-9]+ passed, 0 failed)$$" $$log && ! grep -qw FAIL $$log; then \
	        echo "$$bench: PASS"; \
	    else \
	        echo "$$bench: FAIL, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit benches: $$failed of $(words $(UNIT_BENCHES)) failed"; test $$failed -eq 0

check-spares:
	$(COMMAND_spare_sea)

# The sea check must miss a channel mouth whose module is gone
check-spares-bad:
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/spare_mouth_removed.sed $(LAYOUT_DEF) > $(CASES_DIR)/spare_mouth_removed.def
	! cmp -s $(LAYOUT_DEF) $(CASES_DIR)/spare_mouth_removed.def
	! python3 scripts/check_spares.py --def $(CASES_DIR)/spare_mouth_removed.def --settings flow/settings.tcl \
	    --pending $(CASES_PENDING) > $(CASES_DIR)/spare_mouth_removed.log
	grep '^FAIL mouth' $(CASES_DIR)/spare_mouth_removed.log

check-hold:
	mkdir -p $(CHECKS_DIR)
	$(COMMAND_hold_cells)

# One hold cell over the limit in a small generated layout, which must fail on the count and not on a
# run that could not start
HOLD_CASE_DIR := $(CASES_DIR)/hold_cells_over
HOLD_CASE_CELLS = $(shell echo $$(($(HOLD_CELLS_MAX) + 1)))

check-hold-bad:
	python3 tests/cases/hold_cells_over.py $(HOLD_CASE_DIR) --hold-cells $(HOLD_CASE_CELLS)
	status=0; python3 scripts/hold_cells.py --netlist $(HOLD_CASE_DIR)/hold_cells_over.v --def $(HOLD_CASE_DIR)/hold_cells_over.def \
	    --settings flow/settings.tcl --max $(HOLD_CELLS_MAX) --pending $(CASES_PENDING) > $(HOLD_CASE_DIR)/check.log || status=$$?; \
	    cat $(HOLD_CASE_DIR)/check.log; test $$status -ne 0
	grep -q '^hold_cells: FAIL $(HOLD_CASE_CELLS) hold cells, over the limit of $(HOLD_CELLS_MAX) ' $(HOLD_CASE_DIR)/check.log

check-downsized:
	mkdir -p $(CHECKS_DIR)
	$(COMMAND_downsize_floor)

# One endpoint under the floor at sign-off, which must fail on the floor and not on a table it cannot read
check-downsized-bad:
	mkdir -p $(CASES_DIR)
	! python3 scripts/check_downsized.py --downsized tests/cases/downsized_cells.tsv --slacks tests/cases/downsized_under_floor.tsv \
	    --settings flow/settings.tcl --log $(CASES_DIR)/downsized.log --pending $(CASES_PENDING) > $(CASES_DIR)/downsized.out
	cat $(CASES_DIR)/downsized.out
	grep -q '^downsize_floor: FAIL 1 endpoints under' $(CASES_DIR)/downsized.out

# Per-endpoint slack of a layout on a sign-off run's parasitics: $(call ENDPOINT_SLACKS,def,sign-off folder,corner,cells,out)
ENDPOINT_SLACKS = SLACK_CORNER=$(3) SLACK_CELLS=$(4) SLACK_DEF=$(1) \
    SLACK_SPEF=$(2)/parasitics/$(if $(filter slow,$(3)),slow_1p08V_125C,fast_1p32V_m40C).spef SLACK_OUT=$(5) \
    THREADS=$(THREADS) openroad -exit -no_init scripts/endpoint_slacks.tcl > $(5).log 2>&1

MARGIN_DIR ?= $(BUILD)/margin
SIGNOFF_ROOT ?= $(BUILD)/signoff
KIT_SIGNOFF ?= $(SIGNOFF_ROOT)/$(TOP)

.PHONY: kit-timing hold-margin

# The frozen chip timed with the kit's newer standard-cell Liberty on sign-off's parasitics
kit-timing:
	mkdir -p $(MARGIN_DIR)
	for corner in slow fast; do \
	    $(call ENDPOINT_SLACKS,$(BUILD)/final/$(TOP).def,$(KIT_SIGNOFF),$$corner,kit,$(MARGIN_DIR)/frozen_$${corner}_kit.tsv) || exit 1; \
	    python3 scripts/worst_slacks.py $(MARGIN_DIR)/frozen_$${corner}_kit.tsv --label "kit Liberty $$corner" || exit 1; \
	done

# The four parts of the hold margin on the three databases of a sign-off run
hold-margin: kit-timing
	for corner in slow fast; do \
	    for name in $(TOP):final $(TOP)-eco:late/final $(TOP)-metal:metal/final; do \
	        $(call ENDPOINT_SLACKS,$(BUILD)/$${name#*:}/$(TOP).def,$(SIGNOFF_ROOT)/$${name%%:*},$$corner,flow,$(MARGIN_DIR)/$${name%%:*}_$$corner.tsv) || exit 1; \
	    done; \
	    python3 scripts/hold_margin.py --corner $$corner --signoff $(MARGIN_DIR)/$(TOP)_$$corner.tsv \
	        --route $(BUILD)/final/$(TOP).route_slacks.tsv --repair $(BUILD)/eco/$(TOP).repair_slacks.tsv \
	        --kit $(MARGIN_DIR)/frozen_$${corner}_kit.tsv \
	        --change $(MARGIN_DIR)/$(TOP)_$$corner.tsv,$(MARGIN_DIR)/$(TOP)-eco_$$corner.tsv \
	        --change $(MARGIN_DIR)/$(TOP)_$$corner.tsv,$(MARGIN_DIR)/$(TOP)-metal_$$corner.tsv || exit 1; \
	done
