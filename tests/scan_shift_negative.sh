#!/usr/bin/env bash
# ============================================================================
# tests/scan_shift_negative.sh : scan shift check against broken netlists
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_tile/7_eco.v}"
out="${2:-build/scan_shift_negative}"
failed=0

rm -rf "$out"
mkdir -p "$out"

# Chain order of the good netlist, without the simulation
if [[ "$netlist" == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/good.v" > "$out/write_netlist.tcl"
  openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || exit 1
  netlist="$out/good.v"
fi
mkdir -p "$out/good"
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    libs="$libs $(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* | head -n 1)"
  done
done
python3 tests/scan/scan_chains.py --netlist "$netlist" --top sched_tile --out "$out/good" $libs \
  > "$out/good.log" 2>&1 || { echo "scan shift negative: the good netlist does not trace"; cat "$out/good.log"; exit 1; }

# Expects a failure of tests/scan_shift.sh with a given line
expect_failure() {
  local name="$1"
  local pattern="$2"
  if SCAN_SHIFT_POWER=0 tests/scan_shift.sh "$out/$name.v" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "scan shift negative: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "scan shift negative: $name fails as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "scan shift negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# Chain 1 cut in its middle
python3 tests/scan/break_netlist.py --netlist "$netlist" --out "$out/chain_cut.v" --pin SI \
  --chain-middle "$out/good/chain_order.txt" 1 || exit 1
expect_failure chain_cut "chain 1 is broken"

# One clock gate that ignores scan_en, which only the simulation sees
python3 tests/scan/break_netlist.py --netlist "$netlist" --out "$out/gate_test_low.v" --pin SE \
  --master ICG || exit 1
expect_failure gate_test_low "SCAN SHIFT FAIL"

exit $failed
