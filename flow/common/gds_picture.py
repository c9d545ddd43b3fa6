import re

import pya

# set on the command line by -rd
gds_file = gds
png_file = png
macro_lefs = lefs.split()
picture_width = int(globals().get("width", "900"))

# outlines from the macros' LEF, since their GDS cells are empty
sizes = {}
for path in macro_lefs:
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    raise RuntimeError("gds_picture: no macro sizes in the LEF files")

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
macro_layer = layout.layer(1000, 0)
slice_layer = layout.layer(1001, 0)

# macro and slice outlines in the top cell's frame
macros = 0
for name, (width, height) in sizes.items():
    cell = layout.cell(name)
    if cell is None:
        continue
    box = pya.DBox(0, 0, width, height)
    for instance in top.begin_instances_rec():
        if instance.inst_cell().name != name:
            continue
        transform = instance.trans() * instance.inst_trans()
        top.shapes(macro_layer).insert(box.transformed(transform.to_itrans(layout.dbu)))
        macros += 1
slices = 0
for instance in top.each_inst():
    if instance.cell.name == "rsu_slice":
        top.shapes(slice_layer).insert(instance.bbox())
        slices += 1
if macros == 0:
    raise RuntimeError("gds_picture: no macro instances found")

# the macro cells are empty, and only their names would show
for name in sizes:
    cell = layout.cell(name)
    if cell is not None:
        layout.delete_cell(cell.cell_index())

# the top's own rows, that is the bands, the channels and the spine
rows_layer = layout.layer(1003, 0)
m1 = layout.find_layer(19, 0)
if m1 is None:
    raise RuntimeError("gds_picture: no M1 shapes in the top")
top.shapes(rows_layer).insert(top.shapes(m1))

# signal wires of the top on M7, without its supply straps
signal_layer = layout.layer(1002, 0)
strap_width = 0.3 / layout.dbu
m7 = layout.find_layer(70, 0)
if m7 is None:
    raise RuntimeError("gds_picture: no M7 shapes in the top")
for shape in top.shapes(m7).each():
    box = shape.bbox()
    if min(box.width(), box.height()) < strap_width:
        top.shapes(signal_layer).insert(shape)
print(f"gds_picture: {slices} slices and {macros} macros outlined")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# the slices show as their M4 wiring, the top's rows as its M1 rails and its wires as M7; M5, M6
# and the M8 and M9 mesh would cover the rest
shown = [
    ((40, 0), "#d9ead3", 0),
    ((1003, 0), "#999999", 0),
    ((1002, 0), "#cc4125", 0),
    ((1000, 0), "#1c4587", 0),
    ((1001, 0), "#000000", 1),
]
for (number, datatype), colour, frame_only in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if frame_only else 0
    node.width = 2 if frame_only else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
die = top.dbbox()
height = int(picture_width * die.height() / die.width())
view.save_image(png_file, picture_width, height)
print(f"gds_picture: wrote {png_file}, {picture_width} x {height} pixels")
