#!/usr/bin/env bash
# ============================================================================
# tests/flat_timing.sh : flat timing of the block in every mode and corner
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# With --inputs the script prints the files it would read and stops
inputs_only=0
if [ "${1:-}" = --inputs ]; then
  inputs_only=1
  shift
fi

# Both levels hand off the database of the ECO stage, with its netlist and
# parasitics
level="${FLAT_LEVEL:-sched_top}"
out="${1:-build/flat}"
level_dir="${FLAT_DIR:-build/$level}"
tile_dir="${TILE_BUILD_DIR:-build/sched_tile}"
stage="${FLAT_STAGE:-7_eco}"
tile_stage="${FLAT_TILE_STAGE:-7_eco}"
netlist="${FLAT_NETLIST:-$level_dir/$stage.v}"
spef="${FLAT_SPEF:-$level_dir/$stage.spef}"
tile_netlist="${FLAT_TILE_NETLIST:-$tile_dir/$tile_stage.v}"
tile_spef="${FLAT_TILE_SPEF:-$tile_dir/$tile_stage.spef}"
view_dir="${FLAT_VIEW_DIR:-$tile_dir/views}"
modes="${FLAT_MODES:-func shift}"
corners="${FLAT_CORNERS:-SS FF}"
limit="${FLAT_TIMEOUT:-1800}"
start=$SECONDS

# Tiles read flat together in one session, a comma between instances, and
# the other tiles by their Liberty views. Each tile has a session of its own
# by default, because a session with four or eight tiles flat passes 8 GB.
all_tiles="u_tile0,u_tile1,u_tile2,u_tile3,u_tile4,u_tile5,u_tile6,u_tile7"
groups="${FLAT_GROUPS:-${all_tiles//,/ }}"

