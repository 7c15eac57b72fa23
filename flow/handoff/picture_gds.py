#!/usr/bin/env python3
# Layout picture from a GDS

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed GDS with its cells to a PNG")
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--show", default="11,19,20,30,40", help="GDS layers drawn, by number")
parser.add_argument("--window", help="area drawn, as x0,y0,x1,y1 in um (default: the whole cell)")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
print(f"reading {args.gds_file}")
layout = db.Layout()
layout.read(args.gds_file)
top = layout.top_cell()

# Outline the memories, which the kit ships without a layout
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "fake*.lef")):
    with open(lef) as handle:
        found = re.search(r"^MACRO\s+(\S+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S | re.M)
    if found:
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
marker = layout.layer(999, 0)
memories = 0
iterator = top.begin_instances_rec()
while not iterator.at_end():
    name = layout.cell(iterator.inst_cell().cell_index()).name
    if name in sizes:
        width, height = sizes[name]
        box = db.DBox(0, 0, width, height)
        transform = iterator.trans() * iterator.inst_trans()
        top.shapes(marker).insert(box.transformed(transform.to_itrans(layout.dbu)))
        memories += 1
    iterator.next()
print(f"outlined {memories} memories")
if memories == 0:
    raise SystemExit("no memory instance found in the GDS")

# Remove the empty memory cells, which the viewer would label
for name in sizes:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())

# Draw the active area and M1 to M4 only, since the straps above them
# hide the cells
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
shown = {int(number) for number in args.show.split(",")}
for node in view.each_layer():
    if node.layer_index() < 0:
        continue
    info = layout.get_info(node.layer_index())
    node.visible = info.layer in shown or info.layer == 999
    if info.layer == 999:
        node.fill_color = 0xd02020
        node.frame_color = 0xd02020
        node.dither_pattern = 0
box = top.dbbox()
if args.window:
    box = db.DBox(*[float(value) for value in args.window.split(",")])
    view.zoom_box(box)
else:
    view.zoom_fit()
height = max(200, int(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"wrote {args.png_file} ({args.width} x {height}, {os.path.getsize(args.png_file)} bytes)")
