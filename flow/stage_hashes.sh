#!/usr/bin/env bash
# ============================================================================
# stage_hashes.sh : SHA-256 of each stage's text results in a run folder
# ============================================================================
# Usage: flow/stage_hashes.sh RUN_DIR STAGE...
# Writes RUN_DIR/stages.sha256 with one line per result: stage, kind
# (netlist or def) and hash. 1_synth is the synthesis netlist as written;
# every other stage is read from its database, whose netlist and DEF are
# written anew. A missing database or a failed write stops with an error.
set -euo pipefail
run_dir=$1
shift
work=$run_dir/stage_hashes
rm -rf "$work" && mkdir -p "$work"
out=$run_dir/stages.sha256.new
: > "$out"

for stage in "$@"; do
    if [[ $stage == 1_synth ]]; then
        test -f "$run_dir/1_synth.v" || { echo "missing $run_dir/1_synth.v" >&2; exit 1; }
        echo "1_synth netlist $(sha256sum < "$run_dir/1_synth.v" | cut -d' ' -f1)" >> "$out"
        continue
    fi
    test -f "$run_dir/$stage.odb" || { echo "missing $run_dir/$stage.odb" >&2; exit 1; }
    env DIGEST_DB="$run_dir/$stage.odb" DIGEST_OUT="$work/$stage" \
        openroad -no_init -exit -threads 1 flow/digest.tcl > "$work/$stage.log" 2>&1 \
        || { tail "$work/$stage.log" >&2; echo "digest of $stage failed" >&2; exit 1; }
    for kind in v def; do
        test -s "$work/$stage.$kind" || { echo "digest of $stage wrote no .$kind" >&2; exit 1; }
    done
    echo "$stage netlist $(sha256sum < "$work/$stage.v" | cut -d' ' -f1)" >> "$out"
    echo "$stage def $(sha256sum < "$work/$stage.def" | cut -d' ' -f1)" >> "$out"
    rm -f "$work/$stage.v" "$work/$stage.def"
done
mv "$out" "$run_dir/stages.sha256"
cat "$run_dir/stages.sha256"
