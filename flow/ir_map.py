# =============================================================================
# ir_map.py
# IR drop map of the top from a sign-off run
# =============================================================================

import argparse
import collections
import heapq
import math
import re
import struct
import sys
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("png")
parser.add_argument("--budget-pct", type=float, default=2.5)
parser.add_argument("--worst", type=int, default=5)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
arguments = parser.parse_args(sys.argv[1:])

NETS = ("VDD", "VSS")
SUPPLY = 0.7
GENERATOR = "flow/ir_map.py"


def fail(message):
    print("ir_map: FAIL: %s" % message)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
# The run's own script for each net holds the resistances, the feed points
# and the database that its solver used.
ir_dir = arguments.signoff_dir + "/ir"
ohms = {}
feeds = {}
odb_file = None
for net in NETS:
    script = "\n".join(read_lines("%s/%s.tcl" % (ir_dir, net)))
    found = re.search(r'^set ::so::ohms \[list (.*)\]$', script, re.M)
    if not found:
        fail("no resistances in %s/%s.tcl" % (ir_dir, net))
    values = re.findall(r'"([^"]*)"', found.group(1))
    ohms = {values[i]: float(values[i + 1]) for i in range(0, len(values) - 1, 2)}
    found = re.search(r'^set ::so::sources (.*)$', script, re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1)) if found else []
    if not boxes:
        fail("no feed points in %s/%s.tcl" % (ir_dir, net))
    feeds[net] = [(layer, [int(value) for value in box]) for layer, *box in boxes]
    found = re.search(r'^set ::so::odb "([^"]*)"$', script, re.M)
    if not found:
        fail("no database in %s/%s.tcl" % (ir_dir, net))
    odb_file = found.group(1)

# Drop at every instance, as a rise above ground on VSS
drops = {}
for net in NETS:
    path = "%s/%s.voltage.csv" % (ir_dir, net)
    lines = read_lines(path)
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail("%s does not start with the solver's header" % path)
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        try:
            volts = float(fields[5])
            rows.append((fields[0], float(fields[3]), float(fields[4]), SUPPLY - volts if net == "VDD" else volts))
        except (IndexError, ValueError):
            fail("unread line in %s: %s" % (path, line))
    if not rows:
        fail("no instance voltage in %s" % path)
    drops[net] = rows

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
if block is None:
    fail("cannot read %s" % odb_file)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)

# Pin shapes are placed by the origin alone, so every block must be R0.
blocks = {}
logic_cells = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        logic_cells.add(inst.getName().replace("\\", ""))
    if not master.isBlock():
        continue
    if inst.getOrient() != "R0":
        fail("%s is placed %s, and the map reads R0 blocks only" % (inst.getName(), inst.getOrient()))
    box = inst.getBBox()
    blocks[inst.getName().replace("\\", "")] = (inst, master.getName(),
                                                (box.xMin() / dbu, box.yMin() / dbu,
                                                 box.xMax() / dbu, box.yMax() / dbu))


def block_pins(inst, net):
    x, y = inst.getLocation()
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                yield (box.getTechLayer().getName(), (x + box.xMin()) / dbu, (y + box.yMin()) / dbu,
                       (x + box.xMax()) / dbu, (y + box.yMax()) / dbu)


def net_shapes(net):
    rects = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            corners = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getRoutingLevel() == 0)
                vias[via.getBottomLayer().getName()].append(corners + (cuts,))
            else:
                rects[box.getTechLayer().getName()].append(corners)
    for inst, _, _ in blocks.values():
        for layer, *corners in block_pins(inst, net):
            rects[layer].append(tuple(corners))
    return rects, vias


