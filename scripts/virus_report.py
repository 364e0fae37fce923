import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--summary", default="build/handoff/virus.txt", help="summary written by virus_activity.py")
parser.add_argument("--saif", default="build/handoff/virus.saif")
parser.add_argument("--netlist", required=True, help="the netlist that the activity was traced on")
parser.add_argument("--power", help="instance power of the sign-off run (power/instances.tsv)")
parser.add_argument("--power-netlist", help="the netlist of that run, if it is another")
parser.add_argument("--lanes", type=int, default=24)
arguments = parser.parse_args()

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"]
inputs = [Path(arguments.summary), Path(arguments.saif), Path(arguments.netlist), *libraries]
if arguments.power:
    inputs.append(Path(arguments.power))
if arguments.power_netlist:
    inputs.append(Path(arguments.power_netlist))
for path in inputs:
    if not path.is_file():
        sys.exit(f"virus report: {path} is missing")

SCAN_PINS = {"SCD", "SCE"}
CLOCK_FOLLOW = {"sg13g2_slgcp_1": ["CLK"], "sg13g2_mux2_1": ["A0", "A1"], "sg13g2_mux2_2": ["A0", "A1"]}
SECONDARY = {"clock tree", "scan", "other"}


def clock_pins(kind):
    if kind.startswith("RM_IHPSG13"):
        return {"A_CLK", "A_BIST_CLK"}
    if kind.startswith("sg13g2_dll") or kind.startswith("sg13g2_dlh"):
        return {"GATE", "GATE_N"}
    return {"CLK"}


# output pins of every cell
outputs = defaultdict(set)
for library in libraries:
    cell = None
    pin = None
    for line in library.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
        if found:
            cell = found.group(1)
            pin = None
            continue
        found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if found and cell and pin and found.group(1) == "output":
            outputs[cell].add(pin)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", Path(path).read_text(), re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                pins[pin] = [net_name(part) for part in connection[1:-1].split(",") if part.strip()]
            elif connection:
                pins[pin] = [net_name(connection)]
        cells[net_name(name)] = (kind, pins)
    return cells


def unit_of_name(name, kind):
    if name.startswith("u_pad_"):
        return "pads"
    if kind.startswith("RM_IHPSG13"):
        return name.split(".")[1].removeprefix("u_") + " macro"
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if len(parts) == 2:
        return "psync_core"
    unit = parts[1]
    found = re.match(r"g_finger\[(\d+)\]", unit)
    if found:
        return f"finger{found.group(1)}"
    return unit.removeprefix("u_")


