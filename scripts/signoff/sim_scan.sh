#!/usr/bin/env bash
# ==============================================================================
# sim_scan.sh : scan chain flush on a final netlist
# ==============================================================================

set -euo pipefail

level=$1
build=$SIM_BUILD/scan_$level
cells=$SIM_BUILD/cells.v
models=tb/models
started=$SECONDS

case $level in
  vsc_pipe) netlists=("$SIM_PIPE_NETLIST");                     define=() ;;
  vsc_top)  netlists=("$SIM_TOP_NETLIST" "$SIM_PIPE_NETLIST");  define=(-DSCAN_TOP) ;;
  *)        echo "sim_scan.sh: no level $level" >&2; exit 1 ;;
esac

for file in "${netlists[@]}" "$SIM_LIBERTY" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "sim_scan.sh: $file is missing or empty" >&2
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Chains traced through the netlist
# ------------------------------------------------------------------------------

netlist_arguments=()
for file in "${netlists[@]}"; do
  netlist_arguments+=(--netlist "$file")
done

taskset -c "$SIM_CPUS" python3 scripts/signoff/sim_chains.py --liberty "$SIM_LIBERTY" "${netlist_arguments[@]}" \
  --top "$level" --allow 'RM_IHPSG13_.*' --out "$build/chains.txt" \
  | tee "$build/trace.log"

# the testbench's port width follows the netlist's
chains=$(wc -l < "$build/chains.txt")
define+=(-DSCAN_CHAINS=$chains)

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------

taskset -c "$SIM_CPUS" verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -j 1 --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module vsc_scan_tb "${define[@]}" --Mdir "$build/obj" -o scan_tb \
  "$cells" tb/netlist/sg13g2_clock_gates.v \
  $models/vsc_tb_sram_pkg.sv $models/vsc_tb_bist_enable_check.sv \
  $models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  $models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  "${netlists[@]}" tb/netlist/vsc_scan_tb.sv > "$build/build.log" 2>&1

taskset -c "$SIM_CPUS" "$build/obj/scan_tb" +chains="$build/chains.txt" +verilator+rand+reset+2 \
  > "$build/run.log" 2>&1 || true
grep '^chain ' "$build/run.log" || true

if ! grep -q '^SCAN PASS$' "$build/run.log" || grep -q 'SCAN FAIL' "$build/run.log"; then
  echo "sim_scan.sh: $level flush failed, see $build/run.log" >&2
  exit 1
fi

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

lengths=$(awk '{print $2}' "$build/chains.txt" | sort -n | uniq | paste -sd/)
printf '%-17s PASS  %s chains of %s registers flushed  (%s s)\n' "sim-scan-${level#vsc_}" \
  $chains "$lengths" $((SECONDS - started)) >> "$SIM_BUILD/summary.txt"
