#!/usr/bin/env bash
# ============================================================================
# tests/storm_power_negative.sh : storm power against bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_tile/7_eco.v}"
spef="${2:-build/sched_tile/7_eco.spef}"
activity="${3:-build/storm_power/activity.saif}"
out="${4:-build/storm_power_negative}"
failed=0

for file in "$netlist" "$spef" "$activity"; do
  [ -s "$file" ] || { echo "storm power negative: no $file to start from"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Each case reuses the activity of a good run, so that no bench is built
expect_failure() {
  local name="$1"
  local pattern="$2"
  shift 2
  if env "$@" tests/storm_power.sh "$netlist" "$spef" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "storm power negative: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "storm power negative: $name fails as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "storm power negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# The good activity, as a check of the case runner
if ! STORM_ACTIVITY="$activity" tests/storm_power.sh "$netlist" "$spef" "$out/good" > "$out/good.log" 2>&1; then
  echo "storm power negative: the good activity fails"
  tail -n 20 "$out/good.log"
  exit 1
fi

# Activity without the synthesized nets and cells (_NNNNN_), as a trace
# without --trace-underscore writes it
python3 - "$activity" "$out/no_underscore.saif" <<'SCRIPT'
import re, sys
depth, skip = 0, None
with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as target:
    for line in source:
        if skip is None and re.match(r'\s*\(INSTANCE _\d+_\s*$', line):
            skip = depth
        elif skip is None and not re.match(r'\s*\(_\d+_ ', line):
            target.write(line)
        depth += line.count('(') - line.count(')')
        if skip is not None and depth <= skip:
            skip = None
SCRIPT
expect_failure no_underscore "pins without activity" STORM_ACTIVITY="$out/no_underscore.saif"

# Activity file missing
expect_failure no_activity "no netlist, parasitics or activity at" STORM_ACTIVITY="$out/missing.saif"

exit $failed
