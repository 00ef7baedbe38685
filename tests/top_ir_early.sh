#!/usr/bin/env bash
# ============================================================================
# tests/top_ir_early.sh : early static IR drop of the placed top
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The top's grid fed at the bump map's feed points ([power] of the top's
# sign-off configuration), with the power of the chain-storm workload at TT:
# the top's cells from a gate-level run of the placed netlist with the tiles
# as RTL, each tile at its own sign-off power (18.504 mW in the whole
# sign-off run of tile-r13, the signed-off tile).
database="${1:-build/sched_top/4_place.odb}"
out="${2:-build/top_ir_early/run}"
config="${TOP_IR_CONFIG:-signoff/sched_top.toml}"
activity="${TOP_IR_ACTIVITY:-}"
tile_mw="${TOP_IR_TILE_MW:-18.504}"
volts="${TOP_IR_VOLTS:-0.70}"
limit_pct="${TOP_IR_LIMIT_PCT:-2.0}"
tile_dir="${TILE_BUILD_DIR:-build/sched_tile}"
tile_sinks="${TOP_IR_TILE_SINKS:-instance}"
jobs="${TOP_IR_JOBS:-2}"
feed_size="1.6"
start=$SECONDS

fail() {
  echo "top ir early: FAIL, $*"
  exit 1
}

# make exports the defaults of one level, so the sessions get their own
run_openroad() {
  env LEVEL=sched_top BUILD_DIR="$out" NUM_THREADS="$jobs" TILE_BUILD_DIR="$tile_dir" "$@"
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad verilator python3 make c++; do
  command -v "$tool" > /dev/null || fail "no tool $tool"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || fail "no platform at \$FLOW_HOME/platforms/asap7"
[ -n "${PYTHON_EXE:-}" ] && "$PYTHON_EXE" -c 'import klayout.db, klayout.lay' 2> /dev/null \
  || fail "no Python with the klayout module at \$PYTHON_EXE"

for file in "$database" "$config" "$tile_dir/sched_tile_tt.lib" designs/sched_tile.json \
    tests/scan/liberty.py flow/top_ir_early.tcl flow/ir_map.py $activity; do
  [ -s "$file" ] || fail "no database, configuration, tile Liberty, script or activity at $file"
done
# The output folder is emptied first, so it must be a folder of its own
# under a build folder
case "$out" in
  build/?*/?*|/*/build/?*/?*) ;;
  *) fail "output folder $out is not a folder under build/" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# The database is copied, never read in place, since its stage may rerun
cp "$database" "$out/top.odb" || fail "cannot copy $database"
echo "top ir early: database $database ($(date -u -r "$database" '+%Y-%m-%d %H:%M UTC'))"

# ----------------------------------------------------------------------------
# Feed points of the bump map
# ----------------------------------------------------------------------------

# Each point becomes a square source of the strap's width on M9
python3 - "$config" "$out" "$feed_size" "$volts" <<'SCRIPT' || fail "feed points of $config"
import sys, tomllib
config, out, size, volts = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
with open(config, "rb") as stream:
    try:
        power = tomllib.load(stream).get("power")
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"top ir early: {config} does not parse: {error}")
if not isinstance(power, dict) or not isinstance(power.get("sources"), dict):
    sys.exit(f"top ir early: {config} has no [power] sources")
sources = power["sources"]
if sorted(sources) != ["VDD", "VSS"]:
    sys.exit(f"top ir early: [power] sources are {sorted(sources)}, not VDD and VSS")
for net, rail in (("VDD", volts), ("VSS", 0.0)):
    points = sources[net]
    if not isinstance(points, list) or not points:
        sys.exit(f"top ir early: no feed points for {net}")
    with open(f"{out}/{net}.vsrc", "w") as vsrc:
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or point[0] != "M9"
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                sys.exit(f"top ir early: {net} feed point {point!r} is not [\"M9\", x, y]")
            vsrc.write(f"{float(point[1]):.4f},{float(point[2]):.4f},{size},{rail}\n")
    print(f"top ir early: feed points {net} {len(points)}")
SCRIPT

# ----------------------------------------------------------------------------
# Netlist of the placed top
# ----------------------------------------------------------------------------

