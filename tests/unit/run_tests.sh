#!/usr/bin/env bash
# ============================================================================
# run_tests.sh   Build and run every unit bench of both levels
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_TEST_DIR:-$root/build/unit}
jobs=${UNIT_TEST_JOBS:-4}
cd "$root"

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

# Paths in the lists are relative to the repository root, where every
# build runs.
{
    echo "-f rtl/sfr_pipe.f"
    echo "rtl/macros/fakeram_256x128.sv"
    echo "tests/unit/pipe/sfr_pipe_ref_pkg.sv"
} > "$work/pipe.f"

sed 's#^tests/unit/top/sfr_pipe_stub.sv$#tests/cases/top/sfr_pipe_no_credit.sv#' \
    tests/unit/top/sfr_top_tb.f > "$work/top_no_credit.f"

# Mutants, each a patch of one RTL file applied to a copy
mutant_copy() {
    local name=$1
    local file=$2
    mkdir -p "$work/$name.rtl"
    patch -s -o "$work/$name.rtl/$(basename "$file")" "$file" "tests/cases/top/$name.patch"
}

for name in export_stall_serving_cycle export_stall_ignores_ready; do
    mutant_copy "$name" rtl/top/sfr_export.sv
    sed "s#^rtl/top/sfr_export.sv\$#$work/$name.rtl/sfr_export.sv#" rtl/sfr_top.f > "$work/$name.rtl.f"
    sed "s#^-f rtl/sfr_top.f\$#-f $work/$name.rtl.f#" tests/unit/top/sfr_top_tb.f > "$work/$name.f"
done

mutant_copy collector_two_pending rtl/top/sfr_collector.sv
sed "s#^rtl/top/sfr_collector.sv\$#$work/collector_two_pending.rtl/sfr_collector.sv#" rtl/sfr_top.f > "$work/collector_two_pending.rtl.f"
sed "s#^-f rtl/sfr_top.f\$#-f $work/collector_two_pending.rtl.f#" tests/unit/top/sfr_top_tb.f > "$work/collector_two_pending.f"

for name in counter_high_next_bit11 counter_high_q_bit14; do
    mutant_copy "$name" rtl/top/sfr_counter.sv
done

mutant_copy bridge_serves_again rtl/top/sfr_reg_bridge.sv
sed "s#^rtl/top/sfr_reg_bridge.sv\$#$work/bridge_serves_again.rtl/sfr_reg_bridge.sv#" \
    tests/unit/top/sfr_bridge_reset_tb.f > "$work/bridge_serves_again.f"

for name in collector_owner_east_only collector_no_claim; do
    mutant_copy "$name" rtl/top/sfr_collector_stage.sv
    sed "s#^rtl/top/sfr_collector_stage.sv\$#$work/$name.rtl/sfr_collector_stage.sv#" rtl/sfr_top.f > "$work/$name.rtl.f"
    sed "s#^-f rtl/sfr_top.f\$#-f $work/$name.rtl.f#" tests/unit/top/sfr_lone_partition_tb.f > "$work/lone_partition_$name.f"
done

# A fault of the partition stand-in, patched the same way
mutant_copy stub_sends_twice tests/unit/top/sfr_pipe_stub.sv
sed "s#^tests/unit/top/sfr_pipe_stub.sv\$#$work/stub_sends_twice.rtl/sfr_pipe_stub.sv#" \
    tests/unit/top/sfr_lone_pipe_tb.f > "$work/lone_pipe_sends_twice.f"

# ----------------------------------------------------------------------------
# Cases: name, expected outcome, bench top, files, options, plusargs
# ----------------------------------------------------------------------------

