#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : unit proofs of surviving mutants
# ----------------------------------------------------------------------------

set -uo pipefail

usage="usage: run.sh BASE_DIR FINAL_DIR WORK_DIR [NAME...] (UNIT_EQUIV, MUTANT_FILES in the environment)"
base=${1:?$usage}
final=${2:?$usage}
work=${3:?$usage}
shift 3
: "${UNIT_EQUIV:?$usage}" "${MUTANT_FILES:?$usage}"
here=$(cd "$(dirname "$0")" && pwd)

# A control proof must find the difference, as exit 1 with the proof's
# verdict and not a failed synthesis. A control that is found equal or gives
# no answer fails the run, because the proof then cannot see a mutation that
# does change an output. The model column lists files given to both designs.
# Its patches are applied to both copies and its sources are added to both.
SRAM_MODEL=sram_2p_256x32_model.patch,sram_2p_256x32_model.sv

# name         revision  patch                module             parameters  model                              expected
PROOFS=(
    "mask2_core    base      merge_mask2.patch    tps_labeler        CORE=1      -                                  equal"
    "mask2_core    final     merge_mask2.patch    tps_labeler        CORE=1      -                                  equal"
    "mask2_fg      base      merge_mask2.patch    tps_labeler        CORE=0      -                                  unequal"
    "ren0_input    final     line_ram0_ren.patch  pixel_input_unit   -           $SRAM_MODEL,pixel_input_unit.sv    equal"
    "ren0_front    final     line_ram0_ren.patch  tps_front_end      -           $SRAM_MODEL                        unequal"
)

failed=0
ran=0
mkdir -p "$work"

for proof in "${PROOFS[@]}"; do
    read -r name revision patch module params model expected <<< "$proof"
    [[ $params == - ]] && params=
    if (( $# > 0 )) && [[ " $* " != *" $name "* && " $* " != *" ${name}_$revision "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    tag=${name}_$revision
    dir=$work/$tag
    [[ $revision == base ]] && source_dir=$base || source_dir=$final

    # Copies, with the model patch in both where a model stands in for a
    # macro, and the mutation in one
    rm -rf "$dir/mutant" "$dir/golden" "$dir/patch.log"
    copies=mutant
    [[ $model != - ]] && copies="mutant golden"
    for copy in $copies; do
        for file in $MUTANT_FILES; do
            mkdir -p "$dir/$copy/$(dirname "$file")"
            cp "$source_dir/$file" "$dir/$copy/$file" || { echo "FAIL  $tag: no $source_dir/$file"; failed=1; continue 3; }
        done
    done
    applied=1
    patches="mutant:$patch"
    extra=()
    for file in ${model//,/ }; do
        case $file in
            *.patch) patches+=" mutant:$file golden:$file" ;;
            *.sv)    extra+=("$here/$file") ;;
        esac
    done
    for item in $patches; do
        if ! patch -s -F0 -p1 -d "$dir/${item%%:*}" < "$here/${item#*:}" >> "$dir/patch.log" 2>&1; then
            echo "FAIL  $tag: ${item#*:} does not apply to the ${item%%:*} copy ($(tail -n 1 "$dir/patch.log"))"
            applied=0
        fi
    done
    (( applied )) || { failed=1; continue; }

    # Proof against the unmutated sources
    candidate=$(for f in $MUTANT_FILES; do printf '%s ' "$dir/mutant/$f"; done)
    golden=$(for f in $MUTANT_FILES; do printf '%s ' "$source_dir/$f"; done)
    if [[ $model != - ]]; then
        golden=$(for f in $MUTANT_FILES; do printf '%s ' "$dir/golden/$f"; done)
    fi
    candidate+=" ${extra[*]}"
    golden+=" ${extra[*]}"
    start=$(date +%s)
    status=0
    UNIT_CANDIDATE_RTL=$candidate UNIT_GOLDEN_RTL=$golden UNIT_PARAMS=$params \
        env $UNIT_EQUIV "$module" "$dir/proof" > "$dir/proof.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    summary="$module${params:+ $params}, exit $status in $seconds s: $(tail -n 1 "$dir/proof.log")"

    if [[ $expected == equal && $status == 0 ]]; then
        echo "PASS  $tag: mutant changes no output, $summary"
    elif [[ $expected == unequal && $status == 1 ]] && grep -q -E "^unit_equiv: FAIL, $module( \\([^)]*\\))? unequal," "$dir/proof.log"; then
        echo "PASS  $tag: control mutant found unequal, $summary"
    else
        echo "FAIL  $tag: expected $expected, $summary"
        failed=1
    fi
done

if (( ran == 0 )); then
    echo "mutant proofs: FAIL, no proof named $*"
    exit 1
fi
if (( failed )); then
    echo "mutant proofs: FAIL"
    exit 1
fi
echo "mutant proofs: all $ran passed"
