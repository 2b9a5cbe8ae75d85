#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_views.sh : view checks against bad views
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
FLOW=${FLOW_BUILD:-build/flow}
VIEWS=${VIEWS_OUT:-build/views}
PNR=${VIEWS_PNR:?VIEWS_PNR must give the layout tool command}
OUT=$VIEWS/test
DESIGN=dingle_tps
CHECK="$PYTHON scripts/check_views.py"

start=$(date +%s)
rm -rf "$OUT"
mkdir -p "$OUT/logs"
VIEW_FILES=("$VIEWS/$DESIGN".{lef,v} "$VIEWS/${DESIGN}"_{slow,fast}.{lib,spef} "$VIEWS/${DESIGN}"_{func,shift}.sdc
            "$VIEWS/${DESIGN}"_{func,shift}_{slow,fast}.sdc)
for view in "${VIEW_FILES[@]}" "$VIEWS/work/${DESIGN}_nominal.spef"; do
    [[ -f $view ]] || { echo "FAIL  no view $view: run make views first"; exit 1; }
done

# bad NAME FILE : a views folder of links to the real views, with FILE to be
# replaced by a bad copy
bad() {
    local folder=$OUT/$1 file=$2 view
    mkdir -p "$folder"
    for view in "${VIEW_FILES[@]}"; do
        ln -sf "$(realpath "$view")" "$folder/"
    done
    rm -f "$folder/$file"
    echo "$folder/$file"
}

# edit FILE OUT PYTHON : OUT is FILE with the Python expression applied to its text t
edit() {
    $PYTHON -c "import sys; t = open(sys.argv[1]).read(); n = $3; assert n != t, 'edit changed nothing'; open(sys.argv[2], 'w').write(n)" "$1" "$2" \
        || { echo "FAIL  could not build $2"; exit 1; }
}

cases=0
wrong=0

# expect NAME pass|fail TAG ARGS... : runs the check; TAG is the line that must fail
expect() {
    local name=$1 want=$2 tag=$3 log=$OUT/logs/$1.log status verdict=ok
    shift 3
    $CHECK "$@" > "$log" 2>&1
    status=$?
    cases=$((cases + 1))
    if [[ $want == pass ]]; then
        [[ $status == 0 ]] && grep -q '^all checks passed' "$log" || verdict=wrong
    else
        [[ $status == 1 ]] && grep -q "^FAIL  $tag" "$log" || verdict=wrong
    fi
    if [[ $verdict == ok ]]; then
        printf 'ok     %-24s expected %s\n' "$name" "$want${tag:+ on '$tag'}"
    else
        wrong=$((wrong + 1))
        printf 'WRONG  %-24s expected %s, exit %s; log %s\n' "$name" "$want${tag:+ on '$tag'}" "$status" "$log"
        sed 's/^/       /' "$log" | head -12
    fi
}

REAL=(--def "$FLOW/final.def" --netlist "$FLOW/final.v")
L=$VIEWS/$DESIGN

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

expect lef_real          pass ""                    lef --views "$VIEWS" "${REAL[@]}"
file=$(bad lef_pin_missing $DESIGN.lef)
edit "$L.lef" "$file" "__import__('re').sub(r'  PIN scan_in\[3\]\n.*?  END scan_in\[3\]\n', '', t, flags=__import__('re').S)"
expect lef_pin_missing   fail "lef pins"            lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_pin_layer $DESIGN.lef)
edit "$L.lef" "$file" "__import__('re').sub(r'(  PIN ahb_haddr\[0\]\n.*?PORT\n      LAYER )Metal2', r'\g<1>Metal3', t, count=1, flags=__import__('re').S)"
expect lef_pin_layer     fail "lef pins"            lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_pin_twice $DESIGN.lef)
edit "$L.lef" "$file" "t.replace('  OBS\n', t[t.index('  PIN pix_clk\n'):t.index('  END pix_clk\n') + 14] + '  OBS\n')"
expect lef_pin_twice     fail "lef pins"            lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_size $DESIGN.lef)
edit "$L.lef" "$file" "t.replace('SIZE 3096 BY 2064', 'SIZE 3096 BY 2065')"
expect lef_size          fail "lef outline"         lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_obs_top $DESIGN.lef)
edit "$L.lef" "$file" "t.replace('  END\nEND $DESIGN', '    LAYER TopMetal1 ;\n     RECT  0 0 3096 2064 ;\n  END\nEND $DESIGN')"
expect lef_obs_top       fail "lef obstructions"    lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_obs_metal3 $DESIGN.lef)
edit "$L.lef" "$file" "t.replace('    LAYER Metal3 ;\n     RECT  0 0 3096 2064 ;\n', '')"
expect lef_obs_metal3    fail "lef obstructions"    lef --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lef_truncated $DESIGN.lef)
edit "$L.lef" "$file" "t[:200]"
expect lef_truncated     fail "read"                lef --views "$(dirname "$file")" "${REAL[@]}"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

