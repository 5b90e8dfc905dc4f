# Layout picture of a database
# Run: openroad -python -exit scripts/layout_picture.py DATABASE OUT.png [WIDTH] [--clocks] [--nets=A,B,...]
# With --clocks, a second panel shows the routed wires of the clk and reg_clk trees by layer.
# With --nets, the picture is instead one zoomed panel for each named net, left to right: its routed wires
# by layer, lower layers drawn last so that a wire below M6 stays in view, its vias in black and the cells
# on it in grey. WIDTH is then each panel's size in pixels.
import struct
import sys
import zlib

import numpy
import odb

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
database_path = arguments[0]
out_path = arguments[1]
width = int(arguments[2]) if len(arguments) > 2 else 640
draw_clocks = "--clocks" in sys.argv[1:]
net_names = [name for word in sys.argv[1:] if word.startswith("--nets=") for name in word[7:].split(",") if name]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# Read the database
print(f"layout_picture: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# Accumulate standard-cell area per pixel
density = numpy.zeros((height, width))
macros = []
placed = 0
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append(box)
        continue

    # Leave out fill, decaps and taps, which cover a finished block evenly
    if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    placed += 1
    rows, columns = pixels(box)
    density[rows, columns] += 1.0

# Routed wire shapes by layer, and the vias, of a list of nets
layer_colours = {"M2": (150, 150, 150), "M3": (60, 160, 60), "M4": (40, 170, 200), "M5": (230, 150, 30),
                 "M6": (40, 70, 220), "M7": (210, 30, 40)}


def wire_shapes(nets):
    shapes = {layer: [] for layer in layer_colours}
    vias = []
    other_layers = {}
    unrouted = 0
    for net in nets:
        wire = net.getWire()
        if wire is None:
            unrouted += 1
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                box = shape.shape

                # The iterator reuses its shape, so keep the corners and not the object
                corners = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    vias.append(corners)
                    continue
                name = shape.layer.getName()
                if name in shapes:
                    shapes[name].append(corners)
                else:
                    other_layers[name] = other_layers.get(name, 0) + 1
    return shapes, vias, other_layers, unrouted


# Legend glyphs, 5 by 7 pixels
glyphs = {
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
}


def layer_legend(total_width, left):
    legend = numpy.full((24, total_width, 3), 255, dtype=numpy.uint8)
    for layer, colour in layer_colours.items():
        legend[8:16, left:left + 16] = colour
        left += 20
        for glyph_index, character in enumerate(layer):
            for row, bits in enumerate(glyphs[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        legend[6 + row * 2:8 + row * 2, left + glyph_index * 12 + column * 2:left + glyph_index * 12 + column * 2 + 2] = (0, 0, 0)
        left += 36
    return legend


# One zoomed panel for each named net
if net_names:
    panels = []
    for name in net_names:
        net = block.findNet(name)
        if net is None:
            print(f"layout_picture: FAIL no net {name}")
            sys.exit(1)
        net_shapes, net_vias, net_other, net_unrouted = wire_shapes([net])
        if net_unrouted:
            print(f"layout_picture: FAIL net {name} has no routed wire")
            sys.exit(1)
        cells = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        boxes = [box for layer in layer_colours for box in net_shapes[layer]] + net_vias + cells
        margin = 1000
        x_min = min(box.xMin() for box in boxes) - margin
        y_min = min(box.yMin() for box in boxes) - margin
        x_max = max(box.xMax() for box in boxes) + margin
        y_max = max(box.yMax() for box in boxes) + margin
        zoom = width / max(x_max - x_min, y_max - y_min)

        def window(box):
            x0 = int((box.xMin() - x_min) * zoom)
            x1 = max(x0 + 1, int((box.xMax() - x_min) * zoom))
            y0 = int((y_max - box.yMax()) * zoom)
            y1 = max(y0 + 1, int((y_max - box.yMin()) * zoom))
            return slice(max(y0, 0), min(y1, width)), slice(max(x0, 0), min(x1, width))

        panel = numpy.full((width, width, 3), 255, dtype=numpy.uint8)
        for box in cells:
            panel[window(box)] = (215, 215, 215)
        for layer in reversed(list(layer_colours)):
            for box in net_shapes[layer]:
                panel[window(box)] = layer_colours[layer]
        for box in net_vias:
            panel[window(box)] = (0, 0, 0)
        panel[0, :] = panel[-1, :] = panel[:, 0] = panel[:, -1] = (0, 0, 0)
        panels.append(panel)
        lengths = ", ".join(f"{layer} {sum(max(box.dx(), box.dy()) for box in net_shapes[layer]) / 1000:.1f} um"
                            for layer in layer_colours)
        print(f"layout_picture: net {name}, window ({x_min / 1000:.1f}, {y_min / 1000:.1f}) to "
              f"({x_max / 1000:.1f}, {y_max / 1000:.1f}) um, {len(cells)} pins, wire {lengths}, "
              f"{len(net_vias)} vias")
        if net_other:
            print(f"layout_picture: net {name} has wires on layers outside M2 to M7, not drawn: {net_other}")
    gap = numpy.full((width, 8, 3), 255, dtype=numpy.uint8)
    row = numpy.concatenate([part for panel in panels for part in (panel, gap)][:-1], axis=1)
    picture = numpy.concatenate([row, layer_legend(row.shape[1], 8)], axis=0)
    write_png(out_path, picture)
    print(f"layout_picture: {len(panels)} net panels, {picture.shape[1]} x {picture.shape[0]} pixels to {out_path}")
    sys.exit(0)

# Draw the core, the cells by density, the macros and the pins
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
core = block.getCoreArea()
rows, columns = pixels(core)
image[rows, columns] = (236, 240, 244)
if density.max() > 0:
    shade = numpy.clip(density / numpy.percentile(density[density > 0], 95), 0, 1)
    cells = shade > 0
    image[cells] = numpy.stack([
        (236 - 150 * shade[cells]).astype(numpy.uint8),
        (240 - 110 * shade[cells]).astype(numpy.uint8),
        (244 - 40 * shade[cells]).astype(numpy.uint8)], axis=1)
for box in macros:
    rows, columns = pixels(box)
    image[rows, columns] = (150, 120, 60)
    image[rows.start:rows.start + 1, columns] = (60, 40, 20)
    image[rows.stop - 1:rows.stop, columns] = (60, 40, 20)
    image[rows, columns.start:columns.start + 1] = (60, 40, 20)
    image[rows, columns.stop - 1:columns.stop] = (60, 40, 20)
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        rows, columns = pixels(box)
        image[rows, columns] = (200, 30, 30)
        pins += 1

if not draw_clocks:
    write_png(out_path, image)
    print(f"layout_picture: {placed} placed cells, {len(macros)} macros, {pins} pins, {width} x {height} pixels to {out_path}")
    sys.exit(0)

# Collect the clock nets from each port through buffers, inverters and clock gates
clock_nets = []
for port in ("clk", "reg_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        print(f"layout_picture: FAIL no net on port {port}")
        sys.exit(1)
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        clock_nets.append(net)
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not iterm.isInputSignal() or not master.getName().startswith(("BUF", "INV", "ICG")):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())

shapes, vias, other_layers, unrouted = wire_shapes(clock_nets)

# Draw the clock panel over a pale core and macro outlines, upper layers last so the trunks stay on top
panel = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
rows, columns = pixels(core)
panel[rows, columns] = (246, 246, 246)
for box in macros:
    rows, columns = pixels(box)
    panel[rows, columns] = (232, 224, 210)
for layer in layer_colours:
    for box in shapes[layer]:
        rows, columns = pixels(box)

        # Widen the trunk layers by a pixel to keep them visible over the leaf wiring
        if layer in ("M6", "M7"):
            rows = slice(max(rows.start - 1, 0), min(rows.stop + 1, height))
            columns = slice(max(columns.start - 1, 0), min(columns.stop + 1, width))
        panel[rows, columns] = layer_colours[layer]

# Place the panels side by side with the legend beneath
gap = numpy.full((height, 8, 3), 255, dtype=numpy.uint8)
picture = numpy.concatenate([numpy.concatenate([image, gap, panel], axis=1), layer_legend(2 * width + 8, width + 8)],
                            axis=0)
write_png(out_path, picture)
lengths = ", ".join(f"{layer} {len(shapes[layer])}" for layer in layer_colours)
print(f"layout_picture: {placed} placed cells, {len(macros)} macros, {pins} pins; {len(clock_nets)} clock nets, "
      f"wire shapes {lengths}, {picture.shape[1]} x {picture.shape[0]} pixels to {out_path}")
if other_layers:
    print(f"layout_picture: clock wires on layers outside M2 to M7 not drawn: {other_layers}")
if unrouted:
    print(f"layout_picture: FAIL {unrouted} clock nets have no routed wire")
    sys.exit(1)
