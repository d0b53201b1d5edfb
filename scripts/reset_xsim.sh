#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "${1:-$root/design.json}")
shift || true
design_root=$(dirname "$design")
work=$design_root/build/checks/reset_xsim
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
bench=$root/tests/cases/azb_reset_xsim_tb.sv

fail() {
    echo "reset_xsim: FAIL, $*" >&2
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# SOURCES
mapfile -t files < <(jq -r '.files[]' "$design")
mapfile -t includes < <(jq -r '(.inc // [])[]' "$design")
mapfile -t macros < <(jq -r '(.macros // [])[]' "$design")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in $design"
sources=()
for file in "${files[@]}"; do
    [ -f "$design_root/$file" ] || fail "missing RTL file $file"
    sources+=("$design_root/$file")
done

# KIT MODELS
# The platform ships RVT models only, so the cells that the RTL names are renamed from them.
cells=$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)\b' "${sources[@]}" | sort -u | paste -sd, - || true)
model_args=(--platform "$platform" --flavor L --flavor SL --flavor R --cells "${cells:-none}")
for macro in "${macros[@]}"; do
    model_args+=(--macro "$macro")
done
python3 "$root/scripts/asap7_models.py" "${model_args[@]}" "$work/kit_models.v" >"$work/models.log" 2>&1 ||
    fail "$(tail -1 "$work/models.log")"

# COMPILE
# Modules without a timescale get the bench's 1ns/1ps in place of the Icarus default of 1 s.
echo "+timescale+1ns/1ps" >"$work/command.f"
for dir in "${includes[@]}"; do
    echo "+incdir+$design_root/$dir" >>"$work/command.f"
done
read -r -a options <<<"${XSIM_OPTIONS:-}"
if ! iverilog -g2012 "${options[@]}" -c "$work/command.f" -s azb_reset_xsim_tb -o "$work/xsim.vvp" \
        "${sources[@]}" "$bench" -l "$work/kit_models.v" >"$work/compile.log" 2>&1; then
    grep -iE 'error|sorry|syntax' "$work/compile.log" | head -20 >&2 || true
    fail "Icarus could not compile the RTL (log in $work/compile.log)"
fi

# RUN
status=0
(cd "$work" && vvp -n xsim.vvp "$@") >"$work/xsim.log" 2>&1 || status=$?
grep '^reset_xsim:' "$work/xsim.log" || true
if [ $status -ne 0 ] || ! grep -q '^reset_xsim: PASS' "$work/xsim.log"; then
    fail "see $work/xsim.log"
fi