expect liberty_real      pass ""                    liberty --views "$VIEWS" "${REAL[@]}"
file=$(bad lib_pin_missing ${DESIGN}_fast.lib)
edit "${L}_fast.lib" "$file" "__import__('re').sub(r'    pin\(\"hs_tvalid\"\) \{.*?\n    \}\n', '', t, count=1, flags=__import__('re').S)"
expect lib_pin_missing   fail "liberty fast "       liberty --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lib_no_setup ${DESIGN}_slow.lib)
edit "${L}_slow.lib" "$file" "__import__('re').sub(r'(    pin\(\"ds_tready\"\) \{.*?timing_type : )setup_rising', r'\g<1>non_seq_setup_rising', t, count=1, flags=__import__('re').S)"
expect lib_no_setup      fail "liberty slow "       liberty --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lib_wrong_clock ${DESIGN}_slow.lib)
edit "${L}_slow.lib" "$file" "__import__('re').sub(r'(    pin\(\"pt_out_valid\"\) \{.*?related_pin : )\"fab_clk\"', r'\g<1>\"pix_clk\"', t, count=1, flags=__import__('re').S)"
expect lib_wrong_clock   fail "liberty slow "       liberty --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lib_untimed ${DESIGN}_fast.lib)
edit "${L}_fast.lib" "$file" "__import__('re').sub(r'(    pin\(\"ls_tready\"\) \{[^{}]*?)      timing\(\) \{.*?\n    \}\n', r'\g<1>    }\n', t, count=1, flags=__import__('re').S)"
expect lib_untimed       fail "liberty fast untimed" liberty --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad lib_missing ${DESIGN}_slow.lib)
expect lib_missing       fail "read"                liberty --views "$(dirname "$file")" "${REAL[@]}"

# ----------------------------------------------------------------------------
# Stand-alone SDC and netlist
# ----------------------------------------------------------------------------

expect sdc_real          pass ""                    sdc --views "$VIEWS" "${REAL[@]}"
file=$(bad sdc_source ${DESIGN}_func.sdc)
edit "${L}_func.sdc" "$file" "t + 'source /opt/signoff/sdc.tcl\n'"
expect sdc_source        fail "sdc func "           sdc --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad sdc_variable ${DESIGN}_shift.sdc)
edit "${L}_shift.sdc" "$file" "t.replace('-period 40.0', '-period \$shift_period', 1)"
expect sdc_variable      fail "sdc shift "          sdc --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad sdc_helper ${DESIGN}_func.sdc)
edit "${L}_func.sdc" "$file" "__import__('re').sub(r'-clock pix_clk -reference_pin \[get_pins \{[^}]*\}\]', '{*}[at_mean_arrival pix_clk]', t, count=1)"
expect sdc_helper        fail "sdc func "           sdc --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad sdc_supply ${DESIGN}_func.sdc)
edit "${L}_func.sdc" "$file" "t.replace('[get_ports {test_mode}]', '[get_ports {test_mode VDD}]', 1)"
expect sdc_supply        fail "sdc func "           sdc --views "$(dirname "$file")" "${REAL[@]}"
file=$(bad netlist_other $DESIGN.v)
edit "$L.v" "$file" "t.replace('input scan_en;', 'input scan_enable;', 1)"
expect netlist_other     fail "netlist"             netlist --views "$(dirname "$file")" "${REAL[@]}"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

NOMINAL=(--nominal "$VIEWS/work/${DESIGN}_nominal.spef")
expect spef_real         pass ""                    spef --views "$VIEWS" "${REAL[@]}" "${NOMINAL[@]}"
file=$(bad spef_nominal ${DESIGN}_slow.spef)
ln -s "$(realpath "$VIEWS/work/${DESIGN}_nominal.spef")" "$file"
expect spef_nominal      fail "spef slow scale"     spef --views "$(dirname "$file")" "${REAL[@]}" "${NOMINAL[@]}"
file=$(bad spef_swapped ${DESIGN}_fast.spef)
ln -s "$(realpath "${L}_slow.spef")" "$file"
expect spef_swapped      fail "spef fast scale"     spef --views "$(dirname "$file")" "${REAL[@]}" "${NOMINAL[@]}"

