#!/bin/bash
# Equivalence with the RTL
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
clocks=${CLOCKS:-core_clk}
constants=${CONSTANTS:-}
remove=${REMOVE:-}

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $top, $netlist against the RTL in $work"

# Write the reference without the outputs that only the netlist drives
ref_options=()
for port in $remove; do
    ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" "${ref_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
echo "eqcheck: reference written, $(wc -l < "$work/in/findings.txt") findings"

# Let an x of the RTL match any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -5
fi

# Copy the netlist and turn the removed outputs into plain wires
cp "$netlist" "$work/in/net.v"
for port in $remove; do
    perl -0pi -e "s/(module\s+\Q$top\E\s*\([^;]*?)\s*,\s*\\\\?\b$port\b\s*/\$1/s or s/(module\s+\Q$top\E\s*\(\s*)\\\\?\b$port\b\s*,\s*/\$1/s;
                  s/\boutput\s+((?:\[[^\]]*\]\s*)?)\\\\?$port\s*;/wire \$1$port;/" "$work/in/net.v"
done
cp -r "$stages" "$work/in/stages"

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$cells', '$sram']"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    if [ -n "$constants" ]; then
        echo "constants: {$(echo $constants | sed 's/ /, /g; s/=/: /g')}"
    fi
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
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
