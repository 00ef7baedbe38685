#!/usr/bin/env bash
# ============================================================================
# four_state_negative.sh : the four-state check fails on a missing reset
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d /tmp/four_state_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Copy with the credit output's reset removed
cp "$root"/rtl/*.sv "$work/"
sed -i "s/      disp_credit <= '0;//" "$work/top_credit.sv"
if cmp -s "$root/rtl/top_credit.sv" "$work/top_credit.sv"; then
  echo "FAIL: the reset to remove was not found"
  exit 1
fi

if bash "$root/tests/four_state_reset.sh" "$work" > "$work/check.log" 2>&1; then
  tail -n 5 "$work/check.log"
  echo "FAIL: the four-state check passed a design without the credit reset"
  exit 1
fi
grep -m 3 "^X on" "$work/check.log"
echo "PASS: the four-state check fails without the credit reset"
