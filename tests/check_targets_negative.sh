#!/usr/bin/env bash
# ============================================================================
# check_targets_negative.sh : the target check fails on a misplaced pin
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
placed=$root/build/sched_tile/4_place.odb
if [ ! -f "$placed" ]; then
  echo "FAIL: $placed is missing"
  exit 1
fi
work=$(mktemp -d /tmp/bad_tile.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Copy of the placed tile with clk on the east edge
cat > "$work/move_pin.tcl" <<TCL
read_db $placed
set die [[ord::get_db_block] getDieArea]
set east [expr {[\$die xMax] / 1000.0}]
set middle [expr {[\$die yMax] / 2000.0}]
place_pin -pin_name clk -layer M4 -location [list \$east \$middle] -pin_size {0.05 0.05} -force_to_die_boundary
write_db $work/4_place.odb
TCL
if ! openroad -exit -no_splash "$work/move_pin.tcl" > "$work/move.log" 2>&1; then
  tail -n 20 "$work/move.log"
  echo "FAIL: the bad copy could not be made"
  exit 1
fi

if (cd "$root" && LEVEL=sched_tile BUILD_DIR=$work openroad -exit -no_splash flow/check_targets.tcl) > "$work/check.log" 2>&1; then
  tail -n 20 "$work/check.log"
  echo "FAIL: the target check passed a tile with clk on the east edge"
  exit 1
fi
grep "FAIL" "$work/check.log" | head -n 5
echo "PASS: the target check fails with clk on the east edge"
