#!/usr/bin/env bash
# Finds the registers that a functional change touches: eqcheck compares the
# new synthesized netlist with the start's, register by register. Registers
# that only the new netlist has are cut into inputs of both. Each round lists
# up to 20 registers whose next state differs; they are cut too, and the
# rounds go on until the rest is proved equal.
set -euo pipefail

new=$1
old=$2
out=$3

# eqcheck refuses paths through a symbolic link and inputs in its own folder.
work=$(readlink -f "$(dirname "$out")")/eco_registers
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

{
    echo "input_paths: ['in/new.v', 'in/old.v']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
    echo "registers: paired"
    echo "search: points"
    echo "coarse_cells: true"
    echo "clock: [core_clk, hclk, rx10_clk, rxq_clk, ptp_clk, scan_clk]"
    echo "control_rule: off"
    echo "max_reported_differences: 1000"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

: > "$work/changed.txt"
cd "$work"
for round in 1 2 3 4 5 6 7 8 9 10; do
    python3 "$OLDPWD/tools/eco_cut.py" "$OLDPWD/$new" "$OLDPWD/$old" in/new.v in/old.v added.txt changed.txt
    status=0
    eqcheck --config job.yaml > "round_$round.log" 2>&1 || status=$?
    cp report.json "round_$round.json"
    if [ $status -eq 0 ]; then
        echo "round $round: the rest is equivalent"
        # The rounds list registers in the order that eqcheck's threads
        # find them; the edit takes them in name order, so that its result
        # does not depend on that order.
        { cat added.txt; LC_ALL=C sort changed.txt; } > "$OLDPWD/$out"
        echo "$(grep -c added "$OLDPWD/$out") added and $(grep -c changed "$OLDPWD/$out") changed registers"
        exit 0
    fi
    listed=$(python3 -c "
import json
report = json.load(open('report.json'))
codes = [reason['code'] for reason in report['reasons']]
failing = report['diagnosis']['failing'] if 'points-left' in codes else []
names = sorted(set(point['golden'].rsplit(':', 1)[0] for point in failing if point['golden'] == point['candidate']))
open('changed.txt', 'a').write(''.join(name + ' changed\\n' for name in names))
print(len(names))
")
    echo "round $round: exit $status, $listed registers differ"
    if [ "$listed" -eq 0 ]; then
        echo "eqcheck gave no answer and listed no difference, see $work/round_$round.log"
        exit 1
    fi
done
echo "no proof after ten rounds"
exit 1
