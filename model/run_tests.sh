#!/usr/bin/env bash
# ============================================================================
# run_tests.sh   Build and run the reference model unit tests
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_TEST_DIR:-$root/build/model_test}
model=${MODEL_PKG:-$root/model/sfr_model_pkg.sv}
mkdir -p "$work"

# independent values first, so a broken reference is seen before the model
if ! python3 "$root/model/reference_values.py" > "$work/reference_values.txt"; then
    echo "reference values failed their self-check"
    echo "0 passed, 1 failed"
    exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module sfr_model_test --Mdir "$work/obj" \
        "$model" "$root/model/sfr_model_test.sv" \
        > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

"$work/obj/Vsfr_model_test" > "$work/run.log" 2>&1
status=$?
grep -v -E '^- |^[0-9]+ passed, [0-9]+ failed$' "$work/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "model test did not finish"
    echo "0 passed, 1 failed"
    exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
echo "$summary"
[ "$failed" -eq 0 ]
