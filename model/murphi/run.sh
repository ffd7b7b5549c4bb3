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
# Copy of a model with constants set, NAME=VALUE each
# ----------------------------------------------------------------------------
configure() {
  local source=$1
  local target=$2
  shift 2

  if [ ! -f "$source" ]; then
    echo "FAIL: $source missing" >&2
    exit 1
  fi
  cp "$source" "$target"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    sed -i "s/^\( *$constant *:\) *[a-z0-9]*;/\1 $value;/" "$target"
    if ! grep -q "^ *$constant *: *$value;" "$target"; then
      echo "FAIL: constant $constant not found in $source" >&2
      exit 1
    fi
  done
}

# ----------------------------------------------------------------------------
# Build and run one model, print its outcome, return 0 on no error
# ----------------------------------------------------------------------------
check() {
  local name=$1
  local source=$2
  local deadlock=$3
  shift 3
  local model=$build_dir/$name.m
  local log=$build_dir/$name.log

  configure "$source" "$model" "$@"
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
      --symmetry-reduction heuristic --counterexample-trace diff \
      --output "$build_dir/$name.c" "$model"; then
    echo "FAIL: rumur rejected $model" >&2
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
# Configurations
# ----------------------------------------------------------------------------
# The cache model runs twice, because both halves together exceed the time
# limit: two pipes' fills with three commands a frame, BIST starts and a core
# reset but no samples, and one pipe's samples, demand fetches and next-tile
# list with larger queues.
cache=$model_dir/cache_protocol.m
fills="PIPES=2 BUDGET=3 WINDOW=1 SAMPLES=1 WITH_SAMPLES=false TEST_EVENTS=true"
samples="PIPES=1 BUDGET=3 WINDOW=2 SAMPLES=2 WITH_SAMPLES=true TEST_EVENTS=false"

failures=0
check cache_fills "$cache" stuck $fills || failures=$((failures + 1))
check cache_samples "$cache" stuck $samples || failures=$((failures + 1))
check blend_pipeline "$model_dir/blend_pipeline.m" stuttering || failures=$((failures + 1))

# ----------------------------------------------------------------------------
# Variants that must fail
# ----------------------------------------------------------------------------
# Each variant drops one rule of the design, in the configuration where its
# fault can happen, so a model that stops finding the counterexample has
# lost coverage.
must_fail() {
  local name=$1
  shift
  if check "$name" "$@"; then
    echo "FAIL: no counterexample in $name" >&2
    failures=$((failures + 1))
  fi
}

for constant in VOLUME_BARRIER MERGE_BEFORE_FIRST_BEAT FILL_BY_SLOT FILLING_SLOT_KEPT \
                BIST_WAITS_FOR_FETCH RESET_CLEARS_FETCH; do
  must_fail "cache_fills_no_${constant,,}" "$cache" stuck $fills "$constant=false"
done
for constant in DEMAND_TAKES_ANNOUNCED NEXT_TILE_PRIORITY; do
  must_fail "cache_samples_no_${constant,,}" "$cache" stuck $samples "$constant=false"
done
for constant in INTERLOCK SWAP_AFTER_DRAIN; do
  must_fail "blend_pipeline_no_${constant,,}" "$model_dir/blend_pipeline.m" stuttering "$constant=false"
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model checks" >&2
  exit 1
fi
echo "PASS: protocol models"
