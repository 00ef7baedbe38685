#!/usr/bin/env bash
# ============================================================================
# tests/scan_shift.sh : gate-level scan shift simulation of the tile
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_tile/7_eco.v}"
out="${2:-build/scan_shift}"
top=sched_tile
start=$SECONDS

if [ ! -f "$netlist" ]; then
  echo "scan shift: no netlist at $netlist"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# A database is written out as a netlist first
if [[ "$netlist" == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/netlist.v" > "$out/write_netlist.tcl"
  openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  netlist="$out/netlist.v"
fi

# Typical Liberty of every threshold voltage, read where the kit keeps it
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    libs="$libs $(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* | head -n 1)"
  done
done

# Chains traced from each scan_in through SI and QN, and the cell models
python3 tests/scan/scan_chains.py --netlist "$netlist" --top "$top" --out "$out" \
  --hold scan_en=1 --hold test_mode=1 $libs | tee "$out/chains.log"

# Shift with the chain lengths found, then the last 200 cycles as activity
iverilog -g2012 -I "$out" -o "$out/shift.vvp" tests/scan/scan_shift_tb.sv "$out/models.v" "$netlist" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/shift.vvp" +vcd="$out/shift.vcd" +power_cycles=200 | tee "$out/shift.log"
if ! grep -qx "SCAN SHIFT PASS" "$out/shift.log"; then
  echo "scan shift: FAIL after $((SECONDS - start)) s"
  exit 1
fi

if [ "${SCAN_SHIFT_POWER:-1}" = 1 ]; then
  SHIFT_LIBS="$libs" SHIFT_NETLIST="$netlist" SHIFT_TOP="$top" SHIFT_VCD="$out/shift.vcd" \
    SHIFT_SCOPE=scan_shift_tb/dut SHIFT_SPEF="${SCAN_SHIFT_SPEF:-}" \
    sta -no_splash -exit tests/scan/shift_power.tcl > "$out/shift_power.log" 2>&1
  grep -q "^Annotated" "$out/shift_power.log" || { echo "scan shift: no activity annotated"; exit 1; }
  grep -A 12 "^Group" "$out/shift_power.log" | tee "$out/shift_power.txt"
  grep -q "^Total" "$out/shift_power.txt" || { echo "scan shift: no power report"; exit 1; }
fi

echo "scan shift: pass in $((SECONDS - start)) s"
