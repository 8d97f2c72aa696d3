#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh   Top testbench runs: the 1.0 ns fault record and the probe
# ============================================================================
# MODE=fault builds release 2.0's testbench (tb/ with the patches of
# tests/cases/tb_mended reversed, checked against that file's hash) and the
# locked tb/. Release 2.0's bench must fail each run of FAULT_RUNS and tb/
# must pass it.
# MODE=probe builds tb/ alone and runs threshold, set_full and every other
# listed test over seed ranges at each period; each run must pass.
# Netlists named by TOP_SYNTH, PIPE_SYNTH, TOP_FINAL and PIPE_FINAL add
# gate-level runs of GATE_RUNS with tb/, in either mode.
set -u -o pipefail

cd "$(dirname "$0")/../.."
root=$PWD

# ---------------------------------------------------------------- settings
MODE=${MODE:-fault}
JOBS=${JOBS:-6}
OUT=${BENCH_OUT:-build/bench_$MODE}
PATCHES=${BENCH_PATCHES:-tests/cases/tb_mended}
RELEASE_HASH=${RELEASE_HASH:-tests/cases/tb_mended/release_2.0.sha256}
PERIODS=${PERIODS:-"1.0 1.176"}
THRESHOLD_SEEDS=${THRESHOLD_SEEDS:-$(seq -s ' ' 1 200)}
SET_FULL_SEEDS=${SET_FULL_SEEDS:-$(seq -s ' ' 1 300)}
OTHER_SEEDS=${OTHER_SEEDS:-$(seq -s ' ' 1 20)}
# Probe runs that fail with a cause found, one a line: simulator (BENCH_SIM),
# run name as printed, cause. Such a run must fail, and is counted apart.
PROBE_MISSES=${PROBE_MISSES:-tests/cases/bench_probe/misses.txt}
BENCH_SIM=${BENCH_SIM:-signoff}
# The fault mode's runs: plusargs@period, separated by '|'
FAULT_RUNS=${FAULT_RUNS:-"+test=threshold +seed=6@1.0|+test=set_full +seed=8@1.0"}
RUN_SECONDS=${RUN_SECONDS:-600}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
PYTHON=${PYTHON:-python3}
# The command that builds a C++ model from Verilator's options: Verilator, as
# the sign-off runs the testbench, or the simulator's build (bench.mk)
BENCH_BUILD=${BENCH_BUILD:-}

# Gate-level runs need all four netlists. They are left out when none is
# given.
TOP_SYNTH=${TOP_SYNTH:-}
PIPE_SYNTH=${PIPE_SYNTH:-}
TOP_FINAL=${TOP_FINAL:-}
PIPE_FINAL=${PIPE_FINAL:-}
GATE_RUNS=${GATE_RUNS:-"+test=threshold +seed=6|+test=set_full +seed=8"}
GATE_PERIOD=${GATE_PERIOD:-1.0}

verdict_name=BENCH_${MODE^^}
case "$MODE" in
  fault|probe) ;;
  *) echo "BENCH FAIL cannot run: MODE is fault or probe, not $MODE"; exit 1 ;;
