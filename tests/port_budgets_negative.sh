#!/usr/bin/env bash
# ============================================================================
# tests/port_budgets_negative.sh : port budget check against bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_top/1_synth.v}"
tile_views="${2:-build/sched_tile}"
out="${3:-build/port_budgets_negative}"
failed=0
start=$SECONDS

rm -rf "$out"
mkdir -p "$out"

# Each case runs the check with one input spoiled
expect_failure() {
  local name="$1"
  local pattern="$2"
  local case_netlist="$3"
  shift 3
  if env "$@" tests/port_budgets.sh "$case_netlist" "$tile_views" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "port budgets negative: $name passed"
    failed=1
  elif grep -qF -- "$pattern" "$out/$name.log"; then
    echo "port budgets negative: $name fails as expected: $(grep -m 1 -F -- "$pattern" "$out/$name.log")"
  else
    echo "port budgets negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# axi_rst_n timed against clk in shift mode
mkdir -p "$out/sdc"
cp constraints/sched_top.sdc constraints/sched_top_scan.sdc "$out/sdc"
sed -i 's/{\*}\$control \(-m.*\[get_ports axi_rst_n\]\)/{*}$outside \1/' "$out/sdc/sched_top.sdc"
expect_failure sdc_clock "shift: axi_rst_n SDC input clk 2000 ps, table input axi_clk 2000 ps" "$netlist" BUDGET_SDC_DIR="$out/sdc"

# scan_en given 400 ps in impl mode by the table
sed -E 's/^(``scan_en`` +impl +clk +)0 ps/\1400 ps/' doc/constraints.rst > "$out/scan_en.rst"
expect_failure table_value "impl: scan_en SDC input clk 0 ps, table input clk 400 ps" "$netlist" BUDGET_DOC="$out/scan_en.rst"

# The row of disp_credit left out
grep -v '^``disp_credit`` ' doc/constraints.rst > "$out/no_row.rst"
expect_failure table_row "disp_credit[*] SDC output clk 500 ps, table no row" "$netlist" BUDGET_DOC="$out/no_row.rst"

# A delay that cannot be read
sed -E 's/^(``disp_valid``.*)450 ps/\1450ps/' doc/constraints.rst > "$out/unread.rst"
expect_failure table_unread "unread delay '450ps'" "$netlist" BUDGET_DOC="$out/unread.rst"

# No netlist
expect_failure no_netlist "missing $out/missing.v" "$out/missing.v"

echo "port budgets negative: done in $((SECONDS - start)) s"
exit $failed
