#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "power_estimate: FAIL $*"
    exit 1
}

# INPUTS
[ $# -eq 2 ] || fail "usage: scripts/power_estimate.sh DB OUT"
design=$(realpath -m "$1")
out=$(realpath -m "$2")
[ -f "$design" ] || fail "no database $design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7
[ -d "$platform" ] || fail "no ASAP7 platform in $platform"
for tool in openroad verilator python3 jq timeout; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
case "$out" in
    /|"$root"|"$HOME") fail "refusing to empty $out" ;;
esac
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
started=$(date +%s)
echo "power_estimate: $design"
echo "power_estimate: $(verilator --version)"

period_ns=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' "$root/design.json")
[ -n "$period_ns" ] || fail "no clk period in design.json"
macros=$(jq -r '(.macros // [])[]' "$root/design.json" | tr '\n' ' ')
bench_files=()
for file in $(jq -r '.bench.files[]' "$root/design.json"); do
    bench_files+=("$root/$file")
done
bench_top=$(jq -r '.bench.top' "$root/design.json")

# NETLIST
netlist=$out/azb_netlist.v
printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" >"$out/write_netlist.tcl"
openroad -no_init -no_splash -exit "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist (log in $out/write_netlist.log)"
[ -s "$netlist" ] || fail "openroad wrote no netlist"

# KIT MODELS
# Every flavor is renamed from the platform's RVT models. The 10 ps
# clock-to-output delay keeps a flop behind a deeper clock buffer or an ICG
# from sampling its neighbour's new value. The SRAMs come from
# power_sram_models.v instead of --macro, because the kit's read in a write
# cycle is not what the SRAM does.
python3 "$root/scripts/asap7_models.py" --platform "$platform" --flavor L --flavor SL --flavor R \
    --q-delay 0.01 "$out/kit_models.v" >"$out/models.log" 2>&1 ||
    fail "$(tail -1 "$out/models.log")"
for macro in $macros; do
    grep -q "^module $macro " "$root/scripts/power_sram_models.v" || fail "no model for SRAM $macro"
done

# BENCH
saif=$out/activity.saif
scope=azb_power_bench/bench/dut
cat >"$out/azb_power_bench.sv" <<EOF
module azb_power_bench;
  $bench_top bench ();

  initial begin
    \$dumpfile("$saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF

# BUILD
# Two jobs only, because a place-and-route run shares the machine. The
# evaluation code of the flat netlist runs to some 70 MB of C++, so it is
# compiled at -O1 and the run-once code at -O0 to keep the build in minutes.
build_started=$(date +%s)
timeout 5400 verilator --binary --timing --trace-saif --timescale 1ns/1ps -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    --Mdir "$out/obj_dir" --top-module azb_power_bench -o power_bench \
    "$out/azb_power_bench.sv" "${bench_files[@]}" "$netlist" "$out/kit_models.v" \
    "$root/scripts/power_sram_models.v" >"$out/build.log" 2>&1 ||
    fail "Verilator could not build the bench (log in $out/build.log)"
echo "power_estimate: bench built in $(( $(date +%s) - build_started )) s"

# SIMULATION
(cd "$out" && timeout 3600 ./obj_dir/power_bench +test=workload +period_ns="$period_ns") >"$out/simulation.log" 2>&1 ||
    fail "the workload run stopped (log in $out/simulation.log)"
grep -q '^BENCH PASS$' "$out/simulation.log" || fail "the workload run did not pass (log in $out/simulation.log)"
grep -E '^(FIGURE|run) ' "$out/simulation.log"
[ -s "$saif" ] || fail "the workload run wrote no SAIF"
python3 "$root/scripts/power_saif.py" "$saif" "$out/activity_flat.saif" || fail "the SAIF could not be rewritten"

# POWER
POWER_OUT=$out POWER_DB=$design POWER_SAIF=$out/activity_flat.saif POWER_SCOPE=$scope POWER_MACROS=$macros \
POWER_SDC=$root/constraints/azb_func.sdc PLATFORM_DIR=$platform \
    timeout 3600 openroad -no_init -no_splash -exit "$root/scripts/power_estimate.tcl" >"$out/power.log" 2>&1 ||
    fail "the power run stopped (log in $out/power.log)"
grep -q '^power_estimate: FAIL' "$out/power.log" && fail "$(grep '^power_estimate: FAIL' "$out/power.log" | head -1 | cut -d' ' -f3-)"
grep -q '^power_estimate: tables written$' "$out/power.log" || fail "the power run wrote no tables (log in $out/power.log)"

# SUMMARY AND DUTY TABLE
python3 "$root/scripts/power_summary.py" "$out" --database "$design" || fail "no summary"
python3 "$root/scripts/duty_table.py" --pins "$out/pins.tsv" --saif "$saif" --scope "$scope" \
    --period-ns "$period_ns" "$out/duty.txt" || fail "no duty table"
echo "power_estimate: done in $(( $(date +%s) - started )) s"
