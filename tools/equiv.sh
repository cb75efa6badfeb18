#!/bin/bash
# usage: equiv.sh FOLDER TOP NETLIST LIBERTY STAGES CLOCKS CONSTANTS REMOVED_PORTS RTL...
# CLOCKS, CONSTANTS (NAME=VALUE) and REMOVED_PORTS are lists in one word each, separated by spaces.
set -euo pipefail
folder=$(realpath -m "$1")
top=$2
netlist=$3
liberty=$(realpath "$4")
stages=$5
clocks=$6
constants=$7
removed=$8
shift 8

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder and reads everything from the folder below it
rm -rf "$folder"
mkdir -p "$folder/in"

# reference from the RTL, without the outputs that the layout rewires
remove_options=()
for port in $removed; do
    remove_options+=(--remove-port "$port")
done
# macros (EQUIV_MACRO_LIBS, their Liberty views) are cells on both sides, compared at their pins
macro_options=()
macro_libs=()
for lib in ${EQUIV_MACRO_LIBS:-}; do
    cp "$lib" "$folder/in/"
    macro_options+=(--lib "$(realpath "$lib")")
    macro_libs+=("in/$(basename "$lib")")
done
"${SYNTH_EXE:-gatesyn}" ref --top "$top" --lib "$liberty" "${macro_options[@]}" -o "$folder/in/ref.v" \
    --findings "$folder/in/findings.txt" "${remove_options[@]}" "$@" > "$folder/reference.log" 2>&1
python3 scripts/drop_ports.py "$netlist" $removed > "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

quoted() {
    local words=()
    for word in $1; do
        words+=("'$word'")
    done
    local IFS=,
    echo "[${words[*]}]"
}
held=()
for constant in $constants; do
    held+=("${constant%%=*}: ${constant#*=}")
done

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    (IFS=,; echo "liberty_files: ['$liberty'${macro_libs[*]:+,$(printf "'%s'," "${macro_libs[@]}" | sed 's/,$//')}]")
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "$clocks")"
    # with several clocks the clocking rule is off, so glitches and crossings are left to other checks
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    (IFS=,; echo "constants: {${held[*]}}")
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
"${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -1 run.log
exit "${status:-0}"
