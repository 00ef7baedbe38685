#!/usr/bin/env bash
# ============================================================================
# tests/top_ir_early_negative.sh : early top IR against bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/top_ir_early/run/top.odb}"
activity="${2:-build/top_ir_early/run/activity.saif}"
out="${3:-build/top_ir_early/negative}"
config=signoff/sched_top.toml
failed=0

for file in "$database" "$activity" "$config"; do
  [ -s "$file" ] || { echo "top ir early negative: no $file to start from"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Each case reuses the activity of a good run, so that no bench is built,
# and must stop before the drop is solved
expect_failure() {
  local name="$1"
  local pattern="$2"
  shift 2
  if env TOP_IR_ACTIVITY="$activity" "$@" tests/top_ir_early.sh "$database" "$out/$name" \
      > "$out/$name.log" 2>&1; then
    echo "top ir early negative: $name passed"
    failed=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "top ir early negative: $name fails as expected: $(grep -m 1 "$pattern" "$out/$name.log")"
  else
    echo "top ir early negative: $name fails without '$pattern'"
    tail -n 20 "$out/$name.log"
    failed=1
  fi
}

# One VDD feed point moved 4 um east, off its strap and onto no other
python3 - "$config" "$out/moved_point.toml" <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("sources.VDD = [")
match = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]').search(text, start)
moved = f'["M9", {float(match.group(1)) + 4.0}, {match.group(2)}]'
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
SCRIPT
expect_failure moved_point "lies on no M9 strap of VDD" TOP_IR_CONFIG="$out/moved_point.toml"

# Activity file missing
expect_failure no_activity "no database, configuration, tile Liberty, script or activity at" \
  TOP_IR_ACTIVITY="$out/missing.saif"

# Activity of the same run under another name for the top, as from a
# bench whose hierarchy differs
sed 's/^\(\s*\)(INSTANCE dut\s*$/\1(INSTANCE other_dut/' "$activity" > "$out/other_scope.saif"
grep -q "(INSTANCE other_dut" "$out/other_scope.saif" || { echo "top ir early negative: no top scope in $activity"; exit 1; }
expect_failure other_scope "has no scope top_ir_tb/bench/dut" TOP_IR_ACTIVITY="$out/other_scope.saif"

# Activity with the records of one cell of the top taken out
python3 - "$activity" "$out/one_cell_less.saif" <<'SCRIPT'
import re, sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
first = next((index for index in range(len(lines) - 1)
              if re.match(r'\s*\(INSTANCE _\d+_\s*$', lines[index]) and lines[index + 1].strip() == "(NET"), None)
if first is None:
    sys.exit("top ir early negative: no cell instance with signals in the activity")
depth, end = 0, first
for end in range(first, len(lines)):
    depth += lines[end].count('(') - lines[end].count(')')
    if depth <= 0:
        break
open(sys.argv[2], "w").write("".join(lines[:first] + lines[end + 1:]))
SCRIPT
expect_failure one_cell_less "pins without activity" TOP_IR_ACTIVITY="$out/one_cell_less.saif"

# The whole analysis against a limit that any grid misses: the drop is
# solved, the figures are written, and the run must still fail
expect_failure low_limit "top grid .* against 0.1 %: ABOVE" TOP_IR_LIMIT_PCT=0.1

exit $failed
