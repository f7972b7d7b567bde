import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG picture.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()

# SHAPES
# The picture is redrawn from instance boxes to show placement rather than cell layouts.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("castle_elp")
names = {(index, 0): name for index, name in enumerate(("die", "cell", "sram", "pin"), start=1)}
layers = {name: picture.layer(key[0], key[1], name) for key, name in names.items()}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["sram"]).insert(box)
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        canvas.shapes(layers["cell"]).insert(box)
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name not in ("Metal2.PIN", "Metal3.PIN"):
        continue
    target = layers["pin"]
    for shape in top.shapes(layer_index).each():
        if shape.is_box() or shape.is_path() or shape.is_polygon():
            canvas.shapes(target).insert(shape.polygon.bbox().enlarged(int(2.0 / source.dbu)))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.gds")
    picture.write(path)
    view.load_layout(path, False)
view.add_missing_layers()
view.max_hier()
styles = {"die": (0x000000, 1, 1), "cell": (0x8fb0d0, 0, 0), "sram": (0x303850, 0, 0),
          "pin": (0xd02020, 0, 0)}
position = view.begin_layers()
while not position.at_end():
    node = position.current().dup()
    colour, width, pattern = styles[names[(node.source_layer, node.source_datatype)]]
    node.fill_color = colour
    node.frame_color = colour
    node.width = width
    node.dither_pattern = pattern
    view.set_layer_properties(position, node)
    position.next()
view.zoom_fit()
box = canvas.bbox()
height = int(args.width * box.height() / max(box.width(), 1))
view.save_image(args.png_file, args.width, height)
