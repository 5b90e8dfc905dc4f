#!/bin/sh
# Four-state reset check of siov_engine under Icarus
# Usage: scripts/fourstate.sh [CASE_DIR]
# Files in CASE_DIR replace the RTL files of the same name.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=${1:-}
out=$root/build/fourstate
mkdir -p "$out"
cd "$root" || exit 1

# Build the kit cell models
if ! scripts/kit_cell_models.sh; then
    echo "FOURSTATE FAIL kit cell models not built"
    exit 1
fi

# Collect the sources
: > "$out/files.f"
for file in rtl/*.sv; do
    name=$(basename "$file")
    if [ -n "$case_dir" ] && [ -f "$case_dir/$name" ]; then
        echo "fourstate: using $case_dir/$name"
        echo "$case_dir/$name" >> "$out/files.f"
    else
        echo "$file" >> "$out/files.f"
    fi
done
ls sim/macros/*.v >> "$out/files.f"
echo build/sim/kit_cells.v >> "$out/files.f"
echo tests/fourstate/siov_engine_fourstate_tb.sv >> "$out/files.f"

# Compile without the concurrent assertions, which Icarus does not run
echo "fourstate: compiling $(wc -l < "$out/files.f") files"
if ! iverilog -g2012 -gno-assertions -o "$out/fourstate.vvp" -s siov_engine_fourstate_tb \
        -f "$out/files.f" > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | head -20
    echo "FOURSTATE FAIL compile"
    exit 1
fi

echo "fourstate: simulating"
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ]; then
    echo "FOURSTATE FAIL simulator exit $status"
    exit 1
fi
if ! tail -n 5 "$out/sim.log" | grep -q '^FOURSTATE PASS'; then
    exit 1
fi
