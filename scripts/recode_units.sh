#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# recode_units.sh : final revision's recode proved unit by unit
# ----------------------------------------------------------------------------

set -uo pipefail

usage="usage: recode_units.sh OLD_SOURCE_DIR NEW_SOURCE_DIR WORK_DIR (UNIT_EQUIV, RECODE_FILES in the environment)"
old=${1:?$usage}
new=${2:?$usage}
work=${3:?$usage}
: "${UNIT_EQUIV:?$usage}" "${RECODE_FILES:?$usage}"
only=${RECODE_ONLY:-}

# module, instance in the top, parameters as instantiated
UNITS=(
    "tps_splitter   u_splitter"
    "tps_distance   u_distance"
    "tps_front_end  u_front_end"
    "tps_labeler    u_fg_labeler    CORE=0"
    "tps_labeler    u_core_labeler  CORE=1"
)
UNIT_FILES="rtl/tps_splitter.sv rtl/tps_distance.sv rtl/tps_front_end.sv rtl/tps_labeler.sv rtl/tps_labeler_free.sv"

failed=0
mkdir -p "$work"

# Every other source file, the top included, must be the same text in both
# revisions, so that the units' proofs make up the whole.
for file in $RECODE_FILES; do
    [[ -f $old/$file && -f $new/$file ]] || { echo "FAIL  $file: missing in $old or $new"; failed=1; continue; }
    if [[ " $UNIT_FILES " == *" $file "* ]]; then
        cmp -s "$old/$file" "$new/$file" && echo "note  $file is unchanged"
    elif ! cmp -s "$old/$file" "$new/$file"; then
        echo "FAIL  $file differs outside the recoded units"
        failed=1
    fi
done
for file in $UNIT_FILES; do
    [[ " $RECODE_FILES " == *" $file "* ]] || { echo "FAIL  $file is not a source of the design"; failed=1; }
done

old_files=$(for f in $RECODE_FILES; do printf '%s ' "$old/$f"; done)
new_files=$(for f in $RECODE_FILES; do printf '%s ' "$new/$f"; done)
rename="python3 $(dirname "$0")/recode_names.py --revision final"

# Both directions for each unit: release 1.0's netlist against the new RTL,
# and the new netlist against release 1.0's RTL.
# RECODE_ONLY names the instances to prove, for tests; such a run is no proof
# of the whole and never passes.
proved=0
for unit in "${UNITS[@]}"; do
    read -r module instance params <<< "$unit"
    if [[ -n $only && " $only " != *" $instance "* ]]; then
        echo "skip  $instance (not in RECODE_ONLY)"
        continue
    fi
    proved=$((proved + 1))
    for direction in old_netlist new_netlist; do
        if [[ $direction == old_netlist ]]; then
            candidate=$old_files golden=$new_files to=new
        else
            candidate=$new_files golden=$old_files to=old
        fi
        if UNIT_CANDIDATE_RTL=$candidate UNIT_GOLDEN_RTL=$golden UNIT_PARAMS=${params:-} \
           UNIT_RENAME="$rename --to $to --unit $instance" \
           env $UNIT_EQUIV "$module" "$work/$instance/$direction" > "$work/$instance.$direction.log" 2>&1; then
            echo "PASS  $instance $direction: $(tail -n 1 "$work/$instance.$direction.log")"
        else
            echo "FAIL  $instance $direction: $(tail -n 1 "$work/$instance.$direction.log")"
            failed=1
        fi
    done
done

if (( failed )); then
    echo "recode_units: FAIL"
    exit 1
fi
if (( proved < ${#UNITS[@]} )); then
    echo "recode_units: INCOMPLETE, $proved of ${#UNITS[@]} units proved (RECODE_ONLY)"
    exit 3
fi
echo "recode_units: all ${#UNITS[@]} units equal in both directions, other sources the same text"
