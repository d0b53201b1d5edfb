#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_shift
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

fail() {
    echo "scan_shift: FAIL, $*" >&2
    exit 1
}

# INPUTS
# The latest database that holds the chains, unless one is named.
design=${1:-}
if [ -z "$design" ]; then
    for stage in place scan; do
        if [ -f "$root/build/azb/$stage/azb_$stage.odb" ]; then
            design=$root/build/azb/$stage/azb_$stage.odb
            break
        fi
    done
fi
[ -n "$design" ] || fail "no scan-inserted database under build/azb (run make scan)"
[ -f "$design" ] || fail "no netlist or database $design"
design=$(realpath "$design")
chains=$(realpath -m "${2:-$root/build/azb/scan/scan_chains.txt}")
[ -f "$chains" ] || fail "no chain file $chains"

rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $design"
echo "scan_shift: $chains"

# NETLIST
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$work/azb_scan.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" >"$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
        fail "openroad could not write the netlist (log in $work/write_netlist.log)"
fi

# KIT MODELS
# Every flavor is renamed from the platform's RVT models. The flops get a
# 10 ps clock-to-output delay, so that a flop behind a deeper clock buffer
# still samples its neighbour's old value.
model_args=(--platform "$platform" --flavor L --flavor SL --flavor R --q-delay 0.01)
for macro in $(jq -r '(.macros // [])[]' "$root/design.json"); do
    model_args+=(--macro "$macro")
done
python3 "$root/scripts/asap7_models.py" "${model_args[@]}" "$work/kit_models.v" >"$work/models.log" 2>&1 ||
    fail "$(tail -1 "$work/models.log")"

# TESTBENCH
python3 "$root/scripts/scan_chain_tb.py" generate --netlist "$netlist" --chains "$chains" \
    --models "$work/kit_models.v" --bench "$work/scan_shift_tb.v" --dump "$work/scan_out.txt"

# SIMULATION
echo "+timescale+1ns/1ps" >"$work/command.f"
if ! iverilog -g2012 -c "$work/command.f" -s scan_shift_tb -o "$work/scan_shift.vvp" \
        "$work/scan_shift_tb.v" "$netlist" -l "$work/kit_models.v" >"$work/compile.log" 2>&1; then
    grep -iE 'error|sorry' "$work/compile.log" | head -20 >&2 || true
    fail "Icarus could not compile the netlist (log in $work/compile.log)"
fi
(cd "$work" && vvp -n scan_shift.vvp) >"$work/simulation.log" 2>&1 ||
    fail "the simulation stopped (log in $work/simulation.log)"

# CHECK
python3 "$root/scripts/scan_chain_tb.py" check --dump "$work/scan_out.txt" | tee "$work/chains.txt"
