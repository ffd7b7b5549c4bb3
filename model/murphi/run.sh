#!/usr/bin/env bash
# ============================================================================
# run.sh : check the Murphi protocol models with Rumur
# ============================================================================
#
# Needs the rumur package (apt-get install -y rumur) and a C compiler.
# Usage: model/murphi/run.sh [build folder], default build/murphi.

set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$model_dir/../.." && pwd)
build_dir=${1:-$repo_dir/build/murphi}
threads=2
time_limit=300

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# Build and run one model, print its outcome, return 0 on no error
# ----------------------------------------------------------------------------
check() {
  local name=$1
  local source=$2
  local deadlock=$3
  local log=$build_dir/$name.log

  if [ ! -f "$source" ]; then
    echo "FAIL: $source missing" >&2
    exit 1
  fi
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
      --symmetry-reduction heuristic --counterexample-trace diff \
      --output "$build_dir/$name.c" "$source"; then
    echo "FAIL: rumur rejected $source" >&2
    exit 1
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "FAIL: $name.c does not compile" >&2
    exit 1
  fi

  local start=$SECONDS
  local status=0
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1 || status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  echo "$name: ${states:-no state count} in $((SECONDS - start)) s"

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $time_limit s" >&2
    exit 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL: $name gave no result, see $log" >&2
    exit 1
  fi
  if grep -q "No error found" "$log"; then
    return 0
  fi
  awk '/error trace for the error/ { found = 1; next }
       found && NF { sub(/^[ \t]+/, ""); print "  counterexample: " $0; exit }' "$log"
  return 1
}

# ----------------------------------------------------------------------------
# Copy of a model with one constant set to false
# ----------------------------------------------------------------------------
variant() {
  local source=$1
  local constant=$2
  local target=$build_dir/$(basename "$source" .m)_no_${constant,,}.m

  sed "s/^\( *$constant *:\) *true;/\1 false;/" "$source" > "$target"
  if ! grep -q "^ *$constant *: *false;" "$target"; then
    echo "FAIL: constant $constant not found in $source" >&2
    exit 1
  fi
  echo "$target"
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
failures=0
check cache_protocol "$model_dir/cache_protocol.m" stuck || failures=$((failures + 1))
check blend_pipeline "$model_dir/blend_pipeline.m" stuttering || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Variants that must fail
# ----------------------------------------------------------------------------
# Each variant drops one rule of the design, so a model that stops finding
# the counterexample has lost coverage.
for constant in VOLUME_BARRIER DEMAND_TAKES_ANNOUNCED; do
  source=$(variant "$model_dir/cache_protocol.m" "$constant")
  if check "cache_protocol_no_${constant,,}" "$source" stuck; then
    echo "FAIL: no counterexample without $constant" >&2
    failures=$((failures + 1))
  fi
done
for constant in INTERLOCK SWAP_AFTER_DRAIN; do
  source=$(variant "$model_dir/blend_pipeline.m" "$constant")
  if check "blend_pipeline_no_${constant,,}" "$source" stuttering; then
    echo "FAIL: no counterexample without $constant" >&2
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model checks" >&2
  exit 1
fi
echo "PASS: protocol models"
