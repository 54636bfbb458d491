#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: make_bad_inputs.sh FINAL_DIR OUT_DIR [STAGE]"
    exit 2
fi
final=$1
out=$2
stage=${3:-5_final}
here=$(dirname "$0")
rm -rf "$out/constraints"
mkdir -p "$out/constraints"

# NETLISTS
python3 "$here/edit_netlist.py" break-chain "$final/$stage.v" "$out/scan_broken.v"
python3 "$here/edit_netlist.py" unknown-output "$final/$stage.v" "$out/x_output.v"
python3 "$here/edit_netlist.py" drop-stage "$final/$stage.v" "$out/bus_short.v"

# The first scan flop's clock pin is left open.
awk '/^ *sg13g2_sdfrbpq?_/ && !cut { flop = 1 }
    flop && sub(/\.CLK\([^)]*\)/, ".CLK()") { flop = 0; cut = 1 }
    { print }
    END { exit !cut }' "$final/$stage.v" > "$out/clock_open.v"

# LAYOUT
python3 "$here/topmetal2_pairs.py" "$out/topmetal2_pairs.gds"

# CONSTRAINTS
cat > "$out/constraints/clock_slew.sdc" <<'SDC'
create_clock -name clk -period 7.143 [get_ports clk]
set_max_transition 0.15 \
    -clock_path [all_clocks]
SDC
echo "make_bad_inputs: written to $out"
