#!/bin/bash
# Testbench runs of siov_engine with the slot guard, under Verilator
# Usage: scripts/bench.sh [--patch FILE ...] [--starts N] ["+test=NAME +seed=N" ...]
# Patches apply to a copy of rtl/, tb/ and design.json. With --starts, each run is
# repeated from N random power-up states.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
export TMPDIR=/tmp

fail() {
    echo "BENCHRUN FAIL $*"
    exit 1
}

patches=()
starts=0
while [ $# -gt 0 ]; do
    case $1 in
        --patch)
            [ -f "${2:-}" ] || fail "missing patch ${2:-}"
            patches+=("$2")
            shift 2
            ;;
        --starts)
            starts=${2:-}
            [[ $starts =~ ^[1-9][0-9]*$ ]] || fail "bad --starts '${starts}'"
            shift 2
            ;;
        *)
            break
            ;;
    esac
done
name=
for patch_file in "${patches[@]}"; do
    name=${name:+$name+}$(basename "$patch_file" .patch)
done
[ "$starts" -gt 0 ] && name=${name:-clean}-starts
out=$root/build/bench/${name:-clean}
threads=${BENCH_THREADS:-3}

# Copy and patch the RTL, the bench and design.json
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb design.json "$out/"
for patch_file in "${patches[@]}"; do
    echo "bench: applying $patch_file"
    patch -d "$out" -p1 --no-backup-if-mismatch < "$patch_file" || fail "patch $patch_file does not apply"
done
design=$out/design.json
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") \
    || fail "design.json unreadable"

# Take one run per argument, or every run of design.json
runs=()
if [ $# -gt 0 ]; then
    runs=("$@")
else
    while IFS= read -r line; do
        runs+=("$line")
    done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
fi
[ ${#runs[@]} -gt 0 ] || fail "no runs"

# Build the kit cell models
scripts/kit_cell_models.sh || fail "kit cell models not built"

# Collect the sources in design.json order
python3 - "$out" > "$out/files.f" <<'EOF' || fail "file list not written"
import glob, json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
files = ["build/sim/kit_cells.v"] + sorted(glob.glob("sim/macros/*.v"))
files += [f"{out}/{path}" for path in design["files"] + design["bench"]["files"]]
files += ["tests/bench/siov_irq_slot_guard.sv"]
print("\n".join(files))
EOF

echo "bench: building $(wc -l < "$out/files.f") files into $out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module siov_engine_tb -o bench --x-initial unique --x-assign unique \
        -I"$out/tb" -I"$out/rtl" -I. -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -E "%Error" "$out/build.log" | head -20
    fail "verilator"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "C++ build"
fi

# Run each test, which passes when its last line is BENCH PASS with no failure before it
seeds=(1)
[ "$starts" -gt 0 ] && seeds=($(seq 1 "$starts"))
passed=0
failed=0
for run in "${runs[@]}"; do
    for seed in "${seeds[@]}"; do
        label=$run
        start_args=(+verilator+seed+"$seed")
        if [ "$starts" -gt 0 ]; then
            label="$run from random start $seed"
            start_args+=(+verilator+rand+reset+2)
        fi
        log=$out/run.$(echo "$run" | sed 's/^+//; s/ +/,/g').$seed.log
        # shellcheck disable=SC2086
        timeout 300 "$out/obj/bench" "${start_args[@]}" $run +slot_guard_counts +period_ns="$period" > "$log" 2>&1
        status=$?
        last=$(grep -v -E '^(- |slot guard counts:|$)' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^slot guard counts:' "$log" \
                && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
            passed=$((passed + 1))
            echo "bench: $label pass"
        else
            failed=$((failed + 1))
            echo "bench: $label FAIL (exit $status)"
            grep -q '^slot guard counts:' "$log" || echo "bench:   the slot guard printed no counts"
            grep -E 'MISMATCH|BENCH ERROR|BENCH FAIL|%Error|Assertion failed' "$log" | head -n 5
        fi
        grep -E '^slot guard counts:' "$log" | sed 's/^/bench:   /'
    done
done

if [ $failed -ne 0 ]; then
    echo "BENCHRUN FAIL $failed of $((passed + failed)) runs"
    exit 1
fi
echo "BENCHRUN PASS $passed runs"
