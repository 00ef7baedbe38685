# ============================================================================
# drc_nets.py : which nets the detailed router's markers in a box touch
# ============================================================================

# Reads the detailed router's report (-output_drc), keeps the markers whose
# centre lies in a box, and counts each marker once for every net it names.
# The nets are then looked up in a database of the same design by an
# OpenROAD session, and each is put in the first class that fits:
#   supply          VDD or VSS
#   read mux in     a net that reaches an OA22* cell (the scoreboard's read
#                   network is built of OA222x2, OA22x2 and OA33x2 cells)
#   read mux out    a net driven by an OA22* or OA33* cell
#   register REG    a net driven by a register of module REG (u_REG.*)
#   port            a net with a top-level port
#   driven by M     any other net, by its driver's master (without suffix)
# and markers per class are printed with their share. Markers on an
# instance or a pin rather than a net are counted as 'not a net'. The
# router lists at most 10,000 markers of each kind, so the counts are those
# listed. Used for run records; no stage reads it.

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("report", help="5_2_route_drc.rpt of the detailed route")
parser.add_argument("database", help="an .odb of the same netlist (the global route's will do)")
parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--top", type=int, default=12, help="classes to print")
arguments = parser.parse_args()

marker = re.compile(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", re.MULTILINE)
with open(arguments.report) as stream:
    text = stream.read()
headers = len(re.findall(r"^violation type:", text, re.MULTILINE))
x0, y0, x1, y1 = arguments.box
per_net = collections.Counter()
other = 0
listed = 0
inside = 0
for match in marker.finditer(text):
    listed += 1
    x = (float(match.group(3)) + float(match.group(5))) / 2
    y = (float(match.group(4)) + float(match.group(6))) / 2
    if not (x0 <= x < x1 and y0 <= y < y1):
        continue
    inside += 1
    for source in match.group(2).split():
        kind, _, name = source.partition(":")
        if kind == "net":
            per_net[name] += 1
        else:
            other += 1
if listed != headers:
    sys.exit(f"drc_nets: {headers} markers in {arguments.report}, {listed} of them parsed")
if inside == 0:
    sys.exit("drc_nets: no listed marker in the box")

# ----------------------------------------------------------------------------
# Nets in the database
# ----------------------------------------------------------------------------

work = tempfile.mkdtemp(prefix="drc_nets_")
names = os.path.join(work, "nets.txt")
found = os.path.join(work, "found.txt")
with open(names, "w") as stream:
    for name in per_net:
        stream.write(name + "\n")
script = os.path.join(work, "nets.tcl")
with open(script, "w") as stream:
    stream.write(f"""
read_db {{{arguments.database}}}
set block [ord::get_db_block]
set in [open {{{names}}}]
set out [open {{{found}}} w]
while {{[gets $in name] >= 0}} {{
  set net [$block findNet [string map {{\\\\ {{}}}} $name]]
  if {{$net eq "NULL"}} {{
    set net [$block findNet $name]
  }}
  if {{$net eq "NULL"}} {{
    puts $out "$name|missing"
    continue
  }}
  set driver "-"
  set sinks {{}}
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    if {{[$iterm isOutputSignal]}} {{
      set driver "[$inst getName] [[$inst getMaster] getName]"
    }} else {{
      lappend sinks [[$inst getMaster] getName]
    }}
  }}
  puts $out "$name|$driver|[lsort -unique $sinks]|[llength [$net getBTerms]]"
}}
close $out
""")
result = subprocess.run(["openroad", "-exit", "-no_splash", script], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(found):
    sys.exit(f"drc_nets: the OpenROAD session failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

classes = collections.Counter()
nets_per_class = collections.Counter()
looked_up = 0
with open(found) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("|")
        name = fields[0]
        if len(fields) == 2 and fields[1] == "missing":
            sys.exit(f"drc_nets: net {name} of the report is not in {arguments.database}")
        if len(fields) != 4:
            sys.exit(f"drc_nets: unparsed line from the OpenROAD session: {line.strip()}")
        looked_up += 1
        driver, sinks, ports = fields[1], fields[2], int(fields[3])
        driver_inst, _, driver_master = driver.partition(" ")
        if name in ("VDD", "VSS"):
            kind = "supply"
        elif "OA22" in sinks:
            kind = "read mux in"
        elif driver_master.startswith(("OA22", "OA33")):
            kind = "read mux out"
        elif driver_inst.startswith("u_"):
            kind = "register " + driver_inst.split(".")[0]
        elif ports > 0:
            kind = "port"
        else:
            kind = "driven by " + re.sub(r"_ASAP7_75t_\w+$", "", driver_master or "nothing")
        classes[kind] += per_net[name]
        nets_per_class[kind] += 1
if looked_up != len(per_net):
    sys.exit(f"drc_nets: {len(per_net)} nets asked for, {looked_up} answered")
if other:
    classes["not a net"] += other

total = sum(classes.values())
print(f"{inside} of {listed} listed markers in ({x0} {y0}) to ({x1} {y1}) um, "
      f"{total} marker-net pairs on {len(per_net)} nets")
for kind, count in classes.most_common(arguments.top):
    print(f"{kind:28s} {count:8d} {100.0 * count / total:5.1f}%  nets {nets_per_class[kind]}")
