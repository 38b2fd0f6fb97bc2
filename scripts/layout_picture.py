# ==========================================================================
# layout_picture.py
# Painter of the layout picture
# ==========================================================================

# Run by KLayout from scripts/layout_picture.tcl:
# klayout -b -rd data=DATA.txt -rd picture=OUT.png -r scripts/layout_picture.py
import pya

colours = {
    "ingest": "#e69f00",
    "burst_ctrl": "#56b4e9",
    "bank_switch": "#009e73",
    "detector": "#f0e442",
    "decoder": "#0072b2",
    "out_path": "#d55e00",
    "other": "#9a9a9a",
}
legend_height = 26

# Picture data
size = None
notch = None
macros = []
cells = []
routes = []
with open(data) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "size":
            size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "notch":
            notch = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "cell":
            cells.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "route":
            routes.append((int(fields[1]), int(fields[2]), float(fields[3])))
        else:
            raise RuntimeError("layout_picture: unknown line " + line.strip())
if size is None or notch is None or not macros or not cells:
    raise RuntimeError("layout_picture: incomplete data in " + data)
width, height = size


def box(rect):
    x0, y0, x1, y1 = rect
    return pya.QRectF(x0, height - y1, max(x1 - x0, 0.6), max(y1 - y0, 0.6))


image = pya.QImage(width, height + legend_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.Qt.NoPen)

# Standard cells by unit
for unit, rect in cells:
    painter.fillRect(box(rect), pya.QColor(colours.get(unit, colours["other"])))

# Routing, faint, by wire area per pixel in four steps, so that the
# picture keeps few enough colours for an exact indexed PNG
shades = [pya.QColor(30, 30, 30, alpha) for alpha in (20, 40, 60, 80)]
for x, y, density in routes:
    step = min(int(density / 0.2), 3)
    painter.fillRect(pya.QRectF(x, height - y - 1, 1, 1), shades[step])

# Text in the layout's own stencil font, which needs no font database in
# batch mode: glyph outlines filled, their holes filled back
stencil = pya.TextGenerator.default_generator()


def text_size(text, pixels):
    region = stencil.text(text, stencil.dheight() / pixels)
    return region.bbox().width(), pixels


def draw_text(text, x, y, pixels, colour, background):
    """Text with its lower left corner at x, y (image coordinates)."""
    region = stencil.text(text, stencil.dheight() / pixels)
    for polygon in region.each():
        for fill, points in [(colour, list(polygon.each_point_hull()))] + \
                [(background, list(polygon.each_point_hole(hole))) for hole in range(polygon.holes())]:
            painter.setBrush(pya.QBrush(pya.QColor(fill)))
            painter.drawPolygon(pya.QPolygonF([pya.QPointF(x + point.x, y - point.y) for point in points]))


def draw_centred(text, rect, pixels, colour, background):
    x0, y0, x1, y1 = rect
    text_width, text_height = text_size(text, pixels)
    draw_text(text, (x0 + x1 - text_width) / 2, height - (y0 + y1 - text_height) / 2, pixels, colour, background)


# Macros with their instance names
painter.setPen(pya.Qt.NoPen)
for name, rect in macros:
    painter.fillRect(box(rect), pya.QColor("#3c4148"))
    draw_centred(name, rect, 11, "#ffffff", "#3c4148")

# Notch and outline
painter.fillRect(box(notch), pya.QColor("#ffffff"))
painter.fillRect(box(notch), pya.QBrush(pya.QColor("#b4b4b4"), pya.Qt.BDiagPattern))
draw_centred("notch", notch, 11, "#505050", "#ffffff")
painter.setPen(pya.QColor("#000000"))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(pya.QRectF(0, 0, width - 1, height - 1))

# Legend
painter.setPen(pya.Qt.NoPen)
x = 6
for unit in ["ingest", "burst_ctrl", "bank_switch", "detector", "decoder", "out_path", "other"]:
    label = "clock tree and unassigned" if unit == "other" else unit
    painter.fillRect(pya.QRectF(x, height + 8, 10, 10), pya.QColor(colours[unit]))
    draw_text(label, x + 14, height + 17, 8, "#000000", "#ffffff")
    x += 26 + text_size(label, 8)[0]
painter.end()

colours_used = len(set(image.pixel(x, y) for x in range(0, width, 2) for y in range(0, height + legend_height, 2)))
indexed = image.convertToFormat(pya.QImage.Format_Indexed8)
if not indexed.save(picture, "PNG"):
    raise RuntimeError("layout_picture: cannot write " + picture)
print("layout_picture: %s, %d cells, %d macros, %d routed pixels, about %d colours" % (picture, len(cells), len(macros), len(routes), colours_used))
