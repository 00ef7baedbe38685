#!/usr/bin/env bash
# ============================================================================
# tests/scan_shift_top.sh : gate-level scan shift of the top with its tiles
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist="${1:-build/sched_top/7_eco.v}"
tile_netlist="${2:-build/sched_tile/7_eco.v}"
out="${3:-build/scan_top/shift}"
top=sched_top
tile=sched_tile
limit="${SCAN_SHIFT_TIMEOUT:-2400}"
start=$SECONDS

fail() {
  echo "scan shift top: $*"
  echo "scan shift top: FAIL after $((SECONDS - start)) s"
  exit 1
}

# Inputs and tools
need() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
  done
}
need python3 timeout
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$top_netlist" ] || fail "no top netlist at $top_netlist"
[ -f "$tile_netlist" ] || fail "no tile netlist at $tile_netlist"
rm -rf "$out"
mkdir -p "$out"

# A database is written out as a netlist first
if [[ "$top_netlist" == *.odb ]]; then
  need openroad
  printf 'read_db %s\nwrite_verilog %s\n' "$top_netlist" "$out/top.v" > "$out/write_netlist.tcl"
  openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "openroad could not write $top_netlist as Verilog"; }
  top_netlist="$out/top.v"
fi
[ -s "$top_netlist" ] || fail "the top netlist $top_netlist is empty"

# The tile body must come from the tile netlist alone
if grep -qE "^\s*module\s+$tile\b" "$top_netlist"; then
  fail "$top_netlist holds a module $tile of its own"
fi

# Typical Liberty of every threshold voltage, read where the kit keeps it
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    lib="$(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -n 1)"
    [ -n "$lib" ] || fail "no $family $vt Liberty under $nldm"
    libs="$libs $lib"
  done
done

# Chains traced through the top and each tile's own chains
step=$SECONDS
# Resets are held inactive, so that no clock gate is held open by a reset.
python3 tests/scan/top_chains.py --netlist "$top_netlist" --top "$top" \
  --tile-netlist "$tile_netlist" --tile "$tile" --out "$out" \
  --clock clk --clock axi_clk --tile-clock clk \
  --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold axi_rst_n=1 --reduce \
  $libs > "$out/chains.log" 2>&1 || { cat "$out/chains.log"; fail "the chains do not trace"; }
cat "$out/chains.log"
chains=$(tail -n +2 "$out/chains.txt" | wc -l)
[ "$chains" -gt 0 ] || fail "no chains in $out/chains.txt"
echo "scan shift top: traced in $((SECONDS - step)) s"

# Logic that reaches only D pins is left out by default. Its nets float, so
# any flop that does not take SI in the shift reads X and fails the compare.
# Verilator has no X, so it always runs the full netlists.
simulator="${SCAN_SHIFT_TOP_SIMULATOR:-icarus}"
netlists="${SCAN_SHIFT_TOP_NETLISTS:-reduced}"
[ "$simulator" = icarus ] || netlists=full
case "$netlists" in
  reduced) sources="$out/top_reduced.v $out/tile_reduced.v" ;;
  full)    sources="$top_netlist $tile_netlist" ;;
  *)       fail "SCAN_SHIFT_TOP_NETLISTS must be reduced or full, not $netlists" ;;
esac
echo "scan shift top: $netlists netlists in $simulator"

# Compile
step=$SECONDS
status=0
case "$simulator" in
  icarus)
    need iverilog vvp
    timeout "$limit" iverilog -g2012 -s scan_shift_top_tb -I "$out" -o "$out/shift.vvp" \
      tests/scan/scan_shift_top_tb.sv "$out/models.v" $sources > "$out/compile.log" 2>&1 || status=$?
    run=(vvp -n "$out/shift.vvp")
    ;;
  verilator)
    # Never -march=native, and at most two jobs while other runs share the machine.
    # The output is cut into many groups, because by default each build job gets
    # one unit of some 190 MB of C++.
    need verilator make g++
    timeout "$limit" verilator --binary --timing --top-module scan_shift_top_tb -Wno-fatal -Wno-lint -Wno-style \
      --verilate-jobs 2 --build-jobs 2 --output-groups 128 --threads 1 --Mdir "$out/obj" -I"$out" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      tests/scan/scan_shift_top_tb.sv "$out/models.v" $sources > "$out/compile.log" 2>&1 || status=$?
    run=("$out/obj/Vscan_shift_top_tb")
    ;;
  *)
    fail "SCAN_SHIFT_TOP_SIMULATOR must be icarus or verilator, not $simulator"
    ;;
esac
if [ "$status" -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  [ "$status" -ne 124 ] || fail "the compile timed out after $limit s"
  fail "$simulator could not compile the bench (exit $status)"
fi
echo "scan shift top: compiled in $((SECONDS - step)) s"

# Shift every chain at once
step=$SECONDS
status=0
timeout "$limit" "${run[@]}" +progress=100 > "$out/shift.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  reached="$(grep '^cycle' "$out/shift.log" | tail -n 1)"
  fail "the simulation timed out after $limit s, at ${reached:-no cycle yet}"
fi
grep -vE '^(cycle [0-9]+ of|SCAN SHIFT PASS$)' "$out/shift.log" | tail -n $((chains + 3))
echo "scan shift top: simulated in $((SECONDS - step)) s"
[ "$status" -eq 0 ] || fail "the simulation ended with exit $status"

# Every chain must report, with bits compared and none wrong
reported=$(grep -cE '^chain [0-9]+: [0-9]+ flops' "$out/shift.log" || true)
[ "$reported" -eq "$chains" ] || fail "$reported of $chains chains reported by the bench"
failing=$(awk '/^chain [0-9]+: [0-9]+ flops/ { sub(":", "", $2); if ($(NF - 1) != 0 || $(NF - 4) == 0) printf " %s", $2 }' \
  "$out/shift.log")
[ -z "$failing" ] || fail "chains failing:$failing"
grep -qx "SCAN SHIFT PASS" "$out/shift.log" || fail "no SCAN SHIFT PASS in $out/shift.log"

echo "SCAN SHIFT PASS"
echo "scan shift top: pass in $((SECONDS - start)) s"