# A case expected to fail runs a deliberate fault, so that the bench is seen
# to catch it, and names the message that the bench must give.
cases=(
    "hash|pass|sfr_hash_tb|$work/pipe.f tests/unit/pipe/sfr_hash_tb.sv||"
    "hash_bad_answers|fail:hash dcfa62d2 expected dcfa62d3|sfr_hash_tb|$work/pipe.f tests/unit/pipe/sfr_hash_tb.sv||+known=tests/cases/pipe_lookup3_known_bad.txt"
    "pipe_rows3|pass|sfr_pipe_tb|$work/pipe.f tests/unit/pipe/sfr_pipe_tb.sv|-GROWS=3|"
    "pipe_rows4|pass|sfr_pipe_tb|$work/pipe.f tests/unit/pipe/sfr_pipe_tb.sv|-GROWS=4|"
    "pipe_rows5|pass|sfr_pipe_tb|$work/pipe.f tests/unit/pipe/sfr_pipe_tb.sv|-GROWS=5|"
    "top|pass|sfr_top_tb|tests/unit/top/sfr_top_tb.f||"
    "top_no_credit|fail:every candidate sent is received|sfr_top_tb|$work/top_no_credit.f||"
    "top_collector_two_pending|fail:flow engine takes one candidate every two cycles|sfr_top_tb|$work/collector_two_pending.f||"
    "top_stall_serving_cycle|fail:EXPORT_STALLED is the stall of the cycle before the serving cycle|sfr_top_tb|$work/export_stall_serving_cycle.f||"
    "top_stall_ignores_ready|fail:EXPORT_STALLED is the stall of the cycle before the serving cycle|sfr_top_tb|$work/export_stall_ignores_ready.f||"
    "counter|pass|sfr_counter_tb|rtl/top/sfr_counter.sv tests/unit/top/sfr_counter_tb.sv||"
    "counter_high_bit11|fail:expected 08000000, carry into bit 27|sfr_counter_tb|$work/counter_high_next_bit11.rtl/sfr_counter.sv tests/unit/top/sfr_counter_tb.sv||"
    "counter_high_bit14|fail:expected 40000000, carry into bit 30|sfr_counter_tb|$work/counter_high_q_bit14.rtl/sfr_counter.sv tests/unit/top/sfr_counter_tb.sv||"
    "top_lone_pipe|pass|sfr_lone_pipe_tb|tests/unit/top/sfr_lone_pipe_tb.f||"
    "top_lone_partition|pass|sfr_lone_pipe_tb|tests/unit/top/sfr_lone_partition_tb.f|-GPARTITION_RTL=1 -GFLOWS_PER_PIPE=40|"
    "top_lone_partition_owner_east_only|fail:lone pipe 2 loses candidates for credit|sfr_lone_pipe_tb|$work/lone_partition_collector_owner_east_only.f|-GPARTITION_RTL=1 -GFLOWS_PER_PIPE=40|"
    "top_lone_partition_no_claim|fail:pipes 1001 busy: pipe 3 filled|sfr_lone_pipe_tb|$work/lone_partition_collector_no_claim.f|-GPARTITION_RTL=1 -GFLOWS_PER_PIPE=40|"
    "top_lone_pipe_sends_twice|fail:candidates sent and CAND_RECEIVED differ|sfr_lone_pipe_tb|$work/lone_pipe_sends_twice.f||"
    "top_held_update|pass|sfr_held_update_tb|tests/unit/top/sfr_held_update_tb.f||"
    "top_held_update_short_fill|fail:heap filled with 256 flows, set S and the overflow table full|sfr_held_update_tb|tests/unit/top/sfr_held_update_tb.f||+other_sets=204"
    "bridge_reset|pass|sfr_bridge_reset_tb|tests/unit/top/sfr_bridge_reset_tb.f||"
    "bridge_reset_silent|fail:read across a core reset never acknowledged|sfr_bridge_reset_tb|tests/unit/top/sfr_bridge_reset_tb.f||+answer_after_reset=silent"
    "bridge_reset_torn|fail:read returned neither the old nor the new value|sfr_bridge_reset_tb|tests/unit/top/sfr_bridge_reset_tb.f||+answer_after_reset=torn"
    "bridge_reset_torn_late|fail:read reset before its answer does not return the value after the reset|sfr_bridge_reset_tb|tests/unit/top/sfr_bridge_reset_tb.f||+answer_after_reset=torn"
    "bridge_reset_few_early|fail:too few reads reset between req_valid and the answer|sfr_bridge_reset_tb|tests/unit/top/sfr_bridge_reset_tb.f||+last_offset=1"
    "bridge_serves_again|fail:read reset before its answer not served exactly once after the reset|sfr_bridge_reset_tb|$work/bridge_serves_again.f||"
)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

run_case() {
    local name expected top files options plusargs
    IFS='|' read -r name expected top files options plusargs <<< "$1"
    local folder=$work/$name
    mkdir -p "$folder"

    local file_options=()
    local file
    for file in $files; do
        if [[ $file == *.f ]]; then
            file_options+=(-f "$file")
        else
            file_options+=("$file")
        fi
    done

    # The runs are short, so the C++ is compiled without optimisation
    if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --top-module "$top" $options --Mdir "$folder/obj" "${file_options[@]}" \
            > "$folder/build.log" 2>&1; then
        echo "FAIL $name (no build, see $folder/build.log)"
        return
    fi

    "$folder/obj/V$top" $plusargs > "$folder/run.log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -n 1)

    if [[ $expected == pass ]]; then
        if [[ $status -eq 0 && $summary == *", 0 failed" ]]; then
            echo "PASS $name (${summary})"
        else
            echo "FAIL $name (exit $status, ${summary:-no summary}, see $folder/run.log)"
        fi
    elif [[ $status -ne 0 ]] && grep -qF "${expected#fail:}" "$folder/run.log"; then
        echo "PASS $name (fails as it must: ${expected#fail:})"
    else
        echo "FAIL $name (exit $status without '${expected#fail:}', see $folder/run.log)"
    fi
}

export -f run_case
export work

printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case "$1"' _ {} | sort > "$work/results.txt"
cat "$work/results.txt"

passed=$(grep -c '^PASS ' "$work/results.txt")
failed=$(( ${#cases[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