fail() {
  echo "flat timing: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

inputs="$netlist $spef"
if [ "$level" = sched_top ]; then
  inputs="$inputs $tile_netlist $tile_spef"
elif [ "$level" = sched_tile ]; then
  groups=tile
else
  fail "unknown level $level"
fi
if [ $inputs_only -eq 1 ]; then
  echo "level         $level"
  for file in $inputs; do
    echo "input         $file"
  done
  echo "tile views    $view_dir"
fi
for file in $inputs; do
  [ -s "$file" ] || fail "no netlist or parasitics at $file"
done
[ $inputs_only -eq 0 ] || exit 0

rm -rf "$out"
mkdir -p "$out/netlists"

# Fill, decap and tap cells have no timing and no pins, and are left out
# to save memory.
strip_physical() {
  grep -vE '^ (FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(L|SL|R) [^ ]+ \(\);$' "$1" > "$2"
}
strip_physical "$netlist" "$out/netlists/$level.v"

# The tiles read flat take a module name of their own, so that the others
# can link to the tile's Liberty view
if [ "$level" = sched_top ]; then
  strip_physical "$tile_netlist" "$out/netlists/tile.v"
  sed -i 's/^module sched_tile (/module sched_tile_flat (/' "$out/netlists/tile.v"
  grep -q '^module sched_tile_flat (' "$out/netlists/tile.v" || fail "no module sched_tile in $tile_netlist"
fi

{
  echo "level         $level"
  for file in $inputs; do
    echo "input         $file $(date -u -r "$file" '+%F %T')"
  done
} > "$out/inputs.txt"
cat "$out/inputs.txt"

# ----------------------------------------------------------------------------
# One session for each group of tiles, mode and corner
# ----------------------------------------------------------------------------

keys="unannotated_drivers setup_wns_ps setup_tns_ns setup_violations hold_worst_ps hold_tns_ns
      hold_violations crossing_setup_ps crossing_hold_ps tile_hold_ps"

for group in $groups; do
  name=$([ "$group" = "$all_tiles" ] && echo all || echo "${group//,/+}")
  count=0
  view=""
  if [ "$level" = sched_top ]; then
    top="$out/netlists/top_$name.v"
    cp "$out/netlists/$level.v" "$top"
    for tile in ${group//,/ }; do
      sed -i -E "s/^( *)sched_tile $tile \\(/\\1sched_tile_flat $tile (/" "$top"
      count=$((count + 1))
    done
    [ "$(grep -cE '^ *sched_tile_flat u_tile[0-9]+ \(' "$top")" -eq $count ] ||
      fail "group $name names a tile that the top netlist does not hold"
  else
    top="$out/netlists/$level.v"
  fi

  for mode in $modes; do
    for corner in $corners; do
      session="$out/${mode}_${corner}_$name"
      mkdir -p "$session"
      if [ $count -gt 0 ] && [ $count -lt 8 ]; then
        view="$view_dir/sched_tile_$(echo "$corner" | tr A-Z a-z).lib"
        [ -s "$view" ] || fail "no tile view at $view"
      fi
      LEVEL=$level BUILD_DIR="$out" FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$session" \
        FLAT_NETLIST="$top" FLAT_SPEF="$spef" FLAT_TILE_NETLIST="$out/netlists/tile.v" \
        FLAT_TILE_SPEF="$tile_spef" FLAT_TILE_COUNT=$count FLAT_TILE_VIEW="$view" \
        timeout "$limit" sta -no_splash -exit flow/flat_timing.tcl > "$session/sta.log" 2>&1
      status=$?
      what="$mode $corner ($name)"
      [ $status -eq 124 ] && fail "$what timed out after $limit s"
      [ $status -eq 0 ] || { tail -n 20 "$session/sta.log"; fail "$what ended with status $status"; }
      grep -q "^flat_timing: $mode $corner done" "$session/sta.log" || fail "$what did not finish"

      unlinked=$(grep -o "module [A-Za-z0-9_]* not found" "$session/sta.log" | awk '{print $2}' | sort -u)
      [ -z "$unlinked" ] || fail "$what has unlinked cells: $unlinked"

      for report in setup.rpt hold.rpt crossing_setup.rpt crossing_hold.rpt crossing.txt; do
        [ -s "$session/$report" ] || fail "$what wrote no $report"
      done
      grep -q "slack" "$session/setup.rpt" || fail "$what has no path in setup.rpt"
      grep -q "slack" "$session/hold.rpt" || fail "$what has no path in hold.rpt"

      for key in $keys; do
        value=$(awk -v key="$key" '$1 == key {print $2}' "$session/summary.txt" 2>/dev/null)
        [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "$what: no figure for $key"
      done
      [ "$(awk '$1 == "unannotated_drivers" {print $2}' "$session/summary.txt")" = 0 ] ||
        fail "$what has drivers without parasitics"
      echo "$session $name" >> "$out/sessions.txt"
      echo "flat timing: $what read in $((SECONDS - start)) s"
    done
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

figure() {
  awk -v key="$2" '$1 == key {print $2}' "$1/summary.txt"
}

{
  printf '%-6s %-6s %-10s %10s %10s %10s %10s %14s %14s %12s\n' mode corner tiles "WNS (ps)" "TNS (ns)" \
    "hold (ps)" "hold TNS" "across, setup" "across, hold" "tile hold"
  while read -r session name; do
    printf '%-6s %-6s %-10s %10s %10s %10s %10s %14s %14s %12s\n' \
      "$(figure "$session" mode)" "$(figure "$session" corner)" "$name" \
      "$(figure "$session" setup_wns_ps)" "$(figure "$session" setup_tns_ns)" \
      "$(figure "$session" hold_worst_ps)" "$(figure "$session" hold_tns_ns)" \
      "$(figure "$session" crossing_setup_ps)" "$(figure "$session" crossing_hold_ps)" \
      "$(figure "$session" tile_hold_ps)"
  done < "$out/sessions.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"

misses=$(awk 'NR > 1 && ($4 < 0 || $6 < 0) {print $1 " " $2 " " $3}' "$out/summary.txt" | paste -sd, -)
if [ -n "$misses" ]; then
  echo "flat timing: slack missed in $misses after $((SECONDS - start)) s"
  exit 1
fi
echo "flat timing: met in every mode and corner after $((SECONDS - start)) s"
