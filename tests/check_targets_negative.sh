#!/usr/bin/env bash
# ============================================================================
# check_targets_negative.sh : the target check fails on bad tiles
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
placed=$(realpath -m "${1:-$root/build/sched_tile/4_place.odb}")
if [ ! -f "$placed" ]; then
  echo "FAIL: $placed is missing"
  exit 1
fi
work=$(mktemp -d /tmp/bad_tile.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Each case edits a copy of the placed tile and names the line it must fail
bad_copy() {
  local name="$1" expected="$2" edit="$3"
  mkdir -p "$work/$name"
  cat > "$work/$name/edit.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
$edit
write_db $work/$name/4_place.odb
TCL
  if ! openroad -exit -no_splash "$work/$name/edit.tcl" > "$work/$name/edit.log" 2>&1; then
    tail -n 20 "$work/$name/edit.log"
    echo "FAIL: the $name copy could not be made"
    return 1
  fi
  if (cd "$root" && LEVEL=sched_tile BUILD_DIR=$work/$name openroad -exit -no_splash flow/check_targets.tcl) \
      > "$work/$name/check.log" 2>&1; then
    tail -n 20 "$work/$name/check.log"
    echo "FAIL: the target check passed the $name copy"
    return 1
  fi
  if ! grep -q "^FAIL *$expected" "$work/$name/check.log"; then
    tail -n 20 "$work/$name/check.log"
    echo "FAIL: the $name copy failed, but not on $expected"
    return 1
  fi
  grep "^FAIL" "$work/$name/check.log" | head -n 5
  echo "PASS: the target check fails the $name copy on $expected"
}

status=0

# clk on the east edge
bad_copy clock_pin "pin sides" '
set die [$block getDieArea]
set east [expr {[$die xMax] / 1000.0}]
set middle [expr {[$die yMax] / 2000.0}]
place_pin -pin_name clk -layer M4 -location [list $east $middle] -pin_size {0.05 0.05} -force_to_die_boundary
' || status=1

# The first flop of chain 0 taken off it
bad_copy broken_chain "scan chain" '
set nets [list [[$block findBTerm "scan_in\[0\]"] getNet]]
while {[llength $nets] > 0 && ![info exists flop]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
[$flop findITerm SI] disconnect
' || status=1

exit $status
