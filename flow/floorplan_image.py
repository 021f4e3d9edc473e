# Floorplan picture of hfg

import fnmatch
import math
import os
import re

import pya

platform = globals()["platform"]
source = globals()["source"]
target = globals()["target"]

width = 400
font_size = 11
tick = 5

# SRAM masters, and the cells and ports left out
srams = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28")
physical = ("FILLER*", "DECAP*", "TAPCELL*")
supplies = ("VDD", "VSS")

# colour groups of RTL units, in legend order
units = [
    ("rx_capture, rx_elastic", "#63b95b", ("u_rx_capture", "u_rx_elastic")),
    ("decode", "#e3c23e", ("u_decode",)),
    ("lookup, tag_banks", "#45b3c0", ("u_lookup", "u_tag_banks")),
    ("race_tracker", "#e2585b", ("u_race_tracker",)),
    ("fwd_table", "#f08d35", ("u_fwd_table",)),
    ("fwd_buffer, wb_buffer", "#b282dc", ("u_fwd_buffer", "u_wb_buffer")),
    ("snoop_if, wb_if, cmp_if", "#f39cc3", ("u_snoop_if", "u_wb_if", "u_cmp_if")),
    ("tx_sched, tx_pack, tx_out", "#6d9ff0", ("u_tx_sched", "u_tx_pack", "u_tx_out")),
    ("csr", "#c9a77c", ("u_csr",)),
]
other_colour = "#5c5c5c"

# short SRAM names by unit
sram_names = {"u_tag_banks": "TAG", "u_fwd_table": "IFT", "u_fwd_buffer": "FB", "u_wb_buffer": "WB"}

# port groups, each drawn on the edge where its pins lie
pin_groups = [
    ("RX lanes, rx_fclk", ("rx_lane*", "rx_fclk")),
    ("TX lanes, tx_fclk", ("tx_lane*", "tx_fclk")),
    ("snpreq, cmp", ("snpreq_*", "cmp_*")),
    ("snprsp, wb", ("snprsp_*", "wb_*")),
    ("AXI4-Lite, cfg_clk, resets", ("axi_*", "cfg_clk", "cfg_rst_n", "core_rst_n")),
    ("core_clk", ("core_clk",)),
    ("rx_rst_n, test, scan", ("rx_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*")),
]

# Read every master as its LEF outline. The kit's LEF names a foreign cell for each master, so
# the reader would otherwise leave them all empty.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(platform, "lef", name + ".lef") for name in srams]
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_fills",
               "produce_obstructions", "produce_blockages", "produce_placement_blockages",
               "produce_lef_pins", "produce_labels", "produce_lef_labels", "produce_regions"):
    setattr(lefdef, switch, False)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"
lefdef.pin_property_name = "pin"
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"floorplan_image: read {source}")

# find the die and the ports
die = None
pins = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if info.name == lefdef.cell_outline_layer:
            die = shape.dbbox()
        elif info.name.endswith(".PIN") and shape.property("pin") not in supplies:
            pins.append((shape.property("pin"), shape.dbbox()))
if die is None or not pins:
    raise RuntimeError("floorplan_image: no die area or no ports in the DEF")

# sort the placed cells into units, SRAMs and the rest
unit_of = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}
cells = [[] for _ in units]
others = []
macros = []
clock_roots = []
spare_clusters = {}
for instance in top.each_inst():
    name = instance.property("name")
    master = instance.cell.name
    if name is None or any(fnmatch.fnmatch(master, pattern) for pattern in physical):
        continue
    box = instance.dbbox()
    prefix = name.split(".")[0]
    if master in srams:
        macros.append((name, prefix, box))
    elif prefix in unit_of:
        cells[unit_of[prefix]].append(box)
    else:
        others.append(box)
    # the buffer insertion appends a number to the clock root's name
    if re.fullmatch(r"clock_root\d*", name):
        clock_roots.append(box.center())
    spare = re.fullmatch(r"spare_c(\d+)_\w+", name)
    if spare:
        number = int(spare.group(1))
        spare_clusters[number] = spare_clusters.get(number, pya.DBox()) + box
for (label, _, _), boxes in zip(units, cells):
    print(f"floorplan_image: {len(boxes):6d} cells of {label}")
    if not boxes:
        raise RuntimeError(f"floorplan_image: no cell of {label}")
print(f"floorplan_image: {len(others):6d} other cells, {len(macros)} SRAMs, {len(spare_clusters)} spare clusters")
if not macros or len(clock_roots) != 1:
    raise RuntimeError(f"floorplan_image: {len(macros)} SRAMs and {len(clock_roots)} clock roots found")

