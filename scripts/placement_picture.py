# Placement picture

import re
from collections import Counter, defaultdict

import pya

width = int(globals().get("width", 1200))
height = int(globals().get("height", 810))

# Read the dump
outline = {}
keepouts = []
regions = []
macros = []
cells = {}
pins = []
loads = defaultdict(list)
drivers = defaultdict(list)
unit = {}
for line in open(dump):
    kind, *fields = line.split()
    if kind == "dbu":
        dbu = 1.0 / int(fields[0])
        continue
    if kind == "net":
        driver, *sinks = map(int, fields)
        loads[driver].extend(sinks)
        for sink in sinks:
            drivers[sink].append(driver)
        continue
    name = fields[0]
    box = pya.Box(*map(int, fields[1:5]))
    if kind in ("die", "core"):
        outline[kind] = box
    elif kind == "keepout":
        keepouts.append((name.split(",") if name != "-" else [], box))
    elif kind == "region":
        regions.append((name.split(":")[0], box))
    elif kind == "pin":
        pins.append(box)
    else:
        identifier, name = name.split(":", 1)
        identifier = int(identifier)
        match = re.match(r"u_[A-Za-z0-9_]+", name)
        if match:
            unit[identifier] = match.group(0)
        if kind == "macro":
            macros.append((name, box))
        else:
            cells[identifier] = box
named = sum(1 for identifier in cells if identifier in unit)
print("placement_picture: %d cells, %d with a unit in their name, %d macros, %d regions"
      % (len(cells), named, len(macros), len(regions)))

# Give each cell without a unit the unit of the cells it drives, else of its drivers
# Every cell that reaches a named cell through its loads is settled before any is taken
# from its drivers, so that a buffer belongs to the register or macro that it serves.
pending = set(cells) - set(unit)


def spread(neighbours):
    spread_any = False
    while True:
        found = {}
        for identifier in pending:
            votes = Counter(unit[other] for other in neighbours[identifier] if other in unit)
            if votes:
                found[identifier] = max(sorted(votes), key=votes.get)
        if not found:
            return spread_any
        unit.update(found)
        pending.difference_update(found)
        spread_any = True


while spread(loads) | spread(drivers):
    pass
print("placement_picture: %d cells take the unit they connect to, %d have none"
      % (len(cells) - named - len(pending), len(pending)))

# Choose the colours
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22",
           "#d6616b", "#e7ba52", "#98df8a", "#393b79", "#7b4173", "#637939", "#9edae5", "#c49c94"]
units = sorted(set(unit[identifier] for identifier in cells if identifier in unit))
unit_colours = {name: palette[number % len(palette)] for number, name in enumerate(units)}
no_unit_colour = "#a0a0a0"


def colour(text, alpha=255):
    value = int(text[1:], 16)
    return pya.QColor(value >> 16, (value >> 8) & 255, value & 255, alpha)


def font(size, bold=False, family="DejaVu Sans"):
    chosen = pya.QFont(family)
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def text_width(text, chosen):
    return pya.QFontMetrics(chosen).horizontalAdvance(text)


# Lay out the legend in rows under the die
die = outline["die"]
margin = 12
legend_font = font(13)
row_pitch = 20
swatch = 12
title = "Standard cells by unit:"
entries = [(name, unit_colours[name], False) for name in units]
if pending:
    entries.append(("not assigned to a unit", no_unit_colour, False))
if regions:
    entries.append(("placement region", "#000000", True))
rows = [[(margin, title, None, False)]]
x = margin + text_width(title, legend_font) + 14
for name, fill, hollow in entries:
    entry_width = swatch + 5 + text_width(name, legend_font) + 16
    if x + entry_width > width - margin:
        rows.append([])
        x = margin
    rows[-1].append((x, name, fill, hollow))
    x += entry_width
bar_space = 50 * (width - 2 * margin) / (die.width() * dbu) + 60
if x + bar_space > width - margin:
    rows.append([])

# Fit the die above the legend
die_width = die.width() * dbu
die_height = die.height() * dbu
scale = min((width - 2 * margin) / die_width, (height - 3 * margin - len(rows) * row_pitch) / die_height)
pixel = 1.0 / scale
view_left = die.center().x * dbu - width * pixel / 2
view_top = die.top * dbu + margin * pixel
view_box = pya.DBox(view_left, view_top - height * pixel, view_left + width * pixel, view_top)


def to_pixel(point):
    return pya.QPointF((point.x * dbu - view_box.left) * scale, (view_box.top - point.y * dbu) * scale)


# Set up the layers, the last drawn on top
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("picture")
styles = []


def add_layer(fill, frame=None, pattern=0, line_width=1):
    number = len(styles) + 1
    styles.append((number, fill, frame or fill, pattern, line_width))
    return top.shapes(layout.layer(pya.LayerInfo(number, 0)))


