#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : the beat comparison against equal and bad beat logs
# ----------------------------------------------------------------------------
# Each bad log must fail the comparison and the equal one must pass.

set -u
cd "$(dirname "$0")/../.."
OUT=${COMPARE_TESTS:-build/compare_tests}
rm -rf "$OUT"
mkdir -p "$OUT"

good="$OUT/good.txt"
{
    echo "ls 1 0 0000000000000000"
    echo "ls 0 1 00000000000000ff"
    echo "ds 0 0123456789abcdef"
    echo "ds 1 fedcba9876543210"
} > "$good"

write() { # NAME SED-EXPRESSION : a copy of the good log changed by sed
    sed -e "$2" "$good" > "$OUT/$1.txt"
}
write one_bit   's/^ds 0 0123456789abcdef$/ds 0 0123456789abcdee/'
write last_bit  's/^ls 0 1 00000000000000ff$/ls 0 0 00000000000000ff/'
write unknown   's/^ds 1 fedcba9876543210$/ds 1 fedcba98765432x0/'
write missing   '/^ds 1 /d'
write extra     '$a ls 0 0 0000000000000000'
write garbage   '2s/.*/BENCH PASS/'
write no_ds     '/^ds /d'
: > "$OUT/empty.txt"

cases=0
wrong=0
expect() { # NAME pass|fail LOG
    cases=$((cases + 1))
    if python3 scripts/compare_beats.py "$good" "$3" > "$OUT/$1.log" 2>&1; then got=pass; else got=fail; fi
    if [[ $got == "$2" ]]; then
        echo "ok    $1: $got"
    else
        echo "WRONG $1: $got, expected $2"
        wrong=$((wrong + 1))
    fi
}
expect equal    pass "$good"
expect one_bit  fail "$OUT/one_bit.txt"
expect last_bit fail "$OUT/last_bit.txt"
expect unknown  fail "$OUT/unknown.txt"
expect missing  fail "$OUT/missing.txt"
expect extra    fail "$OUT/extra.txt"
expect garbage  fail "$OUT/garbage.txt"
expect no_ds    fail "$OUT/no_ds.txt"
expect empty    fail "$OUT/empty.txt"
expect absent   fail "$OUT/absent.txt"

echo "compare tests: $cases cases, $wrong wrong"
[[ $wrong -eq 0 ]]
