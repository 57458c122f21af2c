#!/bin/bash
set -euo pipefail

netlist=$1
synth_dir=$2
encoder_bytes=$3

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input one level below.
work=$(realpath "$synth_dir")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
cells=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=($(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib* | sort))
done
for macro in fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeram7_64x28; do
    libs+=("$cells/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# REFERENCE
# Scan chains are stitched after synthesis, so the scan outputs are compared nowhere.
gatesyn ref --top gbuffer_writer "${lib_flags[@]}" -G ENCODER_BYTES="$encoder_bytes" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    $(ls rtl/*.v | sort) > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; exit 1; }

# NETLIST UNDER TEST
python3 tools/drop_outputs.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# JOB
# Where the RTL leaves a value open (x, reads past the end of an array) any value may pass.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'gbuffer_writer'"
    echo "verilog_design2_top: 'gbuffer_writer'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "reset: {rst_n: 0, por_n: 0}"
    echo "reset_cycles: 4"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 20 eqcheck.log
exit $status
