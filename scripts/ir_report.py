import argparse
import bisect
import collections
import csv
import heapq
import os
from pathlib import Path

# the specification's limit and the shares of the drop at the virus's own power, in mV
supply = 1.2
limit_mv = 0.02 * supply * 1000
shares = {"pads and ring": 4.0, "mesh": 7.0, "via stacks and Metal1": 8.0}

parser = argparse.ArgumentParser(
    description="static IR drop of each rail at the specification's load, its split and its hot spots, "
                "read from the sign-off run's voltages and segment currents")
parser.add_argument("signoff", help="the sign-off run's folder of the level, holding ir/, layout/ and power/")
parser.add_argument("outline", help="outline.txt of the final stage, with the keep-out box")
parser.add_argument("--ir", help="folder of NET.voltage.csv and NET.current.csv, instead of SIGNOFF/ir")
parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
parser.add_argument("--tile", type=float, default=50.0, help="tile side in um")
parser.add_argument("--scale", type=float, default=1.25, help="load as a multiple of the virus's average power")
arguments = parser.parse_args()

signoff = Path(arguments.signoff)
ir = Path(arguments.ir) if arguments.ir else signoff / "ir"
nets = ("VDD", "VSS")
failures = []


def stop(message):
    raise SystemExit(f"ir_report: FAIL {message}")


def need(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    return Path(path)


# sheet and cut resistances of the kit
resistance_per = {}
with open(need(arguments.tech)) as file:
    layer = None
    for line in file:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["RESISTANCE"]:
            value = words[2] if words[1] == "RPERSQ" else words[1]
            resistance_per[layer] = float(value)
routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
cut_above = dict(zip(routing_layers, ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]))
for name in routing_layers + list(cut_above.values()):
    if name not in resistance_per:
        stop(f"no resistance of {name} in {arguments.tech}")

# the final layout: rows, vias, cells, supply wires and clock nets
vias = {}
components = {}
rows_box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
row_edges = set()
supply_boxes = {net: collections.defaultdict(list) for net in nets}
supply_vias = {net: collections.defaultdict(list) for net in nets}
clock_cells = set()
rail_widths = collections.Counter()


