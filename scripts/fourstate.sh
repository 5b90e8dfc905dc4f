#!/bin/sh
# Four-state reset check of siov_engine under Icarus
# Usage: scripts/fourstate.sh [CASE_DIR]
# Files in CASE_DIR replace the RTL files of the same name. FOURSTATE_RTL names another RTL
# folder, and FOURSTATE_PROBES adds top-level probe modules.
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
rtl=${FOURSTATE_RTL:-rtl}
[ -d "$rtl" ] || { echo "FOURSTATE FAIL no RTL folder $rtl"; exit 1; }
for file in "$rtl"/*.sv; do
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
tops="-s siov_engine_fourstate_tb"
for probe in ${FOURSTATE_PROBES:-}; do
    [ -f "$probe" ] || { echo "FOURSTATE FAIL missing probe $probe"; exit 1; }
    echo "$probe" >> "$out/files.f"
    tops="$tops -s $(basename "$probe" .sv)"
done

# Compile without the concurrent assertions, which Icarus does not run
echo "fourstate: compiling $(wc -l < "$out/files.f") files"
if ! iverilog -g2012 -gno-assertions -o "$out/fourstate.vvp" $tops \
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
if grep -q '^FOURSTATE FAIL' "$out/sim.log" || ! grep -q '^FOURSTATE PASS' "$out/sim.log"; then
    exit 1
fi
