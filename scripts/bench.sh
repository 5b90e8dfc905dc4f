#!/bin/bash
# Testbench runs of siov_engine with the slot guard, under Verilator
# Usage: scripts/bench.sh [--patch FILE] ["+test=NAME +seed=N" ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
export TMPDIR=/tmp

fail() {
    echo "BENCHRUN FAIL $*"
    exit 1
}

patch_file=
if [ "${1:-}" = "--patch" ]; then
    patch_file=${2:-}
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    shift 2
fi
name=${patch_file:+$(basename "$patch_file" .patch)}
out=$root/build/bench/${name:-clean}
threads=${BENCH_THREADS:-3}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "design.json unreadable"

# Take one run per argument, or every run of design.json
runs=()
if [ $# -gt 0 ]; then
    runs=("$@")
else
    while IFS= read -r line; do
        runs+=("$line")
    done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
fi
[ ${#runs[@]} -gt 0 ] || fail "no runs"

# Copy and patch the RTL
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if [ -n "$patch_file" ]; then
    echo "bench: applying $patch_file"
    patch -d "$out" -p1 --no-backup-if-mismatch < "$patch_file" || fail "patch $patch_file does not apply"
fi

# Build the kit cell models
scripts/kit_cell_models.sh || fail "kit cell models not built"

# Collect the sources in design.json order
python3 - "$out" > "$out/files.f" <<'EOF' || fail "file list not written"
import glob, json, sys
design = json.load(open("design.json"))
out = sys.argv[1]
files = ["build/sim/kit_cells.v"] + sorted(glob.glob("sim/macros/*.v"))
files += [f"{out}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
files += design["bench"]["files"] + ["tests/bench/siov_irq_slot_guard.sv"]
print("\n".join(files))
EOF

echo "bench: building $(wc -l < "$out/files.f") files into $out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module siov_engine_tb -o bench --x-initial unique --x-assign unique \
        -Itb -Irtl -I. -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -E "%Error" "$out/build.log" | head -20
    fail "verilator"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "C++ build"
fi

# Run each test, which passes when its last line is BENCH PASS with no failure before it
passed=0
failed=0
for run in "${runs[@]}"; do
    log=$out/run.$(echo "$run" | sed 's/^+//; s/ +/,/g').log
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 $run +slot_guard_counts +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v -E '^(- |slot guard counts:|$)' "$log" | tail -n 1)
    if ! grep -q '^slot guard counts:' "$log"; then
        failed=$((failed + 1))
        echo "bench: $run FAIL (exit $status), the slot guard printed no counts"
        tail -n 5 "$log"
    elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        echo "bench: $run pass"
    else
        failed=$((failed + 1))
        echo "bench: $run FAIL (exit $status)"
        grep -E 'MISMATCH|BENCH ERROR|BENCH FAIL|%Error|Assertion failed' "$log" | head -n 5
    fi
    grep -E '^slot guard counts:' "$log" | sed 's/^/bench:   /'
done

if [ $failed -ne 0 ]; then
    echo "BENCHRUN FAIL $failed of $((passed + failed)) runs"
    exit 1
fi
echo "BENCHRUN PASS $passed runs"