# Cells carry their unit in their names only where they are registers, macros or pads. Clock cells are
# found from the clock pins backwards, and every other cell joins the unit whose registers its outputs
# feed, by the count of input pins, through any number of unnamed cells.
def group_cells(cells):
    drivers = {}
    sinks = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(kind, ()):
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))
    unit = {}
    for name, (kind, pins) in cells.items():
        if kind.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            unit[name] = "physical"
    pending = [net for name, (kind, pins) in cells.items() for pin, nets in pins.items() if pin in clock_pins(kind)
               for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        kind, pins = cells[driver]
        if not re.match(r"sg13g2_(buf|inv|dlygate|mux2|slgcp)", kind):
            continue
        unit[driver] = "clock tree"
        follow = CLOCK_FOLLOW.get(kind, ["A"])
        for pin in follow:
            pending.extend(pins.get(pin, []))
    for name, (kind, pins) in cells.items():
        if name not in unit:
            named = unit_of_name(name, kind)
            if named:
                unit[name] = named

    def fanout(name):
        kind, pins = cells[name]
        return [(sink, sink_pin) for pin, nets in pins.items() if pin in outputs.get(kind, ())
                for net in nets for sink, sink_pin in sinks.get(net, [])]

    votes = {}
    open_cells = set()
    for name in cells:
        if name in unit or name in votes:
            continue
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in votes or (not expanded and current in open_cells):
                continue
            if not expanded:
                open_cells.add(current)
                stack.append((current, True))
                stack.extend((sink, False) for sink, _ in fanout(current)
                             if sink not in unit and sink not in votes and sink not in open_cells)
                continue
            open_cells.discard(current)
            primary = Counter()
            secondary = Counter()
            for sink, sink_pin in fanout(current):
                target = unit.get(sink) or votes.get(sink)
                if target is None or target == "physical":
                    continue
                if sink_pin in SCAN_PINS:
                    secondary["scan"] += 1
                elif target in SECONDARY:
                    secondary[target] += 1
                else:
                    primary[target.removesuffix(" macro")] += 1
            votes[current] = (primary or secondary or Counter({"other": 1})).most_common(1)[0][0]
    for name, value in votes.items():
        unit[name] = value
    return unit, drivers


def read_summary(path):
    summary = {}
    accesses = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("access "):
            _, name, _, reads, _, writes = line.split()
            accesses[name] = (int(reads), int(writes))
        else:
            key, _, value = line.partition(" ")
            summary[key] = value
    return summary, accesses


summary, accesses = read_summary(arguments.summary)
cycles = float(re.match(r"\d+ to \d+ ns, ([\d.]+) core cycles", summary["window"]).group(1))
ring_frames = cycles * 8.477 / (56 * 100.0)

# The snapshot is read one word every other cycle while a pass streams, and each macro holds a quarter of
# the pass. Every dump writes LANES / 4 energy words, half of them to each macro, at most once every 64 cycles.
# Snapshot writes happen only in captures, which never overlap passes. Ring reads of either memory come on
# top, at most one a frame.
print("Macro accesses in the window")
print()
print(f"{cycles:.1f} core cycles, at most {ring_frames:.0f} ring reads in all")
print()
print(f"{'macro':<28}{'reads':>8}{'most':>8}{'writes':>8}{'most':>8}")
for name, (reads, writes) in sorted(accesses.items()):
    if "snap_ram" in name:
        most_reads = 512 * -(-cycles // 4096)
        most_writes = 0
    else:
        most_reads = arguments.lanes / 8 * cycles / 64
        most_writes = most_reads
    print(f"{name:<28}{reads:>8}{most_reads:>8.0f}{writes:>8}{most_writes:>8.0f}")
print()

# toggle rate of each unit, on the netlist that was traced
cells = read_netlist(arguments.netlist)
unit, drivers = group_cells(cells)
toggles = {}
text = Path(arguments.saif).read_text()
for name, count in re.findall(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)", text):
    toggles[re.sub(r"\\(.)", r"\1", name)] = int(count)
rate = defaultdict(lambda: [0, 0, 0])
missing = 0
for net, driver in drivers.items():
    group = unit[driver]
    if net not in toggles:
        missing += 1
        continue
    rate[group][0] += 1
    rate[group][1] += toggles[net]
    if cells[driver][0].startswith("sg13g2_sdf"):
        rate[group][2] += toggles[net]
registers = Counter(unit[name] for name, (kind, _) in cells.items() if kind.startswith("sg13g2_sdf"))
print(f"Toggle rate of each group, transitions per core cycle, {len(drivers) - missing} of {len(drivers)} driven nets traced")
print()
print(f"{'group':<22}{'nets':>8}{'all nets':>10}{'registers':>11}")
for group, (nets, total, flops) in sorted(rate.items(), key=lambda item: -item[1][1] / max(item[1][0], 1)):
    flop_rate = f"{flops / registers[group] / cycles:.4f}" if registers[group] else "-"
    print(f"{group:<22}{nets:>8}{total / nets / cycles:>10.4f}{flop_rate:>11}")
print()

# power of each group from the sign-off's instance power
if arguments.power:
    if arguments.power_netlist:
        power_unit, _ = group_cells(read_netlist(arguments.power_netlist))
    else:
        power_unit = unit
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unknown = 0
    with open(arguments.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            group = power_unit.get(row["instance"])
            if group is None and row["cell"].startswith(("sg13g2_fill", "sg13g2_decap")):
                group = "physical"
            elif group is None and row["cell"].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
                group = "pads"
            elif group is None:
                group = "not in netlist"
                unknown += 1
            entry = power[group]
            entry[0] += 1
            for index, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"], start=1):
                entry[index] += float(row[key])
    total = sum(entry[4] for entry in power.values())
    print(f"Power of each group, mW, {unknown} instances not in the netlist")
    print()
    print(f"{'group':<22}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    for group, entry in sorted(power.items(), key=lambda item: -item[1][4]):
        print(f"{group:<22}{entry[0]:>8}{entry[1] * 1e3:>10.3f}{entry[2] * 1e3:>10.3f}{entry[3] * 1e3:>10.4f}"
              f"{entry[4] * 1e3:>10.3f}{entry[4] / total * 100:>7.1f}%")
    print(f"{'total':<22}{sum(entry[0] for entry in power.values()):>8}{'':>30}{total * 1e3:>10.3f}")
