#!/usr/bin/env bash
# ==============================================================================
# prove_mutant.sh   k-induction proof of one mutant against the RTL
# ==============================================================================

set -euo pipefail

usage() {
    echo "usage: prove_mutant.sh PATCH WORK_DIR DEPTH" >&2
    exit 2
}

(( $# == 3 )) || usage
patch_file=$1
work=$2
depth=$3
cases=$(dirname "$patch_file")
name=$(basename "$patch_file" .patch)

# ------------------------------------------------------------------------------
# Mutated copy of the one module that the patch changes
# ------------------------------------------------------------------------------

changed=$(sed -n 's#^+++ b/\(rtl/[^[:space:]]*\).*#\1#p' "$patch_file")
if [[ $(wc -w <<< "$changed") != 1 ]]; then
    echo "PROVE_MUTANT FAIL $name: the patch must change exactly one RTL file" >&2
    exit 1
fi
module=$(basename "$changed" .sv)
harness=${module#sfr_}_pair
if [[ ! -f $cases/$harness.sv ]]; then
    echo "PROVE_MUTANT FAIL $name: no harness $cases/$harness.sv" >&2
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/copy/$(dirname "$changed")"
cp "$changed" "$work/copy/$changed"
patch -s -d "$work/copy" -p1 < "$patch_file"
sed "s/^module $module\b/module ${module}_mutant/" "$work/copy/$changed" > "$work/${module}_mutant.sv"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

sources=(rtl/common/sfr_pkg.sv rtl/pipe/sfr_pipe_pkg.sv rtl/pipe/sfr_desc_in.sv "$changed")
for source in "${sources[@]}"; do
    cp "$source" "$work/"
done
cp "$cases/$harness.sv" "$work/"
files=("${sources[@]##*/}" "${module}_mutant.sv" "$harness.sv")

# Both copies start from zeros, as the sign-off command's own proof does, and
# the logic that they share is merged before the proof, so that the
# induction compares only what the mutant changes.
{
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --top $harness ${files[*]}"
    echo "prep -top $harness"
    echo "flatten"
    echo "setundef -zero -init"
    echo "opt_dff"
    echo "opt_merge"
    echo "opt_clean"
    echo
    echo "[files]"
    printf '%s\n' "${files[@]}"
} > "$work/proof.sby"

status=0
(cd "$work" && timeout 300 sby -f proof.sby > sby.log 2>&1) || status=$?
grep -E 'summary: (engine|successful|counterexample|  failed)' "$work/sby.log" | sed 's/^.*summary: /  /' || true
if (( status == 0 )) && grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "PROVE_MUTANT PASS $name"
else
    echo "PROVE_MUTANT FAIL $name (exit $status)"
    exit 1
fi
