#!/bin/bash
# Scan shift simulation of siov_engine
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/siov_engine/base

# Take a netlist or database, and an edit script that plants a defect in the database
netlist=${1:-${SCAN_NETLIST:-$results/3_place.odb}}
edit=${2:-}
chain_file=${SCAN_CHAIN_FILE:-$results/siov_engine_scan_chains.tsv}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM
out=$root/build/scan${edit:+/$(basename "$edit" .tcl)}
pattern=128
export TMPDIR=/tmp

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

# Check the inputs
for file in "$netlist" "$chain_file" $edit "$root/sim/cells/ICGx1_ASAP7_75t_R.v"; do
    [ -f "$file" ] || fail "missing $file"
done
if [ "$chain_file" -nt "$netlist" ]; then
    fail "$chain_file is newer than $netlist, so the netlist predates the chain order"
fi
netlist=$(realpath -s "$netlist")
chain_file=$(realpath -s "$chain_file")
[ -z "$edit" ] || edit=$(realpath -s "$edit")
mkdir -p "$out"
rm -f "$out/siov_engine.v" "$out/scan.vvp" "$out/trace.txt"
cd "$root" || exit 1

# Write the netlist of a database
verilog=$netlist
case $netlist in
*.odb)
    verilog=$out/siov_engine.v
    echo "scan_shift: writing the netlist of $netlist${edit:+ with $edit}"
    if ! SCAN_ODB=$netlist SCAN_EDIT=$edit SCAN_VERILOG=$verilog \
            openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
            || [ ! -s "$verilog" ]; then
        tail -n 20 "$out/netlist.log"
        fail "netlist not written from $netlist"
    fi
    [ -z "$edit" ] || grep "^$(basename "$edit" .tcl):" "$out/netlist.log"
    ;;
*)
    [ -z "$edit" ] || fail "an edit needs an .odb netlist"
    ;;
esac

# Build the cell models from the typical Liberty views of every flavour
echo "scan_shift: building cell models from $liberty_dir"
read_cmds=""
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
        liberty=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
        [ -n "$liberty" ] || fail "no $group $flavour Liberty in $liberty_dir"
        read_cmds="$read_cmds read_liberty -ignore_miss_func $liberty;"
    done
done

# Drop the unused second state bit of every flop, which otherwise costs a quarter of the run time.
if ! yosys -q -p "$read_cmds opt_clean -purge; write_verilog -noattr $out/kit_cells.v" > "$out/models.log" 2>&1; then
    tail -n 20 "$out/models.log"
    fail "cell models not built"
fi

# Add the clock gate model under the name of every clock gate in the netlist, since read_liberty
# does not model its state table
for gate in $(grep -oE '^ *ICG[A-Za-z0-9_]+ ' "$verilog" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" sim/cells/ICGx1_ASAP7_75t_R.v
done > "$out/clock_gates.v"

# Compile
echo "scan_shift: compiling $verilog"
start=$SECONDS
if ! iverilog -g2012 -o "$out/scan.vvp" -s siov_engine_scan_tb tests/scan/siov_engine_scan_tb.sv \
        "$verilog" "$out/kit_cells.v" "$out/clock_gates.v" sim/macros/*.v > "$out/compile.log" 2>&1; then
    head -n 20 "$out/compile.log"
    fail "compile"
fi
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift long enough to fill the longest chain and compare the pattern behind it
longest=$(awk '!/^#/ && $1 != "chain" { count[$1]++ } END { for (chain in count) if (count[chain] > max) max = count[chain]; print max + 0 }' "$chain_file")
cycles=$((longest + 2 * pattern))
echo "scan_shift: simulating $cycles cycles, longest chain $longest"
start=$SECONDS
vvp -n "$out/scan.vvp" +cycles=$cycles +trace="$out/trace.txt" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^scan_tb: done' "$out/sim.log"; then
    fail "simulator exit $status"
fi
echo "scan_shift: simulated in $((SECONDS - start)) s"

# Compare every scan_out with its scan_in
python3 tests/scan/scan_check.py "$chain_file" "$out/trace.txt" $pattern
