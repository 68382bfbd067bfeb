# ============================================================================
# gds_check.py    Partition layout inside the top GDS
# ============================================================================
# Run by klayout -b with -rd top=, part=, top_def=, report=.

import os
import re
import pya

for path in (top, part, top_def):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"missing input '{path}'")

lines = []
faults = 0


def note(text):
    lines.append(text)
    print(text)


def fault(text):
    global faults
    faults += 1
    note("FAIL  " + text)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def single_top(layout, path, expected):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [expected]:
        fault(f"{path} has top cells {', '.join(tops)}, not {expected}")
        return None
    return layout.top_cell()


def cell_content(layout, cell):
    """Merged polygons and label set by layer, and the shape count."""
    content = {}
    count = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() == 0:
            continue
        count += shapes.size()
        info = layout.get_info(index)
        region = pya.Region(shapes)
        region.merge()
        labels = {(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in shapes.each() if shape.is_text()}
        content[(info.layer, info.datatype)] = (region, labels)
    return content, count


def same_content(left, right):
    if left.keys() != right.keys():
        return False
    for key, (region, labels) in left.items():
        other_region, other_labels = right[key]
        if labels != other_labels or not (region ^ other_region).is_empty():
            return False
    return True


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

top_layout = load(top)
part_layout = load(part)
top_cell = single_top(top_layout, top, "ulc_top")
part_cell = single_top(part_layout, part, "ulc_part")
note(f"{top}: dbu {top_layout.dbu} um, {top_layout.cells()} cells")
note(f"{part}: dbu {part_layout.dbu} um, {part_layout.cells()} cells")

# ----------------------------------------------------------------------------
# Partition cells in the top
# ----------------------------------------------------------------------------
# Every cell under ulc_part in the partition GDS must be in the top GDS under
# the same name with the same shapes and instances.

merged = top_layout.cell("ulc_part")
if merged is None:
    fault(f"{top} holds no cell ulc_part")
elif part_cell is not None:
    checked = 0
    repeated = []
    for index in [part_cell.cell_index()] + list(part_cell.called_cells()):
        cell = part_layout.cell(index)
        other = top_layout.cell(cell.name)
        if other is None:
            fault(f"cell {cell.name} of the partition is missing from {top}")
            continue
        content, count = cell_content(part_layout, cell)
        other_content, other_count = cell_content(top_layout, other)
        if not same_content(content, other_content) \
                or cell.child_instances() != other.child_instances():
            fault(f"cell {cell.name} differs between {part} and {top}")
        elif other_count != count:
            repeated.append(cell.name)
        checked += 1
    note(f"{checked} cells of ulc_part found unchanged in {top}")
    if part_cell.dbbox() != merged.dbbox():
        fault(f"ulc_part spans {merged.dbbox()} in {top}, {part_cell.dbbox()} in {part}")
    if repeated:
        note(f"GAP   {len(repeated)} cells that the top uses too hold their shapes more than once"
             f" in {top}, with the same geometry")

if top_cell is not None:
    empty = [top_layout.cell(index).name for index in top_cell.called_cells()
             if top_layout.cell(index).bbox().empty()]
    if empty:
        note(f"GAP   cells without layout: {', '.join(sorted(empty))}")

# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------
# The four copies stand where the top's DEF places them.

placed = {}
units = None
in_components = False
with open(top_def) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+ulc_part\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match:
                name, x, y, orient = match.groups()
                placed[name] = (int(x) / units, int(y) / units, orient)
if not placed:
    raise RuntimeError(f"{top_def} places no ulc_part")

found = []
if merged is not None and top_cell is not None:
    for inst in top_cell.each_inst():
        if inst.cell_index == merged.cell_index():
            origin = inst.dcplx_trans.disp
            found.append((round(origin.x, 3), round(origin.y, 3)))
note(f"{len(found)} copies of ulc_part in ulc_top, {len(placed)} in {top_def}")
if len(found) != len(placed):
    fault("the GDS and the DEF differ in the number of partition copies")
for name, (x, y, orient) in sorted(placed.items()):
    if orient != "N":
        note(f"{name} is placed {orient}, its corner is not checked")
        continue
    if (round(x, 3), round(y, 3)) not in found:
        fault(f"no copy of ulc_part at ({x:.3f}, {y:.3f}) um, where the DEF places {name}")
    else:
        note(f"{name} at ({x:.3f}, {y:.3f}) um")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

note("gds: FAIL (%d faults)" % faults if faults else "gds: PASS")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
