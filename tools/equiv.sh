#!/usr/bin/env bash
# Proves the placed netlist equal to the RTL with eqcheck, in functional mode.
set -euo pipefail

build=$1
netlist=$2
shift 2
rtl=("$@")

# eqcheck refuses paths through a symbolic link and inputs in its own folder.
work=$(readlink -f "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO OA SIMPLE; do
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
for macro in $MACROS; do
    libs+=("$lib_dir/$macro.lib")
done

# REFERENCE
# The scan outputs are rewired by the stitch, so they leave both designs.
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_args[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# CANDIDATE
python3 "$(dirname "$0")/drop_port.py" scan_out < "$netlist" > "$work/in/net.v"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [core_clk, hclk, rx10_clk, rxq_clk, ptp_clk, scan_clk]"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "control_rule: off"
    echo "hints: ['$(readlink -f "$build")/hints']"
    echo "budget_wall_s: 1500"
    echo "threads: 8"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
