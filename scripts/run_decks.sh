#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_decks.sh : kit's extra DRC rules or stricter antenna deck
# ----------------------------------------------------------------------------

set -uo pipefail

if [[ $# -ne 4 || ! $1 =~ ^(extra|antenna)$ ]]; then
    echo "usage: run_decks.sh extra|antenna GDS TOP_CELL OUT_DIR" >&2
    exit 2
fi
deck=$1 gds=$2 top=$3 out=$4

RULE_DECKS=${DECKS_KIT:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks}
TIME_LIMIT=${DECKS_TIME_LIMIT:-21600}
PYTHON=${PYTHON:-python3}
COUNT="$PYTHON $(dirname "$0")/count_markers.py"

fail() {
    echo "FAIL  $deck: $*"
    exit 1
}

# Pinned settings
# Both kit decks run deep mode for any mode name but flat, and the antenna
# deck takes every core when no thread count is given, so neither may be
# left to a default.
THREADS=${DECKS_THREADS:-}
RUN_MODE=${DECKS_RUN_MODE:-}
cores=$(nproc)
[[ $THREADS =~ ^[1-9][0-9]*$ ]] || fail "thread count '$THREADS' is not a whole number of at least 1 (DECKS_THREADS)"
(( THREADS <= cores )) || fail "$THREADS threads asked for, $cores cores here (DECKS_THREADS)"
[[ $RUN_MODE =~ ^(deep|flat)$ ]] || fail "run mode '$RUN_MODE' is neither deep nor flat (DECKS_RUN_MODE)"

[[ -f $gds ]] || fail "no GDS at $gds"
gds=$(realpath "$gds")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Deck
case $deck in
    extra)
        script=$RULE_DECKS/sg13g2_maximal.drc
        rules=272
        [[ -f $script ]] || fail "no extra-rule deck at $script"
        ;;
    antenna)
        # The stricter copy: no net counts as protected by a diode that only
        # a higher metal joins. The sed is the one of the sign-off command's
        # closing notes, and every one of its four edits must take, or the
        # copy quietly stays the kit's deck.
        script=$out/antenna_strict.drc
        rules=31
        [[ -f $RULE_DECKS/antenna.drc ]] || fail "no antenna deck at $RULE_DECKS/antenna.drc"
        sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
            -e "s|^ *script_dir = .*|script_dir = '$RULE_DECKS'|" \
            "$RULE_DECKS/antenna.drc" > "$script"
        edits=0
        grep -q "put('has_diode', 0)" "$script" && edits=$((edits + 1))
        grep -q '{ "d" => diode, var =>' "$script" && edits=$((edits + 1))
        grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$script" && edits=$((edits + 1))
        grep -q "^ *script_dir = '$RULE_DECKS'" "$script" && edits=$((edits + 1))
        [[ $edits == 4 ]] || fail "only $edits of the 4 edits took in $script"
        ;;
esac

# Run
# klayout holds back the deck's own lines while its output is a file, so it
# runs on a terminal of script(1) to log each rule as it ends. Each line of
# the log starts with the seconds since the start, and -d 21 logs every
# operation with its line in the deck, which gives the time of each.
start=$(date +%s)
echo "$deck: $script on $gds ($top), $RUN_MODE, $THREADS thread(s), log in $out/$deck.log"
command=$(printf '%q ' /usr/bin/time -o "$out/$deck.usage" -f '%e %M %U %S' \
    timeout "$TIME_LIMIT" klayout -b -d 21 -r "$script" \
    -rd input="$gds" -rd topcell="$top" -rd report="$out/$deck.lyrdb" \
    -rd threads="$THREADS" -rd run_mode="$RUN_MODE")
script -qfec "$command" /dev/null < /dev/null 2>&1 \
    | sed -u -e 's/\r$//' -e 's/\x1b\[[0-9;]*m//g' \
    | while IFS= read -r line || [[ -n $line ]]; do
          printf -v now '%(%s)T' -1
          printf '%6d  %s\n' $((now - start)) "$line"
      done > "$out/$deck.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "$deck: klayout exit $status after $seconds s"
echo "$seconds" > "$out/$deck.seconds"

# Usage
# time(1) writes a line of its own ahead of the figures when the command fails.
read -r _ peak_kb user_s system_s < <(tail -n 1 "$out/$deck.usage" 2>/dev/null)
[[ ${peak_kb:-} =~ ^[0-9]+$ ]] || peak_kb=unknown
cpu_s=$(awk -v user="${user_s:-x}" -v kernel="${system_s:-x}" \
    'BEGIN { if (user kernel ~ /^[0-9.]+$/) printf "%.0f", user + kernel; else print "unknown" }')
{
    echo "deck        $script"
    echo "deck_sha256 $(sha256sum < "$script" | cut -c1-64)"
    echo "gds         $gds"
    echo "gds_sha256  $(sha256sum < "$gds" | cut -c1-64)"
    echo "top         $top"
    echo "run_mode    $RUN_MODE"
    echo "threads     $THREADS"
    echo "klayout     $(klayout -b -v 2>&1 | head -1)"
    echo "start       $(date -u -d "@$start" '+%Y-%m-%d %H:%M:%S UTC')"
    echo "seconds     $seconds"
    echo "cpu_seconds $cpu_s"
    echo "peak_rss_kb $peak_kb"
    echo "exit        $status"
} > "$out/$deck.settings"

if [[ $status == 124 ]]; then
    fail "time-out after $TIME_LIMIT s"
elif [[ $status != 0 ]]; then
    tail -15 "$out/$deck.log" | sed 's/^/      /'
    fail "klayout exit $status"
fi

# The deck must echo the settings it was given
grep -qi "klayout will use $THREADS thread(s)" "$out/$deck.log" \
    || fail "the deck's log does not confirm $THREADS thread(s)"
grep -q "$RUN_MODE mode is enabled" "$out/$deck.log" \
    || fail "the deck's log does not confirm $RUN_MODE mode"

# Markers
$COUNT --deck "$deck" --report "$out/$deck.lyrdb" --min-rules "$rules" --csv "$out/$deck.markers.csv"
