#!/bin/bash
# Runs every CI step, even after a failure, and ends on the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here when its verdict is PARTIAL or OPEN, never FAIL or ERROR.
signoff_step() {
    signoff run "$@" -j "$THREADS"
}

# MODEL AND CODE
step code-generated   make -C model code
step code-tests       make -C model test
step code-package     make -C model package THREADS="$THREADS"

# FUNCTION
step function-write_buffer signoff_step signoff/write_buffer.toml --only lock,design,bench --out build/ci/signoff-write_buffer-function
step function-markab       signoff_step signoff/markab.toml --only lock,design,bench --out build/ci/signoff-markab-function

# LAYOUT THROUGH PLACEMENT, EQUIVALENCE AND EARLY SIGN-OFF
step place-write_buffer      make place-write_buffer THREADS="$THREADS"
step floorplan-write_buffer  make check-floorplan THREADS="$THREADS"
step floorplan-bad-case      make check-floorplan-fails THREADS="$THREADS"
step equiv-write_buffer      make equiv-write_buffer THREADS="$THREADS"
step early-write_buffer      make early-write_buffer THREADS="$THREADS"
step early-markab            make early-markab THREADS="$THREADS"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