unit_shapes = {name: add_layer(unit_colours[name]) for name in units}
no_unit_shapes = add_layer(no_unit_colour)
core_shapes = add_layer("#909090", pattern=1)
die_shapes = add_layer("#000000", pattern=1)
pin_shapes = add_layer("#000000")
macro_shapes = add_layer("#eeeae0", "#303030", line_width=2)
keepout_shapes = add_layer("#e8a0a0", "#d62728", pattern=5, line_width=2)
region_shapes = add_layer("#000000", pattern=1, line_width=2)

# Draw the cells, outline, macros, keep-outs and regions
for identifier, box in cells.items():
    if identifier in unit:
        unit_shapes[unit[identifier]].insert(box)
    else:
        no_unit_shapes.insert(box)
core_shapes.insert(outline["core"])
die_shapes.insert(die)
for name, box in macros:
    macro_shapes.insert(box)
for layers, box in keepouts:
    keepout_shapes.insert(box)
for name, box in regions:
    region_shapes.insert(box)

# Draw each pin as a short mark outward from its die edge
mark_length = int(6 * pixel / dbu)
mark_half = int(pixel / dbu)
for box in pins:
    x, y = box.center().x, box.center().y
    if box.bottom <= die.bottom:
        mark = pya.Box(x - mark_half, die.bottom - mark_length, x + mark_half, die.bottom)
    elif box.top >= die.top:
        mark = pya.Box(x - mark_half, die.top, x + mark_half, die.top + mark_length)
    elif box.left <= die.left:
        mark = pya.Box(die.left - mark_length, y - mark_half, die.left, y + mark_half)
    else:
        mark = pya.Box(die.right, y - mark_half, die.right + mark_length, y + mark_half)
    pin_shapes.insert(mark)

# Render the shapes
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for number, fill, frame, pattern, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
picture = view.get_image_with_options(width, height, 0, 3, 0, view_box, False)
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)


def label(text, chosen, center, vertical=False, backing=False):
    metrics = pya.QFontMetrics(chosen)
    text_length = metrics.horizontalAdvance(text)
    painter.save()
    painter.translate(center)
    if vertical:
        painter.rotate(-90)
    if backing:
        painter.fillRect(pya.QRectF(-text_length / 2 - 3, -metrics.height() / 2 - 1, text_length + 6, metrics.height() + 2),
                         colour("#ffffff", 230))
    painter.setFont(chosen)
    painter.setPen(colour("#101010"))
    painter.drawText(pya.QPointF(-text_length / 2, (metrics.ascent() - metrics.descent()) / 2), text)
    painter.restore()


# Label the macros by the instance inside their wrappers, as large as each macro allows
for name, box in macros:
    short = re.sub(r"(\.u_sram)?\.u_macro$", "", name).split(".")[-1]
    along = max(box.width(), box.height()) * dbu * scale
    across = min(box.width(), box.height()) * dbu * scale
    size = 16
    while size > 7 and (text_width(short, font(size, True, "DejaVu Sans Condensed")) > 0.95 * along
                        or 1.2 * size > 0.8 * across):
        size -= 1
    label(short, font(size, True, "DejaVu Sans Condensed"), to_pixel(box.center()), box.height() > box.width())

# Label the keep-outs and regions
for layers, box in keepouts:
    center = to_pixel(box.center())
    label("keep-out", font(16, True), center - pya.QPointF(0, 10), backing=True)
    rule = "no cells"
    if len(layers) > 1:
        rule += ", no %s-%s routing" % (layers[0], layers[-1])
    elif layers:
        rule += ", no %s routing" % layers[0]
    label(rule, font(11), center + pya.QPointF(0, 10), backing=True)
for name, box in regions:
    label(name, font(12, True, "DejaVu Sans Condensed"), to_pixel(box.center()), box.height() > box.width(), True)

# Draw the legend
y = height - margin - (len(rows) - 1) * row_pitch
painter.setFont(legend_font)
metrics = pya.QFontMetrics(legend_font)
for row in rows:
    for x, name, fill, hollow in row:
        text_x = x
        if fill:
            if hollow:
                pen = pya.QPen(colour(fill))
                pen.setWidth(2)
                painter.setPen(pen)
                painter.setBrush(pya.QBrush())
                painter.drawRect(pya.QRectF(x + 1, y - swatch + 1, swatch - 2, swatch - 2))
            else:
                painter.fillRect(pya.QRectF(x, y - swatch, swatch, swatch), colour(fill))
            text_x += swatch + 5
        painter.setPen(colour("#101010"))
        painter.drawText(pya.QPointF(text_x, y - swatch / 2 + (metrics.ascent() - metrics.descent()) / 2), name)
    y += row_pitch

# Put the scale bar at the end of the last row
bar_length = 50 * scale
bar_text = "50 \u00b5m"
bar_y = y - row_pitch - swatch / 2
painter.fillRect(pya.QRectF(width - margin - bar_length, bar_y - 1.5, bar_length, 3), colour("#101010"))
painter.drawText(pya.QPointF(width - margin - bar_length - 6 - text_width(bar_text, legend_font),
                             bar_y + (metrics.ascent() - metrics.descent()) / 2), bar_text)
painter.end()

print("placement_picture: writing " + image)
if not picture.save(image, "PNG"):
    raise RuntimeError("cannot write " + image)
