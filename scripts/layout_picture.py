# ===========================================================================
# layout_picture.py : PNG picture of a placed or routed DEF
# ===========================================================================
# klayout -zz -r scripts/layout_picture.py -rd def=D -rd lefs="A B" -rd out=P
#   [-rd blocks="efe_lane=LANE.def efe_tx=TX.def"] [-rd pixels=N]
#   [-rd heat=ROUTING.csv]
import os
import re

import pya

# cell sizes from the LEF views
sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# placed instances of a DEF, as (master, box) in microns
def placed_in(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for name, master, x, y, orientation in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components, re.S):
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = float(x) / units, float(y) / units
        boxes.append((master, pya.DBox(left, bottom, left + cell_width, bottom + cell_height)))
    return die, boxes


# one layer a kind of instance
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
kinds = {
    "die":       (picture.layer(1, 0), 0x000000),
    "partition": (picture.layer(2, 0), 0xdde4f0),
    "macro":     (picture.layer(3, 0), 0xd08030),
    "cell":      (picture.layer(4, 0), 0x3060c0),
    "inner":     (picture.layer(5, 0), 0x70a050),
    "heat50":    (picture.layer(6, 0), 0xf0e060),
    "heat80":    (picture.layer(7, 0), 0xf09030),
    "heat95":    (picture.layer(8, 0), 0xd02020),
}

# partitions drawn with their own placement where a DEF is given
inner = dict(entry.split("=") for entry in globals().get("blocks", "").split())
die, boxes = placed_in(globals()["def"])
top.shapes(kinds["die"][0]).insert(pya.DBox(*die))
for master, box in boxes:
    if "TAPCELL" in master or "FILL" in master or "DECAP" in master:
        continue
    kind = "partition" if master.startswith("efe_") else "macro" if master.startswith("fake") else "cell"
    top.shapes(kinds[kind][0]).insert(box)
    if master in inner:
        for inner_master, inner_box in placed_in(inner[master])[1]:
            if "TAPCELL" in inner_master:
                continue
            inner_kind = "macro" if inner_master.startswith("fake") else "inner"
            top.shapes(kinds[inner_kind][0]).insert(inner_box.moved(box.left, box.bottom))

# routing congestion over the placement, from the global router's heat map
# (gcell, usage in percent): 50 to 80, 80 to 95, and 95 and more
# over the open area only, since a macro's obstruction reads as full usage
if "heat" in globals():
    obstructed = pya.Region()
    for master, box in boxes:
        if master.startswith("fake") or master.startswith("efe_"):
            obstructed.insert(pya.Box.from_dbox(box.enlarged(0.3, 0.3) * (1 / picture.dbu)))
    for row in open(heat).read().splitlines()[1:]:
        x0, y0, x1, y1, usage = (float(value) for value in row.split(","))
        gcell = pya.DBox(x0, y0, x1, y1)
        if not obstructed.interacting(pya.Region(pya.Box.from_dbox(gcell * (1 / picture.dbu)))).is_empty():
            continue
        if usage >= 50:
            kind = "heat95" if usage >= 95 else "heat80" if usage >= 80 else "heat50"
            top.shapes(kinds[kind][0]).insert(gcell)

# picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
picture.write(out + ".gds")
view.load_layout(out + ".gds", False)
view.add_missing_layers()
colors = {picture.get_info(layer).layer: (kind, color) for kind, (layer, color) in kinds.items()}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    kind, color = colors[node.source_layer]
    node.fill_color = color
    node.frame_color = 0x202020 if kind in ("die", "partition", "macro") else color
    node.dither_pattern = 1 if kind == "die" else 0
    if kind == "cell" and "heat" in globals():
        node.fill_color = node.frame_color = 0xb0c0e0
    if kind.startswith("heat"):
        node.frame_color = color
    node.width = 1
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("pixels", "900"))
view.save_image(out, pixels, max(1, int(pixels * (die[3] - die[1]) / (die[2] - die[0]))))
os.remove(out + ".gds")
