#!/bin/bash
# Equivalence of two netlists
set -euo pipefail

top=$1
golden=$2
candidate=$3
work=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
clocks=${CLOCKS:-core_clk}
constants=${CONSTANTS:-}
remove=${REMOVE:-}

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $top, $candidate against $golden in $work"

# Copy both netlists and turn the removed outputs into plain wires
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
for port in $remove; do
    for netlist in "$work/in/golden.v" "$work/in/candidate.v"; do
        perl -0pi -e "s/(module\s+\Q$top\E\s*\([^;]*?)\s*,\s*\\\\?\b$port\b\s*/\$1/s or s/(module\s+\Q$top\E\s*\(\s*)\\\\?\b$port\b\s*,\s*/\$1/s;
                      s/\boutput\s+((?:\[[^\]]*\]\s*)?)\\\\?$port\s*;/wire \$1$port;/" "$netlist"
    done
done

# Write the job
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$cells']"
    echo "mode: replace"
    echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    if [ -n "$constants" ]; then
        echo "constants: {$(echo $constants | sed 's/ /, /g; s/=/: /g')}"
    fi
    echo "report_json: 'report.json'"
    echo "budget_wall_s: ${EQCHECK_WALL:-900}"
    echo "threads: ${THREADS:-4}"
} > "$work/job.yaml"

# Prove, where only exit 0 is a pass
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -m1 "Verdict" eqcheck.log || tail -3 eqcheck.log
echo "eqcheck: exit $status"
exit $status