run_openroad IR_STEP=netlist IR_DB="$out/top.odb" IR_OUT="$out" \
  openroad -exit -no_splash -threads "$jobs" flow/top_ir_early.tcl > "$out/netlist.log" 2>&1
status=$?
grep "^top_ir: FAIL" "$out/netlist.log" && fail "netlist step: $(grep -m 1 '^top_ir: FAIL' "$out/netlist.log")"
[ $status -eq 0 ] || { tail -n 20 "$out/netlist.log"; fail "netlist step ended with status $status"; }
grep -q "^top_ir: netlist written" "$out/netlist.log" || fail "netlist step did not finish"
grep "^top_ir: names" "$out/netlist.log"
[ -s "$out/top_placed.v" ] || fail "no netlist written"
[ "$(grep -c '^tile ' "$out/geometry.txt")" -eq 8 ] || fail "the outline does not list 8 tiles"
grep -q '^die ' "$out/geometry.txt" && grep -q '^notch ' "$out/geometry.txt" || fail "no die or notch in the outline"

# ----------------------------------------------------------------------------
# Chain storm on the placed netlist, tiles as RTL
# ----------------------------------------------------------------------------

scope=top_ir_tb/bench/dut
if [ -z "$activity" ]; then
  nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
  libs=""
  for family in AO OA SIMPLE INVBUF SEQ; do
    for vt in LVT RVT SLVT; do
      lib=$(ls "$nldm"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
      [ -n "$lib" ] || fail "no Liberty of $family $vt at TT"
      libs="$libs $lib"
    done
  done

  # Cell models from Liberty for every master of the netlist, and the clock
  # gate cell of the tile RTL
  python3 - "$out/top_placed.v" "$out/models.v" $libs <<'SCRIPT' > "$out/models.log" 2>&1 \
    || { cat "$out/models.log"; fail "no cell models"; }
import re, sys
sys.path.insert(0, "tests/scan")
import liberty
netlist, target, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
match = re.search(r'^module sched_top\b.*?^endmodule', text, re.S | re.M)
if not match:
    sys.exit(f"top ir early: no module sched_top in {netlist}")
masters = set()
for statement in re.findall(r'^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', match.group(0), re.M):
    masters.add(statement)
masters -= {"module", "input", "output", "inout", "wire", "assign"}
if "sched_tile" not in masters:
    sys.exit("top ir early: the netlist has no sched_tile instance")
masters.discard("sched_tile")
masters.add("ICGx2_ASAP7_75t_R")
cells = liberty.read_cells(libs, sorted(masters))
used = set(re.findall(r'^\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\.', match.group(0), re.M))
with open(target, "w") as handle:
    handle.write("`timescale 1ns/1ps\n\n")
    for master in sorted(masters):
        if master in cells:
            handle.write(liberty.model(cells[master]) + "\n\n")
        elif master in used:
            sys.exit(f"top ir early: no Liberty for {master}, which has connections")
        else:
            handle.write(f"module {master} ();\nendmodule\n\n")
print(f"top ir early: {len(masters)} cell models")
SCRIPT

  cat > "$out/top_ir_tb.sv" <<'BENCH'
// Chain-storm bench with the activity of the top's own cells
module top_ir_tb;
  sched_tb bench ();
  string activity_file = "activity.saif";
  initial begin
    void'($value$plusargs("saif=%s", activity_file));
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end
endmodule
BENCH
  cat > "$out/top_ir.vlt" <<'CONFIG'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "top_ir_tb.bench.dut*"
tracing_off -scope "top_ir_tb.bench.dut.u_tile?"
tracing_off -scope "top_ir_tb.bench.dut.u_tile?.*"
CONFIG

  tile_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sched_tile.json"))["files"]))') \
    || fail "no tile RTL list"
  bench_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/sched_tile.json"))["bench"]["files"] if f.startswith(("model/", "tb/"))))') \
    || fail "no bench list"
  build_start=$SECONDS
  verilator --cc --exe --main --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --top-module top_ir_tb --Mdir "$out/obj" -o top_ir --output-groups 4 -Irtl -Imodel -Itb \
    "$out/top_ir.vlt" "$out/models.v" "$out/top_placed.v" $tile_files $bench_files "$out/top_ir_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "bench build"; }

  # The compiler runs once Verilator has exited, at -O0 as for the tile
  make -C "$out/obj" -f Vtop_ir_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 top_ir \
    >> "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "bench compile"; }
  echo "top ir early: bench built in $((SECONDS - build_start)) s"

  run_start=$SECONDS
  "$out/obj/top_ir" +test=workload +power_storm +saif="$out/activity.saif" > "$out/run.log" 2>&1
  status=$?
  grep -E "^(FIGURE|CHECK workload|BENCH)" "$out/run.log"
  [ $status -eq 0 ] || fail "bench ended with status $status"
  grep -q "BENCH FAIL" "$out/run.log" && fail "the chain storm fails on the placed netlist"
  grep -qx "BENCH PASS" "$out/run.log" || fail "the chain storm does not pass on the placed netlist"
  grep -qx "FIGURE issue_rate 8.000" "$out/run.log" || fail "the chain storm does not issue 8.0 ops per cycle"
  [ -s "$out/activity.saif" ] || fail "no activity file"
  echo "top ir early: chain storm run in $((SECONDS - run_start)) s"
  activity="$out/activity.saif"
fi

# The tiles run as RTL without a trace, and read_saif annotates a pin only
# from a signal of its own instance, so each tile port takes the record of
# the top's net that it connects to
python3 - "$out/top_placed.v" "$activity" "$out/activity_ports.saif" "$scope" <<'SCRIPT' \
  || fail "no tile port activity from $activity"
import re, sys
netlist, source, target, scope = sys.argv[1:5]

def stop(message):
    sys.exit(f"top ir early: {message}")

text = open(netlist).read()
tiles = {}
for name, body in re.findall(r'^\s*sched_tile\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
    pins = {}
    for port, connection in re.findall(r'\.(\w+)\(((?:[^()])*)\)', body):
        connection = connection.strip()
        if not connection:
            continue
        items = [item.strip() for item in connection.strip("{}").split(",")] if connection.startswith("{") else [connection]
        for index, item in enumerate(items):
            if not re.fullmatch(r'\\?\S+', item) or "'" in item:
                stop(f"{name}.{port} connects to '{item}', not to a net")
            pin = f"{port}[{len(items) - 1 - index}]" if connection.startswith("{") else port
            pins[pin] = item.lstrip("\\")
    tiles[name] = pins
if len(tiles) != 8 or not all(tiles.values()):
    stop(f"{netlist} has {len(tiles)} tiles with connections, not 8")

lines = open(source).read().splitlines()
path = scope.split("/")
depth, stack, records, dut_depth, net_depth = 0, [], {}, None, None
for line in lines:
    stripped = line.strip()
    match = re.match(r'\(INSTANCE (\S+)$', stripped)
    inside = [name for name, _ in stack] == path
    if match:
        stack.append((match.group(1), depth))
        if [name for name, _ in stack] == path:
            dut_depth = depth
    elif inside and stripped == "(NET":
        net_depth = depth
    elif inside and net_depth is not None:
        record = re.match(r'^\((\S+) (\(T0 .*\))\)$', stripped)
        if record:
            records[record.group(1).replace("\\", "")] = record.group(2)
    depth += line.count("(") - line.count(")")
    if net_depth is not None and depth <= net_depth:
        net_depth = None
    while stack and depth <= stack[-1][1]:
        stack.pop()
if dut_depth is None:
    stop(f"{source} has no scope {scope}")

blocks = {}
for name, pins in tiles.items():
    entries = []
    for pin, net in sorted(pins.items()):
        if net not in records:
            stop(f"{name}/{pin} connects to {net}, which has no activity in {source}")
        escaped = pin.replace("[", "\\[").replace("]", "\\]")
        entries.append(f"      ({escaped} {records[net]})")
    blocks[name] = entries

written, skip, depth = set(), None, 0
with open(target, "w") as stream:
    for line in lines:
        match = re.match(r'^(\s*)\(INSTANCE (u_tile\d)\s*$', line)
        if skip is None and match and match.group(2) in blocks and depth == dut_depth + 1:
            indent = match.group(1)
            stream.write(f"{indent}(INSTANCE {match.group(2)}\n{indent} (NET\n")
            stream.write("\n".join(blocks[match.group(2)]) + f"\n{indent} )\n{indent})\n")
            written.add(match.group(2))
            skip = depth
        elif skip is None:
            stream.write(line + "\n")
        depth += line.count("(") - line.count(")")
        if skip is not None and depth <= skip:
            skip = None
if written != set(blocks):
    stop(f"{source} has no instance block for {sorted(set(blocks) - written)}")
print(f"top ir early: tile ports take the activity of their nets, {sum(map(len, blocks.values()))} pins")
SCRIPT
activity="$out/activity_ports.saif"

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# The drop maps per layer come from the GUI's heat map, drawn off screen
analysis_start=$SECONDS
run_openroad IR_STEP=analysis IR_DB="$out/top.odb" IR_OUT="$out" IR_SAIF="$activity" IR_SCOPE="$scope" \
  IR_TILE_MW="$tile_mw" IR_TILE_SINKS="$tile_sinks" IR_VOLTS="$volts" QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR="$out/xdg" \
  openroad -gui -exit -no_splash -threads "$jobs" flow/top_ir_early.tcl > "$out/analysis.log" 2>&1
status=$?
grep "^top_ir: FAIL" "$out/analysis.log" && fail "analysis: $(grep -m 1 '^top_ir: FAIL' "$out/analysis.log")"
# The only error let through is a rail's open cells (PSM-0069), and only
# where the script listed them and solved the rail again
for net in VDD VSS; do
  if grep -qx "\[ERROR PSM-0069\] Check connectivity failed on $net." "$out/analysis.log"; then
    grep -q "^top_ir: open $net pins [0-9]* cells" "$out/analysis.log" || fail "$net is open and no open cells were listed"
  fi
done
grep -E "^\[ERROR|^Error" "$out/analysis.log" | grep -vx "\[ERROR PSM-0069\] Check connectivity failed on V[DS][DS]." \
  && fail "analysis stopped on an error"
[ $status -eq 0 ] || { tail -n 20 "$out/analysis.log"; fail "analysis ended with status $status"; }
grep -q "^top_ir: done" "$out/analysis.log" || fail "analysis did not finish"
echo "top ir early: analysis in $((SECONDS - analysis_start)) s"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Every section must be there and every line of it must read, or the run fails
python3 - "$out" "$tile_mw" "$volts" "$limit_pct" "$tile_sinks" "$activity" "$scope" <<'SCRIPT' || fail "figures"
import csv, re, sys

out, tile_mw, volts, limit_pct, tile_sinks = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
log = open(f"{out}/analysis.log").read().splitlines()


def stop(message):
    sys.exit(f"top ir early: {message}")


# A section runs from its title to the next line of the script's own, or
# to the line named
def section(title, end=None):
    for index, line in enumerate(log):
        if line == f"top_ir: {title}":
            body = []
            for following in log[index + 1:]:
                if (end is None and following.startswith("top_ir: ")) or following == f"top_ir: {end}":
                    return body
                body.append(following)
            stop(f"section '{title}' of analysis.log does not end")
    stop(f"no section '{title}' in analysis.log")


number = r"[-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?"

# Power groups of the whole top, in W
power = {}
body = section("power report")
for line in body:
    match = re.match(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({number})\s+({number})\s+({number})\s+({number})\s+", line)
    if match:
        power[match.group(1)] = [float(value) for value in match.groups()[1:]]
for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
    if group not in power:
        stop(f"power report has no row {group}")
cells = [1e3 * (total - macro) for total, macro in zip(power["Total"], power["Macro"])]
if not all(value > 0 for value in cells):
    stop(f"top cells' power is not positive: {cells}")

# Tiles as timed by STA: the switching of the nets they drive, in W
tile_sta = {}
for line in section("tile power report"):
    match = re.match(rf"^\s*({number})\s+({number})\s+({number})\s+({number})\s+(u_tile\d)$", line.strip())
    if match:
        tile_sta[match.group(5)] = float(match.group(4))
if len(tile_sta) != 8:
    stop(f"tile power report lists {len(tile_sta)} tiles, not 8")

# Clock nets, driven from their ports until the tree is built: their
# switching, C V^2 f, is drawn by no cell of the placed top
clock_nets = {}
current = None
for line in section("clock nets"):
    match = re.match(r"^Net (\S+)$", line.strip())
    if match:
        current = match.group(1)
    match = re.match(rf"^Total capacitance: ({number})(?:-({number}))?$", line.strip())
    if match and current:
        clock_nets[current] = float(match.group(2) or match.group(1))
if sorted(clock_nets) != ["axi_clk", "clk"]:
    stop(f"clock net report lists {sorted(clock_nets)}")
clock_mw = {name: cap * 1e-15 * volts ** 2 * (1e9 if name == "clk" else 0.5e9) * 1e3 for name, cap in clock_nets.items()}

# The top's nets driven by tile outputs: 1/2 C V^2 per toggle of the run
counted = [int(match.group(1)) for match in (re.match(r"^top_ir: tile output nets (\d+)$", line) for line in log) if match]
tile_nets = {}
for line in open(f"{out}/tile_output_nets.txt"):
    fields = line.split()
    try:
        tile_nets[fields[0]] = float(fields[1])
    except (IndexError, ValueError):
        stop(f"tile_output_nets.txt line '{line.strip()}' does not read")
if not counted or counted[0] != len(tile_nets) or not tile_nets:
    stop(f"tile output nets: {len(tile_nets)} read against {counted}")
activity, scope = sys.argv[6], sys.argv[7].split("/")
toggles, stack, depth, net_depth, duration, timescale = {}, [], 0, None, None, None
for line in open(activity):
    stripped = line.strip()
    match = re.match(r'^\(DURATION (\d+)\)$', stripped)
    if match:
        duration = int(match.group(1))
    match = re.match(r'^\(TIMESCALE 1(ps|ns)\)$', stripped)
    if match:
        timescale = 1e-12 if match.group(1) == "ps" else 1e-9
    inside = [name for name, _ in stack] == scope
    match = re.match(r'^\(INSTANCE (\S+)$', stripped)
    if match:
        stack.append((match.group(1), depth))
    elif inside and stripped == "(NET":
        net_depth = depth
    elif inside and net_depth is not None:
        record = re.match(r'^\((\S+) \(T0 .*\(TC (\d+)\)\)$', stripped)
        if record:
            toggles[record.group(1).replace("\\", "")] = int(record.group(2))
    depth += line.count("(") - line.count(")")
    if net_depth is not None and depth <= net_depth:
        net_depth = None
    while stack and depth <= stack[-1][1]:
        stack.pop()
if not duration or not timescale:
    stop(f"{activity} has no duration or time scale")
missing = [name for name in tile_nets if name not in toggles]
if missing:
    stop(f"{len(missing)} tile output nets have no activity, such as {missing[0]}")
tile_nets_mw = sum(0.5 * cap * volts ** 2 * toggles[name] / (duration * timescale) for name, cap in tile_nets.items()) * 1e3

# PSM's report of each rail
rails = {}
for net in ("VDD", "VSS"):
    body = section(f"rail {net}", f"maps {net} M1 M2 M3 M4 M5 M6 M7 M8 M9")
    report = {}
    opened = [int(match.group(1)) for match in (re.match(rf"^top_ir: open {net} pins (\d+) cells", line) for line in body) if match]
    for line in body:
        match = re.match(rf"^(Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)\s*:\s*({number})", line)
        if match:
            report.setdefault(match.group(1), float(match.group(2)))
        if line.startswith("######################################") and len(report) == 6:
            break
    if len(report) != 6:
        stop(f"IR report of {net} is incomplete: {sorted(report)}")
    if report["Worstcase IR drop"] <= 0:
        stop(f"IR report of {net} gives no drop")
    # PSM counts each tile at the power given to it, and spread sinks beside
    # the tiles' own STA power
    expected = cells[3] + 8 * tile_mw + (1e3 * power["Macro"][3] if tile_sinks == "vias" else 0)
    drawn = 1e3 * report["Total power"]
    if opened:
        # Cells with an open supply pin draw nothing on that rail
        if drawn > 1.01 * expected:
            stop(f"{net} analysis drew {drawn:.2f} mW, more than the {expected:.2f} mW of cells and tiles")
        left_out = 0.0
        rows = 0
        for line in open(f"{out}/{net}.open.power.txt"):
            match = re.match(rf"^\s*({number})\s+({number})\s+({number})\s+({number})\s+(\S+)$", line)
            if match:
                left_out += 1e3 * float(match.group(4))
                rows += 1
        if rows != opened[0]:
            stop(f"{net}.open.power.txt lists {rows} cells, not {opened[0]}")
        report["open"] = (opened[0], left_out)
    elif abs(drawn - expected) > 0.01 * expected:
        stop(f"{net} analysis drew {drawn:.2f} mW, not the {expected:.2f} mW of cells and tiles")
    rails[net] = report

# Outline for the maps and for the tiles' own pins
geometry = {"tile": {}}
for line in open(f"{out}/geometry.txt"):
    fields = line.split()
    if fields[0] == "tile" and len(fields) == 6:
        geometry["tile"][fields[1]] = [float(value) for value in fields[2:]]
    elif fields[0] in ("die", "notch") and len(fields) == 5:
        geometry[fields[0]] = [float(value) for value in fields[1:]]
    else:
        stop(f"geometry.txt line '{line.strip()}' does not read")


def in_tile(x0, y0, x1, y1):
    for name, box in geometry["tile"].items():
        if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
            return name
    return None


summary = []
for net in ("VDD", "VSS"):
    rail_volts = volts if net == "VDD" else 0.0

    # Cell and tile terminals
    worst_cell, tiles = None, {}
    with open(f"{out}/{net}.voltage.csv") as stream:
        header = stream.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            stop(f"{net}.voltage.csv header is '{header}'")
        rows = 0
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != 6:
                stop(f"{net}.voltage.csv line '{line.strip()}' does not read")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                stop(f"{net}.voltage.csv line '{line.strip()}' does not read")
            drop = abs(voltage - rail_volts)
            rows += 1
            if fields[0] in geometry["tile"]:
                tiles[fields[0]] = drop
            elif fields[0].startswith("top_ir_sink_"):
                continue
            elif worst_cell is None or drop > worst_cell[0]:
                worst_cell = (drop, fields[0], x, y)
    if rows == 0 or worst_cell is None or len(tiles) != 8:
        stop(f"{net}.voltage.csv has {rows} rows and {len(tiles)} tiles")

    # Grid nodes per layer; the tiles' own M6 pins are kept apart
    grid, pins, points = None, None, []
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        with open(f"{out}/{net}_{layer}.map.csv") as stream:
            header = stream.readline().strip()
            if header != "x0,y0,x1,y1,value (mV)":
                stop(f"{net}_{layer}.map.csv header is '{header}'")
            for line in stream:
                fields = line.strip().split(",")
                try:
                    x0, y0, x1, y1, value = (float(field) for field in fields)
                except ValueError:
                    stop(f"{net}_{layer}.map.csv line '{line.strip()}' does not read")
                if value <= 0:
                    continue
                tile = in_tile(x0, y0, x1, y1) if layer == "M6" else None
                entry = (value, layer, (x0 + x1) / 2, (y0 + y1) / 2, tile)
                if tile:
                    pins = max(pins, entry) if pins else entry
                else:
                    grid = max(grid, entry) if grid else entry
                    points.append(entry)
    if grid is None or pins is None:
        stop(f"{net} maps hold no drop on the grid or on the tiles' pins")
    worst_mv = 1e3 * rails[net]["Worstcase IR drop"]
    whole = max(grid[0], pins[0])
    if abs(whole - worst_mv) > 0.02 * worst_mv:
        stop(f"{net} maps peak at {whole:.3f} mV against the report's {worst_mv:.3f} mV")

    # Worst drop per bin of the top's own metal, written as voltages for ir_map.py
    with open(f"{out}/{net}.grid.csv", "w") as stream:
        stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
        for value, layer, x, y, _ in points:
            voltage = rail_volts - value / 1e3 if net == "VDD" else value / 1e3
            stream.write(f"grid,{net},{layer},{x:.3f},{y:.3f},{voltage:.6f}\n")

    pct = lambda mv: 100 * mv / 1e3 / volts
    summary += [
        f"FIGURE {net} top_grid {pct(grid[0]):.3f} % {grid[0]:.2f} mV on {grid[1]} at ({grid[2]:.1f}, {grid[3]:.1f})",
        f"FIGURE {net} tile_pins {pct(pins[0]):.3f} % {pins[0]:.2f} mV on M6 of {pins[4]} at ({pins[2]:.1f}, {pins[3]:.1f})",
        f"FIGURE {net} psm_worst {rails[net]['Percentage drop']:.2f} % {worst_mv:.2f} mV, average {1e3 * rails[net]['Average IR drop']:.3f} mV",
        f"FIGURE {net} worst_cell {pct(1e3 * worst_cell[0]):.3f} % {1e3 * worst_cell[0]:.2f} mV at {worst_cell[1]} ({worst_cell[2]:.2f}, {worst_cell[3]:.2f})",
        f"FIGURE {net} tiles " + " ".join(f"{name}={1e3 * drop:.2f}" for name, drop in sorted(tiles.items())) + " mV",
    ]
    if "open" in rails[net]:
        summary.append(f"CHECK {net} OPEN: {rails[net]['open'][0]} cells reach no {net} strap "
                       f"(listed in {net}.open.txt), left out of the {net} analysis with their {rails[net]['open'][1]:.4f} mW")

summary = [
    f"FIGURE top_cells_mw internal {cells[0]:.3f} switching {cells[1]:.3f} leakage {cells[2]:.4f} total {cells[3]:.3f}",
    f"FIGURE tile_mw {tile_mw} each, 8 tiles; STA adds their driven nets' switching " + " ".join(f"{name}={1e3 * value:.3f}" for name, value in sorted(tile_sta.items())) + " mW",
    "FIGURE clock_nets_not_included " + " ".join(f"{name} {clock_nets[name] / 1e3:.2f} pF {clock_mw[name]:.2f} mW" for name in ("clk", "axi_clk")),
    f"FIGURE tile_output_nets_not_included {len(tile_nets)} nets {sum(tile_nets.values()) * 1e12:.2f} pF {tile_nets_mw:.3f} mW",
] + summary
for net in ("VDD", "VSS"):
    grid_line = next(line for line in summary if line.startswith(f"FIGURE {net} top_grid"))
    value = float(grid_line.split()[3])
    summary.append(f"CHECK {net} top grid {value:.3f} % against {limit_pct} %: {'within' if value <= limit_pct else 'ABOVE'}")
with open(f"{out}/summary.txt", "w") as stream:
    stream.write("\n".join(summary) + "\n")
print("\n".join(summary))
SCRIPT

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

read -r _ die_x0 die_y0 die_x1 die_y1 < <(grep '^die ' "$out/geometry.txt")
read -r _ notch_x0 notch_y0 notch_x1 notch_y1 < <(grep '^notch ' "$out/geometry.txt")
limit_mv=$(python3 -c "print(10 * $limit_pct * $volts)")
title_note=""
[ "$tile_sinks" = vias ] && title_note=", tiles spread"
for net in VDD VSS; do
  rail=0.0
  [ "$net" = VDD ] && rail="$volts"
  lower=$(echo "$net" | tr 'A-Z' 'a-z')
  "$PYTHON_EXE" flow/ir_map.py "$out/$net.grid.csv" "$out/ir_map_$lower.png" \
    --title "sched_top $net, placed, top grid$title_note" --volts "$rail" \
    --die "$die_x0" "$die_y0" "$die_x1" "$die_y1" --notch "$notch_x0" "$notch_y0" "$notch_x1" "$notch_y1" \
    --limit-mv "$limit_mv" --bin-um 10 > "$out/map_$lower.log" 2>&1 || { cat "$out/map_$lower.log"; fail "no map of $net"; }
  cat "$out/map_$lower.log"
  size=$(stat -c %s "$out/ir_map_$lower.png" 2> /dev/null || echo 0)
  [ "$size" -gt 0 ] && [ "$size" -lt 300000 ] || fail "map of $net is $size bytes"
done

# A drop above the top's share, or a cell that reaches no strap of a rail,
# is a miss: the figures and maps stay, and the run fails
misses=$(grep -E "^CHECK .*(ABOVE|OPEN)" "$out/summary.txt")
if [ -n "$misses" ]; then
  echo "$misses"
  fail "$(echo "$misses" | wc -l) checks missed in $((SECONDS - start)) s, see $out/summary.txt"
fi
echo "top ir early: done in $((SECONDS - start)) s"
