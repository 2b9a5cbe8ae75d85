#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : the netlist's equivalence proof on bad inputs
# ----------------------------------------------------------------------------

# Each bad input must fail the proof: a copy of the netlist whose ds_tvalid
# output buffer is an inverter must be found unequal (exit 1, a difference,
# not a missing answer), and a missing netlist must fail at once.

set -uo pipefail

usage="usage: run.sh NETLIST WORK_DIR (EQUIV, DESIGN_TOP, RTL_FILES and SLOW_LIBS in the environment)"
netlist=${1:?$usage}
work=${2:?$usage}
: "${EQUIV:?$usage}"
rm -rf "$work"
mkdir -p "$work"
failures=0

if [[ ! -s $netlist ]]; then
    echo "FAIL  no netlist at $netlist"
    exit 1
fi

# expect NAME STATUS GOT LOG
expect() {
    local name=$1 want=$2 got=$3 log=$4
    if [[ $got == "$want" ]]; then
        echo "ok     $name (exit $got)"
    else
        echo "WRONG  $name: exit $got, expected $want (log $log)"
        failures=$((failures + 1))
    fi
}

# ds_tvalid's output buffer made an inverter of the same drive
python3 - "$netlist" "$work/inverted.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"sg13g2_buf_(\d+)(\s+\S+\s+\(\.A\(\S+\),\s*)\.X\(ds_tvalid\)\);")
edited, count = pattern.subn(r"sg13g2_inv_\1\2.Y(ds_tvalid));", text)
if count != 1:
    sys.exit("run.sh: %d buffers drive ds_tvalid, expected one" % count)
open(sys.argv[2], "w").write(edited)
PY
if [[ ! -s $work/inverted.v ]]; then
    echo "WRONG  inverted_output: the edit did not take"
    failures=$((failures + 1))
else
    env $EQUIV "$work/inverted.v" "$work/inverted" > "$work/inverted.log" 2>&1
    expect inverted_output 1 $? "$work/inverted.log"
fi

# no netlist
env $EQUIV "$work/missing.v" "$work/missing" > "$work/missing.log" 2>&1
expect missing_netlist 1 $? "$work/missing.log"

if (( failures > 0 )); then
    echo "equiv tests: FAIL, $failures of 2 bad inputs not failed as expected"
    exit 1
fi
echo "equiv tests: PASS, 2 of 2 bad inputs failed as expected"
