#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : split-net check and reroute list on bad and good inputs
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

OUT=${REROUTE_TESTS:-build/reroute_tests}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
LEFS="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef"
CHECK="openroad -python -no_splash -threads 1 -exit scripts/check_split_nets.py"

rm -rf "$OUT"
mkdir -p "$OUT/logs"
start=$(date +%s)
python3 tests/reroute/make_inputs.py "$OUT" || { echo "FAIL  could not build the inputs"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL  no openroad on PATH"; exit 1; }

cases=0
wrong=0

verdict() { # NAME OK-OR-NOT DESCRIPTION LOG
    cases=$((cases + 1))
    if [[ $2 == ok ]]; then
        printf 'ok     %-20s %s\n' "$1" "$3"
    else
        wrong=$((wrong + 1))
        printf 'WRONG  %-20s %s; log %s\n' "$1" "$3" "$4"
        sed 's/^/       /' "$4" | grep -v '^ *\[INFO' | head -12
    fi
}

# check NAME pass|fail DEF : the check's verdict and exit status on one DEF
check() {
    local log="$OUT/logs/$1.log" status ok=ok
    $CHECK --def "$OUT/$3" --lef $LEFS > "$log" 2>&1
    status=$?
    if [[ $2 == pass ]]; then
        [[ $status == 0 ]] && grep -q '^PASS  split nets  0 of 1 routed' "$log" || ok=wrong
    else
        [[ $status == 1 ]] && grep -q '^FAIL  split nets  1 of 1 routed' "$log" \
            && grep -q '^split  net42174 ' "$log" || ok=wrong
    fi
    verdict "$1" $ok "expected $2, exit $status" "$log"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check as_routed          fail as_routed.def
check reordered          pass reordered.def
check rerouted           pass rerouted.def
check first_via_removed  fail first_via_removed.def
check unrouted           fail unrouted.def

# The split piece is the driver's, as sign-off's parasitics showed.
grep -q '^split  net42174  *driver rebuffer42184/X  *2 pieces, {rebuffer42184/X}, ' "$OUT/logs/as_routed.log"
verdict as_routed_piece $([[ $? == 0 ]] && echo ok || echo wrong) "driver alone in its piece" "$OUT/logs/as_routed.log"

log=$OUT/logs/truncated.log
$CHECK --def "$OUT/truncated.def" --lef $LEFS > "$log" 2>&1
status=$?
[[ $status != 0 ]] && ! grep -q '^PASS' "$log"
verdict truncated $([[ $? == 0 ]] && echo ok || echo wrong) "a DEF cut short fails, exit $status" "$log"

log=$OUT/logs/no_def.log
$CHECK --def "$OUT/missing.def" --lef $LEFS > "$log" 2>&1
status=$?
[[ $status != 0 ]] && ! grep -q '^PASS' "$log"
verdict no_def $([[ $? == 0 ]] && echo ok || echo wrong) "a missing DEF fails, exit $status" "$log"

# ----------------------------------------------------------------------------
# Net list for the reroute stage
# ----------------------------------------------------------------------------

log=$OUT/logs/list_split.log
$CHECK --def "$OUT/as_routed.def" --lef $LEFS --list "$OUT/list_split.txt" > "$log" 2>&1
status=$?
[[ $status == 0 ]] && [[ $(grep -v '^#' "$OUT/list_split.txt") == net42174 ]] \
    && grep -q '^# end of list, 1 of 1 nets' "$OUT/list_split.txt"
verdict list_split $([[ $? == 0 ]] && echo ok || echo wrong) "lists net42174, exit $status" "$log"

log=$OUT/logs/list_clean.log
$CHECK --def "$OUT/rerouted.def" --lef $LEFS --list "$OUT/list_clean.txt" > "$log" 2>&1
status=$?
[[ $status == 0 ]] && ! grep -q -v '^#' "$OUT/list_clean.txt" \
    && grep -q '^# end of list, 0 of 1 nets' "$OUT/list_clean.txt"
verdict list_clean $([[ $? == 0 ]] && echo ok || echo wrong) "lists no net, exit $status" "$log"

# The stage script reads its list before it loads a layout, so any OpenROAD
# runs this part of it.
stage() { # NAME LIST : flow/reroute.tcl on a build folder with a stand-in ECO layout
    local build="$OUT/$1"
    mkdir -p "$build"
    for suffix in odb def v; do
        echo "eco $suffix" > "$build/eco.$suffix"
        echo "older final $suffix" > "$build/final.$suffix"
    done
    FLOW_BUILD=$build PLATFORM_DIR=$PLATFORM_DIR THREADS=1 REROUTE_NETS=$2 \
        openroad -no_splash -exit flow/reroute.tcl > "$OUT/logs/$1.log" 2>&1
}

grep -v '^# end of list' "$OUT/list_split.txt" > "$OUT/list_cut.txt"
stage list_cut "$OUT/list_cut.txt"
status=$?
[[ $status != 0 ]] && grep -q 'has no end line' "$OUT/logs/list_cut.log"
verdict stage_list_cut $([[ $? == 0 ]] && echo ok || echo wrong) "a list cut short stops the stage, exit $status" \
    "$OUT/logs/list_cut.log"

stage list_empty "$OUT/list_clean.txt"
status=$?
[[ $status == 0 ]] && cmp -s "$OUT/list_empty/eco.def" "$OUT/list_empty/final.def" \
    && cmp -s "$OUT/list_empty/eco.odb" "$OUT/list_empty/final.odb"
verdict stage_list_empty $([[ $? == 0 ]] && echo ok || echo wrong) "no net keeps the ECO layout, exit $status" \
    "$OUT/logs/list_empty.log"

if [[ $wrong -gt 0 ]]; then
    echo "reroute tests FAILED: $wrong of $cases not as expected"
    exit 1
fi
echo "reroute tests passed: $cases of $cases as expected in $(( $(date +%s) - start )) s"
