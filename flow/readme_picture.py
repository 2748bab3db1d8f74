# Picture of a routed dwb layout for the README: macros by kind and the
# reserved M7 bands over the signal routing, drawn pale, and with a list of
# used spare cells the spare islands, used cells told apart
#   klayout -zz -r flow/readme_picture.py -rd def_file=DEF -rd png_file=PNG -rd platform=DIR [-rd width=640]
#       [-rd used_file=LIST] [-rd new_prefix=PREFIX -rd new_island=NAME]

import os
import re
import sys

import pya


def fail(message):
    # KLayout turns sys.exit into a silent return, so the exit status is set directly
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


# Macro kinds by instance name, with fill and frame colours
MACRO_KINDS = (
    ("line-buffer banks", re.compile(r"^u_line_buffer\."), 0x3b6fd4, 0x1c3f8a),
    ("kernel bank", re.compile(r"^u_kernel_store\."), 0x9b59b6, 0x5b2c6f),
    ("accumulator banks", re.compile(r"^g_accumulator\["), 0x27a05a, 0x145a32),
    ("result banks", re.compile(r"^u_result_buffer\."), 0xd0392b, 0x7b1d15),
)
MACRO_COUNT = 15
BAND_COLOUR = 0xee8a12
ROUTING_COLOUR = 0xc8c8c8
M7_COLOUR = 0x707070
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6")

# Layout: the DEF with signal and supply wiring on layers of their own
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
macro_lefs = {name: os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_128x64")}
for path in lefs + list(macro_lefs.values()):
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")

config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs + list(macro_lefs.values())
config.read_lef_with_def = False
config.produce_blockages = True
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_obstructions = False
config.produce_inst_names = True
config.special_routing_datatype = 1
config.create_other_layers = True
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()
          if layout.get_info(index).datatype != config.special_routing_datatype}
print("layers: " + ", ".join(str(layout.get_info(index)) for index in layout.layer_indexes()))

# Macro outlines
# The macros' LEFs give only a size, so each outline is that box under the
# instance's placement.
sizes = {}
for name, path in macro_lefs.items():
    with open(path) as text:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.MULTILINE)
    if not found:
        fail(f"no SIZE in {path}")
    sizes[name] = pya.Box(0, 0, round(float(found.group(1)) / layout.dbu), round(float(found.group(2)) / layout.dbu))
kind_layers = [layout.layer(100 + number, 0, kind) for number, (kind, _, _, _) in enumerate(MACRO_KINDS)]
counts = [0] * len(MACRO_KINDS)
for inst in top.each_inst():
    if inst.cell.name not in sizes:
        continue
    name = inst.property(1) or ""
    number = next((number for number, (_, pattern, _, _) in enumerate(MACRO_KINDS) if pattern.match(name)), None)
    if number is None:
        fail(f"macro {name} ({inst.cell.name}) is of no known kind")
    top.shapes(kind_layers[number]).insert(sizes[inst.cell.name].transformed(inst.trans))
    counts[number] += 1
print("macros: " + ", ".join(f"{count} {kind}" for count, (kind, _, _, _) in zip(counts, MACRO_KINDS)))
if sum(counts) != MACRO_COUNT:
    fail(f"{sum(counts)} macros drawn instead of {MACRO_COUNT}")
if "M7.BLK" not in layers or top.shapes(layers["M7.BLK"]).is_empty():
    fail("no M7 blockages in the DEF")
print(f"M7 bands: {top.shapes(layers['M7.BLK']).size()}")