# Put each port group on the die edge nearest its pins, and fail on a port in no group.
edges = {"north": [], "south": [], "west": [], "east": []}
grouped = set()
for label, patterns in pin_groups:
    members = [(name, box) for name, box in pins
               if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
    if not members:
        raise RuntimeError(f"floorplan_image: no port of {label}")
    grouped.update(name for name, _ in members)
    span = members[0][1]
    for _, box in members[1:]:
        span = span + box
    gaps = {"west": span.left - die.left, "east": die.right - span.right,
            "south": span.bottom - die.bottom, "north": die.top - span.top}
    edges[min(gaps, key=gaps.get)].append((label, [box for _, box in members]))
missing = sorted({name for name, _ in pins} - grouped)
if missing:
    raise RuntimeError(f"floorplan_image: ports in no group: {', '.join(missing[:8])}")

font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_size)
metrics = pya.QFontMetrics(font)
line = metrics.height() + 2


def along(edge, point):
    """Distance of a point from the low end of an edge, in um."""
    return point.x - die.left if edge in ("north", "south") else point.y - die.bottom


def stack(edge, scale):
    """Centre each label of an edge on its pins, in the first text row where it clears the
    labels before it."""
    ends = []
    placed = []
    groups = sorted(edges[edge], key=lambda group: min(along(edge, box.center()) for box in group[1]))
    for label, boxes in groups:
        positions = [along(edge, box.center()) * scale for box in boxes]
        half = metrics.horizontalAdvance(label) / 2 + 4
        centre = (min(positions) + max(positions)) / 2
        row = 0
        while row < len(ends) and ends[row] > centre - half:
            row += 1
        if row == len(ends):
            ends.append(0)
        ends[row] = centre + half
        placed.append((label, boxes, row, centre))
    return placed


def margin(rows):
    return tick + 3 + line * max(rows, 1) + 4


# Size the picture from the die, the text rows beside it and the legend. The scale sets the rows
# of text at the west and east edges, and those rows set the scale, so repeat until they agree.
side = margin(1)
while True:
    scale = (width - 2 * side) / die.width()
    labels = {edge: stack(edge, scale) for edge in edges}
    rows = {edge: 1 + max((row for _, _, row, _ in labels[edge]), default=-1) for edge in edges}
    if margin(max(rows["west"], rows["east"])) == side:
        break
    side = margin(max(rows["west"], rows["east"]))
top_margin = margin(rows["north"])
legend_top = top_margin + die.height() * scale + tick + 3 + line * rows["south"] + 8
legend_rows = math.ceil((len(units) + 2) / 2)
height = round(legend_top + (legend_rows + 1) * (line + 3) + 4)


def x_of(x):
    return side + (x - die.left) * scale


def y_of(y):
    return top_margin + (die.top - y) * scale


def rect_of(box):
    return pya.QRectF(x_of(box.left), y_of(box.top), box.width() * scale, box.height() * scale)


# Draw the cells four times larger and shrink the result, so that each pixel takes the mean colour
# of the rows under it. Each cell grows by 0.15 um so that a unit reads as one area at this scale.
oversample = 4
grow = 0.15
cells_image = pya.QImage(width * oversample, height * oversample, pya.QImage.Format_RGB32)
cells_image.fill(pya.QColor("#000000"))
painter = pya.QPainter(cells_image)
painter.scale(oversample, oversample)
for colour, boxes in [(other_colour, others)] + [(unit[1], boxes) for unit, boxes in zip(units, cells)]:
    brush = pya.QBrush(pya.QColor(colour))
    for box in boxes:
        painter.fillRect(rect_of(box.enlarged(grow, grow)), brush)
painter.end()
image = cells_image.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setFont(font)


def pen(colour, thickness=1):
    return pya.QPen(pya.QBrush(pya.QColor(colour)), thickness)


