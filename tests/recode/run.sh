#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : unit-by-unit recode proof on bad inputs
# ----------------------------------------------------------------------------

set -uo pipefail

old=${1:?usage: run.sh OLD_SOURCE_DIR NEW_SOURCE_DIR WORK_DIR}
new=${2:?usage: run.sh OLD_SOURCE_DIR NEW_SOURCE_DIR WORK_DIR}
work=${3:?usage: run.sh OLD_SOURCE_DIR NEW_SOURCE_DIR WORK_DIR}
here=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work"
mkdir -p "$work"
failures=0

# expect NAME STATUS PATTERN: the last run must end with STATUS and print PATTERN
expect() {
    local name=$1 want=$2 pattern=$3 got=$4 log=$5
    if [[ $got == "$want" ]] && grep -q -- "$pattern" "$log"; then
        echo "ok     $name (exit $got)"
    else
        echo "WRONG  $name: exit $got, expected $want and '$pattern' (log $log)"
        failures=$((failures + 1))
    fi
}

# A source outside the recoded units that differs
cp -r "$new" "$work/other"
echo "// changed" >> "$work/other/rtl/tps_ahb_regs.sv"
RECODE_ONLY=none "$here/scripts/recode_units.sh" "$old" "$work/other" "$work/other_run" > "$work/other.log" 2>&1
expect other_source 1 "FAIL  rtl/tps_ahb_regs.sv differs outside the recoded units" $? "$work/other.log"

# A recoded unit whose output changed: lb_ready also waits for a free bank
cp -r "$new" "$work/unit"
sed -i 's/assign lb_ready  = !word_valid || !row_complete || merge_free;/assign lb_ready  = !word_valid || merge_free;/' \
    "$work/unit/rtl/tps_splitter.sv"
if cmp -s "$new/rtl/tps_splitter.sv" "$work/unit/rtl/tps_splitter.sv"; then
    echo "WRONG  unit_changed: the edit did not take"
    failures=$((failures + 1))
else
    RECODE_ONLY=u_splitter "$here/scripts/recode_units.sh" "$old" "$work/unit" "$work/unit_run" > "$work/unit.log" 2>&1
    expect unit_changed 1 "FAIL  u_splitter old_netlist" $? "$work/unit.log"
fi

# A clean unit alone proves, but is no proof of the whole
RECODE_ONLY=u_distance "$here/scripts/recode_units.sh" "$old" "$new" "$work/only_run" > "$work/only.log" 2>&1
expect unit_alone 3 "INCOMPLETE, 1 of 5 units" $? "$work/only.log"

if (( failures )); then
    echo "recode tests: $failures wrong"
    exit 1
fi
echo "recode tests: 3 of 3 as expected"
