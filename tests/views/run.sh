#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : SPEF scaling and its check against bad files
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
OUT=${SPEF_TESTS:-build/spef_tests}
PYTHON=${PYTHON:-python3}
NOMINAL=tests/views/small_nominal.spef
rm -rf "$OUT"
mkdir -p "$OUT"

cases=0
wrong=0
verdict() { # NAME WANT GOT
    cases=$((cases + 1))
    if [[ $2 == "$3" ]]; then
        echo "ok     $1: $3"
    else
        wrong=$((wrong + 1))
        echo "WRONG  $1: $3, expected $2; log $OUT/$1.log"
        sed 's/^/       /' "$OUT/$1.log" | head -8
    fi
}

# ----------------------------------------------------------------------------
# Scaler
# ----------------------------------------------------------------------------

# scale NAME pass|fail INPUT FACTOR : a failed run must leave no output
scale() {
    local out=$OUT/$1.spef got=fail
    if $PYTHON scripts/scale_spef.py "$3" "$4" "$out" --note "$1 times $4" > "$OUT/$1.log" 2>&1; then
        [[ -s $out ]] && got=pass
    else
        [[ -e $out || -e $out.part ]] && got="fail, output left behind"
    fi
    verdict "$1" "$2" "$got"
}

bad_input() { # NAME SED-EXPRESSION : a copy of the nominal file changed by sed
    sed -e "$2" "$NOMINAL" > "$OUT/$1_input.spef"
}

scale slow         pass "$NOMINAL" 1.12
scale fast         pass "$NOMINAL" 0.88
bad_input five_fields 's/^4 \*1:1 \*2:1 0.00123$/4 *1:1 *2:1 *3:A 0.00123/'
scale five_fields  fail "$OUT/five_fields_input.spef" 1.12
bad_input word     's/^2 \*2:1 0.00288$/2 *2:1 0.0O288/'
scale word         fail "$OUT/word_input.spef" 1.12
bad_input negative 's/^3 \*3:A 0.00037$/3 *3:A -0.00037/'
scale negative     fail "$OUT/negative_input.spef" 1.12
bad_input open_net '/^\*END$/{x;s/^/x/;/^xxx$/{x;d};x}'
scale open_net     fail "$OUT/open_net_input.spef" 1.12
bad_input no_nets  '/^\*D_NET/,$d'
scale no_nets      fail "$OUT/no_nets_input.spef" 1.12
bad_input no_units '/^\*C_UNIT/d'
scale no_units     fail "$OUT/no_units_input.spef" 1.12
scale zero_factor  fail "$NOMINAL" 0

# ----------------------------------------------------------------------------
# Check of a scaled file against the nominal one
# ----------------------------------------------------------------------------

# check NAME pass|fail FILE FACTOR
check() {
    local got=fail
    if $PYTHON - "$NOMINAL" "$3" "$4" > "$OUT/check_$1.log" 2>&1 <<'EOF'
import sys
sys.path.insert(0, "scripts")
from check_views import compare_spef, ReadError
try:
    counts, faults = compare_spef(sys.argv[1], sys.argv[2], float(sys.argv[3]))
except ReadError as error:
    print(error)
    sys.exit(1)
print(counts)
print("\n".join(faults))
sys.exit(1 if faults or counts["capacitances"] != 14 else 0)
EOF
    then got=pass; fi
    verdict "check_$1" "$2" "$got"
}

bad_output() { # NAME SED-EXPRESSION : a copy of the scaled slow file changed by sed
    sed -e "$2" "$OUT/slow.spef" > "$OUT/$1.spef"
}

check slow            pass "$OUT/slow.spef" 1.12
check fast            pass "$OUT/fast.spef" 0.88
check slow_as_fast    fail "$OUT/slow.spef" 0.88
cp "$NOMINAL" "$OUT/unscaled.spef"
check unscaled        fail "$OUT/unscaled.spef" 1.12
bad_output coupling_nominal 's/^4 \*1:1 \*2:1 .*$/4 *1:1 *2:1 0.00123/'
check coupling_nominal fail "$OUT/coupling_nominal.spef" 1.12
bad_output total_nominal 's/^\*D_NET \*6 .*$/*D_NET *6 0.000876/'
check total_nominal   fail "$OUT/total_nominal.spef" 1.12
bad_output resistance 's/^1 \*4:Y \*5:A 55$/1 *4:Y *5:A 61.6/'
check resistance      fail "$OUT/resistance.spef" 1.12
bad_output last_net   '/^\*D_NET \*6/,$d'
check last_net        fail "$OUT/last_net.spef" 1.12
bad_output no_note    '/^\/\//d'
check no_note         fail "$OUT/no_note.spef" 1.12
check missing         fail "$OUT/none.spef" 1.12

if [[ $wrong -gt 0 ]]; then
    echo "SPEF scaling tests FAILED: $wrong of $cases not as expected"
    exit 1
fi
echo "SPEF scaling tests passed: $cases of $cases as expected"
