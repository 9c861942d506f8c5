#!/bin/bash
# Runs every CI step, even after a failure, and ends on the count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# A step writes its log and its verdict; the verdicts are gathered at the end.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" > "$LOGS/$name.verdict"
    else
        echo "FAIL  $name ($((SECONDS - start)) s)" > "$LOGS/$name.verdict"
    fi
}

# SPLIT OF THE CORES
# The two function runs and the layout chain go side by side.
TOP_CORES=$(( THREADS * 2 / 5 > 1 ? THREADS * 2 / 5 : 1 ))
PARTITION_CORES=$(( THREADS / 4 > 1 ? THREADS / 4 : 1 ))
LAYOUT_THREADS=$(( THREADS - TOP_CORES - PARTITION_CORES > 1 ? THREADS - TOP_CORES - PARTITION_CORES : 1 ))
FUNCTION_CHECKS=lock,design,bench,coverage,mutants

# MODEL AND CODE
step code-generated make -C model code
step code-tests     make -C model test
step code-package   make -C model package THREADS="$THREADS"
step cell-classes-bad-case make cell-classes-fails
step drc-kit-bad-case make drc-kit-deep-fails
step gds-library-bad-case make gds-library-fails

# FUNCTION
step function-markab signoff run signoff/markab.toml --only "$FUNCTION_CHECKS" \
    --out build/ci/signoff-markab-function -j "$TOP_CORES" &
step function-write_buffer signoff run signoff/write_buffer.toml --only "$FUNCTION_CHECKS" \
    --out build/ci/signoff-write_buffer-function -j "$PARTITION_CORES" &

# LAYOUT THROUGH PLACEMENT, EQUIVALENCE AND EARLY SIGN-OFF
layout_chain() {
    step place-write_buffer     make place-write_buffer THREADS="$LAYOUT_THREADS"
    step floorplan-write_buffer make check-floorplan THREADS="$LAYOUT_THREADS"
    step floorplan-bad-case     make check-floorplan-fails THREADS="$LAYOUT_THREADS"
    step equiv-write_buffer     make equiv-write_buffer THREADS="$LAYOUT_THREADS"
    step early-write_buffer     make early-write_buffer THREADS="$LAYOUT_THREADS"
    step early-markab           make early-markab THREADS="$LAYOUT_THREADS"
}
layout_chain &

wait

# VERDICTS
passed=0
failed=0
failures=()
for name in code-generated code-tests code-package cell-classes-bad-case drc-kit-bad-case gds-library-bad-case function-markab function-write_buffer \
    place-write_buffer floorplan-write_buffer floorplan-bad-case equiv-write_buffer \
    early-write_buffer early-markab; do
    if [ ! -f "$LOGS/$name.verdict" ]; then
        echo "FAIL  $name (no verdict)"
        failed=$((failed + 1))
        failures+=("$name")
        continue
    fi
    cat "$LOGS/$name.verdict"
    if grep -q '^PASS' "$LOGS/$name.verdict"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
