#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, in the functional mode, in two proofs:
# the synthesized netlist against the RTL, guided by the stages of synthesis, and the
# layout netlist against the synthesized one. Both run under the same constants and reset.
set -euo pipefail

netlist=$1
work=$2
top=bahia_roc
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=(
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
rtl=$(for file in $rtl; do realpath "$file"; done)

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
# The monitor pads' core-side pins carry a wire to the keep-out in the layout alone, with no logic on it
sed -e 's/\.padres([^)]*)/.padres()/' "$netlist" > "$work/in/layout.v"
cp "$NETLIST" "$work/in/synth.v"
cp -r "$STAGES" "$work/in/stages"
cp "$stdcell" "${srams[@]}" "$work/in/"

# The checker takes the kit's pad cells as boxes, which would stop the constants at the pads;
# without their pad markings they are plain buffers to it.
sed -e '/pad_cell *: *true/d' -e '/is_pad *: *true/d' -e '/timing_model_type/d' \
    -e '/dont_touch *: *true/d' -e '/dont_use *: *true/d' "$IO_LIBERTY" > "$work/in/io_plain.lib"

gatesyn ref --top $top --lib "$stdcell" --lib "$IO_LIBERTY" $(printf -- "--lib %s " "${srams[@]}") \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$THREADS" $rtl

liberty="['in/io_plain.lib', 'in/$(basename "$stdcell")', 'in/$(basename "${srams[0]}")', 'in/$(basename "${srams[1]}")']"

# Scan and test mode are held off, since the scan shift simulation covers the chains.
# Registers without a reset may power up as anything, as the RTL's do.
job() {
    cat <<JOB
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $liberty
mode: replace
clock: [clk_core, clk_bunch, clk_link, spi_sclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, spi_cs_n: 1}
reset_cycles: 3
unset_registers: chosen_after_reset
threads: $THREADS
budget_wall_s: 1200
JOB
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
    echo "report_json: rtl_synth.json"
    echo "log_file: rtl_synth.log"
    job
} > "$work/rtl_synth.yaml"

{
    echo "input_paths:"
    echo "  - ['in/synth.v']"
    echo "  - ['in/layout.v']"
    echo "report_json: synth_layout.json"
    echo "log_file: synth_layout.log"
    job
} > "$work/synth_layout.yaml"

cd "$work"
eqcheck --config rtl_synth.yaml
eqcheck --config synth_layout.yaml
echo "EQUIVALENT: layout netlist, synthesized netlist and RTL"
