# Layout picture from a DEF

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("width", type=int)
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--mark", help="file of instance names to highlight, one a line")
args = parser.parse_args()

# Read the mark list. DEF escapes are dropped, so both spellings of a name match.
marks = set()
if args.mark:
    with open(args.mark) as mark_file:
        marks = {line.strip().replace("\\", "") for line in mark_file if line.strip()}
    if not marks:
        sys.exit(f"picture: FAIL, mark file {args.mark} holds no instance names")

# Read the DEF. The LEF outlines give every cell its box, and supply wires go to a datatype of
# their own so that they can be left out.
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 10
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"picture: {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Replace every instance by a box on a layer of its class. Vias, which carry no name, go with them.
macros = layout.layer(db.LayerInfo("MACROS"))
logic = layout.layer(db.LayerInfo("LOGIC"))
physical = layout.layer(db.LayerInfo("PHYSICAL"))
marked = layout.layer(db.LayerInfo("MARKS"))
margin = round(4 * top.bbox().width() / args.width)
found = set()
counts = {macros: 0, logic: 0, physical: 0}
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith("fakeram"):
        target = macros
    elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
        target = physical
    else:
        target = logic
    top.shapes(target).insert(instance.bbox())
    counts[target] += 1
    if name in marks:
        top.shapes(marked).insert(instance.bbox().enlarged(margin, margin))
        found.add(name)
top.clear_insts()
print(f"picture: {counts[logic]} logic cells, {counts[physical]} tap and filler cells, {counts[macros]} macros")

# Check the mark list
missing = sorted(marks - found)
for name in missing:
    print(f"picture: mark {name} is not an instance of the DEF")
if missing:
    sys.exit(f"picture: FAIL, {len(missing)} of {len(marks)} marked instances not found")
if marks:
    print(f"picture: marked {len(found)} instances")

# Layer styles, bottom to top: fill colour (None for an outline), frame colour and frame width in
# thirds of a pixel, because the picture is rendered at three times its size
styles = [
    ("OUTLINE", None, "#404040", 3),
    ("PHYSICAL", "#e6e6e6", "#e6e6e6", 0),
    ("LOGIC", "#8c8c8c", "#8c8c8c", 0),
    ("M1", "#707070", "#707070", 0),
    ("M2", "#9dbde6", "#9dbde6", 0),
    ("M3", "#f2b8b8", "#f2b8b8", 0),
    ("M4", "#43a047", "#43a047", 0),
    ("M5", "#fb8c00", "#fb8c00", 0),
    ("M6", "#8e24aa", "#8e24aa", 0),
    ("M7", "#00838f", "#00838f", 0),
    ("MACROS", "#e4ecf7", "#000000", 6),
    ("MARKS", "#ff00ff", "#000000", 3),
]
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, width in styles:
    if name not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = cellview
    props.fill_color = int((fill or frame)[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)

# Report what is drawn
sizes = {name: top.shapes(index).size() for name, index in layers.items()}
names = [name for name, *_ in styles]
drawn = [style for style in styles if sizes.get(style[0])]
left_out = sorted(name for name, size in sizes.items() if size and name not in names)
print(f"picture: drawn {' '.join(f'{name} ({sizes[name]})' for name, *_ in drawn)}")
print(f"picture: outlined {' '.join(name for name, fill, frame, width in drawn if fill != frame)}")
print(f"picture: left out {' '.join(left_out)}, every via and the contents of cells and macros")

# Render at three times the size and average down, so that wires far narrower than a pixel thin out
# instead of covering the cells.
view.max_hier()
view.zoom_fit()
height = round(args.width * top.dbbox().height() / top.dbbox().width())
view.save_image_with_options(args.png_file, args.width, height, 1, 3, 0)
print(f"picture: wrote {args.png_file}, {args.width} x {height} px")
