#!/usr/bin/env bash
# ==============================================================================
# unit_sims.sh : four-state unit simulations of the clock crossings
# ==============================================================================

set -euo pipefail

# RTL from another tree, such as an older commit, can be given in place of
# this checkout's.

root=${1:-.}
build=${2:-build/unit}
cpus=${UNIT_CPUS:-0-$(($(nproc) - 1))}
started=$SECONDS

for tool in iverilog vvp yosys; do
  if ! command -v $tool >/dev/null; then
    echo "unit_sims.sh: $tool is not installed" >&2
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"

units=(
  $root/rtl/common/vsc_pkg.sv
  $root/rtl/common/vsc_sync.sv
  $root/rtl/common/vsc_reset_sync.sv
  $root/rtl/common/vsc_clock_gate.sv
  $root/rtl/top/vsc_clkrst.sv
  $root/rtl/top/vsc_apb.sv
  $root/rtl/top/vsc_regs.sv
  $root/rtl/top/vsc_tap.sv
  $root/rtl/top/vsc_mbist.sv
)
bench=(tb/unit/vsc_tb_crossing.sv tb/unit/vsc_tb_held_data.sv tb/unit/vsc_reset_crossing_tb.sv)
cells=tb/netlist/sg13g2_clock_gates.v

# ------------------------------------------------------------------------------
# RTL view
# ------------------------------------------------------------------------------
# Icarus takes an X in an if condition as false, so the RTL view checks the
# held data and the outcomes of the accesses, but hides most unknown levels.

taskset -c "$cpus" iverilog -g2012 -s vsc_reset_crossing_tb -o "$build/rtl.vvp" \
  -y "$root/rtl/top" -y "$root/rtl/common" -Y .sv \
  "$cells" "${units[@]}" "${bench[@]}" > "$build/rtl_build.log" 2>&1 || {
    grep -E 'error|sorry' "$build/rtl_build.log" | head -20 >&2
    echo "unit_sims.sh: Icarus cannot build the RTL view, see $build/rtl_build.log" >&2
    exit 1
  }

# ------------------------------------------------------------------------------
# Gate view
# ------------------------------------------------------------------------------
# Generic gates keep the X of a late level through every mux and gate. Enable
# and synchronous-reset flops are left out, because a flop written with
# "if (enable)" would hold its value on an X enable.

cat > "$build/gates.ys" <<EOF
read_verilog -lib $cells
read_slang -y $root/rtl/top -y $root/rtl/common -Y .sv ${units[*]} --top vsc_clkrst --top vsc_apb --top vsc_regs --top vsc_tap --top vsc_mbist --ignore-assertions
proc
setattr -mod -unset top
flatten
opt -nodffe -nosdff
techmap
opt -nodffe -nosdff
dffunmap
clean -purge
write_verilog -noattr $build/units_gates.v
EOF

taskset -c "$cpus" yosys -q -l "$build/gates_yosys.log" "$build/gates.ys" > /dev/null 2>&1 || {
  grep -E 'ERROR|error' "$build/gates_yosys.log" | head -20 >&2
  echo "unit_sims.sh: Yosys cannot build the gate view, see $build/gates_yosys.log" >&2
  exit 1
}

taskset -c "$cpus" iverilog -g2012 -DGATE_VIEW -s vsc_reset_crossing_tb -o "$build/gates.vvp" \
  "$cells" "$build/units_gates.v" "${bench[@]}" > "$build/gates_build.log" 2>&1 || {
    grep -E 'error|sorry' "$build/gates_build.log" | head -20 >&2
    echo "unit_sims.sh: Icarus cannot build the gate view, see $build/gates_build.log" >&2
    exit 1
  }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0
for view in rtl gates; do
  taskset -c "$cpus" vvp -n "$build/$view.vvp" > "$build/$view.log" 2>&1 || true
  if grep -q '^CROSSING PASS$' "$build/$view.log" && ! grep -q 'CROSSING FAIL' "$build/$view.log"; then
    echo "$view view: PASS"
  else
    echo "$view view: FAIL"
    status=1
  fi
  grep -E '^(APB|TAP|unknown level|held data|outcome|core state copy):' "$build/$view.log" | sed 's/^/  /' || true
  grep 'CROSSING FAIL' "$build/$view.log" | head -"${UNIT_FAIL_LINES:-20}" | sed 's/^/  /' || true
done

echo "unit simulations: $((SECONDS - started)) s, logs in $build"
exit $status
