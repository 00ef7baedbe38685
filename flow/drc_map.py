# ============================================================================
# drc_map.py : detailed-route violations per bin over the floorplan, as a PNG
# ============================================================================

# Reads the detailed router's report (-output_drc), counts its markers in
# square bins by the lower left corner of each marker, and draws the counts
# over the die outline, with the tiles and the notch outlined. The router's
# report lists at most 10,000 markers of each kind, so the counts are those
# listed, which the title says. Used for run records; no stage reads it.

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("report", help="5_2_route_drc.rpt of the detailed route")
parser.add_argument("png")
parser.add_argument("--title", required=True)
parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--notch", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--tile", type=float, nargs=4, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--bin-um", type=float, default=10.0)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Markers per bin
# ----------------------------------------------------------------------------

marker = re.compile(r"^violation type: .*\n\s*srcs: .*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", re.MULTILINE)
with open(arguments.report) as stream:
    text = stream.read()
headers = len(re.findall(r"^violation type:", text, re.MULTILINE))
counts = {}
parsed = 0
for match in marker.finditer(text):
    x = float(match.group(1))
    y = float(match.group(2))
    key = (int(x // arguments.bin_um), int(y // arguments.bin_um))
    counts[key] = counts.get(key, 0) + 1
    parsed += 1
if parsed != headers:
    raise SystemExit(f"drc_map: {headers} markers in {arguments.report}, {parsed} of them parsed")
if not counts:
    raise SystemExit(f"drc_map: no markers in {arguments.report}")
peak = max(counts.values())

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# White to dark red over ten steps from 1 to the largest count
PALETTE = [0xFFF5F0, 0xFEE0D2, 0xFCBBA1, 0xFC9272, 0xFB6A4A,
           0xEF3B2C, 0xCB181D, 0xA50F15, 0x800A10, 0x67000D]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("DRC")
step_layers = [layout.layer(index + 1, 0) for index in range(len(PALETTE))]
outline_layer = layout.layer(100, 0)
tile_layer = layout.layer(102, 0)
text_layer = layout.layer(101, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


for (column, row), count in counts.items():
    step = min(len(PALETTE) - 1, int(len(PALETTE) * (count - 1) / peak))
    x0 = column * arguments.bin_um
    y0 = row * arguments.bin_um
    top.shapes(step_layers[step]).insert(box(x0, y0, x0 + arguments.bin_um, y0 + arguments.bin_um))

die = box(*arguments.die)
if arguments.notch:
    outline = db.Region(db.Polygon(die.to_itype(layout.dbu))) - db.Region(db.Polygon(box(*arguments.notch).to_itype(layout.dbu)))
    for polygon in outline.each():
        top.shapes(outline_layer).insert(db.Path(list(polygon.each_point_hull()) + [next(polygon.each_point_hull())],
                                                 int(0.8 / layout.dbu)))
else:
    top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                               db.DPoint(die.left, die.top), die.p1], 0.8))
for tile in arguments.tile:
    t = box(*tile)
    top.shapes(tile_layer).insert(db.DPath([t.p1, db.DPoint(t.right, t.bottom), t.p2,
                                            db.DPoint(t.left, t.top), t.p1], 0.6))

# Legend and title
generator = db.TextGenerator.default_generator()
height = die.height()
text_size = height / 22
legend_x = die.right + text_size
step_height = height * 0.7 / len(PALETTE)


def label(content, x, y):
    region = generator.text(content, layout.dbu, text_size)
    top.shapes(text_layer).insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))


for index in range(len(PALETTE)):
    y = die.bottom + index * step_height
    top.shapes(step_layers[index]).insert(box(legend_x, y, legend_x + text_size, y + step_height))
label("1", legend_x + 1.5 * text_size, die.bottom)
label(f"{peak}", legend_x + 1.5 * text_size, die.bottom + len(PALETTE) * step_height - text_size)
label(f"per {arguments.bin_um:g} um bin", legend_x, die.top - 2.5 * text_size)
label(arguments.title, die.left, die.top + 0.5 * text_size)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for layer, color in (list(zip(step_layers, PALETTE))
                     + [(outline_layer, 0x000000), (tile_layer, 0x2166AC), (text_layer, 0x000000)]):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(box(die.left - text_size, die.bottom - text_size, legend_x + 9 * text_size, die.top + 2 * text_size))
span_x = legend_x + 10 * text_size - die.left
span_y = die.height() + 3 * text_size
view.save_image(arguments.png, arguments.width, int(arguments.width * span_y / span_x))
print(f"drc_map: {arguments.png}, {parsed} markers, at most {peak} in a bin, over {len(counts)} bins")
