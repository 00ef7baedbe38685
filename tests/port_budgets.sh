#!/usr/bin/env bash
# ============================================================================
# tests/port_budgets.sh : top port budgets in the SDC against the specification
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/sched_top/1_synth.v}"
tile_views="${2:-build/sched_tile}"
out="${3:-build/port_budgets}"
document="${BUDGET_DOC:-doc/constraints.rst}"
sdc_dir="${BUDGET_SDC_DIR:-constraints}"
modes="func shift impl"
limit="${BUDGET_TIMEOUT:-600}"
start=$SECONDS

fail() {
  echo "port budgets: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

sdc_files="$sdc_dir/sched_top.sdc $sdc_dir/sched_top_scan.sdc"
for file in "$netlist" "$tile_views/sched_tile_ss.lib" "$document" $sdc_files; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Constraints as the timer applies them, one session a mode
# ----------------------------------------------------------------------------

cat > "$out/read.tcl" << 'TCL'
source flow/settings.tcl

foreach library [corner_libraries SS] {
  read_liberty $library
}
read_liberty $::env(TILE_BUILD_DIR)/sched_tile_ss.lib
read_verilog $::env(BUDGET_NETLIST)
link_design sched_top

set ::SIGNOFF_MODE $::env(BUDGET_MODE)
foreach sdc $::env(BUDGET_SDC) {
  read_sdc $sdc
}

report_units
write_sdc -no_timestamp $::env(BUDGET_SESSION)/applied.sdc
set ports [open $::env(BUDGET_SESSION)/ports.txt w]
foreach port [get_ports *] {
  puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports
puts "port budgets: $::SIGNOFF_MODE read"
TCL

for mode in $modes; do
  session="$out/$mode"
  mkdir -p "$session"
  LEVEL=sched_top BUILD_DIR="$out" TILE_BUILD_DIR="$tile_views" BUDGET_NETLIST="$netlist" \
    BUDGET_MODE=$mode BUDGET_SDC="$sdc_files" BUDGET_SESSION="$session" \
    timeout "$limit" sta -no_splash -exit "$out/read.tcl" > "$session/sta.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$mode timed out after $limit s"
  [ $status -eq 0 ] || { tail -n 20 "$session/sta.log"; fail "$mode ended with status $status"; }
  grep -q "^port budgets: $mode read" "$session/sta.log" || { tail -n 20 "$session/sta.log"; fail "$mode did not finish"; }
  unlinked=$(grep -o "module [A-Za-z0-9_]* not found" "$session/sta.log" | sort -u | paste -sd, -)
  [ -z "$unlinked" ] || fail "$mode has unlinked cells: $unlinked"
  grep -Eq '^ *time +1ps$' "$session/sta.log" || fail "$mode reads time in other units than ps"
  echo "port budgets: $mode constraints read in $((SECONDS - start)) s"
done

# ----------------------------------------------------------------------------
# Table against the applied delays
# ----------------------------------------------------------------------------

python3 - "$document" "$out" $modes << 'PY'
import collections
import fnmatch
import re
import sys

document, out, *modes = sys.argv[1:]
problems = []


def stop(message):
    print("port budgets: " + message)
    sys.exit(1)


# Port table of section 3
lines = open(document).read().splitlines()
if "3 Top-level budgets" not in lines:
    stop("no section '3 Top-level budgets' in " + document)
index = lines.index("3 Top-level budgets") + 2
border = re.compile(r"=+( +=+)+$")
while index < len(lines) and not border.match(lines[index]):
    index += 1
if index >= len(lines):
    stop("no table in section 3 of " + document)
starts = [match.start() for match in re.finditer(r"=+", lines[index])]


def cells(number):
    line = lines[number]
    for position in starts[1:]:
        if position <= len(line) and line[position - 1] != " ":
            problems.append(f"line {number + 1}: text across a column edge")
    ends = starts[1:] + [None]
    return [line[begin:end].strip() for begin, end in zip(starts, ends)]


heading = ["Ports", "Modes", "Clock", "Input max", "Output max"]
if lines[index + 2] != lines[index] or cells(index + 1) != heading:
    stop(f"the table at line {index + 1} has not the columns {', '.join(heading)}")
rows = []
number = index + 3
while number < len(lines) and lines[number] != lines[index]:
    if not lines[number].strip():
        problems.append(f"line {number + 1}: blank line inside the table")
    elif lines[number][: starts[1]].strip():
        rows.append([number + 1, cells(number)])
    else:
        problems.append(f"line {number + 1}: continuation lines are not read")
    number += 1
if number >= len(lines):
    stop("the port table has no closing border")


def delay(text, number):
    if text == "":
        return None
    match = re.fullmatch(r"(\d+) ps", text)
    if not match:
        problems.append(f"line {number}: unread delay '{text}'")
        return None
    return float(match.group(1))


budgets = []
for number, (ports, mode_text, clock, input_max, output_max) in rows:
    items = re.findall(r"``([^`]+)``", ports)
    if not items or re.sub(r"``[^`]+``", "", ports).strip(", ") != "":
        problems.append(f"line {number}: unread ports '{ports}'")
        continue
    row_modes = modes if mode_text == "all" else [mode.strip() for mode in mode_text.split(",")]
    if any(mode not in modes for mode in row_modes):
        problems.append(f"line {number}: unread modes '{mode_text}'")
        continue
    if not re.fullmatch(r"[A-Za-z_]\w*", clock):
        problems.append(f"line {number}: unread clock '{clock}'")
        continue
    limits = {"input": delay(input_max, number), "output": delay(output_max, number)}
    if limits["input"] is None and limits["output"] is None:
        problems.append(f"line {number}: no delay")
        continue
    budgets.append((number, items, row_modes, clock, limits))


# A name, a glob, or a bus with one bit or a range of bits
def matches(item, port):
    bus = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", item)
    if bus:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        low, high = sorted([int(bus.group(2)), int(bus.group(3) or bus.group(2))])
        return bool(bit) and bit.group(1) == bus.group(1) and low <= int(bit.group(2)) <= high
    if "*" in item:
        return fnmatch.fnmatchcase(port, item)
    return port == item or re.fullmatch(re.escape(item) + r"\[\d+\]", port) is not None


def bits(item):
    bus = re.fullmatch(r"\w+\[(\d+)(?::(\d+))?\]", item)
    return abs(int(bus.group(1)) - int(bus.group(2) or bus.group(1))) + 1 if bus else None


# Delays as written back by the timer
command = re.compile(r"set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports \{([^}]+)\}\]$")
ports_checked = 0
for mode in modes:
    directions = dict(line.split() for line in open(f"{out}/{mode}/ports.txt"))
    applied = collections.defaultdict(set)
    for line in open(f"{out}/{mode}/applied.sdc"):
        line = line.strip()
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        match = command.match(line)
        if not match:
            problems.append(f"{mode}: unread constraint '{line}'")
            continue
        kind, value, flags, names = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", flags)
        clock = clock.group(1) if clock else "no clock"
        sides = [side for side in ("min", "max") if f"-{side}" in flags.split()] or ["min", "max"]
        for port in names.split():
            for side in sides:
                applied[port].add((side, kind, clock, float(value)))

    expected = {}
    for number, items, row_modes, clock, limits in budgets:
        if mode not in row_modes:
            continue
        for item in items:
            found = [port for port in directions if matches(item, port)]
            if not found or (bits(item) and len(found) != bits(item)):
                problems.append(f"line {number}: {item} matches {len(found)} ports")
            for port in found:
                kind = directions[port]
                if port in expected:
                    problems.append(f"{mode}: {port} is in rows {expected[port][0]} and {number}")
                elif limits.get(kind) is None:
                    problems.append(f"{mode}: {port} is an {kind}, and row {number} gives no {kind} delay")
                else:
                    expected[port] = (number, kind, clock, limits[kind])

    for port, kind in sorted(directions.items()):
        ports_checked += 1
        maxima = {(side_kind, clock, value) for side, side_kind, clock, value in applied[port] if side == "max"}
        minima = {value for side, _, _, value in applied[port] if side == "min"}
        wanted = {expected[port][1:]} if port in expected else set()
        if maxima != wanted:
            written = ", ".join(f"{k} {c} {v:g} ps" for k, c, v in sorted(maxima)) or "none"
            listed = ", ".join(f"{k} {c} {v:g} ps (line {expected[port][0]})" for k, c, v in wanted) or "no row"
            problems.append(f"{mode}: {port} SDC {written}, table {listed}")
        if minima - {0.0}:
            problems.append(f"{mode}: {port} has a min delay of {sorted(minima)} ps, not 0")

# Differences of a bus are counted once
grouped = collections.defaultdict(list)
for problem in problems:
    grouped[re.sub(r"\[\d+\]", "[*]", problem)].append(problem)
for problem, members in grouped.items():
    print("port budgets: " + (f"{problem} ({len(members)} bits)" if len(members) > 1 else members[0]))
if problems:
    stop(f"{len(grouped)} difference{'' if len(grouped) == 1 else 's'} between the table and the SDC")
print(f"port budgets: {len(budgets)} rows, {ports_checked} port checks over {len(modes)} modes, all as in the table")
PY
status=$?
[ $status -eq 0 ] || fail "the table and the SDC differ, after $((SECONDS - start)) s"
echo "port budgets: pass in $((SECONDS - start)) s"
