# Bromo-RTE picture by unit

import collections
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

def_file, picture_file = sys.argv[1], sys.argv[2]
started = time.time()

# Read the cell sizes from the kit's views
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]
cell_size = {}
for lef in lef_files:
    master = None
    with open(os.path.join(lef_dir, lef)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                cell_size[master] = (float(words[1]), float(words[3]))
print(f"unit_picture: {len(cell_size)} cell sizes from {lef_dir}")

# Name the groups, slices first, then shared units, clock cells and macros
slice_colours = [(86, 180, 233), (230, 159, 0), (120, 120, 255), (255, 120, 160)]
shared_groups = [
    ("RESEND BUILDER AND ARBITER", (0, 190, 140), {"u_builder", "u_arbiter"}),
    ("WEST INGRESS", (214, 110, 190), {"u_ack_ingress", "u_append_ingress", "u_cfg_decoder"}),
    ("SOUTH EGRESS", (240, 228, 66), {"u_cpl_egress"}),
    ("OTHER SHARED LOGIC", (150, 150, 150), set()),
]
clock_colour = (255, 60, 60)
route_colour = (255, 255, 255)
macro_colour = (58, 66, 80)
macro_edge_colour = (130, 140, 155)
background = (16, 18, 22)

# Read the die, the placed cells and, for the clock nets, their wires
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
names, masters, boxes = [], [], []
macros = []
nets = []
units = 1000
die = None
section = None
net_cells = None
net_kind = None
in_header = False
with open(def_file) as handle:
    for line in handle:
        if section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net_cells, in_header, net_kind, net_wires = [], True, None, []
            if in_header:
                head = stripped.split("+", 1)[0]
                net_cells.extend(pin_pair.findall(head))
                if "+ USE CLOCK" in stripped:
                    net_kind = "trunk" if "clock_trunk" in stripped else "clock"
                if "+ ROUTED" in stripped or stripped.rstrip().endswith(";"):
                    in_header = False
                    nets.append((net_cells, net_kind, net_wires))
            if net_kind and "RECT" not in stripped:
                found = re.search(r"(?:ROUTED|NEW)\s+\S+(.*)", stripped)
                previous = None
                for x_text, y_text in point.findall(found.group(1) if found else ""):
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if previous:
                        net_wires.append((previous[0], previous[1], x, y))
                    previous = (x, y)
            if stripped.startswith("END NETS"):
                break
            continue
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS"):
            section = "NETS"
        elif section == "COMPONENTS":
            found = placed.match(line)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            width, height = cell_size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            if master.startswith("fakeram"):
                macros.append(box)
                continue
            names.append(name.replace("\\", ""))
            masters.append(master)
            boxes.append(box)
die = tuple(value / units for value in die)
print(f"unit_picture: {len(names)} cells, {len(macros)} macros and {len(nets)} nets "
      f"in {time.time() - started:.0f} s")

# Seed the groups from the instance names
group_names = []
group_colours = []
slice_count = 1 + max(int(found.group(1)) for found in
                      (re.match(r"g_slice\[(\d+)\]", name) for name in names) if found)
for index in range(slice_count):
    group_names.append(f"SLICE {index}")
    group_colours.append(slice_colours[index % len(slice_colours)])
for title, colour, _ in shared_groups:
    group_names.append(title)
    group_colours.append(colour)
other_group = len(group_names) - 1
clock_group = len(group_names)
group_names.append("CLOCK BUFFERS AND GATES")
group_colours.append(clock_colour)
unit_group = {}
for offset, (_, _, instances) in enumerate(shared_groups):
    for instance in instances:
        unit_group[instance] = slice_count + offset

anonymous = re.compile(r"^(_\d+_|hold\d+|rebuffer\d+|remap\d+|load_slew\d+|input\d+|output\d+)$")
label = np.full(len(names), -1, dtype=np.int32)
for index, (name, master) in enumerate(zip(names, masters)):
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        label[index] = clock_group
    elif name.startswith("g_slice["):
        label[index] = int(name[8:name.index("]")])
    elif "." in name:
        label[index] = unit_group.get(name.split(".", 1)[0], other_group)
    elif not anonymous.match(name):
        label[index] = other_group
print(f"unit_picture: {np.count_nonzero(label >= 0)} cells named by unit, "
      f"{np.count_nonzero(label < 0)} left to follow their nets")

# Join each unnamed cell to the group that most of its neighbours belong to.
# Clock, scan and wide nets are left out, because they cross every unit and
# would pull whole cones into the wrong one.
cell_index = {name: index for index, name in enumerate(names)}
scan_pins = {"SI", "SE", "CLK"}
net_members = []
cell_nets = [[] for _ in names]
for connections, kind, _ in nets:
    if kind:
        continue
    members = sorted({cell_index[instance.replace("\\", "")] for instance, pin in connections
                      if instance != "PIN" and pin not in scan_pins and instance.replace("\\", "") in cell_index})
    if len(members) < 2 or len(members) > 40:
        continue
    for member in members:
        cell_nets[member].append(len(net_members))
    net_members.append(members)
frontier = sorted({member for members in net_members if (label[members] >= 0).any()
                   for member in members if label[member] < 0})
rounds = 0
while frontier:
    rounds += 1
    decided = []
    for cell in frontier:
        votes = collections.Counter()
        for net in cell_nets[cell]:
            members = net_members[net]
            for member in members:
                if label[member] >= 0 and label[member] != clock_group:
                    votes[label[member]] += 1.0 / len(members)
        if votes:
            decided.append((cell, max(sorted(votes), key=lambda group: votes[group])))
    for cell, group in decided:
        label[cell] = group
    frontier = sorted({member for cell, _ in decided for net in cell_nets[cell]
                       for member in net_members[net] if label[member] < 0})
left_over = np.count_nonzero(label < 0)
label[label < 0] = other_group
print(f"unit_picture: followed nets in {rounds} rounds, {left_over} cells left to other shared logic")
for group, title in enumerate(group_names):
    print(f"unit_picture:   {title.lower():28s} {np.count_nonzero(label == group):7d} cells")

# Paint the cells into a grid four times finer than the picture, then count
# each pixel's share of every group
width = 900
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
fine = 4
fine_scale = scale * fine


def fine_rectangle(box):
    left = int(round((box[0] - die[0]) * fine_scale))
    right = max(left + 1, int(round((box[2] - die[0]) * fine_scale)))
    top = int(round((die[3] - box[3]) * fine_scale))
    bottom = max(top + 1, int(round((die[3] - box[1]) * fine_scale)))
    return top, bottom, left, right


grid = np.zeros((height * fine, width * fine), dtype=np.int8)
for box, group in zip(boxes, label):
    top, bottom, left, right = fine_rectangle(box)
    grid[top:bottom, left:right] = group + 1
macro_grid = np.zeros_like(grid, dtype=bool)
for box in macros:
    top, bottom, left, right = fine_rectangle(box)
    macro_grid[top:bottom, left:right] = True


def share(mask):
    return mask.reshape(height, fine, width, fine).mean(axis=(1, 3), dtype=np.float32)


# Sort the clock wires into the trunk, the tree of buffers above the leaves, and
# the leaf nets that reach the registers and clock gates
clock_wires = {"trunk": [], "tree": [], "leaf": []}
for connections, kind, wires in nets:
    if not kind:
        continue
    loads = [cell_index.get(instance.replace("\\", "")) for instance, pin in connections
             if instance != "PIN" and pin not in ("Y", "GCLK")]
    if kind == "clock":
        buffers_only = all(load is not None and label[load] == clock_group
                           and not masters[load].startswith("ICG") for load in loads)
        kind = "tree" if buffers_only else "leaf"
    clock_wires[kind].extend(wires)
print("unit_picture: clock wire segments " +
      ", ".join(f"{len(wires)} {kind}" for kind, wires in clock_wires.items()))

# Draw the clock wires, the trunk widest
wire_share = {}
for kind, half_width in (("trunk", 3), ("tree", 2), ("leaf", 1)):
    wires = np.zeros_like(grid, dtype=bool)
    for x0, y0, x1, y1 in clock_wires[kind]:
        left = int(round((min(x0, x1) / units - die[0]) * fine_scale)) - half_width
        right = int(round((max(x0, x1) / units - die[0]) * fine_scale)) + half_width
        top = int(round((die[3] - max(y0, y1) / units) * fine_scale)) - half_width
        bottom = int(round((die[3] - min(y0, y1) / units) * fine_scale)) + half_width
        wires[max(top, 0):bottom, max(left, 0):right] = True
    wire_share[kind] = share(wires)

# Shade each pixel by its cells. Raise the cell share by 1.6, because the cells
# fill only about 40% of the core beside the macros and a true share looks dull.
picture = np.empty((height, width, 3), dtype=np.float32)
picture[:] = background
macro_share = share(macro_grid)[..., None]
picture = picture * (1 - macro_share) + np.array(macro_colour, dtype=np.float32) * macro_share
cell_colour = np.zeros_like(picture)
cell_share = np.zeros((height, width), dtype=np.float32)
for group, colour in enumerate(group_colours):
    group_share = share(grid == group + 1)
    cell_colour += group_share[..., None] * np.array(colour, dtype=np.float32)
    cell_share += group_share
mixed = cell_colour / np.maximum(cell_share, 1e-6)[..., None]
strength = np.minimum(cell_share * 1.6, 1.0)[..., None]
picture = picture * (1 - strength) + mixed * strength
for kind, opacity in (("leaf", 0.3), ("tree", 0.85), ("trunk", 1.0)):
    alpha = (wire_share[kind] * opacity)[..., None]
    picture = picture * (1 - alpha) + np.array(route_colour, dtype=np.float32) * alpha

# Mark each clock cell with a dot of 2 x 2 pixels, because most are too small to see
for box, group in zip(boxes, label):
    if group == clock_group:
        column = int((box[0] + box[2]) / 2 * scale - die[0] * scale)
        row = int((die[3] - (box[1] + box[3]) / 2) * scale)
        picture[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = clock_colour

# Frame each spare island with a square of 9 x 9 pixels, because its cells are too
# small to see
spare_colour = (255, 80, 255)
islands = collections.defaultdict(list)
for name, box in zip(names, boxes):
    found = re.match(r"spare_(\d+)_", name)
    if found:
        islands[found.group(1)].append(box)
for members in islands.values():
    column = int((sum(box[0] + box[2] for box in members) / (2 * len(members)) - die[0]) * scale)
    row = int((die[3] - sum(box[1] + box[3] for box in members) / (2 * len(members))) * scale)
    top, bottom, left, right = max(row - 4, 0), min(row + 5, height), max(column - 4, 0), min(column + 5, width)
    picture[top:bottom, left:left + 2] = picture[top:bottom, right - 2:right] = spare_colour
    picture[top:top + 2, left:right] = picture[bottom - 2:bottom, left:right] = spare_colour
if islands:
    print(f"unit_picture: {len(islands)} spare islands framed")

# Outline the macros and the die
edges = macro_grid[::fine, ::fine]
outline = edges & ~(np.roll(edges, 1, 0) & np.roll(edges, -1, 0) & np.roll(edges, 1, 1) & np.roll(edges, -1, 1))
picture[outline] = macro_edge_colour
picture[0, :] = picture[-1, :] = picture[:, 0] = picture[:, -1] = macro_edge_colour

# Add the legend below the die, three entries to a row
entries = [(title, colour) for title, colour in zip(group_names, group_colours)]
entries.append(("CLOCK WIRES", route_colour))
entries.append(("SRAM MACRO", macro_colour))
if islands:
    entries.append(("SPARE ISLANDS", spare_colour))
row_height = 20
columns = 3
rows = (len(entries) + columns - 1) // columns
legend = np.empty((rows * row_height + 10, width, 3), dtype=np.float32)
legend[:] = background
text = db.Region()
generator = db.TextGenerator.default_generator()
column_width = width // columns
for position, (title, colour) in enumerate(entries):
    row, column = divmod(position, columns)
    left = column * column_width + 12
    top = 6 + row * row_height
    legend[top + 3:top + 15, left:left + 12] = colour
    if colour == macro_colour:
        legend[top + 3:top + 15, left:left + 12][[0, -1], :] = macro_edge_colour
        legend[top + 3:top + 15, left:left + 12][:, [0, -1]] = macro_edge_colour
    glyphs = generator.text(title, 0.001, 12.0)
    text += glyphs.moved(db.Vector((left + 18) * 1000, (legend.shape[0] - top - 14) * 1000))
coverage = np.array(text.rasterize(db.Point(0, 0), db.Vector(1000, 1000), db.Vector(1000, 1000),
                                   width, legend.shape[0]), dtype=np.float32)[::-1] / 1e6
coverage = np.clip(coverage, 0, 1)[..., None]
legend = legend * (1 - coverage) + np.array((230, 230, 230), dtype=np.float32) * coverage
picture = np.concatenate([picture, legend])

# Reduce the picture to a palette of its 256 commonest colours, at 4 bits a
# channel, and write it as an indexed PNG. The shaded cells make every pixel
# differ from its neighbours, so a true-colour PNG comes out near 400 KB.
pixels = np.clip(np.rint(picture), 0, 255).astype(np.int64)
coarse = pixels >> 4
keys = (coarse[..., 0] << 8) | (coarse[..., 1] << 4) | coarse[..., 2]
bins, inverse, counts = np.unique(keys.ravel(), return_inverse=True, return_counts=True)
bin_colours = np.stack([np.bincount(inverse, weights=pixels[..., channel].ravel()) / counts
                        for channel in range(3)], axis=-1)
palette = bin_colours[np.argsort(-counts, kind="stable")[:256]]
nearest = np.argmin(((bin_colours[:, None, :] - palette[None]) ** 2).sum(axis=-1), axis=1)
indices = nearest[inverse].reshape(pixels.shape[:2]).astype(np.uint8)
rows_data = b"".join(b"\0" + row.tobytes() for row in indices)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, indices.shape[0], 8, 3, 0, 0, 0)))
    handle.write(chunk(b"PLTE", np.rint(palette).astype(np.uint8).tobytes()))
    handle.write(chunk(b"IDAT", zlib.compress(rows_data, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"unit_picture: wrote {picture_file}, {width} x {indices.shape[0]} px, "
      f"{os.path.getsize(picture_file) // 1024} KB, in {time.time() - started:.0f} s")