# ----------------------------------------------------------------------------
# Slack against the project's SDC
# ----------------------------------------------------------------------------

# The frame-buffer outputs' and the AHB inputs' hold budgets moved by 5 ps,
# in a timing session of its own. Each revision has one of them as the worst
# fab_clk hold path at the slow corner, and the check compares only the worst
# slack of each path group.
slack=$OUT/slack
mkdir -p "$slack"
cp "$VIEWS/check/func_project.txt" "$VIEWS"/check/func_{slow,fast}_{project,standalone}.txt "$slack/"
edit "${L}_func.sdc" "$slack/changed_func.sdc" \
    "__import__('re').sub(r'(set_input_delay -clock fab_clk [^\n]*-min )0\.0( \[get_ports \{\n    ahb_hsel)', r'\g<1>-0.005\2',
        __import__('re').sub(r'(set_output_delay -clock fab_clk [^\n]*-min )0\.0( \[get_ports \{\n    pt_out)', r'\g<1>0.005\2', t, count=1),
        count=1)"
if VIEWS_STEP=slack SLACK_CORNERS='slow fast' SLACK_SDC=$slack/changed_func.sdc SLACK_OUT=$slack/func_standalone.txt \
        $PNR flow/views.tcl > "$OUT/logs/slack_changed.log" 2>&1; then
    expect slack_changed fail "sdc func slack"      slack --views "$VIEWS" "${REAL[@]}" --slack "$slack" --modes func
else
    cases=$((cases + 1)); wrong=$((wrong + 1))
    echo "WRONG  slack_changed            the timing session failed; log $OUT/logs/slack_changed.log"
fi
expect slack_real        pass ""                    slack --views "$VIEWS" "${REAL[@]}" --slack "$VIEWS/check"
expect slack_missing     fail "read"                slack --views "$VIEWS" "${REAL[@]}" --slack "$OUT/none"

# ----------------------------------------------------------------------------
# Slack against sign-off
# ----------------------------------------------------------------------------

# Sign-off reports made from the views' own worst slacks, then moved
signoff=$OUT/signoff
mkdir -p "$signoff"
$PYTHON - "$VIEWS/check" "$signoff" <<'EOF' || { echo "FAIL  could not build the sign-off reports"; exit 1; }
import json, sys
folder, out = sys.argv[1:]
figures = {}
for mode in ("func", "shift"):
    for corner, name in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
        for line in open(f"{folder}/{mode}_{corner}_standalone.txt"):
            if line.startswith("#") or not line.strip():
                continue
            _, check, _, slack = line.split()
            key = f"{check}_slack_{mode}_{name}_ns"
            figures[key] = min(float(slack), figures.get(key, float(slack)))
json.dump({"figures": figures}, open(f"{out}/equal.json", "w"))
moved = dict(figures, hold_slack_shift_fast_1p32V_m40C_ns=figures["hold_slack_shift_fast_1p32V_m40C_ns"] + 0.006)
json.dump({"figures": moved}, open(f"{out}/moved.json", "w"))
del figures["setup_slack_func_slow_1p08V_125C_ns"]
json.dump({"figures": figures}, open(f"{out}/short.json", "w"))
setup = min(value for key, value in moved.items() if key.startswith("setup"))
hold = min(value for key, value in figures.items() if key.startswith("hold"))
with open(f"{out}/record.csv", "w") as handle:
    handle.write(f"name,figure,value\ndingle_tps,setup_slack_ns,{setup}\ndingle_tps,hold_slack_ns,{hold}\n")
EOF
expect signoff_equal     pass ""                    signoff --views "$VIEWS" "${REAL[@]}" --slack "$VIEWS/check" --signoff "$signoff/equal.json"
expect signoff_moved     fail "signoff slack"       signoff --views "$VIEWS" "${REAL[@]}" --slack "$VIEWS/check" --signoff "$signoff/moved.json"
expect signoff_short     fail "read"                signoff --views "$VIEWS" "${REAL[@]}" --slack "$VIEWS/check" --signoff "$signoff/short.json"
expect signoff_record    pass ""                    signoff --views "$VIEWS" "${REAL[@]}" --slack "$VIEWS/check" --signoff "$signoff/record.csv"

if [[ $wrong -gt 0 ]]; then
    echo "view tests FAILED: $wrong of $cases not as expected"
    exit 1
fi
echo "view tests passed: $cases of $cases as expected in $(( $(date +%s) - start )) s"
