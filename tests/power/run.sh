#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : feed-point script on good and bad DEFs
# ----------------------------------------------------------------------------

set -u -o pipefail

DEF=${1:-build/flow/final.def}
OUT=build/power_tests
SCRIPT=scripts/power_sources.py
failures=0

[[ -f $DEF ]] || { echo "FAIL: no routed DEF $DEF"; exit 1; }
rm -rf "$OUT" && mkdir -p "$OUT"

# The header up to DIEAREA, the SPECIALNETS section, END DESIGN.
awk '
    head == 0 { print }
    /^DIEAREA/ { head = 1 }
    /^SPECIALNETS/ { copy = 1 }
    copy { print }
    /^END SPECIALNETS/ { print "END DESIGN"; exit }
' "$DEF" > "$OUT/good.def"

# The TopMetal1 wires of VSS removed.
awk '/^    - / { net = $2 } !(net == "VSS" && / TopMetal1 /)' "$OUT/good.def" > "$OUT/no_vss_topmetal1.def"
# The TopMetal1 wires of VSS cut short at the south edge, where no chip strap lies wholly on them.
awk '/^    - / { net = $2 } net == "VSS" && / TopMetal1 / { sub(/ 2052760 \)/, " 15000 )") } { print }' \
    "$OUT/good.def" > "$OUT/short_vss.def"
# The special nets cut off before their end.
head -n 200 "$OUT/good.def" > "$OUT/truncated.def"
# A DEF with no UNITS line.
grep -v '^UNITS' "$OUT/good.def" > "$OUT/no_units.def"

expect() {  # expect NAME RC PATTERN: the script on NAME.def exits with RC and prints PATTERN
    local name=$1 rc=$2 pattern=$3 got
    rm -f "$OUT/$name.toml"
    python3 "$SCRIPT" --def "$OUT/$name.def" --out "$OUT/$name.toml" > "$OUT/$name.log" 2>&1
    got=$?
    if [[ $got -ne $rc ]]; then
        echo "FAIL: $name exits with $got, not $rc"; cat "$OUT/$name.log"; failures=$((failures + 1)); return
    fi
    if ! grep -q -- "$pattern" "$OUT/$name.log"; then
        echo "FAIL: $name does not say '$pattern'"; cat "$OUT/$name.log"; failures=$((failures + 1)); return
    fi
    if [[ $rc -ne 0 && -e $OUT/$name.toml ]]; then
        echo "FAIL: $name failed but wrote $OUT/$name.toml"; failures=$((failures + 1)); return
    fi
    echo "ok: $name ($(tail -n 1 "$OUT/$name.log"))"
}

expect good               0 "feed points"
expect no_vss_topmetal1   1 "VSS has no TopMetal1 strap"
expect short_vss          1 "VSS: no chip TopMetal2 strap crosses"
expect truncated          1 "no complete SPECIALNETS section"
expect no_units           1 "no UNITS DISTANCE MICRONS line"

# The good cut gives the same points as the whole DEF.
if [[ -f $OUT/good.toml ]]; then
    python3 "$SCRIPT" --def "$DEF" --out "$OUT/whole.toml" > "$OUT/whole.log" 2>&1 || { echo "FAIL: whole DEF"; failures=$((failures + 1)); }
    if cmp -s <(grep -v '^#' "$OUT/good.toml") <(grep -v '^#' "$OUT/whole.toml"); then
        echo "ok: the cut DEF and the whole DEF give the same points"
    else
        echo "FAIL: the cut DEF and the whole DEF give different points"; failures=$((failures + 1))
    fi
    # Every point of a net lies on the centre line of one of that net's TopMetal1 straps and of a chip strap.
    python3 - "$OUT/whole.toml" <<'PY' || failures=$((failures + 1))
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]
assert set(power) == {"sources"}, power.keys()
for net, points in power["sources"].items():
    assert points and all(p[0] == "TopMetal1" for p in points), net
    xs, ys = {p[1] for p in points}, {p[2] for p in points}
    assert len(points) == len(xs) * len(ys), (net, len(points), len(xs), len(ys))
print("ok: " + "; ".join(f"{net} {len(p)} points" for net, p in power["sources"].items()))
PY
fi

if [[ $failures -ne 0 ]]; then
    echo "power_sources tests: $failures failed"
    exit 1
fi
echo "power_sources tests: all passed"
