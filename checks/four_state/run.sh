#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=real
case "${1:-}" in
    "") ;;
    --bad) mode=bad ;;
    *) echo "usage: checks/four_state/run.sh [--bad]" >&2; exit 2 ;;
esac

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
BUILD=${BUILD:-build}
out=$BUILD/four_state/$mode
wall_limit=240

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

# TOOLS AND KIT MODELS
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "kit model $model not found"
done

# RTL
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files in design.json"

# The bad mode swaps in a pointer without its reset and expects the check to catch it
bad_module=tests/cases/four_state_bad/gray_pointer.sv
if [[ $mode == bad ]]; then
    swapped=0
    for index in "${!rtl[@]}"; do
        if [[ ${rtl[$index]} == rtl/gray_pointer.sv ]]; then
            rtl[$index]=$bad_module
            swapped=1
        fi
    done
    [[ $swapped == 1 ]] || fail "rtl/gray_pointer.sv is not in design.json"
fi

# COMPILE
# The SRAM models are read in their FUNCTIONAL form, because their timing checks mean nothing
# in a zero-delay simulation. The result is the same without it.
mkdir -p "$out"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
        "${models[@]}" "${rtl[@]}" checks/four_state/four_state_tb.sv > "$out/compile.log" 2>&1; then
    grep -v 'sorry:' "$out/compile.log" || true
    fail "compile error, log in $out/compile.log"
fi

# RUN
set +e
timeout "$wall_limit" vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
set -e
grep -E '^(four-state:|UNKNOWN|FRAMING|FOUR-STATE)' "$out/run.log" || true

[[ $status == 124 ]] && fail "no end after $wall_limit s, log in $out/run.log"

passed=0
if [[ $status == 0 ]] && grep -qx 'FOUR-STATE PASS' "$out/run.log" \
        && ! grep -qE '^(UNKNOWN|FRAMING|FOUR-STATE FAIL)' "$out/run.log"; then
    passed=1
fi

# VERDICT
if [[ $mode == real ]]; then
    [[ $passed == 1 ]] || fail "simulator status $status, log in $out/run.log"
    exit 0
fi

[[ $passed == 0 ]] || fail "the check passed with $bad_module"
grep -q '^UNKNOWN host_in_ready' "$out/run.log" || fail "the check failed with $bad_module, but not on host_in_ready"
echo "four-state: the check rejects $bad_module as expected"