esac
case "$OUT" in /*) ;; *) OUT=$root/$OUT ;; esac
case "$RELEASE_HASH" in /*) ;; *) RELEASE_HASH=$root/$RELEASE_HASH ;; esac
rm -rf "$OUT"
mkdir -p "$OUT/logs"
summary=$OUT/summary.txt
: > "$summary"
problems=0

report() {
  echo "$*" | tee -a "$summary"
}

if [ -z "$BENCH_BUILD" ]; then
  report "$verdict_name FAIL cannot run: BENCH_BUILD names no build command"
  exit 1
fi

# ---------------------------------------------------------------- sources
# Release 2.0's testbench: tb/ with the mend's patches reversed, last first,
# and compared with the hash of release 2.0's file.
if [ "$MODE" = fault ]; then
  mkdir -p "$OUT/src"
  cp -r tb "$OUT/src/tb"
  for patch in $(find "$PATCHES" -name '*.patch' | sort -r); do
    if ! patch -d "$OUT/src" -p1 -R --batch --no-backup-if-mismatch < "$patch" > "$OUT/patch.log" 2>&1; then
      cat "$OUT/patch.log"
      report "$verdict_name FAIL cannot run: $patch does not reverse on tb/"
      exit 1
    fi
  done
  if ! (cd "$OUT/src" && sha256sum --quiet --strict -c "$RELEASE_HASH") > "$OUT/hash.log" 2>&1; then
    cat "$OUT/hash.log"
    report "$verdict_name FAIL cannot run: tb/ with the mend reversed is not release 2.0's testbench ($RELEASE_HASH)"
    exit 1
  fi
  report "SOURCE release_2.0: tb/ with the mend reversed equals release 2.0's testbench"
fi

read -r -a design_files <<< "$($PYTHON -c '
import json
print(" ".join(json.load(open("designs/sfr_top.json"))["files"]))')"
read -r -a bench_files <<< "$($PYTHON -c '
import json
print(" ".join(json.load(open("designs/sfr_top.json"))["bench"]["files"]))')"
mapfile -t listed_runs < <($PYTHON -c '
import json
for plusargs in json.load(open("designs/sfr_top.json"))["bench"]["plusargs"]:
    print(plusargs)')
if [ "${#listed_runs[@]}" -eq 0 ] || [ "${#bench_files[@]}" -eq 0 ]; then
  report "$verdict_name FAIL cannot run: designs/sfr_top.json lists no bench files or runs"
  exit 1
fi

macro_models=$OUT/macros.sv
{
  echo '`timescale 1ns/1ps'
  for macro in rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_256x32.sv \
               rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv; do
    echo "\`include \"$root/$macro\""
  done
} > "$macro_models"

# ---------------------------------------------------------------- builds
# The sign-off's simulator options. A bench's own tb/ files replace the
# listed ones.
build() {
  local name=$1 bench_tb=$2
  shift 2
  local folder=$OUT/$name
  local files=()
  local file
  for file in "${bench_files[@]}"; do
    case "$file" in
      tb/*) files+=("$bench_tb/${file#tb/}") ;;
      *)    files+=("$root/$file") ;;
    esac
  done
  mkdir -p "$folder"
  local started=$SECONDS
  # shellcheck disable=SC2086
  if ! $BENCH_BUILD --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$folder/obj" --cc --main --exe \
         --prefix Vbench --top-module sfr_top_tb -o bench --x-initial unique --x-assign unique \
         --output-groups 4 --output-split-cfuncs 1000 --verilate-jobs "$JOBS" \
         -I"$root/model" -I"$bench_tb" -I"$root/rtl/common" -I"$root/rtl/pipe" -I"$root/rtl/top" -I"$root" \
         "$macro_models" "$@" "${files[@]}" > "$folder/build.log" 2>&1 \
     || ! make -s -C "$folder/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
         > "$folder/compile.log" 2>&1 \
     || [ ! -x "$folder/obj/bench" ]; then
    tail -n 5 "$folder/build.log" "$folder/compile.log"
    report "BUILD FAIL $name"
    return 1
  fi
  report "BUILD $name $((SECONDS - started)) s"
}

rtl_files=()
for file in "${design_files[@]}"; do
  rtl_files+=("$root/$file")
done

if ! build locked "$root/tb" "${rtl_files[@]}" \
   || { [ "$MODE" = fault ] && ! build release_2.0 "$OUT/src/tb" "${rtl_files[@]}"; }; then
  report "$verdict_name FAIL cannot run: an RTL build failed"
  exit 1
fi

# A netlist build flattens both levels into one module, with the cells'
# functions from the kit's Liberty. The clock gates keep their instances, as
# Liberty gives them by state table, and get a latch model here. The kit's
# own cell models, with delays, ran about 30 cycles a second.
gate_benches=()
if [ -n "$TOP_SYNTH$PIPE_SYNTH$TOP_FINAL$PIPE_FINAL" ]; then
  libraries=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in RVT LVT SLVT; do
      libraries+=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -n 1))
    done
  done
  for stage in synth final; do
    top_netlist=TOP_${stage^^}
    pipe_netlist=PIPE_${stage^^}
    folder=$OUT/locked_$stage
    mkdir -p "$folder"
    if [ ! -f "${!top_netlist}" ] || [ ! -f "${!pipe_netlist}" ]; then
      report "BUILD FAIL locked_$stage: $top_netlist and $pipe_netlist must name netlists"
      problems=$((problems + 1))
      continue
    fi
    {
      for library in "${libraries[@]}"; do
        echo "read_liberty -ignore_miss_func $library"
      done
      echo "read_verilog -sv -lib $root/rtl/macros/fakeram7_128x64.sv $root/rtl/macros/fakeram7_256x32.sv" \
           "$root/rtl/macros/fakeram_256x128.sv $root/rtl/macros/fakeram_256x64.sv"
      echo "read_verilog $(realpath "${!top_netlist}") $(realpath "${!pipe_netlist}")"
      echo "hierarchy -top sfr_top"
      echo "flatten"
      echo "opt_clean -purge"
      echo "write_verilog -noattr $folder/flat.v"
    } > "$folder/flatten.ys"
    started=$SECONDS
    if ! TMPDIR=/tmp yosys -q -l "$folder/flatten.log" "$folder/flatten.ys" > /dev/null 2>&1; then
      tail -n 5 "$folder/flatten.log"
      report "BUILD FAIL locked_$stage: the netlists do not flatten"
      problems=$((problems + 1))
      continue
    fi
    report "FLATTEN locked_$stage $((SECONDS - started)) s"

    for gate in $(grep -oE '^ +ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$folder/flat.v" | sort -u); do
      printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg enable;\n  always_latch\n    if (!CLK)\n      enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' \
        "$gate"
    done > "$folder/clock_gates.v"

    if build "locked_$stage" "$root/tb" "$folder/clock_gates.v" "$folder/flat.v"; then
      gate_benches+=("locked_$stage")
    else
      problems=$((problems + 1))
    fi
  done
fi

# ---------------------------------------------------------------- run list
# One line a run: bench, plusargs, period, expected verdict
jobs=$OUT/jobs.txt
: > "$jobs"
if [ "$MODE" = fault ]; then
  IFS='|' read -r -a fault_runs <<< "$FAULT_RUNS"
  for run in "${fault_runs[@]}"; do
    echo "release_2.0|${run%@*}|${run##*@}|FAIL" >> "$jobs"
    echo "locked|${run%@*}|${run##*@}|PASS" >> "$jobs"
  done
else
  if [ ! -f "$PROBE_MISSES" ]; then
    report "$verdict_name FAIL cannot run: no list of misses $PROBE_MISSES"
    exit 1
  fi
  # A listed miss is expected to fail; its name is the run's as printed.
  probe_expect() {
    local name
    name=$(echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'),period=$2
    if awk -v sim="$BENCH_SIM" -v run="$name" '$1 == sim && $2 == run { found = 1 } END { exit !found }' \
         "$PROBE_MISSES"; then
      echo MISS
    else
      echo PASS
    fi
  }
  probe_runs=()
  for period in $PERIODS; do
    for seed in $THRESHOLD_SEEDS; do
      probe_runs+=("+test=threshold +seed=$seed|$period")
    done
    for seed in $SET_FULL_SEEDS; do
      probe_runs+=("+test=set_full +seed=$seed|$period")
    done
    for plusargs in "${listed_runs[@]}"; do
      case "$plusargs" in
        "+test=threshold "*|"+test=set_full "*) ;;
        *) for seed in $OTHER_SEEDS; do
             probe_runs+=("${plusargs%%+seed=*}+seed=$seed|$period")
           done ;;
      esac
    done
  done
  for run in "${probe_runs[@]}"; do
    echo "locked|$run|$(probe_expect "${run%|*}" "${run#*|}")" >> "$jobs"
  done
  # Every listed miss of this simulator must be on the run list.
  listed=$(awk -v sim="$BENCH_SIM" '$1 == sim { print $2 }' "$PROBE_MISSES" | sort)
  on_list=$(awk -F'|' '$4 == "MISS" { print $2 "," $3 }' "$jobs" | sed -e 's/^+//' -e 's/ +/,/g' \
              -e 's/,\([0-9.]*\)$/,period=\1/' | sort)
  if [ "$listed" != "$on_list" ]; then
    report "$verdict_name FAIL a listed miss of $BENCH_SIM is not on the run list: $(comm -23 <(echo "$listed") <(echo "$on_list") | tr '\n' ' ')"
    problems=$((problems + 1))
  fi
fi

# The sign-off's four starts of a netlist: three random and all ones
IFS='|' read -r -a gate_runs <<< "$GATE_RUNS"
for bench in "${gate_benches[@]}"; do
  for plusargs in "${gate_runs[@]}"; do
    for start in 1 2 3; do
      echo "$bench|$plusargs +verilator+rand+reset+2 +verilator+seed+$start|$GATE_PERIOD|PASS" >> "$jobs"
    done
    echo "$bench|$plusargs +verilator+rand+reset+1|$GATE_PERIOD|PASS" >> "$jobs"
  done
done

# ---------------------------------------------------------------- runs
# A run passes when its last line of its own is BENCH PASS, with no BENCH
# FAIL or simulator error, and fails when it ends with BENCH FAIL. Anything
# else (a crash, a timeout, no verdict) is unparsed.
run_one() {
  local bench=$1 plusargs=$2 period=$3 expect=$4
  local name
  name=$(echo "$plusargs" | sed -e 's/+verilator+rand+reset+2 +verilator+seed+/+start=/' \
           -e 's/+verilator+rand+reset+1/+start=ones/' -e 's/^+//' -e 's/ +/,/g')
  local log=$OUT/logs/$bench/$name,period=$period.log
  mkdir -p "$OUT/logs/$bench"
  local started=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$OUT/$bench/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { print to - from }')
  local verdict first
  first=$(grep -m1 -E '^BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
  local last
  last=$(grep -v -E '^- |^$|^SIGNOFF ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -z "$first" ] && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
  elif [ "$status" -eq 0 ] && grep -q '^BENCH FAIL' "$log" && [ "${last#BENCH FAIL}" != "$last" ]; then
    verdict=FAIL
  else
    verdict=UNPARSED
    first="exit $status, last line: $last"
  fi
  printf '%-8s %-8s %-15s %-70s %6.1f s  %s\n' "$verdict" "$expect" "$bench" "$name,period=$period" \
    "$seconds" "$first"
}
export -f run_one
export OUT RUN_SECONDS

results=$OUT/results.txt
started=$SECONDS
tr '\n' '\0' < "$jobs" | xargs -0 -P "$JOBS" -I{} bash -c 'IFS="|" read -r b p t e <<< "$1"; run_one "$b" "$p" "$t" "$e"' _ {} \
  | tee "$results"
report "RUNS $(wc -l < "$jobs") in $((SECONDS - started)) s with $JOBS jobs"

# ---------------------------------------------------------------- summary
# One row per bench, test, seed range and period
report ""
report "$(awk '
  { test = $4; sub(/,.*/, "", test); period = $4; sub(/.*period=/, "", period)
    seed = $4; sub(/.*seed=/, "", seed); sub(/,.*/, "", seed)
    key = $3 " " test " " period; runs[key]++
    if (!(key in low) || seed + 0 < low[key]) low[key] = seed + 0
    if (!(key in high) || seed + 0 > high[key]) high[key] = seed + 0
    if ($1 == "PASS") pass[key]++; else if ($1 == "FAIL") fail[key]++; else unparsed[key]++
    time[key] += $5 }
  END { printf "%-12s %-62s %-9s %7s %5s %5s %5s %5s %7s\n", "bench", "test", "seeds", "period", "runs", "pass",
               "fail", "other", "mean s"
        for (key in runs) { split(key, part, " ")
          printf "%-12s %-62s %-9s %7s %5d %5d %5d %5d %7.1f\n", part[1], part[2], low[key] "-" high[key], part[3],
                 runs[key], pass[key], fail[key], unparsed[key], time[key] / runs[key] } }' "$results" | sort)"

