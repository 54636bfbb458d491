#!/bin/bash
set -euo pipefail
netlist=$1
stages=$2
out=$3
shift 3
sources=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for master in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/ref" "$out/netlist" "$out/stages"
mkdir -p "$out/ref" "$out/netlist"
cp -r "$stages" "$out/stages"

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
# The layout drives each scan output from the last flop of its chain, where the RTL ties
# it low, so the outputs are taken off both sides. The scan shift check covers them.
gatesyn ref --top kampala_fwc "${lib_args[@]}" --remove-port scan_out \
    --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }
perl -0pe 's/,\s*scan_out(\s*[,)])/$1/; s/^(\s*)output(\s+\[7:0\]\s+scan_out;)/$1wire$2/m' \
    "$netlist" > "$out/netlist/kampala_fwc.v"
if grep -qE '^\s*output\s.*\bscan_out\b' "$out/netlist/kampala_fwc.v" \
    || ! grep -qE '^\s*wire\s+\[7:0\]\s+scan_out;' "$out/netlist/kampala_fwc.v"; then
    echo "equiv: scan_out could not be taken off the netlist"
    exit 2
fi

# OPEN VALUES
# Each finding of an open value (x, undriven, full_case, parallel_case) must stand in the
# list of tools/README.rst with its reason, or the check stops. Listed ones lie where no
# input can select them, so the netlist must agree whatever they hold.
readme=$(dirname "$0")/README.rst
accepted=$(awk '/^Open values$/{open = 1; next} open && /^[A-Z][a-z ]+$/{open = 0} open' "$readme" \
    | sed -n 's/^- ``\([^`]*\)``:.*/\1/p')
if ! grep -q '^Open values$' "$readme"; then
    echo "equiv: $readme has no Open values section"
    exit 2
fi
unlisted=0
while IFS= read -r finding; do
    [ -n "$finding" ] || continue
    if ! grep -qxF "$finding" <<< "$accepted"; then
        echo "equiv: open value not on the list of tools/README.rst: $finding"
        unlisted=1
    fi
done < <(grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' "$out/ref/findings.txt" || true)
if [ $unlisted -ne 0 ]; then
    exit 2
fi
golden_x=free

# JOB
{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['netlist/kampala_fwc.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: kampala_fwc"
    echo "verilog_design2_top: kampala_fwc"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['stages']"
    echo "budget_wall_s: 600"
    echo "threads: ${THREADS:-8}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml
