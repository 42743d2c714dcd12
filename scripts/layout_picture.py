#!/usr/bin/env python3
"""Layout picture of a placed or routed level: cells, macros and the upper
power straps, drawn from the level's DEF and the kit's LEF."""
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, f"lef/{name}.lef") for name in ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64")]
lef_files += [os.path.abspath(path) for path in args.lef]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()

# Picture layers
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, name in enumerate(["die", "cell", "tap", "macro", "M7", "M8", "M9"])}
colors = {"die": 0x404040, "cell": 0x3070c0, "tap": 0x70a070, "macro": 0xd08030,
          "M7": 0xc04040, "M8": 0x40c040, "M9": 0xc0c040}

# Macro outlines from their LEF sizes, since abstracts bring no shapes
sizes = {}
for path in lef_files:
    with open(path) as lef:
        for macro, width, height in re.findall(r"^ *MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[macro] = (float(width), float(height))

die = top.bbox()
canvas.shapes(layers["die"]).insert(die)
for instance in top.each_inst():
    name = instance.cell.name
    if re.match(r"(fakeram|fakeregfile|rxeq_channel)", name):
        width, height = sizes[name]
        outline = db.Box(0, 0, int(width / source.dbu), int(height / source.dbu))
        canvas.shapes(layers["macro"]).insert(outline.transformed(instance.trans))
    elif "TAP" in name:
        canvas.shapes(layers["tap"]).insert(instance.bbox())
    else:
        canvas.shapes(layers["cell"]).insert(instance.bbox())

# Straps above M4 drawn on the top cell
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    metal = re.match(r"^(M[7-9])$", info.name or "")
    if metal and metal.group(1) in layers:
        canvas.shapes(layers[metal.group(1)]).insert(top.shapes(info_index))

picture_path = args.png + ".oas"
picture.write(picture_path)

view = lay.LayoutView()
view.load_layout(picture_path, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for name, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name)}/0"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 1 if name in ("die",) else 0
    props.transparent = name.startswith("M")
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = max(200, int(args.width * die.height() / die.width()) + 40)
view.save_image(args.png, args.width, height)
os.remove(picture_path)
