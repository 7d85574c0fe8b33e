#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: checks/scan_shift/run.sh [--break swap|enable] LEVEL OUT NETLIST [CLUSTER_NETLIST]"
break_mode=""
if [[ ${1:-} == --break ]]; then
    break_mode=${2:-}
    [[ $break_mode == swap || $break_mode == enable ]] || { echo "$usage" >&2; exit 2; }
    shift 2
fi
[[ $# -ge 3 ]] || { echo "$usage" >&2; exit 2; }
level=$1
out=$2
shift 2
netlists=("$@")

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
jobs=${SCAN_SHIFT_JOBS:-3}
run_limit=600

fail() {
    echo "SCAN-SHIFT $level FAIL: $*"
    exit 1
}

# TOOLS AND INPUTS
case $level in
    beam_cluster) [[ ${#netlists[@]} == 1 ]] || fail "$usage" ;;
    cpt_top) [[ ${#netlists[@]} == 2 ]] || fail "the top needs its own and the cluster's netlist" ;;
    *) fail "unknown level $level" ;;
esac
for tool in verilator yosys python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
    [[ -s $netlist ]] || fail "netlist $netlist not found"
done
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $liberty ]] || fail "kit Liberty $liberty not found"

start=$SECONDS
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Verilator compiles the kit's UDP-based models but does not clock their scan flop (Q stayed
# low with SCE and SCD high), so the cells are built from their Liberty functions. The clock
# gate has no function there and has its own model here.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "cell models not written, log in $out/cells.log"
models=("$out/cells.v" checks/scan_shift/clock_gate.v checks/scan_shift/sram_stub.v)

# BROKEN COPY
if [[ -n $break_mode ]]; then
    [[ $level == beam_cluster ]] || fail "chains are broken only in the cluster"
    python3 tests/cases/scan_shift_bad/break_chain.py --mode "$break_mode" --out "$out/broken.v" \
        "${netlists[0]}" "${models[@]}" || fail "no broken copy of ${netlists[0]}"
    netlists=("$out/broken.v")
fi

# CHAINS IN THE NETLIST
set +e
python3 checks/scan_shift/chains.py --top "$level" --lengths "$out/lengths.txt" \
    --models "${models[@]}" -- "${netlists[@]}" > "$out/chains.log" 2>&1
chains_status=$?
set -e
cat "$out/chains.log"
[[ -s $out/lengths.txt ]] || fail "no chain lengths read from the netlist"

# BUILD
defines=()
[[ $level == cpt_top ]] && defines=(-DTOP_LEVEL)
if ! verilator --binary --timing -j "$jobs" --build-jobs "$jobs" --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN "${defines[@]}" \
        --top-module scan_shift_tb -Mdir "$out/obj" \
        "${models[@]}" "${netlists[@]}" checks/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1; then
    grep '%Error' "$out/build.log" | head -20 || true
    fail "Verilator build failed, log in $out/build.log"
fi
built=$SECONDS

# SHIFT
# Verilator has no X, so unknowns (flops without reset, undriven pins, macro outputs) are all
# zeros in the first run, all ones in the second and random in the third. A chain that is
# clean in all three does not depend on them.
fills=(zeros ones "random bits")
shift_failed=0
for fill in 0 1 2; do
    log=$out/shift_fill$fill.log
    set +e
    timeout "$run_limit" "$out/obj/Vscan_shift_tb" +lengths="$out/lengths.txt" \
        +verilator+rand+reset+$fill +verilator+seed+7 > "$log" 2>&1
    status=$?
    set -e
    echo "unknowns as ${fills[$fill]}:"
    grep -E '^(chain|SCAN-SHIFT)' "$log" || true
    if [[ $status != 0 ]] || ! grep -q '^SCAN-SHIFT PASS' "$log" || grep -q '^SCAN-SHIFT FAIL' "$log"; then
        shift_failed=1
    fi
done

# VERDICT
echo "build $((built - start)) s, shift $((SECONDS - built)) s"
[[ $chains_status == 0 ]] || fail "netlist chain check, log in $out/chains.log"
[[ $shift_failed == 0 ]] || fail "shift simulation, logs in $out"
echo "SCAN-SHIFT $level PASS"
