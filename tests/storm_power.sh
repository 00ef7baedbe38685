#!/usr/bin/env bash
# ============================================================================
# tests/storm_power.sh : tile power on the chain-storm run, gate level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_tile/7_eco.v}"
spef="${2:-build/sched_tile/7_eco.spef}"
out="${3:-build/storm_power}"
activity="${STORM_ACTIVITY:-}"
jobs="${STORM_JOBS:-2}"
start=$SECONDS

fail() {
  echo "storm power: FAIL, $*"
  exit 1
}

for file in "$netlist" "$spef" $activity; do
  [ -s "$file" ] || fail "no netlist, parasitics or activity at $file"
done
rm -rf "$out"
mkdir -p "$out"

# Typical Liberty of every threshold voltage, as for the shift power
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    libs="$libs $(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* | head -n 1)"
  done
done

# Cell models from Liberty, written by the chain tracer
python3 tests/scan/scan_chains.py --netlist "$netlist" --top sched_tile --out "$out" $libs \
  > "$out/chains.log" 2>&1 || { cat "$out/chains.log"; fail "no cell models"; }

# The netlist takes its own module name behind the shim
sed 's/^module sched_tile (/module sched_tile_routed (/' "$netlist" > "$out/tile_routed.v"
grep -q '^module sched_tile_routed (' "$out/tile_routed.v" || fail "no module sched_tile in $netlist"

# ----------------------------------------------------------------------------
# Chain storm on the netlist in every tile
# ----------------------------------------------------------------------------

# An activity file given by STORM_ACTIVITY stands in for the run
if [ -z "$activity" ]; then
  bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sched_tile.json"))["bench"]["files"]))')
  verilator --cc --exe --main --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --top-module storm_tb --Mdir "$out/obj" -o storm --output-groups 4 -Irtl -Imodel -Itb \
    tests/power/storm.vlt "$out/models.v" "$out/tile_routed.v" tests/power/tile_shim.sv \
    $bench_files tests/power/storm_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "bench build"; }

  # The compiler runs once Verilator has exited, so that both never hold
  # memory together, and at -O0, which compiles the netlist several times faster.
  make -C "$out/obj" -f Vstorm_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 storm \
    >> "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "bench compile"; }
  echo "storm power: built in $((SECONDS - start)) s"

  "$out/obj/storm" +test=workload +power_storm +period_ns=1 +saif="$out/activity.saif" > "$out/run.log" 2>&1
  status=$?
  grep -E "^(FIGURE|CHECK workload|BENCH)" "$out/run.log"
  [ $status -eq 0 ] || fail "bench ended with status $status"
  grep -q "BENCH FAIL" "$out/run.log" && fail "the chain storm fails on the netlist"
  grep -qx "BENCH PASS" "$out/run.log" || fail "the chain storm does not pass on the netlist"
  [ -s "$out/activity.saif" ] || fail "no activity file"
  activity="$out/activity.saif"
fi

# ----------------------------------------------------------------------------
# Power at TT with parasitics
# ----------------------------------------------------------------------------

STORM_LIBS="$libs" STORM_NETLIST="$out/tile_routed.v" STORM_SPEF="$spef" STORM_SAIF="$activity" \
  STORM_SCOPE=storm_tb/bench/dut/u_tile0/u_routed \
  sta -no_splash -exit tests/power/storm_power.tcl > "$out/power.log" 2>&1 || fail "power report"
grep -E "^(Annotated|saif|unannotated)" "$out/power.log"
unannotated=$(awk '$1 == "unannotated" {print $2}' "$out/power.log")
[ -n "$unannotated" ] || fail "no activity annotation report"
[ "$unannotated" -eq 0 ] || fail "$unannotated pins without activity"
grep -A 12 "^Group" "$out/power.log" > "$out/power.txt"
grep -q "^Total" "$out/power.txt" || fail "no power report"
cat "$out/power.txt"
echo "storm power: done in $((SECONDS - start)) s"