# Spare islands: a frame round each, and a mark on every spare logic cell,
# dark when unused and red when an ECO has wired it
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)\d+$")
USED_COLOUR = 0xe3121e
UNUSED_COLOUR = 0x282828
ISLAND_COLOUR = 0x000000
spare_layers = None
if "used_file" in globals():
    if not os.path.isfile(used_file):
        fail(f"missing list of used spares {used_file}")
    used = {line.strip() for line in open(used_file) if line.strip()}
    spare_layers = [layout.layer(200 + number, 0, kind) for number, kind in enumerate(("used", "unused", "islands"))]
    half = round(1.6 / layout.dbu)
    islands = {}
    marked = {"used": 0, "unused": 0}
    for inst in top.each_inst():
        name = inst.property(1) or ""
        match = SPARE_NAME.match(name)
        if not match or match.group(3) == "tie":
            continue
        # Standard cells are read without geometry, so their origin stands in
        centre = pya.Point(inst.trans.disp.x, inst.trans.disp.y)
        box = pya.Box(centre, centre)
        kind = "used" if name in used else "unused"
        top.shapes(spare_layers[0 if kind == "used" else 1]).insert(
            pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        marked[kind] += 1
        key = (match.group(1), match.group(2))
        islands[key] = box if key not in islands else islands[key] + box
    for box in islands.values():
        top.shapes(spare_layers[2]).insert(box.enlarged(round(2.5 / layout.dbu), round(2.5 / layout.dbu)))
    if marked["used"] != len(used):
        fail(f"{marked['used']} used spares found of the {len(used)} listed")
    print(f"spares: {len(islands)} islands, {marked['used']} used, {marked['unused']} unused")

# Cells of a base-layer ECO: a mark on each new cell, and the new island
# framed with its cells marked apart from the untouched spares
NEW_COLOUR = 0x1565c0
NEW_ISLAND_COLOUR = 0x00a0a0
new_layers = None
if "new_prefix" in globals():
    if "new_island" not in globals():
        fail("new_prefix needs new_island")
    new_layers = [layout.layer(210 + number, 0, kind) for number, kind in
                  enumerate(("new cells", "new island", "new island frame", "spares", "spare frames"))]
    half = round(1.0 / layout.dbu)
    island_name = re.compile(rf"^{re.escape(new_island)}_([a-z]+)\d+$")
    frames = {}
    marked = {"new": 0, "island": 0, "spare": 0}
    for inst in top.each_inst():
        name = inst.property(1) or ""
        centre = pya.Point(inst.trans.disp.x, inst.trans.disp.y)
        mark = pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        if name.startswith(new_prefix):
            top.shapes(new_layers[0]).insert(mark)
            marked["new"] += 1
            continue
        own = island_name.match(name)
        grid = SPARE_NAME.match(name)
        if own and own.group(1) != "tie":
            top.shapes(new_layers[1]).insert(mark)
            marked["island"] += 1
            frames[new_island] = pya.Box(centre, centre) + frames.get(new_island, pya.Box(centre, centre))
        elif grid and grid.group(3) != "tie":
            top.shapes(new_layers[3]).insert(mark)
            marked["spare"] += 1
            key = (grid.group(1), grid.group(2))
            frames[key] = pya.Box(centre, centre) + frames.get(key, pya.Box(centre, centre))
    for key, box in frames.items():
        layer = new_layers[2] if key == new_island else new_layers[4]
        top.shapes(layer).insert(box.enlarged(round(2.5 / layout.dbu), round(2.5 / layout.dbu)))
    if not marked["new"] or not marked["island"]:
        fail(f"no cells named {new_prefix}* or {new_island}_* in the DEF")
    print(f"new cells: {marked['new']} named {new_prefix}*, {marked['island']} spare cells in {new_island}, "
          f"{marked['spare']} spare cells in {len(frames) - 1} other islands")

# View: routing pale, M7 signal wires darker, then the bands and the macros
# on top, and the bands' edges over all. The bands use a half-tone stipple,
# which the oversampling blends into a see-through tint.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(index, fill, frame, dither=0, width=0):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for layer in SIGNAL_LAYERS + ("M7", "OUTLINE"):
    if layer not in layers:
        fail(f"no {layer} shapes in the DEF")
show(layers["OUTLINE"], 0xffffff, 0x000000, dither=1, width=1)
for layer in SIGNAL_LAYERS:
    show(layers[layer], ROUTING_COLOUR, ROUTING_COLOUR)
show(layers["M7"], M7_COLOUR, M7_COLOUR)
show(layers["M7.BLK"], BAND_COLOUR, BAND_COLOUR, dither=2)
for index, (_, _, fill, frame) in zip(kind_layers, MACRO_KINDS):
    show(index, fill, frame, width=2)
show(layers["M7.BLK"], BAND_COLOUR, BAND_COLOUR, dither=1, width=1)
if spare_layers:
    show(spare_layers[2], ISLAND_COLOUR, ISLAND_COLOUR, dither=1, width=1)
    show(spare_layers[1], UNUSED_COLOUR, UNUSED_COLOUR)
    show(spare_layers[0], USED_COLOUR, USED_COLOUR)

if new_layers:
    show(new_layers[4], ISLAND_COLOUR, ISLAND_COLOUR, dither=1, width=1)
    show(new_layers[3], UNUSED_COLOUR, UNUSED_COLOUR)
    show(new_layers[2], NEW_ISLAND_COLOUR, NEW_ISLAND_COLOUR, dither=1, width=2)
    show(new_layers[1], NEW_ISLAND_COLOUR, NEW_ISLAND_COLOUR)
    show(new_layers[0], NEW_COLOUR, NEW_COLOUR)

die = top.bbox_per_layer(layers["OUTLINE"])
box = pya.DBox(die.left, die.bottom, die.right, die.top) * layout.dbu
picture_width = int(width) if "width" in globals() else 640
picture_height = round(picture_width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(png_file, picture_width, picture_height, 0, 3, 0, box, False)
print(f"wrote {png_file}: {picture_width} x {picture_height} px")
