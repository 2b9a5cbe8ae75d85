#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : extra and antenna decks against bad and good inputs
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

PYTHON=${PYTHON:-python3}
OUT=build/decks_tests
IN=$OUT/inputs
RUN=scripts/run_decks.sh
COUNT="$PYTHON scripts/count_markers.py"
KIT=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
export DECKS_THREADS=1 DECKS_RUN_MODE=deep

rm -rf "$OUT"
mkdir -p "$OUT/logs"
start=$(date +%s)
$PYTHON tests/decks/make_inputs.py "$IN" || { echo "FAIL  could not draw the inputs"; exit 1; }

wrong=0
cases=0

# expect NAME pass|fail|make-fail TEXT COMMAND... : TEXT must be in the output
expect() {
    local name=$1 want=$2 text=$3 log=$OUT/logs/$1.log status verdict=ok
    shift 3
    cases=$((cases + 1))
    "$@" > "$log" 2>&1
    status=$?
    case $want in
        pass) [[ $status == 0 ]] || verdict=wrong ;;
        fail) [[ $status == 1 ]] || verdict=wrong ;;
        make-fail) [[ $status == 2 ]] || verdict=wrong ;;
    esac
    grep -qF -- "$text" "$log" || verdict=wrong
    if [[ $verdict == ok ]]; then
        printf 'ok     %-26s %s, %s\n' "$name" "$want" "$(grep -E '^(PASS|FAIL)  ' "$log" | tail -1)"
    else
        wrong=$((wrong + 1))
        printf 'WRONG  %-26s expected %s with "%s", exit %s; log %s\n' "$name" "$want" "$text" "$status" "$log"
        sed 's/^/       /' "$log" | tail -12
    fi
}

# Extra rules
expect extra_clean           pass "PASS  extra: 0 markers in 272 rules" $RUN extra $IN/extra_clean.gds decks_test $OUT/extra_clean
expect extra_bad             fail "FAIL  extra: 1 markers in 1 of 272 rules" $RUN extra $IN/extra_bad.gds decks_test $OUT/extra_bad
grep -q "^M2.d  *1 " $OUT/logs/extra_bad.log || { wrong=$((wrong + 1)); echo "WRONG  extra_bad: no count of 1 for M2.d"; }
expect extra_bad_nested      fail "FAIL  extra: 1 markers in 1 of 272 rules" $RUN extra $IN/extra_bad_nested.gds decks_test $OUT/extra_bad_nested

# Stricter antenna deck
expect antenna_clean         pass "PASS  antenna: 0 markers in 31 rules" $RUN antenna $IN/antenna_clean.gds decks_test $OUT/antenna_clean
expect antenna_bad           fail "FAIL  antenna: 7 markers in 7 of 31 rules" $RUN antenna $IN/antenna_bad.gds decks_test $OUT/antenna_bad
expect antenna_bad_nested    fail "FAIL  antenna: 7 markers in 7 of 31 rules" $RUN antenna $IN/antenna_bad_nested.gds decks_test $OUT/antenna_bad_nested
expect antenna_higher_metal  fail "FAIL  antenna: 7 markers in 7 of 31 rules" $RUN antenna $IN/antenna_higher_metal.gds decks_test $OUT/antenna_higher_metal
grep -q "^Ant.b_Metal1  *1 " $OUT/logs/antenna_higher_metal.log || { wrong=$((wrong + 1)); echo "WRONG  antenna_higher_metal: no count of 1 for Ant.b_Metal1"; }

# The kit's own deck passes the driver joined on Metal2, so the copy is stricter
klayout -b -r "$KIT/antenna.drc" -rd input="$IN/antenna_higher_metal.gds" -rd topcell=decks_test \
    -rd report="$PWD/$OUT/kit_antenna.lyrdb" -rd threads=1 > "$OUT/logs/kit_antenna_run.log" 2>&1
expect kit_antenna_lenient   pass "PASS  kit antenna: 0 markers in 31 rules" $COUNT --deck "kit antenna" --report "$OUT/kit_antenna.lyrdb" --min-rules 31

# Both decks through the make include
expect make_clean            pass "PASS  antenna: 0 markers" make -s -f decks.mk -k decks \
    DECKS_GDS=$IN/extra_clean.gds DECKS_TOP=decks_test DECKS_OUT=$OUT/make_clean
expect make_bad              make-fail "FAIL  extra: 1 markers" make -s -f decks.mk -k decks \
    DECKS_GDS=$IN/extra_bad.gds DECKS_TOP=decks_test DECKS_OUT=$OUT/make_bad
grep -q "PASS  extra: 0 markers" $OUT/logs/make_clean.log || { wrong=$((wrong + 1)); echo "WRONG  make_clean: no pass of the extra rules"; }

# Inputs that can't be checked
expect extra_missing_gds     fail "no GDS at"        $RUN extra $IN/no_such.gds decks_test $OUT/extra_missing
expect antenna_missing_gds   fail "no GDS at"        $RUN antenna $IN/no_such.gds decks_test $OUT/antenna_missing
expect extra_wrong_top       fail "FAIL  extra: "    $RUN extra $IN/wrong_top.gds decks_test $OUT/extra_wrong_top
expect antenna_wrong_top     fail "FAIL  antenna: "  $RUN antenna $IN/wrong_top.gds decks_test $OUT/antenna_wrong_top
expect extra_garbage         fail "FAIL  extra: klayout exit" $RUN extra $IN/garbage.gds decks_test $OUT/extra_garbage
expect antenna_garbage       fail "FAIL  antenna: klayout exit" $RUN antenna $IN/garbage.gds decks_test $OUT/antenna_garbage
expect extra_time_out        fail "time-out after 2 s" env DECKS_TIME_LIMIT=2 $RUN extra $IN/extra_clean.gds decks_test $OUT/extra_time_out