# Expected pass: PASS. Expected fail: FAIL or MISS (a listed miss).
misses=$(awk '($2 == "PASS" && $1 != "PASS") || ($2 != "PASS" && $1 != "FAIL") || $1 == "UNPARSED"' "$results")
listed_misses=$(awk '$2 == "MISS" && $1 == "FAIL"' "$results" | wc -l)
if [ -n "$misses" ]; then
  report ""
  report "$misses"
  problems=$((problems + $(echo "$misses" | wc -l)))
fi
if [ "$(wc -l < "$results")" -ne "$(wc -l < "$jobs")" ]; then
  report "$(($(wc -l < "$jobs") - $(wc -l < "$results"))) runs gave no result line"
  problems=$((problems + 1))
fi

if [ "$listed_misses" -gt 0 ]; then
  report ""
  report "Listed misses, failing as listed ($PROBE_MISSES):"
  report "$(awk '$2 == "MISS" && $1 == "FAIL"' "$results")"
fi
if [ "$problems" -gt 0 ]; then
  if [ "$MODE" = probe ]; then
    report "$verdict_name FAIL $problems problems, $listed_misses listed misses failing as listed"
  else
    report "$verdict_name FAIL $problems problems"
  fi
  exit 1
fi
if [ "$listed_misses" -gt 0 ]; then
  report "$verdict_name PASS except $listed_misses listed misses: every other run has its expected verdict"
else
  report "$verdict_name PASS"
fi
