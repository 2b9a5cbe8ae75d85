#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# open_proof.sh : miter proofs of surviving mutants
# ----------------------------------------------------------------------------

set -uo pipefail

usage="usage: open_proof.sh BASE_DIR FINAL_DIR WORK_DIR [NAME...]"
base=${1:?$usage}
final=${2:?$usage}
work=${3:?$usage}
shift 3
here=$(cd "$(dirname "$0")" && pwd)
budget_s=${OPEN_PROOF_BUDGET_S:-1200}

for tool in yosys yosys-abc python3 patch timeout; do
    command -v "$tool" > /dev/null || { echo "open proofs: FAIL, no $tool on the path"; exit 1; }
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# A claim with an invariant is proved by induction over both copies at once.
# The invariant holds every register equal in the two copies, except the bits
# that a lemma names (condition=>register bits), which need be equal only
# where the condition holds, and a relation (condition=>expression) holds
# within each copy. One check covers the reset cycle, from any state that
# both copies share, and the induction step. A claim without an invariant
# goes to PDR on the miter, and a control passes only when BMC finds a
# counterexample there.
SRAM_MODEL=sram_2p_256x32_model.patch,sram_2p_256x32_model.sv
MASK2_INVARIANT="mapped_word[2]=>mapped_label[17:12],chosen_word[2]=>chosen_label[17:12],current_valid=>u_merge.mask==current_word[7:0]"

# The final revision's word adds the barrier bits below the mask.
MASK2_FINAL_INVARIANT="mapped_word[10]=>mapped_label[17:12],chosen_word[10]=>chosen_label[17:12],current_valid=>u_merge.mask==current_word[15:8]"

# The mutant drops source 4's valid bit from same[4][2], so target[4] can
# differ only while source 4 is invalid. held_target and chosen_target may
# then differ in that source's field, which every reader gates with the
# source's valid or used bit. The relation keeps the merge stage's touches of
# source 4 under its valid bit, as the load of a word sets them, because a
# touch of an invalid source would carry the wrong link to other sources.
SAME24_INVARIANT=$(paste -sd, <<'EOF'
held_valid[4]||held_used[4]=>held_target[29:24]
g_assign.chosen_valid_pair[4]||g_assign.chosen_used[4]=>g_assign.chosen_target[29:24]
current_valid=>u_merge.stretch_valid[4]||!(u_merge.stretch_touch[4]||u_merge.stretch_touch[9]||u_merge.stretch_touch[14]||u_merge.stretch_touch[19])
EOF
)

# The mutant's read data of macro 0 port a (place_data[287:256]) and its
# capture (captured[0][95:64]) may differ only while no slot reads them. The
# relations hold the slot order that keeps a read of place 0 from meeting a
# write of place 0: after a slot that is not a row's last, the stream-in
# offers no row's first slot, from its output, skid and word counter.
REN0_INVARIANT=$(paste -sd, <<'EOF'
u_front_end.relative_valid&&u_front_end.relative_row!=0&&u_front_end.relative_place!=0=>u_front_end.place_data[287:256]
u_front_end.rows_valid&&u_front_end.rows_place!=0=>u_front_end.captured[0][95:64]
1=>u_front_end.base_read[0]==(u_front_end.base_valid&&u_front_end.base_row!=0&&u_front_end.base_place!=0)
1=>u_front_end.relative_write[0]==(u_front_end.relative_valid&&u_front_end.relative_place==0)
1=>!(u_front_end.relative_write[0]&&u_front_end.base_valid&&u_front_end.base_row!=0&&u_front_end.base_place!=0)
1=>!(u_front_end.base_valid&&u_front_end.base_row_last&&sl_ready)
u_front_end.base_valid&&!u_front_end.base_row_last&&sl_valid=>!(sl_row_first||sl_frame_first)
sl_valid&&u_stream_in.skid_valid&&!sl_row_last=>!(u_stream_in.skid[4]||u_stream_in.skid[2])
sl_valid&&!u_stream_in.skid_valid&&!sl_row_last=>u_stream_in.word!=0
u_stream_in.skid_valid&&!u_stream_in.skid[3]=>u_stream_in.word!=0
u_stream_in.state==2||u_stream_in.state==3=>u_stream_in.word<=u_stream_in.last_word
sl_valid&&!sl_row_last&&!u_stream_in.skid_valid=>u_stream_in.state==2||u_stream_in.state==3
u_stream_in.skid_valid&&!u_stream_in.skid[3]=>u_stream_in.state==2||u_stream_in.state==3
1=>!(hs_tready&&u_stream_in.skid_valid)
u_stream_in.state==0||u_stream_in.state==1=>!u_stream_in.skid_valid
u_stream_in.skid_valid=>sl_valid==1
1=>u_stream_in.state<=4
EOF
)