# Run settings that must not reach a deck
expect threads_unset         fail "thread count '' is not"    env -u DECKS_THREADS $RUN extra $IN/extra_clean.gds decks_test $OUT/threads_unset
expect threads_zero          fail "thread count '0' is not"   env DECKS_THREADS=0 $RUN antenna $IN/antenna_clean.gds decks_test $OUT/threads_zero
expect threads_word          fail "thread count 'four' is not" env DECKS_THREADS=four $RUN extra $IN/extra_clean.gds decks_test $OUT/threads_word
expect threads_over_cores    fail "cores here"                env DECKS_THREADS=$(( $(nproc) + 1 )) $RUN extra $IN/extra_clean.gds decks_test $OUT/threads_over
expect mode_tiled            fail "neither deep nor flat"     env DECKS_RUN_MODE=tiled $RUN extra $IN/extra_clean.gds decks_test $OUT/mode_tiled
expect mode_unset            fail "neither deep nor flat"     env -u DECKS_RUN_MODE $RUN antenna $IN/antenna_clean.gds decks_test $OUT/mode_unset

# The environment can't change the pinned settings of decks.mk
expect make_pinned           pass "flat, 1 thread(s)"         env DECKS_THREADS=5 DECKS_RUN_MODE=deep make -s -f decks.mk decks-extra \
    DECKS_RUN_MODE=flat DECKS_GDS=$IN/extra_clean.gds DECKS_TOP=decks_test DECKS_OUT=$OUT/make_pinned
grep -q "^threads  *1$" $OUT/make_pinned/extra/extra.settings || { wrong=$((wrong + 1)); echo "WRONG  make_pinned: no 1 thread in the settings"; }
grep -q "^run_mode  *flat$" $OUT/make_pinned/extra/extra.settings || { wrong=$((wrong + 1)); echo "WRONG  make_pinned: no flat mode in the settings"; }
grep -q "^peak_rss_kb  *[0-9][0-9]*$" $OUT/make_pinned/extra/extra.settings || { wrong=$((wrong + 1)); echo "WRONG  make_pinned: no peak memory in the settings"; }

# A deck that does not take the settings it is given
mkdir -p "$OUT/deaf_kit" "$OUT/flat_kit"
printf '%s\n' "source(\$input, \$topcell)" "report('deaf', \$report)" > "$OUT/deaf_kit/sg13g2_maximal.drc"
printf '%s\n' "source(\$input, \$topcell)" "report('flat', \$report)" "puts 'Klayout will use 1 thread(s)'" "puts 'flat mode is enabled'" \
    > "$OUT/flat_kit/sg13g2_maximal.drc"
expect deck_ignores_threads  fail "does not confirm 1 thread(s)" env DECKS_KIT="$OUT/deaf_kit" $RUN extra $IN/extra_clean.gds decks_test $OUT/deck_deaf
expect deck_ignores_mode     fail "does not confirm deep mode"   env DECKS_KIT="$OUT/flat_kit" $RUN extra $IN/extra_clean.gds decks_test $OUT/deck_flat

# A kit deck that the closing notes' sed no longer fits
mkdir -p "$OUT/changed_kit"
echo "report('changed', \$report)" > "$OUT/changed_kit/antenna.drc"
expect antenna_sed_misses    fail "only 0 of the 4 edits took" env DECKS_KIT="$OUT/changed_kit" $RUN antenna $IN/antenna_bad.gds decks_test $OUT/antenna_sed

# Reports that can't be read
expect report_missing        fail "not read"         $COUNT --deck extra --report "$OUT/no_such.lyrdb"
head -c 600 "$OUT/extra_bad/extra.lyrdb" > "$OUT/truncated.lyrdb"
expect report_truncated      fail "not read"         $COUNT --deck extra --report "$OUT/truncated.lyrdb"
expect report_short          fail "at least 300 expected" $COUNT --deck extra --report "$OUT/extra_clean/extra.lyrdb" --min-rules 300
sed "s/<category>'M2.d'</<category>'M9.z'</" "$OUT/extra_bad/extra.lyrdb" > "$OUT/unknown_rule.lyrdb"
expect report_unknown_rule   fail "unknown rule"     $COUNT --deck extra --report "$OUT/unknown_rule.lyrdb"

# Logs of a run that ended and of one cut off, 292 rule outputs in full
expect log_ended             pass "PASS  log"        $COUNT --deck extra --progress "$OUT/extra_bad/extra.log" --min-rules 292
head -n $(( $(wc -l < "$OUT/extra_bad/extra.log") / 2 )) "$OUT/extra_bad/extra.log" > "$OUT/cut_off.log"
expect log_cut_off           fail "at least 292 expected" $COUNT --deck extra --progress "$OUT/cut_off.log" --min-rules 292

if [[ $wrong -gt 0 ]]; then
    echo "deck tests FAILED: $wrong of $cases not as expected"
    exit 1
fi
echo "deck tests passed: $cases of $cases as expected in $(( $(date +%s) - start )) s"
