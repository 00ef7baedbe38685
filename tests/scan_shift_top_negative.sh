#!/usr/bin/env bash
# ============================================================================
# tests/scan_shift_top_negative.sh : top scan shift check on broken netlists
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist="${1:-build/sched_top/7_eco.v}"
tile_netlist="${2:-build/sched_tile/7_eco.v}"
out="${3:-build/scan_top/negative}"
failed=0

rm -rf "$out"
mkdir -p "$out/good"

# Chain order of the good netlists, without the simulation
if [[ "$top_netlist" == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$top_netlist" "$out/top.v" > "$out/write_netlist.tcl"
  openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || exit 1
  top_netlist="$out/top.v"
fi
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=""
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    libs="$libs $(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* | head -n 1)"
  done
done
python3 tests/scan/top_chains.py --netlist "$top_netlist" --top sched_top --tile-netlist "$tile_netlist" \
  --tile sched_tile --out "$out/good" --clock clk --clock axi_clk $libs > "$out/good.log" 2>&1 \
  || { echo "scan shift top negative: the good netlists do not trace"; tail -n 20 "$out/good.log"; exit 1; }

# Expects a failure of tests/scan_shift_top.sh with a given line
expect_failure() {
  local name="$1"
  local top="$2"
  local tile="$3"
  local pattern="$4"
  local start=$SECONDS
  if tests/scan_shift_top.sh "$top" "$tile" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "scan shift top negative: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "scan shift top negative: $name fails as expected in $((SECONDS - start)) s:" \
      "$(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "scan shift top negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# Missing tile netlist
expect_failure missing_tile "$top_netlist" "$out/none.v" "no tile netlist at"

# Top chain 40 cut in its middle
python3 tests/scan/break_netlist.py --netlist "$top_netlist" --out "$out/top_cut.v" --pin SI \
  --chain-middle "$out/good/chain_order.txt" 40 || exit 1
expect_failure top_cut "$out/top_cut.v" "$tile_netlist" "sched_top: chain 40 is broken after"

# Chains 33 and 34 exchange their second halves, so each ends at the other's port
python3 tests/scan/swap_links.py --netlist "$top_netlist" --out "$out/top_swap.v" \
  --order "$out/good/chain_order.txt" --pair 33 600 34 600 || exit 1
expect_failure top_swap "$out/top_swap.v" "$tile_netlist" "sched_top: chain 33 ends at scan_out\[34\], not at scan_out\[33\]"

# Chains 36 (clk) and 44 (axi_clk) exchange a middle piece and still end at their own ports
python3 tests/scan/swap_links.py --netlist "$top_netlist" --out "$out/top_domains.v" \
  --order "$out/good/chain_order.txt" --pair 36 30 44 30 --pair 36 60 44 60 || exit 1
expect_failure top_domains "$out/top_domains.v" "$tile_netlist" "sched_top: chain 36 mixes clock domains"

# Chain 41 skips flops 500 to 519, which close into a ring of their own
python3 tests/scan/swap_links.py --netlist "$top_netlist" --out "$out/top_loop.v" \
  --order "$out/good/chain_order.txt" --pair 41 500 41 520 || exit 1
expect_failure top_loop "$out/top_loop.v" "$tile_netlist" "sched_top: 20 scan flops off every chain form a loop"

# Tile chain 2 cut in its middle, which breaks top chains 2, 6 and on to 30
python3 tests/scan/break_netlist.py --netlist "$tile_netlist" --out "$out/tile_cut.v" --pin SI \
  --chain-middle "$out/good/tile_chain_order.txt" 2 || exit 1
expect_failure tile_cut "$top_netlist" "$out/tile_cut.v" \
  "sched_top: chain 2 enters u_tile0 at scan_in\[2\], and in sched_tile chain 2 is broken after"

# Failures that only the simulation sees: one top flop out of shift mode, and
# one tile clock gate that ignores scan_en
python3 tests/scan/break_netlist.py --netlist "$top_netlist" --out "$out/top_shift_low.v" --pin SE \
  --chain-middle "$out/good/chain_order.txt" 38 || exit 1
expect_failure top_shift_low "$out/top_shift_low.v" "$tile_netlist" "scan shift top: chains failing: 38$"

python3 tests/scan/break_netlist.py --netlist "$tile_netlist" --out "$out/tile_gate.v" --pin SE \
  --master ICG || exit 1
expect_failure tile_gate "$top_netlist" "$out/tile_gate.v" "scan shift top: chains failing: [0-9]"

exit $failed
