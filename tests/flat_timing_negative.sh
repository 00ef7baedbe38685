#!/usr/bin/env bash
# ============================================================================
# tests/flat_timing_negative.sh : flat timing against bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

tile_dir="${1:-build/sched_tile}"
out="${2:-build/flat_negative}"
failed=0

for file in "$tile_dir/7_eco.v" "$tile_dir/7_eco.spef"; do
  [ -s "$file" ] || { echo "flat timing negative: no $file to start from"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Each case times the routed tile alone, func at SS, with one input spoiled
expect_failure() {
  local name="$1"
  local pattern="$2"
  shift 2
  if env FLAT_LEVEL=sched_tile FLAT_DIR="$tile_dir" FLAT_MODES=func FLAT_CORNERS=SS "$@" \
      tests/flat_timing.sh "$out/$name" > "$out/$name.log" 2>&1; then
    echo "flat timing negative: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "flat timing negative: $name fails as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "flat timing negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# Parasitics missing
expect_failure no_spef "no netlist or parasitics at" FLAT_SPEF="$out/missing.spef"

# Parasitics cut off after the first half of the nets
lines=$(grep -n '^\*D_NET' "$tile_dir/7_eco.spef" | awk -F: '{line[NR] = $1} END {print line[int(NR / 2)] - 1}')
head -n "$lines" "$tile_dir/7_eco.spef" > "$out/half.spef"
expect_failure half_spef "drivers without parasitics" FLAT_SPEF="$out/half.spef"

# A session that runs past its limit
expect_failure time_out "timed out after 20 s" FLAT_TIMEOUT=20

exit $failed