class Buckets:
    SIZE = 5.0

    def __init__(self, items):
        self.items = items
        self.cells = collections.defaultdict(list)
        for index, item in enumerate(items):
            x0, y0, x1, y1 = item[:4]
            for i in range(int(x0 // self.SIZE), int(x1 // self.SIZE) + 1):
                for j in range(int(y0 // self.SIZE), int(y1 // self.SIZE) + 1):
                    self.cells[(i, j)].append(index)

    def near(self, x, y, slack):
        for index in self.cells.get((int(x // self.SIZE), int(y // self.SIZE)), ()):
            x0, y0, x1, y1 = self.items[index][:4]
            gap = max(x0 - x, x - x1, 0.0) + max(y0 - y, y - y1, 0.0)
            if gap <= slack:
                yield gap, index


# -----------------------------------------------------------------------------
# Drop along every branch
# -----------------------------------------------------------------------------
# The solver's current file gives each branch by its two nodes. A wire
# branch is taken across the narrow side of the widest shape that holds it,
# and a via branch at its via's cuts shared evenly among the branches made
# of that via, so these resistances are estimates. The rails below M4 are
# left out: their long via arrays, shared evenly, would give false short
# cuts, and the memories' current does not come through them.
RAIL_LAYERS = {"M1", "M2", "M3"}


def branch_drops(net, rects, vias):
    path = "%s/%s.current.csv" % (ir_dir, net)
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Node0 Layer,"):
        fail("%s does not start with the solver's header" % path)
    wire_index = {layer: Buckets(items) for layer, items in rects.items()}
    via_index = {layer: Buckets(items) for layer, items in vias.items()}
    branches = []
    via_users = collections.Counter()
    for line in lines[1:]:
        fields = line.split(",")
        try:
            layer0, layer1 = fields[0], fields[3]
            x0, y0, x1, y1, amps = (float(fields[i]) for i in (1, 2, 4, 5, 6))
        except (IndexError, ValueError):
            fail("unread line in %s: %s" % (path, line))
        if layer0 in RAIL_LAYERS or layer1 in RAIL_LAYERS:
            continue
        node0 = (layer0, round(x0, 4), round(y0, 4))
        node1 = (layer1, round(x1, 4), round(y1, 4))
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if layer0 == layer1:
            widths = [min(rects[layer0][index][2] - rects[layer0][index][0],
                          rects[layer0][index][3] - rects[layer0][index][1])
                      for _, index in wire_index.get(layer0, Buckets([])).near(*middle, 0.0)]
            if not widths:
                fail("no %s shape of %s holds the branch %s" % (layer0, net, line))
            length = max(abs(x1 - x0), abs(y1 - y0))
            branches.append((node0, node1, layer0, amps * ohms[layer0] * length / max(widths), None))
        else:
            found = min(via_index.get(layer0, Buckets([])).near(*middle, 1.0), default=None)
            if found is None:
                fail("no via of %s holds the branch %s" % (net, line))
            via_users[(layer0, found[1])] += 1
            branches.append((node0, node1, "V" + layer0[1:], amps, (layer0, found[1])))

    result = []
    for node0, node1, layer, value, via in branches:
        if via is not None:
            cuts = vias[via[0]][via[1]][4] / via_users[via]
            value = value * ohms[layer] / cuts
        result.append((node0, node1, layer, value))
    return result


# -----------------------------------------------------------------------------
# Where the drop of one instance arises
# -----------------------------------------------------------------------------
# Every path from a feed point to an instance's pins adds up to at least the
# instance's drop, and the path that the current takes adds up to it
# exactly, so the shortest path by drop gives each layer's share. Its total
# is printed against the solved drop as the check of the estimates.
def drop_by_layer(net, graph, start, feed_boxes):
    best = {node: 0.0 for node in start}
    shares = {node: collections.Counter() for node in start}
    queue = [(0.0, node) for node in start]
    heapq.heapify(queue)
    done = set()
    while queue:
        volts, node = heapq.heappop(queue)
        if node in done:
            continue
        done.add(node)
        layer, x, y = node
        if any(layer == feed_layer and x0 <= x <= x1 and y0 <= y <= y1
               for feed_layer, (x0, y0, x1, y1) in feed_boxes):
            return volts, shares[node]
        for other, step, branch_layer in graph[node]:
            if volts + step < best.get(other, math.inf):
                best[other] = volts + step
                share = shares[node].copy()
                share[branch_layer] += step
                shares[other] = share
                heapq.heappush(queue, (volts + step, other))
    fail("no path on %s from the instance's pins to a feed point" % net)


budget = SUPPLY * arguments.budget_pct / 100.0
worst_names = {}
for net in NETS:
    ranked = sorted(drops[net], key=lambda row: -row[3])
    worst = []
    for name, _, _, drop in ranked:
        if name not in (row[0] for row in worst):
            worst.append((name, drop))
        if len(worst) == arguments.worst:
            break
    worst_names[net] = [name for name, _ in worst]
    over = {row[0] for row in drops[net] if row[3] > budget}
    print("ir_map: %s worst %.1f mV (%.2f %% of %.2f V), over %.1f mV (%.1f %%): %d blocks, %d of %d logic cells"
          % (net, worst[0][1] * 1e3, 100 * worst[0][1] / SUPPLY, SUPPLY, budget * 1e3, arguments.budget_pct,
             len(over & set(blocks)), len(over & logic_cells), len(logic_cells)))
    for name, drop in worst:
        cell = blocks[name][1] if name in blocks else "cell"
        print("ir_map: %s   %6.1f mV  %5.2f %%  %s (%s)" % (net, drop * 1e3, 100 * drop / SUPPLY, name, cell))

    # Layers on the path of the worst block instances
    rects, vias = net_shapes(net)
    graph = collections.defaultdict(list)
    for node0, node1, layer, volts in branch_drops(net, rects, vias):
        graph[node0].append((node1, volts, layer))
        graph[node1].append((node0, volts, layer))
    feed_boxes = [(layer, tuple(value / dbu for value in box)) for layer, box in feeds[net]]
    for name, drop in worst[:3]:
        if name not in blocks:
            continue
        start = [(layer, round((x0 + x1) / 2, 4), round((y0 + y1) / 2, 4))
                 for layer, x0, y0, x1, y1 in block_pins(blocks[name][0], net)]
        start = [node for node in start if node in graph]
        if not start:
            fail("no solver node at the %s pins of %s" % (net, name))
        total, shares = drop_by_layer(net, graph, start, feed_boxes)
        order = sorted(shares, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
        split = ", ".join("%s %.1f" % (layer, shares[layer] * 1e3) for layer in order)
        print("ir_map: %s path %s: %.1f mV against %.1f mV solved: %s mV"
              % (net, name, total * 1e3, drop * 1e3, split))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# One panel a rail, each cell at its own drop and each block filled at the
# drop of its pins, on one colour scale. The scale bar is marked at the
# budget, and the worst instances of each rail are outlined in black.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10101 10101",
    "d": "00001 00001 01101 10011 10001 10011 01101", "r": "00000 00000 10110 11001 10000 10000 10000",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "i": "00100 00000 01100 00100 00100 00100 01110", "s": "00000 00000 01111 10000 01110 00001 11110",
    "e": "00000 00000 01110 10001 11111 10000 01110",
}
TITLES = {"VDD": "VDD drop", "VSS": "VSS rise"}
STOPS = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
EMPTY = (235, 235, 235)
BLACK = (0, 0, 0)
GREY = (90, 90, 90)

scale = arguments.scale
full_scale = math.ceil(max(row[3] for net in NETS for row in drops[net]) * 1e3 / 10.0) * 10.0 / 1e3
panel_width = int(math.ceil((die_box[2] - die_box[0]) * scale))
panel_height = int(math.ceil((die_box[3] - die_box[1]) * scale))
margin = 8
title_height = 12
bar_height = 10
label_height = 12
width = panel_width + 2 * margin
panel_tops = [margin + title_height + index * (panel_height + title_height + margin) for index in range(len(NETS))]
bar_top = panel_tops[-1] + panel_height + margin
height = bar_top + bar_height + 3 + label_height + margin
image = [[(255, 255, 255)] * width for _ in range(height)]


# Drops are shown in 64 steps, so that the picture is an indexed PNG.
def colour(drop):
    position = round(min(max(drop / full_scale, 0.0), 1.0) * 63) / 63 * (len(STOPS) - 1)
    low = min(int(position), len(STOPS) - 2)
    fraction = position - low
    return tuple(int(round(a + (b - a) * fraction)) for a, b in zip(STOPS[low], STOPS[low + 1]))


def to_pixel(x, y, top):
    return int((x - die_box[0]) * scale), top + panel_height - 1 - int((y - die_box[1]) * scale)


def fill(x0, y0, x1, y1, value):
    for row in range(max(y0, 0), min(y1, height - 1) + 1):
        for column in range(max(x0, 0), min(x1, width - 1) + 1):
            image[row][column] = value


def outline(box, top, value, thickness):
    left, bottom = to_pixel(box[0], box[1], top)
    right, upper = to_pixel(box[2], box[3], top)
    left, right, bottom, upper = left + margin, right + margin, bottom, upper
    for step in range(thickness):
        fill(left - step, upper - step, right + step, upper - step, value)
        fill(left - step, bottom + step, right + step, bottom + step, value)
        fill(left - step, upper - step, left - step, bottom + step, value)
        fill(right + step, upper - step, right + step, bottom + step, value)


def text(string, left, top):
    for character in string:
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row][left + column] = BLACK
        left += 6


for net, top in zip(NETS, panel_tops):
    text(TITLES[net], margin, top - title_height + 2)
    cells = [[None] * panel_width for _ in range(panel_height)]
    block_drops = {}
    for name, x, y, drop in drops[net]:
        if name in blocks:
            block_drops[name] = max(drop, block_drops.get(name, 0.0))
            continue
        column, row = to_pixel(x, y, 0)
        if 0 <= column < panel_width and 0 <= row < panel_height:
            if cells[row][column] is None or drop > cells[row][column]:
                cells[row][column] = drop
    # Rows are narrower than two pixels, so a pixel that no cell hits
    # takes the worst of its neighbours.
    for _ in range(2):
        grown = [row[:] for row in cells]
        for row in range(panel_height):
            for column in range(panel_width):
                if cells[row][column] is None:
                    near = [cells[r][c] for r in range(max(row - 1, 0), min(row + 2, panel_height))
                            for c in range(max(column - 1, 0), min(column + 2, panel_width))
                            if cells[r][c] is not None]
                    if near:
                        grown[row][column] = max(near)
        cells = grown
    for row in range(panel_height):
        for column in range(panel_width):
            value = cells[row][column]
            image[top + row][margin + column] = EMPTY if value is None else colour(value)
    for name, (_, _, box) in blocks.items():
        if name in block_drops:
            left, bottom = to_pixel(box[0], box[1], top)
            right, upper = to_pixel(box[2], box[3], top)
            fill(left + margin, upper, right + margin, bottom, colour(block_drops[name]))
        outline(box, top, GREY, 1)
    for name in worst_names[net][:3]:
        if name in blocks:
            outline(blocks[name][2], top, BLACK, 2)

# Scale bar, 0 mV to full scale, with the budget marked
for column in range(panel_width):
    fill(margin + column, bar_top, margin + column, bar_top + bar_height - 1,
         colour(full_scale * column / (panel_width - 1)))
for value in (0.0, budget, full_scale):
    column = margin + int(round(value / full_scale * (panel_width - 1)))
    fill(column, bar_top - 2, column, bar_top + bar_height + 1, BLACK)
    label = ("%.1f" % (value * 1e3)).rstrip("0").rstrip(".") + (" mV" if value == full_scale else "")
    left = min(max(column - 3 * len(label), margin), width - margin - 6 * len(label))
    text(label, left, bar_top + bar_height + 3)

# PNG, with its generator named in a text chunk
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


palette = {}
for row in image:
    for pixel in row:
        palette.setdefault(pixel, len(palette))
if len(palette) > 256:
    fail("%d colours, more than an indexed PNG holds" % len(palette))
raw = b"".join(b"\x00" + bytes(palette[pixel] for pixel in row) for row in image)
note = ("Generated by %s from the IR output of the sign-off run in %s. VDD drop and VSS rise, "
        "0 to %.0f mV, budget %.1f mV." % (GENERATOR, arguments.signoff_dir, full_scale * 1e3, budget * 1e3))
with open(arguments.png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", b"".join(bytes(pixel) for pixel in palette)))
    stream.write(chunk(b"tEXt", b"Software\x00" + GENERATOR.encode()))
    stream.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print("ir_map: %s, %d x %d pixels, 0 to %.0f mV" % (arguments.png, width, height, full_scale * 1e3))
