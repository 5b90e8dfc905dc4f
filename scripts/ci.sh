#!/bin/bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# Run one step and tally it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
    grep -E '^(SIGNOFF|FIGURE|CHECK|  (pass|FAIL|OPEN))' "$out/$name.log" | head -n 60
}

step function make function
step fourstate make fourstate
step grade make check-grade
step place make place
step early make early
step floorplan make check-floorplan test-check-floorplan
step slvt make check-slvt
step powerup make powerup test-powerup
step summary make test-signoff-summary

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
