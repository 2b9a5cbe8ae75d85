#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_equiv.sh : eqcheck of one unit's synthesis against a reference RTL
# ----------------------------------------------------------------------------

set -euo pipefail

usage="usage: unit_equiv.sh MODULE WORK_DIR (UNIT_CANDIDATE_RTL, UNIT_GOLDEN_RTL, SLOW_LIBS in the environment)"
module=${1:?$usage}
work=${2:?$usage}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-7200}
params=${UNIT_PARAMS:-}
rename=${UNIT_RENAME:-}

: "${UNIT_CANDIDATE_RTL:?}" "${UNIT_GOLDEN_RTL:?}" "${SLOW_LIBS:?}" "${TECH_LEF:?}" "${CELL_LEFS:?}"

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"

# ----------------------------------------------------------------------------
# Candidate netlist
# ----------------------------------------------------------------------------

# Parameters are given to both designs, as NAME=VALUE words.
param_flags=()
for p in $params; do
    [[ $p =~ ^[A-Za-z_][A-Za-z0-9_]*=[^=]+$ ]] || { echo "unit_equiv: bad parameter '$p'" >&2; exit 1; }
    param_flags+=(-G "$p")
done

echo "create_clock -name clk -period 6.45 [get_ports clk]" > "$work/unit.sdc"
UNIT_TOP=$module UNIT_NETLIST=$work/synth.v UNIT_SDC=$work/unit.sdc UNIT_THREADS=$threads \
UNIT_PARAMS=$params UNIT_RTL=$UNIT_CANDIDATE_RTL \
    gatesyn "$(dirname "$0")/unit_synth.tcl" > "$work/synth.log" 2>&1 \
    || { echo "unit_equiv: synthesis of $module failed (log in $work/synth.log)" >&2; exit 1; }

# A rename command may move register names across a recode. It is given the
# netlist and the file to write.
if [[ -n $rename ]]; then
    $rename "$work/synth.v" "$work/in/net.v" > "$work/rename.log" 2>&1 \
        || { echo "unit_equiv: rename failed: $(tail -n 1 "$work/rename.log")" >&2; exit 1; }
else
    cp "$work/synth.v" "$work/in/net.v"
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
done

# shellcheck disable=SC2086
gatesyn ref --top "$module" "${param_flags[@]}" "${lib_args[@]}" --findings "$work/in/ref.findings" \
    --threads "$threads" -o "$work/in/ref.v" $UNIT_GOLDEN_RTL > "$work/ref.log" 2>&1 \
    || { echo "unit_equiv: reference of $module failed (log in $work/ref.log)" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Units run on one clock, clk. The front end reads a queue past its end
# (SV-276), which the reference writes as x, so golden_x is dont_care.
libs=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${libs%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
clock: ['clk']
threads: $threads
budget_wall_s: $wall_s
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$work"
status=0
timeout --kill-after=60 $((wall_s + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: [A-Z-]*' out/eqcheck.log 2>/dev/null | tail -n 1 || true)

# Other scripts read only the word after the module: equal, unequal or
# undecided, never the tool's own verdict.
if (( status == 0 )); then
    echo "unit_equiv: $module ${params:+($params) }equal (${verdict#Verdict: })"
elif (( status == 1 )) && [[ $verdict == "Verdict: NOT-EQUIVALENT" ]]; then
    echo "unit_equiv: FAIL, $module ${params:+($params) }unequal, eqcheck exit $status (${verdict#Verdict: }, log in $work/out)" >&2
    exit 1
else
    echo "unit_equiv: FAIL, $module ${params:+($params) }undecided, eqcheck exit $status ${verdict:+(${verdict#Verdict: }) }(log in $work/out)" >&2
    exit "$status"
fi
