#!/usr/bin/env bash
# ============================================================================
# check_top_targets_negative.sh : the target check fails on bad tops
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
placed=$(realpath -m "${1:-$root/build/sched_top/4_place.odb}")
work=$(realpath -m "${2:-$root/build/check_top_negative}")
tile_dir=$(realpath -m "${TILE_BUILD_DIR:-$root/build/sched_tile}")
start=$SECONDS
for file in "$placed" "$tile_dir/sched_tile_ss.lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# The check in func mode, on a database in a folder of its own
check() {
  (cd "$root" && LEVEL=sched_top BUILD_DIR="$1" TILE_BUILD_DIR="$tile_dir" SIGNOFF_MODE=func \
    openroad -exit -no_splash -threads 4 flow/check_targets.tcl) > "$1/check.log" 2>&1
}

# ----------------------------------------------------------------------------
# The placed top as it is
# ----------------------------------------------------------------------------

mkdir -p "$work/placed"
ln -s "$placed" "$work/placed/4_place.odb"
check "$work/placed"
grep -E "^(PASS|FAIL)|check_targets" "$work/placed/check.log"
echo "placed top checked after $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------

# Each case edits a copy of the placed top and names the line of the check,
# or of the floorplan check within it, that must pass on the placed top and
# fail on the copy
bad_copy() {
  local name="$1" passed="$2" failed="$3" edit="$4"
  if ! grep -Eq "^$passed" "$work/placed/check.log"; then
    echo "FAIL: the placed top does not show '$passed', so the $name copy proves nothing"
    return 1
  fi
  mkdir -p "$work/$name"
  cat > "$work/$name/edit.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
$edit
write_db $work/$name/4_place.odb
TCL
  if ! openroad -exit -no_splash -threads 4 "$work/$name/edit.tcl" > "$work/$name/edit.log" 2>&1; then
    tail -n 20 "$work/$name/edit.log"
    echo "FAIL: the $name copy could not be made"
    return 1
  fi
  if check "$work/$name"; then
    tail -n 20 "$work/$name/check.log"
    echo "FAIL: the target check passed the $name copy"
    return 1
  fi
  if ! grep -Eq "^$failed" "$work/$name/check.log"; then
    grep -E "^(FAIL|MISS)|Error" "$work/$name/check.log" | head -n 10
    echo "FAIL: the $name copy failed, but without '$failed'"
    return 1
  fi
  grep -E "^$failed" "$work/$name/check.log" | cut -c 1-300
  echo "PASS: the target check fails the $name copy with '$failed' ($((SECONDS - start)) s)"
}

# First flop reached from a net through buffers and inverters
first_flop='
proc first_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "no flop behind $net"
}
'

status=0

# The first flop of chain 32 taken off it
bad_copy cut_chain "PASS +scan chains " "FAIL +scan chains " "$first_flop"'
[[first_flop [[$block findBTerm "scan_in\[32\]"] getNet]] findITerm SI] disconnect
' || status=1

# The first flop of chain 44 clocked from clk
bad_copy chain_clock "PASS +scan chain clocks" "FAIL +scan chain clocks" "$first_flop"'
set flop [first_flop [[$block findBTerm "scan_in\[44\]"] getNet]]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]
' || status=1

# Tile 1 takes scan ports 5 and 6 the wrong way round
bad_copy tile_ports "PASS +tile scan ports" "FAIL +tile scan ports" '
set tile [$block findInst u_tile1]
set first [$tile findITerm "scan_in\[1\]"]
set second [$tile findITerm "scan_in\[2\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
' || status=1

# Column B moved 5 um east, which widens the channel to column A
bad_copy wide_channel "ok +channel 0-2 " "MISS +channel 0-2 " '
foreach name {u_tile2 u_tile3} {
  set tile [$block findInst $name]
  set status [$tile getPlacementStatus]
  $tile setPlacementStatus PLACED
  lassign [$tile getLocation] x y
  $tile setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
  $tile setPlacementStatus $status
}
' || status=1

# The notch open on M3
bad_copy open_notch "ok +notch blocked on M3" "MISS +notch blocked on M3" '
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
' || status=1

echo "check_top_targets_negative: done in $((SECONDS - start)) s"
exit $status
