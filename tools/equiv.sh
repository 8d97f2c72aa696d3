#!/usr/bin/env bash
# ==============================================================================
# equiv.sh   Proof of a netlist against its RTL
# ==============================================================================

set -euo pipefail

# The checker refuses paths through symbolic links and inputs in its own
# working folder, so it runs in the real folder with its inputs in in/.
work=$(realpath -m "$EQ_DIR")
mkdir -p "$(dirname "$work")"
exec 9> "$work.lock"
flock 9
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Netlist of a database
# ------------------------------------------------------------------------------

netlist=$EQ_NETLIST
if [[ $netlist == *.odb ]]; then
    netlist=$work/database.v
    {
        echo "read_db $(realpath "$EQ_NETLIST")"
        echo "write_verilog -remove_cells {${EQ_REMOVE_CELLS:-}} $netlist"
    } > "$work/database.tcl"
    "$PNR_TOOL" -exit -no_init -threads 1 "$work/database.tcl" > "$work/database.log" 2>&1 \
        || { tail -n 20 "$work/database.log"; echo "equiv: no netlist from $EQ_NETLIST" >&2; exit 4; }
fi

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

scan=${EQ_SCAN:-auto}
if [[ $scan == auto ]]; then
    if grep -Eq '^[[:space:]]*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[[:space:]]' "$netlist"; then
        scan=1
    else
        scan=0
    fi
fi

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

reference=(ref --top "$EQ_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings"
           --threads "$EQ_THREADS")
for lib in $EQ_LIBS $EQ_MACRO_LIBS; do
    reference+=(--lib "$lib")
done
for module in ${EQ_BLACKBOXES:-}; do
    reference+=(--blackbox "$module")
done
for directory in ${EQ_INCLUDE_DIRS:-}; do
    reference+=(-I "$directory")
done
for define in ${EQ_DEFINES:-}; do
    reference+=(-D "$define")
done
if [[ $scan == 1 ]]; then
    for port in $EQ_SCAN_OUTPUTS; do
        reference+=(--remove-port "$port")
    done
fi
"$SYNTH_TOOL" "${reference[@]}" $EQ_FILES > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; echo "equiv: reference not written" >&2; exit 4; }

# ------------------------------------------------------------------------------
# Candidate
# ------------------------------------------------------------------------------

if [[ $scan == 1 ]]; then
    python3 tools/strip_ports.py --top "$EQ_TOP" $(printf -- '--port %s ' $EQ_SCAN_OUTPUTS) \
        "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi

hints=""
if [[ -n ${EQ_STAGES:-} && -d $EQ_STAGES ]]; then
    cp -r "$EQ_STAGES" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# An x, undriven net or case pragma of the RTL may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quote_list() {
    local item items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

libraries=()
for lib in $EQ_LIBS $EQ_MACRO_LIBS; do
    libraries+=("$(realpath "$lib")")
done
read -r -a clocks <<< "$EQ_CLOCKS"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQ_TOP'"
    echo "verilog_design2_top: '$EQ_TOP'"
    echo "liberty_files: $(quote_list "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote_list "${clocks[@]}")"
    if (( ${#clocks[@]} > 1 )); then
        echo "control_rule: off"
    fi
    if [[ $scan == 1 ]]; then
        echo "constants: {$EQ_SCAN_ENABLE: 0}"
    fi
    [[ -n $hints ]] && echo "$hints"
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

status=0
(cd "$work" && "$EQUIV_TOOL" --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict:" "$work/run.log" | tail -n 1 > "$work/verdict.txt" || true
if [[ ! -s $work/verdict.txt ]]; then
    tail -n 20 "$work/run.log"
    echo "no verdict (exit $status)" > "$work/verdict.txt"
fi
echo "EQUIV_EXIT $status"
cat "$work/verdict.txt"
exit "$status"
