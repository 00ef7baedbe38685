#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh : four-state reset check with Icarus Verilog
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set, the ICG cell model cannot be found"
  exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

work=$(mktemp -d /tmp/four_state.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Elaborate
# Icarus cannot index packed multi-dimensional arrays with loop variables,
# which the RTL does throughout, so Yosys elaborates the RTL first and
# Icarus simulates that Verilog. Flip-flops stay flip-flops with no initial
# value, so every one of them starts unknown.
sources=("$rtl_dir/sched_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = sched_pkg.sv ] || sources+=("$file")
done
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
if ! TMPDIR=/tmp yosys -q -l "$work/elaborate.log" -p "
    read_liberty -lib $liberty
    read_slang ${sources[*]} --top sched_top
    prep -top sched_top -flatten
    opt_clean
    write_verilog -noattr $work/sched_top_elaborated.v" > /dev/null 2>&1; then
  tail -n 20 "$work/elaborate.log"
  echo "FAIL: elaboration"
  exit 1
fi

# Compile
if ! iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "$cell_model" \
     "$work/sched_top_elaborated.v" "$root/tests/cases/four_state_tb.sv" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FAIL: compile"
  exit 1
fi

# Simulate
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
cat "$work/sim.log"
if ! grep -q "^FOUR_STATE_END" "$work/sim.log"; then
  echo "FAIL: simulation did not reach its end"
  exit 1
fi
if grep -q "^X on" "$work/sim.log"; then
  echo "FAIL: unknown values after reset"
  exit 1
fi
echo "PASS: no unknown values after reset"
