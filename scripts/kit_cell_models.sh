#!/bin/sh
# Simulation models of the kit cells that the RTL instantiates
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
out_dir=$root/build/sim
out=$out_dir/kit_cells.v
liberty_model=$out_dir/kit_cells_liberty.$$.v

if [ ! -f "$liberty" ]; then
    echo "kit_cell_models: missing $liberty" >&2
    exit 1
fi
mkdir -p "$out_dir"

# Build the flop model from the installed Liberty function
echo "kit_cell_models: reading $liberty"
yosys -q -p "read_liberty -ignore_miss_func $liberty; \
    hierarchy -top DFFASRHQNx1_ASAP7_75t_R; \
    write_verilog -noattr $liberty_model"

if ! grep -q '^module DFFASRHQNx1_ASAP7_75t_R' "$liberty_model"; then
    echo "kit_cell_models: DFFASRHQNx1_ASAP7_75t_R not found in $liberty" >&2
    exit 1
fi

# Add the clock gate, whose state table read_liberty does not model
{
    echo "/* verilator lint_off DECLFILENAME */"
    echo "/* verilator lint_off UNUSEDSIGNAL */"
    cat "$liberty_model"
    cat "$root/sim/cells/ICGx1_ASAP7_75t_R.v"
} > "$out.$$"
mv "$out.$$" "$out"
rm -f "$liberty_model"
echo "kit_cell_models: wrote $out"