# name        revision  patch                unit              parameters  model                            claim    invariant
PROOFS=(
    "mask2_core   base      merge_mask2.patch    tps_labeler       CORE=1      -                                equal    $MASK2_INVARIANT"
    "mask2_fg     base      merge_mask2.patch    tps_labeler       CORE=0      -                                unequal  -"
    "mask2_core   final     merge_mask2.patch    tps_labeler       CORE=1      -                                equal    $MASK2_FINAL_INVARIANT"
    "mask2_fg     final     merge_mask2.patch    tps_labeler       CORE=0      -                                unequal  -"
    "same24_core  base      merge_same24.patch   tps_labeler       CORE=1      -                                equal    $SAME24_INVARIANT"
    "same24_merge base      merge_same24.patch   tps_labeler_merge -           -                                unequal  -"
    "ren0_input   final     line_ram0_ren.patch  pixel_input_unit  -           $SRAM_MODEL,pixel_input_unit.sv  equal    $REN0_INVARIANT"
    "ren0_front   final     line_ram0_ren.patch  tps_front_end     -           $SRAM_MODEL                      unequal  -"
)

# OPEN_PROOF_LIST may name a file of proofs in the same columns, one a line,
# in place of the table above.
if [[ -n ${OPEN_PROOF_LIST:-} ]]; then
    mapfile -t PROOFS < <(grep -v -E '^\s*(#|$)' "$OPEN_PROOF_LIST") || { echo "open proofs: FAIL, no list $OPEN_PROOF_LIST"; exit 1; }
    (( ${#PROOFS[@]} > 0 )) || { echo "open proofs: FAIL, no proof in $OPEN_PROOF_LIST"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# source files, from the base's design.json, which the final revision's patch
# keeps
design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$base/design.json"
}

# command file for read_slang: top, parameters and sources of one copy
command_file() {
    local copy=$1 module=$2 params=$3 file
    echo "--threads 1"
    echo "--top $module"
    for p in $params; do
        echo "-G $p"
    done
    for file in $files; do
        echo "$copy/$file"
    done
    for file in "${extra[@]}"; do
        echo "$file"
    done
}

# sum of the input bits that a port list or a wrapper declares
input_bits() {
    grep -o -E '^ *input( wire)? \[[0-9]+:[0-9]+\]' "$1" | grep -o -E '[0-9]+:[0-9]+' \
        | awk -F: '{ bits += $1 - $2 + 1 } END { print bits + 0 }'
}

# header field of an AIGER file: 3 inputs, 4 latches, 5 outputs
aiger_field() {
    head -n 1 "$1" | awk -v field="$2" '$1 == "aig" { print $field }'
}

failed=0
ran=0

for proof in "${PROOFS[@]}"; do
    read -r name revision patch module params model claim invariant <<< "$proof"
    [[ $params == - ]] && params=
    if (( $# > 0 )) && [[ " $* " != *" $name "* && " $* " != *" ${name}_$revision "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    tag=${name}_$revision
    dir=$work/$tag
    [[ $revision == base ]] && source_dir=$base || source_dir=$final

    # Copies, with the model patch in both and the mutation in one
    rm -rf "$dir"
    mkdir -p "$dir"
    files=$(design_files 2> "$dir/files.log") || { echo "FAIL  $tag: no file list in $base/design.json"; failed=1; continue; }
    for copy in gold gate; do
        for file in $files; do
            mkdir -p "$dir/$copy/$(dirname "$file")"
            cp "$source_dir/$file" "$dir/$copy/$file" || { echo "FAIL  $tag: no $source_dir/$file"; failed=1; continue 3; }
        done
    done
    patches="gate:$patch"
    extra=()
    for file in ${model//,/ }; do
        case $file in
            *.patch) patches+=" gold:$file gate:$file" ;;
            *.sv)    extra+=("$here/$file") ;;
        esac
    done
    applied=1
    for item in $patches; do
        if ! patch -s -F0 -p1 -d "$dir/${item%%:*}" < "$here/${item#*:}" >> "$dir/patch.log" 2>&1; then
            echo "FAIL  $tag: ${item#*:} does not apply to the ${item%%:*} copy ($(tail -n 1 "$dir/patch.log"))"
            applied=0
        fi
    done
    (( applied )) || { failed=1; continue; }

    command_file gold "$module" "$params" > "$dir/gold.f"
    command_file gate "$module" "$params" > "$dir/gate.f"
    start=$(date +%s)

    if [[ $claim == equal && $invariant != - ]]; then
        # Both copies with their registers as ports, and the check around them
        if ! (cd "$dir" && yosys -q -l state.log "$here/open_proof_state.ys") > /dev/null 2>&1; then
            echo "FAIL  $tag: copies not built ($(grep -m 1 ERROR "$dir/state.log"))"
            failed=1
            continue
        fi
        if ! python3 "$here/open_proof_alias.py" "$dir/gold.json" gold > "$dir/gold_alias.txt" 2> "$dir/alias.log" \
            || ! python3 "$here/open_proof_alias.py" "$dir/gate.json" gate > "$dir/gate_alias.txt" 2>> "$dir/alias.log"; then
            echo "FAIL  $tag: $(tail -n 1 "$dir/alias.log")"
            failed=1
            continue
        fi
        if ! cmp -s <(tail -n +2 "$dir/gold_state.txt" | sort) <(tail -n +2 "$dir/gate_state.txt" | sort) \
            || ! cmp -s "$dir/gold_alias.txt" "$dir/gate_alias.txt"; then
            echo "FAIL  $tag: the two copies do not have the same registers"
            failed=1
            continue
        fi
        if ! awk -v lemmas="$invariant" -f "$here/open_proof_step.awk" "$dir/gold_alias.txt" "$dir/gold_state.txt" \
            > "$dir/step.v" 2> "$dir/step_awk.log"; then
            echo "FAIL  $tag: no check written ($(tail -n 1 "$dir/step_awk.log"))"
            failed=1
            continue
        fi
        if ! (cd "$dir" && yosys -q -l step.log "$here/open_proof_step.ys") > /dev/null 2>&1 || [[ ! -s $dir/step.aig ]]; then
            echo "FAIL  $tag: check not built ($(grep -m 1 ERROR "$dir/step.log"))"
            failed=1
            continue
        fi
        aiger=$dir/step.aig
        declared=$(input_bits "$dir/step.v")
        engine="iprove"
        script="read_aiger step.aig; strash; print_stats; iprove -v"
        verdict='^UNSATISFIABLE'
    else
        if ! (cd "$dir" && yosys -q -l ports.log -p "read_slang -f gold.f; proc; flatten; rename -top gold; tee -q -o ports.txt portlist") > /dev/null 2>&1; then
            echo "FAIL  $tag: $module does not read ($(grep -m 1 ERROR "$dir/ports.log"))"
            failed=1
            continue
        fi
        awk -f "$here/open_proof_miter.awk" "$dir/ports.txt" > "$dir/miter.v"
        if ! (cd "$dir" && yosys -q -l miter.log "$here/open_proof.ys") > /dev/null 2>&1 || [[ ! -s $dir/miter.aig ]]; then
            echo "FAIL  $tag: miter not built ($(grep -m 1 ERROR "$dir/miter.log"))"
            failed=1
            continue
        fi
        aiger=$dir/miter.aig
        declared=$(input_bits "$dir/ports.txt")
        if [[ $claim == equal ]]; then
            engine="&scorr, pdr"
            script="read_aiger miter.aig; strash; print_stats; &get -n; &scorr -v; &put; print_stats; pdr -v -T $budget_s"
            verdict='^Property proved'
        else
            engine="bmc3"
            script="read_aiger miter.aig; strash; print_stats; bmc3 -v -T $budget_s"
            verdict='^Output 0 of miter "miter" was asserted in frame [0-9]+'
        fi
    fi
    built=$(( $(date +%s) - start ))

    # Any model input beyond the declared ones would be an undriven net or a
    # register without a start value, free in each copy, so it fails.
    if [[ $(aiger_field "$aiger" 3) != "$declared" ]]; then
        echo "FAIL  $tag: $(basename "$aiger") has $(aiger_field "$aiger" 3) inputs for $declared declared input bits"
        failed=1
        continue
    fi
    if [[ $aiger == */step.aig && ( $(aiger_field "$aiger" 4) != 0 || $(aiger_field "$aiger" 5) != 1 ) ]]; then
        echo "FAIL  $tag: the check is not one output without registers"
        failed=1
        continue
    fi

    # Proof
    start=$(date +%s)
    status=0
    (cd "$dir" && timeout --kill-after=30 $((budget_s + 60)) yosys-abc -c "$script") > "$dir/abc.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    summary="$module${params:+ $params}, ABC $engine, build $built s, proof $seconds s"
    found=$(grep -m 1 -o -E "$verdict" "$dir/abc.log")

    if [[ $claim == equal && $status == 0 && -n $found ]]; then
        echo "PASS  $tag: claim equal, proved ($summary)"
    elif [[ $claim == unequal && $status == 0 && -n $found ]]; then
        echo "PASS  $tag: control, counterexample found (${found##* was }, $summary)"
    else
        echo "FAIL  $tag: claim $claim, exit $status, $(grep -v -E '^ *[0-9]+ [+:]' "$dir/abc.log" | tail -n 1) ($summary)"
        failed=1
    fi
done

if (( ran == 0 )); then
    echo "open proofs: FAIL, no proof named $*"
    exit 1
fi
if (( failed )); then
    echo "open proofs: FAIL"
    exit 1
fi
echo "open proofs: all $ran passed"
