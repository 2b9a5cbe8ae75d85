#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# model_check.sh : macro model against the PDK model, and on a bad copy
# ----------------------------------------------------------------------------

set -uo pipefail

usage="usage: model_check.sh WORK_DIR (SIM, SRAM_MODELS in the environment)"
work=${1:?$usage}
: "${SIM:?$usage}" "${SRAM_MODELS:?$usage}"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
failed=0

# run NAME MODEL simulates the bench with MODEL, into WORK_DIR/NAME.log
run() {
    local name=$1 model=$2 command
    printf '%s\n' "$here/model_check_tb.sv" "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$model" > "$work/$name.f"
    command=${SIM//\{files\}/$work/$name.f}
    command=${command//\{top\}/model_check_tb}
    (cd "$work" && $command) > "$work/$name.log" 2>&1
}

# Model as committed
if run model "$here/sram_2p_256x32_model.sv" && grep -q '^MODEL CHECK PASS' "$work/model.log"; then
    echo "PASS  model: $(grep '^MODEL CHECK' "$work/model.log")"
else
    echo "FAIL  model: $(grep '^MODEL CHECK' "$work/model.log" || tail -n 1 "$work/model.log")"
    failed=1
fi

# Bad copy without the write-through of port a, which must fail
sed 's/^      if (A_REN) begin$/      if (1'"'"'b0) begin/' "$here/sram_2p_256x32_model.sv" > "$work/bad_model.sv"
if cmp -s "$here/sram_2p_256x32_model.sv" "$work/bad_model.sv"; then
    echo "FAIL  bad model: the write-through of port a was not found to remove"
    failed=1
elif run bad_model "$work/bad_model.sv"; grep -q '^MODEL CHECK FAIL' "$work/bad_model.log"; then
    echo "PASS  bad model: $(grep '^MODEL CHECK' "$work/bad_model.log")"
else
    echo "FAIL  bad model: not found different ($(tail -n 1 "$work/bad_model.log"))"
    failed=1
fi

if (( failed )); then
    echo "model check: FAIL"
    exit 1
fi
echo "model check: the model reads as the PDK model, and the bad copy is caught"
