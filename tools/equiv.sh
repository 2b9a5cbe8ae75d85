#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

netlist=${1:?usage: equiv.sh NETLIST WORK_DIR}
work=${2:?usage: equiv.sh NETLIST WORK_DIR}
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-7200}
reset=${EQUIV_RESET:-}

: "${DESIGN_TOP:?}" "${RTL_FILES:?}" "${SLOW_LIBS:?}"

if [[ ! -s $netlist ]]; then
    echo "equiv: no netlist at $netlist" >&2
    exit 1
fi

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved work folder and reads everything from in/.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# scan_out is tied low in the RTL and carries the chains in the netlist, so it
# is left out of both designs.
lib_args=()
for lib in $SLOW_LIBS; do
    lib_args+=(--lib "$lib")
done

# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" --threads "$threads" \
    -o "$work/in/ref.v" $RTL_FILES

# ----------------------------------------------------------------------------
# Netlist copy without scan_out
# ----------------------------------------------------------------------------

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, close, body = text.partition(");")
header, dropped = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, declared = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2",
                         body, count=1, flags=re.M)
if not (dropped and declared):
    sys.exit("equiv: scan_out[7:0] is not a port of " + sys.argv[1])
open(sys.argv[2], "w").write(header + close + body)
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The RTL reads a queue past its end (SV-276), which the reference writes as
# x, so golden_x is dont_care. With two clocks control_rule must be off, which
# leaves glitches and clock crossings unchecked.
libs=$(printf "'%s', " $SLOW_LIBS)

# EQUIV_RESET names the resets that are held for the first cycles, such as
# "pix_rst_n: 0, fab_rst_n: 0"; by default no reset is named.
reset_lines=""
if [[ -n $reset ]]; then
    reset_lines="reset: {$reset}
reset_cycles: 4"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libs%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
clock: ['pix_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$reset_lines
threads: $threads
budget_wall_s: $wall_s
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. The timeout backs up budget_wall_s in case the run
# hangs outside the search.
cd "$work"
status=0
timeout --kill-after=60 $((wall_s + 300)) eqcheck --config job.yaml || status=$?

if (( status == 0 )); then
    echo "equiv: $netlist is equivalent to the RTL"
else
    echo "equiv: FAIL, eqcheck exit $status on $netlist (log in $work/out)" >&2
    exit "$status"
fi