def draw_text(text, x, y, angle=0, backdrop=False):
    """Draw text centred on x, y, turned by angle degrees."""
    size = painter.fontMetrics().horizontalAdvance(text)
    box = pya.QRectF(-size / 2 - 2, -line / 2, size + 4, line)
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    if backdrop:
        painter.fillRect(box, pya.QBrush(pya.QColor(0, 0, 0, 190)))
    painter.setPen(pya.QColor("#ffffff"))
    painter.drawText(box, text, pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()


# outline the die
painter.setPen(pen("#9a9a9a"))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(rect_of(die))

# Draw the SRAMs tinted with the colour of their unit. Name each in the largest font that fits,
# turned along a tall macro.
for name, prefix, box in sorted(macros):
    colour = pya.QColor(units[unit_of[prefix]][1] if prefix in unit_of else "#808080")
    rect = rect_of(box)
    painter.setPen(pen("#d8d8d8"))
    painter.setBrush(pya.QBrush(pya.QColor(colour.red // 4, colour.green // 4, colour.blue // 4)))
    painter.drawRect(rect)
    index = re.search(r"\[(\d+)\]", name)
    half = re.search(r"\.u_(low|high)\.", name)
    text = sram_names.get(prefix, prefix[2:])
    text += index.group(1) if index else f" {half.group(1)}" if half else ""
    upright = rect.height > rect.width
    length, depth = (rect.height, rect.width) if upright else (rect.width, rect.height)
    for size in range(font_size, 6, -1):
        small = pya.QFont(font)
        small.setPixelSize(size)
        fit = pya.QFontMetrics(small)
        if fit.horizontalAdvance(text) + 2 <= length and fit.ascent() + fit.descent() <= depth:
            painter.setFont(small)
            draw_text(text, rect.center().x, rect.center().y, angle=-90 if upright else 0)
            break
    else:
        print(f"floorplan_image: no room for the name of {name}")
painter.setFont(font)


def edge_point(edge, position, depth):
    """Pixel at a position along an edge, from its low end, and a depth outside it."""
    if edge == "north":
        return x_of(die.left) + position, y_of(die.top) - depth
    if edge == "south":
        return x_of(die.left) + position, y_of(die.bottom) + depth
    if edge == "west":
        return x_of(die.left) - depth, y_of(die.bottom) - position
    return x_of(die.right) + depth, y_of(die.bottom) - position


# draw a tick for every pin and the name of each port group beyond them
angles = {"north": 0, "south": 0, "west": -90, "east": 90}
for edge in edges:
    for label, boxes, row, centre in labels[edge]:
        painter.setPen(pen("#e0e0e0"))
        for box in boxes:
            position = along(edge, box.center()) * scale
            painter.drawLine(pya.QLineF(*edge_point(edge, position, 0), *edge_point(edge, position, tick)))
        draw_text(label, *edge_point(edge, centre, tick + 3 + line * row + line / 2), angle=angles[edge])

# mark the clock root
root = clock_roots[0]
painter.setPen(pen("#000000", 1.5))
painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
painter.drawEllipse(pya.QPointF(x_of(root.x), y_of(root.y)), 4, 4)
draw_text("clock root", x_of(root.x) + 8 + metrics.horizontalAdvance("clock root") / 2, y_of(root.y),
          backdrop=True)

# mark the spare clusters, each a square with its number
painter.setPen(pen("#000000", 1.2))
painter.setBrush(pya.QBrush(pya.QColor("#ffff00")))
for number, box in sorted(spare_clusters.items()):
    centre = box.center()
    painter.drawRect(pya.QRectF(x_of(centre.x) - 3, y_of(centre.y) - 3, 6, 6))
    draw_text(str(number), x_of(centre.x) + 5 + metrics.horizontalAdvance(str(number)) / 2, y_of(centre.y),
              backdrop=True)

# write the legend and the die size under the die
column = (width - 2 * side) / 2
left = pya.QTextOption(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
entries = [(label, colour) for label, colour, _ in units] + [("other cells", other_colour),
                                                          ("spare cluster", "#ffff00")]
for number, (label, colour) in enumerate(entries):
    x = side + (number % 2) * column
    y = legend_top + (number // 2) * (line + 3)
    painter.fillRect(pya.QRectF(x, y + 2, line - 4, line - 4), pya.QBrush(pya.QColor(colour)))
    painter.setPen(pya.QColor("#e8e8e8"))
    painter.drawText(pya.QRectF(x + line + 2, y, column - line - 2, line), label, left)
painter.setPen(pya.QColor("#bdbdbd"))
painter.drawText(pya.QRectF(side, legend_top + legend_rows * (line + 3) + 2, width - 2 * side, line),
                 f"{top.name}, die {die.width():.1f} x {die.height():.1f} um", left)
painter.end()

# save the picture with a note of its source
image.setText("Description", f"Generated by flow/floorplan_image.py from {source}")
if not image.save(target, "PNG"):
    raise RuntimeError(f"floorplan_image: cannot write {target}")
print(f"floorplan_image: wrote {target}, {width} x {height} px")