def read_via(words):
    fields = {}
    key = None
    for word in words[2:]:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key] = []
        elif word != ";":
            fields[key].append(word)
    cut = [int(value) for value in fields["CUTSIZE"]]
    space = [int(value) for value in fields["CUTSPACING"]]
    enclosure = [int(value) for value in fields["ENCLOSURE"]]
    rows, columns = [int(value) for value in fields.get("ROWCOL", ["1", "1"])]
    bottom, _, top = fields["LAYERS"]
    width = columns * cut[0] + (columns - 1) * space[0]
    height = rows * cut[1] + (rows - 1) * space[1]
    cuts = [(-width // 2 + column * (cut[0] + space[0]) + cut[0] // 2, -height // 2 + row * (cut[1] + space[1]) + cut[1] // 2)
            for row in range(rows) for column in range(columns)]
    vias[words[1]] = {"bottom": bottom, "top": top, "cuts": cuts, "array": (width, height),
                      bottom: (width + 2 * enclosure[0], height + 2 * enclosure[1]),
                      top: (width + 2 * enclosure[2], height + 2 * enclosure[3])}


def read_supply(words):
    net = words[1]
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW"):
            index += 1
            continue
        layer, width = words[index + 1], int(words[index + 2])
        index += 3
        points = []
        via = None
        shape = None
        while index < len(words) and words[index] not in ("NEW", ";"):
            if words[index] == "SHAPE":
                shape = words[index + 1]
            if words[index] == "(":
                x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                points.append((x, y))
                index += 4
                continue
            if words[index] in vias:
                via = vias[words[index]]
            index += 1
        if via:
            x, y = points[-1]
            for side in (via["bottom"], via["top"]):
                width_x, width_y = via[side]
                supply_boxes[net][side].append((x - width_x // 2, y - width_y // 2, x + width_x // 2, y + width_y // 2))
            supply_vias[net][(via["bottom"], via["top"])].append((x, y, via))
            continue
        if len(points) < 2:
            stop(f"a {net} wire on {layer} with {len(points)} point")
        if shape == "FOLLOWPIN" and layer == "Metal1":
            rail_widths[width] += 1
        half = width // 2
        for start, end in zip(points, points[1:]):
            supply_boxes[net][layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                             max(start[0], end[0]) + half, max(start[1], end[1]) + half))


def read_clock_net(words):
    for index, word in enumerate(words[:-3]):
        if word == "(" and words[index + 3] == ")" and words[index + 2] in ("X", "Y", "GCLK"):
            clock_cells.add(words[index + 1])


row_height = 3780
section = None
statement = []
with open(need(signoff / "layout" / "final.def")) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows_box = [min(rows_box[0], x), min(rows_box[1], y), max(rows_box[2], x + count * step), max(rows_box[3], y + row_height)]
                row_edges.update((y, y + row_height))
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "VIAS":
            read_via(statement)
        elif section == "COMPONENTS":
            if "(" not in statement:
                stop(f"unplaced cell {statement[1]}")
            at = statement.index("(")
            components[statement[1]] = (statement[2], int(statement[at + 1]), int(statement[at + 2]))
        elif section == "SPECIALNETS" and statement[1] in nets:
            read_supply(statement)
        elif section == "NETS" and "CLOCK" in statement and statement[statement.index("CLOCK") - 1] == "USE":
            read_clock_net(statement)
        statement = []
if not components or not vias or not all(supply_boxes[net] for net in nets):
    stop("the final DEF has no cells, vias or supply wires")
if not rail_widths:
    stop("the final DEF has no Metal1 rails")
rail_width = rail_widths.most_common(1)[0][0]

power = {}
with open(need(signoff / "power" / "instances.tsv")) as file:
    reader = csv.reader(file, delimiter="\t")
    if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop("power/instances.tsv has another header")
    for number, row in enumerate(reader, 2):
        try:
            power[row[0]] = float(row[5])
        except (IndexError, ValueError):
            stop(f"power/instances.tsv line {number} unread: {row}")

keepout = None
with open(need(arguments.outline)) as file:
    for line in file:
        words = line.split()
        if words[:1] == ["keepout"]:
            keepout = [round(float(value) * 1000) for value in words[1:5]]
if keepout is None:
    stop(f"no keep-out in {arguments.outline}")

# the pad ring begins 30 um outside the rows, and the core's own ring lies within 17 um of them
ring_margin = 28000


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def rank(pin):
    # pins at one drop are ranked by their cell's power
    return pin[0], power.get(pin[1], 0.0)


def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith(("sg13g2_IO", "sg13g2_Filler", "bondpad", "sg13g2_Corner")):
        return "pad"
    return "cell"


bin_size = 20000


def binned(boxes):
    table = collections.defaultdict(list)
    for item in boxes:
        box = item[0] if isinstance(item[0], tuple) else item
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                table[(column, row)].append(item)
    return table


def analyse(net):
    boxes = {layer: binned(items) for layer, items in supply_boxes[net].items()}
    via_table = {pair: binned([((x - via["array"][0] // 2, y - via["array"][1] // 2,
                                 x + via["array"][0] // 2, y + via["array"][1] // 2), x, y, via)
                               for x, y, via in items])
                 for pair, items in supply_vias[net].items()}
    ideal = supply if net == "VDD" else 0.0

    # pins
    pins = []
    path = need(ir / f"{net}.voltage.csv")
    with open(path) as file:
        reader = csv.reader(file)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            stop(f"{path} has another header")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal = row[0], row[1]
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                stop(f"{path} line {number} unread: {row}")
            if len(row) != 6 or instance not in components:
                stop(f"{path} line {number} unread: {row}")
            master = components[instance][0]
            pins.append((abs(ideal - volts) * 1000, instance, terminal, master, kind_of(master), round(x * 1000), round(y * 1000)))
    if not pins:
        stop(f"{path} holds no pin")

    # segments
    nodes = {}
    keys = []
    segments = []
    path = need(ir / f"{net}.current.csv")
    with open(path) as file:
        reader = csv.reader(file)
        if next(reader, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                                  "Node1 Y location", "Current"]:
            stop(f"{path} has another header")
        for number, row in enumerate(reader, 2):
            try:
                ends = []
                for layer, x, y in (row[0:3], row[3:6]):
                    if layer not in cut_above and layer != "TopMetal2":
                        raise ValueError
                    key = (layer, round(float(x) * 1000), round(float(y) * 1000))
                    if key not in nodes:
                        nodes[key] = len(keys)
                        keys.append(key)
                    ends.append(nodes[key])
                current = float(row[6])
            except (IndexError, ValueError):
                stop(f"{path} line {number} unread: {row}")
            if len(row) != 7:
                stop(f"{path} line {number} unread: {row}")
            segments.append((ends[0], ends[1], current))
    if not segments:
        stop(f"{path} holds no segment")

    # resistance of each segment: a wire by its squares, a via by its cuts
    def extent(layer, x, y, along_x):
        spans = sorted((box[1], box[3]) if along_x else (box[0], box[2])
                       for box in boxes.get(layer, {}).get((x // bin_size, y // bin_size), []) if inside(box, x, y))
        centre = y if along_x else x
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if low <= centre <= high:
                return high - low
        return None

    def wire_resistance(layer, start, end):
        along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        length = ((end[0] - start[0]) ** 2 + (end[1] - start[1]) ** 2) ** 0.5
        squares = 0.0
        for step in range(4):
            fraction = (step + 0.5) / 4
            width = extent(layer, round(start[0] + (end[0] - start[0]) * fraction),
                           round(start[1] + (end[1] - start[1]) * fraction), along_x)
            if width is None:
                # cell pins alone, outside the rails that the grid draws
                if layer != "Metal1":
                    return None
                width = rail_width
            squares += length / 4 / width
        return resistance_per[layer] * squares

    ohms = [None] * len(segments)
    cuts = collections.Counter()
    via_ends = collections.defaultdict(set)
    for index, (first, second, current) in enumerate(segments):
        bottom, top = sorted((keys[first][0], keys[second][0]), key=routing_layers.index)
        if bottom == top:
            ohms[index] = wire_resistance(bottom, keys[first][1:], keys[second][1:])
            continue
        # the solver merges nearby nodes, so an end can lie a few um off its via
        nearest = None
        for end in (first, second):
            x, y = keys[end][1:]
            for column in range(x // bin_size - 1, x // bin_size + 2):
                for row in range(y // bin_size - 1, y // bin_size + 2):
                    for box, via_x, via_y, via in via_table.get((bottom, top), {}).get((column, row), []):
                        gap = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
                        if gap <= 10000 and (nearest is None or gap < nearest[0]):
                            nearest = (gap, (via_x, via_y, id(via)), end)
        if nearest:
            via_ends[nearest[1]].add((index, nearest[2]))
    # each cut goes to the nearest node that the solver kept for its via
    for (bottom, top), items in supply_vias[net].items():
        for x, y, via in items:
            ends = via_ends.get((x, y, id(via)))
            if not ends:
                continue
            for cut_x, cut_y in via["cuts"]:
                index, _ = min(ends, key=lambda item: (keys[item[1]][1] - x - cut_x) ** 2 + (keys[item[1]][2] - y - cut_y) ** 2)
                cuts[index] += 1
    for index, (first, second, current) in enumerate(segments):
        bottom = min(keys[first][0], keys[second][0], key=routing_layers.index)
        if keys[first][0] != keys[second][0] and cuts[index]:
            ohms[index] = resistance_per[cut_above[bottom]] / cuts[index]

    graph = [[] for _ in keys]
    for index, (first, second, current) in enumerate(segments):
        if ohms[index] is not None:
            drop = current * ohms[index] * 1000
            graph[first].append((second, drop, current))
            graph[second].append((first, drop, current))

    # the drop of the ring band: from the pad supply pins along the pad straps and the ring, by the least sum of
    # segment drops, which is the node's own drop wherever current runs along the path
    pad_pins = [(x, y, drop) for drop, _, _, master, kind, x, y in pins if kind == "pad" and not master.startswith("bondpad")]
    if len(pad_pins) < 2:
        stop(f"no pad ring on {net}")
    ring_box = (rows_box[0] - ring_margin, rows_box[1] - ring_margin, rows_box[2] + ring_margin, rows_box[3] + ring_margin)
    distance = {}
    for node, (layer, x, y) in enumerate(keys):
        if not inside(ring_box, x, y):
            nearest = sorted(pad_pins, key=lambda pin: (pin[0] - x) ** 2 + (pin[1] - y) ** 2)[:2]
            weights = [1.0 / max(1.0, ((pin[0] - x) ** 2 + (pin[1] - y) ** 2) ** 0.5) for pin in nearest]
            distance[node] = sum(weight * pin[2] for weight, pin in zip(weights, nearest)) / sum(weights)
    heap = [(value, node) for node, value in distance.items()]
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > distance[node]:
            continue
        for other, drop, _ in graph[node]:
            slanted = keys[node][1] != keys[other][1] and keys[node][2] != keys[other][2]
            if slanted or inside(rows_box, *keys[other][1:]):
                continue
            if value + drop < distance.get(other, float("inf")):
                distance[other] = value + drop
                heapq.heappush(heap, (value + drop, other))

    # current from the pad ring into the core's ring, side by side
    sides = collections.Counter()
    for first, second, current in segments:
        outside = [node for node in (first, second) if not inside(ring_box, *keys[node][1:])]
        if len(outside) == 1:
            x, y = keys[outside[0]][1:]
            side = "west" if x < ring_box[0] else "east" if x > ring_box[2] else "south" if y < ring_box[1] else "north"
            sides[side] += current
    print(f"{net} current from the pad ring into the core's ring: "
          + ", ".join(f"{side} {sides[side] * 1000:.1f} mA" for side in ("west", "east", "south", "north")))

    # the pads and ring part: the drop where current crosses into the rows, weighted by that current
    entries = []
    for first, second, current in segments:
        outside = [node for node in (first, second) if not inside(rows_box, *keys[node][1:])]
        if len(outside) == 1 and outside[0] in distance:
            entries.append((distance[outside[0]], current))
    if not entries:
        stop(f"{net}: no current crosses into the rows")
    # the rebuilt ring against the sign-off's first cell on each rail
    firsts = collections.defaultdict(list)
    for drop, _, _, _, kind, x, y in pins:
        if kind == "cell":
            firsts[y].append((x, drop))
    gaps = []
    for first, second, current in segments:
        if keys[first][0] != "Metal1" or keys[second][0] != "Metal1":
            continue
        outside = [node for node in (first, second) if not inside(rows_box, *keys[node][1:])]
        inner = [node for node in (first, second) if inside(rows_box, *keys[node][1:])]
        if len(outside) == 1 and outside[0] in distance:
            near = [drop for x, drop in firsts.get(keys[inner[0]][2], []) if abs(x - keys[inner[0]][1]) < 2000]
            if near:
                gaps.append(min(near) - distance[outside[0]])
    if not gaps:
        stop(f"{net}: no rail end to check the rebuilt ring against")
    gaps.sort()
    check = gaps[len(gaps) // 2]
    print(f"{net} check: the first cell on each of {len(gaps)} rails drops {check:.2f} mV more than the rebuilt ring end "
          f"(median; {gaps[len(gaps) // 10]:.2f} to {gaps[len(gaps) * 9 // 10]:.2f} mV for 80% of the rails)")
    if abs(check) > 1.0:
        stop(f"{net}: the rebuilt ring is {check:.2f} mV off the cells at the rail ends")
    total = sum(current for _, current in entries)
    ring = sum(drop * current for drop, current in entries) / total
    worst_entry = max(drop for drop, current in entries if current > 0.01 * total / len(entries))

    # the via stacks and Metal1 part: along the pin's rail to the nearest stack on either side and up it to
    # TopMetal1, the lesser of the two
    rail_ys = sorted({y for layer, x, y in keys if layer == "Metal1"} & row_edges)
    if not rail_ys:
        stop(f"{net}: no rail in the segments")
    rails = collections.defaultdict(list)
    for node, (layer, x, y) in enumerate(keys):
        if layer == "Metal1" and y in row_edges:
            rails[y].append((x, node))
    for row in rails.values():
        row.sort()

    def climb(node):
        total = 0.0
        while keys[node][0] != "TopMetal1":
            level = routing_layers.index(keys[node][0])
            up = [(flow, drop, other) for other, drop, flow in graph[node] if routing_layers.index(keys[other][0]) == level + 1]
            if not up:
                return None
            _, drop, node = max(up)
            total += drop
        return total

    stack_cost = {}
    for row in rails.values():
        for x, node in row:
            cost = climb(node)
            if cost is not None:
                stack_cost[node] = cost

    def stack_part(x, y):
        at = bisect.bisect_left(rail_ys, y)
        rail_y = min(rail_ys[max(0, at - 1):at + 1], key=lambda value: abs(value - y))
        row = rails[rail_y]
        at = bisect.bisect_left(row, (x, -1))
        start = min(row[max(0, at - 1):at + 1], key=lambda item: abs(item[0] - x))[1]
        best = {start: 0.0}
        heap = [(0.0, start)]
        found = {}
        while heap and len(found) < 2:
            value, node = heapq.heappop(heap)
            if value > best[node]:
                continue
            side = keys[node][1] >= keys[start][1]
            if node in stack_cost and side not in found:
                found[side] = value + stack_cost[node]
            for other, drop, _ in graph[node]:
                if keys[other][0] == "Metal1" and abs(keys[other][2] - rail_y) < row_height // 2:
                    if value + drop < best.get(other, float("inf")):
                        best[other] = value + drop
                        heapq.heappush(heap, (value + drop, other))
        return min(found.values()) if found else None

    def split(pin):
        drop, instance, _, _, _, x, y = pin
        stack = stack_part(x, y)
        if stack is None:
            stop(f"{net}: no stack within reach of {instance}")
        return {"pads and ring": ring, "mesh": drop - ring - stack, "via stacks and Metal1": stack}

    print(f"{net} pads and ring: {ring:.2f} mV where {total * 1000:.1f} mA cross into the rows, weighted by current "
          f"(worst {worst_entry:.2f} mV)")

    return pins, split, ring


tile = round(arguments.tile * 1000)
cells_by_tile = collections.defaultdict(list)
for name, (master, x, y) in components.items():
    if kind_of(master) == "cell" and not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        cells_by_tile[(x // tile, y // tile)].append(name)


def describe(place):
    members = cells_by_tile[place]
    clocks = sorted(name for name in members if name in clock_cells)
    largest = sorted(members, key=lambda name: -power.get(name, 0.0))[:5]
    print(f"    {len(members)} cells drawing {sum(power.get(name, 0.0) for name in members) * 1000:.3f} mW; clock cells: "
          + (", ".join(f"{name} ({components[name][0]})" for name in clocks) or "none"))
    print("    largest: " + ", ".join(f"{name} ({components[name][0]}, {power.get(name, 0.0) * 1e6:.1f} uW)" for name in largest))


print(f"ir_report: static drop scales with current, so the figures at {arguments.scale:g} times the virus's "
      f"power are the sign-off's times {arguments.scale:g}; limit {limit_mv:.1f} mV a rail there")
print(f"ir_report: shares at the virus's power: " + ", ".join(f"{name} {value:g} mV" for name, value in shares.items()))
hot = []
for net in nets:
    pins, split, ring = analyse(net)

    # worst pins
    for kind in ("cell", "macro"):
        chosen = [pin for pin in pins if pin[4] == kind]
        if not chosen:
            stop(f"{net}: no {kind} pin")
        drop, instance, terminal, master, _, x, y = max(chosen, key=rank)
        scaled = drop * arguments.scale
        verdict = "met" if scaled <= limit_mv else "MISSED"
        if scaled > limit_mv:
            failures.append(f"{net} {kind} pin {instance}/{terminal} at {scaled:.2f} mV")
        print(f"{net} worst {kind} pin {drop:.2f} mV, {scaled:.2f} mV at {arguments.scale:g} times ({verdict}): "
              f"{instance}/{terminal} ({master}) at ({x / 1000:.1f}, {y / 1000:.1f})")
    for instance in sorted({pin[1] for pin in pins if pin[4] == "macro"}):
        worst = max((pin for pin in pins if pin[1] == instance), key=rank)
        print(f"{net}   macro {instance}: {worst[0]:.2f} mV at {worst[2]}")
    pads = sorted((pin for pin in pins if pin[4] == "pad" and pin[3].startswith("sg13g2_IOPad")), reverse=True)
    print(f"{net} pad ring: worst pad supply pin {pads[0][0]:.2f} mV at {pads[0][1]} ({pads[0][3]})")
    over = ring > shares["pads and ring"]
    print(f"{net} pads and ring {ring:.2f} mV against its share of {shares['pads and ring']:g} mV "
          f"({'MISSED' if over else 'met'})")
    if over:
        failures.append(f"{net} pads and ring at {ring:.2f} mV")

    # the edge of the rows, side by side
    margin = 20000
    for side, test in (("west", lambda x, y: x < rows_box[0] + margin), ("east", lambda x, y: x > rows_box[2] - margin),
                       ("south", lambda x, y: y < rows_box[1] + margin), ("north", lambda x, y: y > rows_box[3] - margin)):
        edge = [pin[0] for pin in pins if pin[4] == "cell" and test(pin[5], pin[6])]
        if edge:
            print(f"{net} cells within {margin / 1000:g} um of the {side} edge of the rows: {min(edge):.2f} to {max(edge):.2f} mV")

    # tiles, each by its worst cell pin
    tiles = {}
    for pin in pins:
        if pin[4] == "cell":
            place = (pin[5] // tile, pin[6] // tile)
            if place not in tiles or rank(pin) > rank(tiles[place]):
                tiles[place] = pin
    rows = []
    for place, pin in tiles.items():
        parts = split(pin)
        over = [name for name in ("mesh", "via stacks and Metal1") if parts[name] > shares[name]]
        rows.append((pin[0], place, pin, parts, over))
    rows.sort(reverse=True)
    print(f"{net} {len(rows)} tiles of {arguments.tile:g} um; the worst, in mV at the virus's power:")
    print(f"  {'tile um':>13} {'drop':>6} {'pads+ring':>9} {'mesh':>6} {'stacks+M1':>9}  pin")
    for number, (drop, place, pin, parts, over) in enumerate(rows[:8]):
        print(f"  {place[0] * arguments.tile:6.0f},{place[1] * arguments.tile:6.0f} {drop:6.2f} {parts['pads and ring']:9.2f} "
              f"{parts['mesh']:6.2f} {parts['via stacks and Metal1']:9.2f}  {pin[1]} ({pin[3]})")
        if number < 3:
            describe(place)
    for name in ("mesh", "via stacks and Metal1"):
        drop, place, pin, parts, over = max(rows, key=lambda row: row[3][name])
        print(f"{net} largest {name}: {parts[name]:.2f} mV of {drop:.2f} mV in tile "
              f"{place[0] * arguments.tile:.0f},{place[1] * arguments.tile:.0f} at {pin[1]}")
    for drop, place, pin, parts, over in rows:
        if over:
            hot.append((net, drop, place, pin, parts, over))

    # beside the keep-out, which cuts the grid below TopMetal1
    band = (keepout[0] - tile, keepout[1] - tile, keepout[2] + tile, keepout[3] + tile)
    beside = [pin for pin in pins if pin[4] == "cell" and inside(band, pin[5], pin[6]) and not inside(keepout, pin[5], pin[6])]
    if not beside:
        stop(f"{net}: no cell beside the keep-out")
    pin = max(beside, key=rank)
    parts = split(pin)
    print(f"{net} beside the keep-out: worst cell pin {pin[0]:.2f} mV ({pin[0] * arguments.scale:.2f} mV at "
          f"{arguments.scale:g} times) at {pin[1]} ({pin[5] / 1000:.1f}, {pin[6] / 1000:.1f}), mesh {parts['mesh']:.2f}, "
          f"via stacks and Metal1 {parts['via stacks and Metal1']:.2f}")
    for pad in pads:
        if pad[6] > keepout[3] and keepout[0] - 400000 <= pad[5] <= keepout[2]:
            print(f"{net}   north pad {pad[1]} ({pad[3]}): supply pin {pad[0]:.2f} mV")

# hot spots, with the clock cells and the largest cells in each
print(f"ir_report: {len(hot)} tiles over a share")
for net, drop, place, pin, parts, over in hot:
    failures.append(f"{net} tile {place[0] * arguments.tile:.0f},{place[1] * arguments.tile:.0f} over its share of {', '.join(over)}")
    print(f"{net} tile {place[0] * arguments.tile:.0f},{place[1] * arguments.tile:.0f}: {drop:.2f} mV at {pin[1]}, over "
          + ", ".join(f"{name} ({parts[name]:.2f} mV)" for name in over))
    describe(place)

if failures:
    for failure in failures:
        print(f"ir_report: MISSED {failure}")
    raise SystemExit("ir_report: FAIL")
print("ir_report: PASS")
