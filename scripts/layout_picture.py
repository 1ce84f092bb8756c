# ============================================================================
# layout_picture.py
# Small PNG picture of a routed level
# ============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py IN.gds|IN.odb OUT.png WIDTH_PIXELS
# A GDS is drawn as its metals M2 to M7 (kit layers 20 to 70, datatype 0).
# A database is drawn as its floorplan, from the boxes that layout_picture.tcl
# reads with OpenROAD. The block's name tells the top from the partition.

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

source, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ----------------------------------------------------------------------------
# Metal view of a GDS
# ----------------------------------------------------------------------------

def draw_metals():
    metals = {20: 0x4060c0, 30: 0x40a040, 40: 0xc0a030, 50: 0xc04040, 60: 0x9050c0, 70: 0x30b0b0}
    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    index = view.load_layout(source, False)
    view.clear_layers()
    for number, colour in metals.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    bbox = view.cellview(index).layout().top_cell().dbbox()
    height = max(1, int(width * bbox.height() / bbox.width()))
    view.zoom_box(bbox)
    view.save_image(picture, width, height)


# ----------------------------------------------------------------------------
# Boxes of a database
# ----------------------------------------------------------------------------

def read_boxes():
    with tempfile.TemporaryDirectory() as work:
        boxes = os.path.join(work, "boxes.txt")
        environment = dict(os.environ, ODB=source, BOXES=boxes)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(boxes):
            sys.exit(f"layout_picture: OpenROAD did not read {source}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(boxes) as lines:
            return [line.split() for line in lines if line.strip()]


def spare_groups(records):
    groups = {}
    for record in records:
        if record[0] != "spare":
            continue
        match = re.fullmatch(r"spare_(\d+)_(\d+|tie)", record[1])
        if not match:
            sys.exit(f"layout_picture: spare cell {record[1]} in {source} is not named spare_<group>_<k>")
        groups.setdefault(int(match.group(1)), []).append([float(value) for value in record[2:6]])
    if not groups:
        sys.exit(f"layout_picture: no spare cells in {source}")
    return groups


def centre(boxes):
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def save_picture(layout, layers, styles, frame, oversampling):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, outline, dither, line in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = outline
        props.dither_pattern = dither
        props.width = line
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    height = max(1, int(width * frame.height() / frame.width()))
    view.save_image_with_options(picture, width, height, 0, oversampling, 0, frame, False)


class Drawing:
    def __init__(self, name, styles):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.styles = styles
        self.layers = {style[0]: self.layout.layer(number + 1, 0) for number, style in enumerate(styles)}

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(self.layers[layer]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

    def label(self, text, x, y, size, upright=False, left=False):
        turn = db.DTrans.R90 if upright else db.DTrans.R0
        shape = db.DText(text, db.DTrans(turn, db.DVector(x, y)))
        shape.size = size
        shape.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.layers["label"]).insert(shape)

    def save(self, frame, oversampling=2):
        save_picture(self.layout, self.layers, self.styles, frame, oversampling)


# ----------------------------------------------------------------------------
# Floorplan view of the top
# ----------------------------------------------------------------------------

def check_top(records):
    # A picture that lacks part of the floorplan is refused
    expected = {"die": 1, "core": 1, "partition": 8, "sram": 11, "root": 9, "band": 8}
    for kind, count in expected.items():
        found = sum(1 for record in records if record[0] == kind)
        if found != count:
            sys.exit(f"layout_picture: {found} {kind} boxes in {source}, expected {count}")


def sram_role(name):
    if ".lane[" in name:
        return "general store " + re.search(r"lane\[(\d+)\]", name).group(1)
    for part, role in (("scalar", "scalar store"), ("kernel", "kernel store"), ("replay", "replay log")):
        if part in name:
            return role
    sys.exit(f"layout_picture: SRAM {name} has no known role")


def draw_floorplan(records):
    check_top(records)
    groups = spare_groups(records)

    # Later layers are drawn over earlier ones
    drawing = Drawing("windsock", [("die", 0xffffff, 0x404040, 1, 2),
                                   ("spine", 0xf7f4ea, 0x9e9a8a, 0, 1),
                                   ("partition", 0xdce8f6, 0x2a5599, 0, 2),
                                   ("strap", 0xa8a8a8, 0xa8a8a8, 3, 0),
                                   ("band", 0x7cc47c, 0x2e7d32, 0, 1),
                                   ("sram", 0xf2c88a, 0xa05a00, 0, 2),
                                   ("spare", 0xffffff, 0x7b1fa2, 1, 2),
                                   ("root", 0xd01010, 0x800000, 0, 1),
                                   ("label", 0x202020, 0x202020, 0, 1)])
    box, label = drawing.box, drawing.label

    die = [float(value) for value in next(r for r in records if r[0] == "die")[1:]]
    core_bottom = float(next(r for r in records if r[0] == "core")[2])
    partition_bottom = min(float(r[3]) for r in records if r[0] == "partition")
    box("die", *die)
    box("spine", die[0], core_bottom, die[2], partition_bottom)

    for record in records:
        kind = record[0]
        if kind == "strap":
            box("strap", *record[2:6])
        elif kind == "partition":
            x0, y0, x1, y1 = map(float, record[2:6])
            box("partition", x0, y0, x1, y1)
            label(record[1], (x0 + x1) / 2, (y0 + y1) / 2, 8)
        elif kind == "band":
            box("band", *record[3:7])
        elif kind == "sram":
            x0, y0, x1, y1 = map(float, record[3:7])
            role = sram_role(record[1])
            box("sram", x0, y0, x1, y1)
            # The kernel store is too small for its name, which goes west of it
            if role == "kernel store":
                label(role, x0 - 16, (y0 + y1) / 2, 4.5)
            elif role == "scalar store":
                label("scalar", (x0 + x1) / 2, (y0 + y1) / 2 + 4, 6)
                label("store", (x0 + x1) / 2, (y0 + y1) / 2 - 4, 6)
            else:
                label(role, (x0 + x1) / 2, (y0 + y1) / 2, min(6, (x1 - x0) * 0.5), upright=True)
        elif kind == "root":
            x0, y0, x1, y1 = map(float, record[2:6])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            box("root", x - 2.2, y - 2.2, x + 2.2, y + 2.2)
            north = y > (die[1] + die[3]) / 2
            label(record[1].replace("clock_root_", ""), x, y + (7 if north else -7), 5.5)

    for cells in groups.values():
        x, y = centre(cells)
        box("spare", x - 2.5, y - 2.5, x + 2.5, y + 2.5)

    # Free spots of this floorplan, west of general store 3 and over the band
    band_top = max(float(r[6]) for r in records if r[0] == "band")
    label("TSV port registers", 52, band_top + 3.5, 4.5)
    label("spine", 225, (core_bottom + partition_bottom) / 2, 9)

    # Legend below the die
    x, y = die[0], die[1] - 20
    for layer, text in (("partition", "partition"), ("sram", "SRAM"), ("band", "TSV port registers"),
                        ("root", "clock root buffer (clock_root_*)"), ("spare", "spare group (spare_*)"),
                        ("strap", "M8 and M9 power straps")):
        box(layer, x, y - 2.5, x + 5, y + 2.5)
        label(text, x + 7, y, 5, left=True)
        x += 16 + 4.2 * len(text)

    drawing.save(db.DBox(die[0] - 14, die[1] - 26, die[2] + 14, die[3] + 16))


# ----------------------------------------------------------------------------
# Floorplan view of the partition
# ----------------------------------------------------------------------------

# Pin families of the bus names, first match wins
interfaces = [("host_*",             r"host_.*",           0x1565c0),
              ("tsv_*",              r"tsv_.*",            0x2e7d32),
              ("spine_cfg_*",        r"spine_cfg_.*",      0x00897b),
              ("other spine_*",      r"spine_.*",          0xf9a825),
              ("pim_clk, pim_rst_n", r"pim_(clk|rst_n)",   0xc2185b),
              ("ck_ch, rst_ch_n",    r"ck_ch|rst_ch_n",    0xd01010),
              ("scan_*, test_mode",  r"scan_.*|test_mode", 0x6a1b9a)]

# Units by falling cell count, the small ones last in dark colours
unit_colours = [0x0067a5, 0xf38400, 0x008856, 0x875692, 0x882d17, 0xe68fac, 0xdcd300, 0xa1caf1,
                0x604e97, 0xc2b280, 0x8db600, 0xf99379, 0x2b3d26, 0xb3446c, 0x654522, 0xf3c300]
small_unit = 20


def check_partition(records):
    # A picture that lacks part of the floorplan is refused
    kinds = {record[0] for record in records}
    for kind, meaning in (("die", "die area"), ("cell", "unit cells"), ("pin", "pins"), ("clock", "clock ports")):
        if kind not in kinds:
            sys.exit(f"layout_picture: no {meaning} in {source}")
    for clock in (record[1] for record in records if record[0] == "clock"):
        if not any(record[0] == "root" and record[1] == clock for record in records):
            sys.exit(f"layout_picture: no root buffer on clock port {clock} in {source}")


def edge_side(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def draw_partition(records):
    check_partition(records)
    groups = spare_groups(records)

    units = {}
    for record in records:
        if record[0] == "cell":
            units.setdefault(record[1], []).append([float(value) for value in record[2:6]])
    units = sorted(units.items(), key=lambda item: -len(item[1]))
    if len(units) > len(unit_colours):
        sys.exit(f"layout_picture: {len(units)} units in {source}, colours for {len(unit_colours)}")

    die = [float(value) for value in next(r for r in records if r[0] == "die")[1:]]
    pins = {name: [] for name, _, _ in interfaces}
    for record in records:
        if record[0] != "pin":
            continue
        bus = re.sub(r"\[\d+\]$", "", record[1])
        family = next((name for name, pattern, _ in interfaces if re.fullmatch(pattern, bus)), None)
        if family is None:
            sys.exit(f"layout_picture: pin {record[1]} in {source} belongs to no interface")
        pins[family].append([float(value) for value in record[2:6]])

    # Later layers are drawn over earlier ones
    styles = [("die", 0xffffff, 0x404040, 1, 2), ("logic", 0xdcdcdc, 0xdcdcdc, 0, 0)]
    styles += [(unit, colour, colour, 0, 0) for (unit, _), colour in zip(units, unit_colours)]
    styles += [(name, colour, colour, 0, 0) for name, _, colour in interfaces]
    styles += [("plate", 0xffffff, 0xffffff, 0, 0), ("spare", 0xffffff, 0x000000, 1, 2),
               ("root", 0xff1744, 0x000000, 0, 2),
               ("label", 0x202020, 0x202020, 0, 1)]
    drawing = Drawing("channel", styles)
    box, label = drawing.box, drawing.label

    box("die", *die)
    for record in records:
        if record[0] == "logic":
            box("logic", *record[1:5])

    # A unit of a few cells is drawn with each cell grown to 1.2 um, so that it can be found
    for unit, cells in units:
        for x0, y0, x1, y1 in cells:
            if len(cells) < small_unit:
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                x0, y0, x1, y1 = x - 0.6, y - 0.6, x + 0.6, y + 0.6
            box(unit, x0, y0, x1, y1)

    # Pins stand out from the edge, the few clock and reset pins further
    sides = {family: {} for family in pins}
    for family, boxes in pins.items():
        reach = 4.0 if len(boxes) <= 4 else 2.0
        for x0, y0, x1, y1 in boxes:
            side = edge_side((x0, y0, x1, y1), die)
            sides[family][side] = sides[family].get(side, 0) + 1
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            across = max(0.15, (x1 - x0) / 2)
            along = max(0.15, (y1 - y0) / 2)
            if side == "north":
                box(family, x - across, die[3], x + across, die[3] + reach)
            elif side == "south":
                box(family, x - across, die[1] - reach, x + across, die[1])
            elif side == "east":
                box(family, die[2], y - along, die[2] + reach, y + along)
            else:
                box(family, die[0] - reach, y - along, die[0], y + along)

    for cells in groups.values():
        x, y = centre(cells)
        box("spare", x - 1.3, y - 1.3, x + 1.3, y + 1.3)

    roots = [record for record in records if record[0] == "root"]
    for record in roots:
        x0, y0, x1, y1 = map(float, record[4:8])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        box("root", x - 1.2, y - 1.2, x + 1.2, y + 1.2)
        half = 0.5 * 0.95 * 2.4 * len(record[1]) + 0.5
        box("plate", x - half, y + 1.6, x + half, y + 4.4)
        label(record[1], x, y + 3, 2.4)

    # Legend east of the outline
    x, y, step, size = die[2] + 10, die[3] - 1, 3.4, 2.3
    texts = []

    def entry(layer, text, grow=1.1):
        if layer:
            box(layer, x + 1.5 - grow, y - grow, x + 1.5 + grow, y + grow)
        label(text, x + 4.5, y, size, left=True)
        texts.append(text)

    title = f"channel, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    label(title, x, y, 3, left=True)
    y -= 1.6 * step
    label("registers by RTL unit", x, y, 2.6, left=True)
    for unit, cells in units:
        y -= step
        entry(unit, f"{unit} ({len(cells)})")
    y -= step
    entry("logic", "logic with flattened names")

    y -= 1.6 * step
    label("pins by interface", x, y, 2.6, left=True)
    for family, _, _ in interfaces:
        if pins[family]:
            y -= step
            where = ", ".join(f"{count} {side}" for side, count in sorted(sides[family].items()))
            entry(family, f"{family} ({where})")

    y -= 1.6 * step
    entry("root", "clock root buffer", 1.2)
    for record in roots:
        y -= step
        entry(None, f"{record[2]} ({record[1]})")
    y -= 1.2 * step
    entry("spare", f"spare group ({len(groups)} groups)", 1.3)
    y -= step
    sizes = {len(cells) for cells in groups.values()}
    cells = sum(len(group) for group in groups.values())
    entry(None, f"{sizes.pop() - 1} cells and a tie cell each" if len(sizes) == 1 else f"{cells} cells in all")

    # One sample a pixel keeps the cell pattern free of blended colours, so the PNG stays small
    right = max(x + 4.5 + 0.95 * size * max(len(text) for text in texts), x + 0.95 * 3 * len(title)) + 2
    drawing.save(db.DBox(die[0] - 6, min(die[1], y - 3) - 6, right, die[3] + 6), oversampling=1)


if source.endswith(".odb"):
    boxes = read_boxes()
    level = boxes[0][1] if boxes and boxes[0][0] == "block" else None
    if level == "channel":
        draw_partition(boxes)
    elif level == "windsock":
        draw_floorplan(boxes)
    else:
        sys.exit(f"layout_picture: {source} holds neither the partition nor the top")
else:
    draw_metals()
print(f"layout picture: {picture}, {width} pixels wide, from {source}")
