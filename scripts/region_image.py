import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw each clock region's registers of a placed database in its own colour.")
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# REGISTER POSITIONS
# OpenROAD walks each clock down from its gate or root mux through buffers, delay cells and clock
# gates, and prints one line for every register, SRAM, fence and the core.
DUMP = r"""
read_db $::env(REGION_IMAGE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "REGION_IMAGE core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "REGION_IMAGE sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts "REGION_IMAGE fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc walk {net label} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set next [string map {u_clock_reset/u_gate_ {}} [lindex [split [$inst getName] .] 0]]
      walk [[$inst findITerm GCLK] getNet] $next
    } elseif {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      puts "REGION_IMAGE flop $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
      walk [[$inst getFirstOutput] getNet] $label
    }
  }
}
foreach {port label} {link_clk always_on mac_clk mac_clk rev_clk rev_clk} {
  walk [[$block findBTerm $port] getNet] $label
}
"""

with tempfile.TemporaryDirectory() as folder:
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP)
    session = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True,
                             text=True, env=dict(os.environ, REGION_IMAGE_ODB=os.path.abspath(args.odb_file)))
lines = [line.split()[1:] for line in session.stdout.splitlines() if line.startswith("REGION_IMAGE ")]
if session.returncode != 0 or not lines:
    raise SystemExit(f"region_image: OpenROAD did not read {args.odb_file}\n{session.stderr}")

# SHAPES
# Registers are drawn 8 um wide so that single flops stay visible at the picture's scale.
COLOURS = {"always_on": 0x404040, "sched": 0xd62728, "build": 0x2ca02c, "ingress": 0x1f77b4,
           "reverse": 0x9467bd, "mac_clk": 0xff7f0e, "rev_clk": 0x8c564b}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("regions")
kinds = ["core", "sram", "fence"] + list(COLOURS)
layers = {kind: picture.layer(index, 0, kind) for index, kind in enumerate(kinds, start=1)}
for fields in lines:
    kind = fields[0]
    if kind == "flop":
        kind = fields[1] if fields[1] in COLOURS else "always_on"
        x1, y1, x2, y2 = (int(value) for value in fields[2:6])
        centre_x, centre_y = (x1 + x2) // 2, (y1 + y2) // 2
        canvas.shapes(layers[kind]).insert(db.Box(centre_x - 4000, centre_y - 4000, centre_x + 4000, centre_y + 4000))
    else:
        canvas.shapes(layers[kind]).insert(db.Box(*(int(value) for value in fields[1:5])))

# LEGEND
# One swatch and name for each clock region, in a row under the core.
core = next(fields for fields in lines if fields[0] == "core")
core_x, core_y, core_width = int(core[1]), int(core[2]), int(core[3]) - int(core[1])
labels = picture.layer(len(kinds) + 1, 0, "label")
step = core_width // len(COLOURS)
for index, kind in enumerate(COLOURS):
    x = core_x + index * step
    canvas.shapes(layers[kind]).insert(db.Box(x, core_y - 70000, x + 30000, core_y - 40000))
    canvas.shapes(labels).insert(db.Text(kind.replace("_", " "), db.Trans(x + 40000, core_y - 55000)))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0.1")
view.set_config("text-color", "#000000")
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.gds")
    picture.write(path)
    view.load_layout(path, False)
view.add_missing_layers()
view.max_hier()
styles = {"core": (0x000000, 2, 1), "sram": (0xc8c8c8, 0, 0), "fence": (0x000000, 1, 1)}
styles.update({kind: (colour, 0, 0) for kind, colour in COLOURS.items()})
position = view.begin_layers()
while not position.at_end():
    node = position.current().dup()
    kind = kinds[node.source_layer - 1] if node.source_layer <= len(kinds) else "label"
    colour, width, pattern = styles.get(kind, (0x000000, 1, 0))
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
