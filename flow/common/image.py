# ============================================================================
# image.py    PNG of a placed or routed level, cells by unit
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
with_wires = len(sys.argv) > 3 and sys.argv[3] == "wires"
lef_files = os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# Units by instance name, first match wins
# Flat synthesis keeps the unit in register names only, so gates show as other.
units = [
    ("macro",     r"u_mem$|^u_part\d$",                        0x404040),
    ("tracker",   r"^u_tracker\.",                             0x2f6fd0),
    ("extrap",    r"^u_extrap\.|^u_weight_writer\.",           0x20a060),
    ("lane0",     r"^u_lane0\.",                               0xe07020),
    ("lane1",     r"^u_lane1\.",                               0xc02060),
    ("bist",      r"^u_bist\.|^u_top_bist\.",                  0x9060c0),
    ("staging",   r"^u_sample_in\.|^u_crossbar\.|^u_sequencer\.", 0x2f6fd0),
    ("snapshot",  r"^u_snapshot_path\.",                       0x20a060),
    ("collect",   r"^u_collect\.",                             0xe07020),
    ("control",   r"^u_axi_regs\.|^u_power_ctrl\.|^u_clocking\.", 0xc02060),
    ("tap",       r"^TAP_|^PHY_",                              0xb0b0b0),
    ("fill",      r"^FILL_",                                   0xeeeeee),
    ("other",     r".",                                        0xd0c060),
]

sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
outline = layout.layer(100, 0)
pins = layout.layer(101, 0)

top.shapes(outline).insert(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    name = name.replace("\\", "")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / scale, int(y) / scale
    for unit, rule, _ in units:
        if re.search(rule, name):
            top.shapes(layers[unit]).insert(db.DBox(x, y, x + width, y + height))
            break

if "\nPINS" in text:
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", section):
        x, y = int(x) / scale, int(y) / scale
        top.shapes(pins).insert(db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 1.2))

# Wires of a routed level
# Signal and clock wires from the DEF's NETS section, drawn 0.1 um wide so
# that they show at this scale. Supply straps are special nets and stay out.
wiring = {"M2": (20, 0x3060c0), "M3": (30, 0x30a060), "M4": (40, 0xd08020),
          "M5": (50, 0xa040a0), "M6": (60, 0x40a0c0), "M7": (70, 0xc04040)}
if with_wires:
    if "\nNETS" not in text:
        sys.exit(f"image.py: {def_file} has no NETS section")
    section = text[text.index("\nNETS"):text.index("END NETS")]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    segments = 0
    for found in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", section):
        layer_name, points = found.groups()
        if layer_name not in wiring:
            continue
        target = layout.layer(wiring[layer_name][0], 0)
        last = None
        for x, y in point.findall(points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                box = db.DBox(min(x, last[0]) / scale - 0.05, min(y, last[1]) / scale - 0.05,
                              max(x, last[0]) / scale + 0.05, max(y, last[1]) / scale + 0.05)
                top.shapes(target).insert(box)
                segments += 1
            last = (x, y)
    if segments == 0:
        sys.exit(f"image.py: no routed wires in {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
picture = png_file + ".oas"
layout.write(picture)
view.load_layout(picture, True)
view.max_hier()
view.clear_layers()
for number, (unit, _, colour) in enumerate(units):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
if with_wires:
    for number, colour in wiring.values():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
for source, colour in (("100/0", 0x000000), ("101/0", 0xff0000)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 1 if source.startswith("100") else 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
# A wide die keeps the width and loses height.
height = min(680, round(760 * (die[3] - die[1]) / (die[2] - die[0])) + 40)
view.save_image(png_file, 760, height)
os.remove(picture)
