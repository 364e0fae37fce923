import argparse
import csv
import json
import os
import re
import subprocess
from collections import Counter
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="read each hand-off view back with the tool that consumes it")
parser.add_argument("handoff")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--pinout", help="committed pinout table that must equal the generated one")
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
handoff = Path(arguments.handoff).resolve()
pinout_reference = Path(arguments.pinout) if arguments.pinout else root / "doc" / "pinout.rst"
logs = handoff / "logs"
logs.mkdir(exist_ok=True)
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
modes = ["func", "bist", "shift", "capture"]
supplies = ["VDD", "VSS", "IOVDD", "IOVSS"]

verdicts = []
record = []


def verdict(name, failures, passed):
    shown = failures[:4] + ([f"and {len(failures) - 4} more"] if len(failures) > 4 else [])
    line = f"FAIL {name}: {'; '.join(shown)}" if failures else f"PASS {name}: {passed}"
    verdicts.append(line)
    print(line, flush=True)


def session(name, command, **variables):
    environment = dict(os.environ, THREADS=str(arguments.threads), HANDOFF=str(handoff), **variables)
    with open(logs / f"readback_{name}.log", "w") as log:
        try:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = (logs / f"readback_{name}.log").read_text().splitlines()
    if code is None:
        return lines, "the session ran past 30 minutes"
    failure = None if code == 0 else f"the session stopped ({lines[-1] if lines else 'no output'})"
    return lines, failure


def values(lines, key):
    return [line.split()[1:] for line in lines if line.split()[:1] == [key]]


def standalone(path):
    # an SDC that a user's tool reads on its own: no script sourced, no file or variable of this machine
    text = path.read_text()
    found = re.findall(r"^\s*source\b.*$|(?:/opt|/work|/var|/tmp|/home|/usr|/root)/\S*|\$::env|\bPDK_ROOT\b", text, re.M)
    return [f"names {found[0].strip()!r}"] if found else []


sta = ["sta", "-no_splash", "-exit", "-threads", str(arguments.threads)]
openroad = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads)]

# netlist, parasitics and constraints: every mode at the slow corner, each also with the repository's
# own constraints to show that the handed-off ones time the same, and the functional mode at the others
runs = [(mode, "slow_1p08V_125C", "handoff") for mode in modes]
runs += [(mode, "slow_1p08V_125C", "repository") for mode in modes]
runs += [("func", corner, "handoff") for corner in corners[1:]]
timing = {}
ports = {}
instances = {}
for mode, corner, constraints in runs:
    sdc = handoff / f"psync_chip_{mode}.sdc" if constraints == "handoff" else root / "constraints" / f"{mode}.sdc"
    failures = [] if sdc.is_file() else [f"{sdc.name} is missing"]
    if not failures:
        lines, failure = session(f"{mode}_{corner}_{constraints}", sta + [str(root / "scripts/handoff_timing.tcl")],
                                 HANDOFF_CORNER=corner, HANDOFF_NETLIST=str(handoff / "psync_chip.v"),
                                 HANDOFF_SDC=str(sdc), HANDOFF_SPEF=str(handoff / f"psync_chip_{corner}.spef"))
        failures += [failure] if failure else []
        if not failure and not (values(lines, "instances") and values(lines, "setup") and values(lines, "hold")):
            failures.append("no slack in the session's output")
    if failures:
        timing[mode, corner, constraints] = None
        verdict(f"timing {mode} {corner} ({constraints} constraints)", failures, "")
        continue
    names = {name: direction for name, direction in values(lines, "port")}
    ports = {name: direction for name, direction in names.items()
             if not any(other.startswith(f"{name}[") for other in names)}
    instances[mode, corner] = int(values(lines, "instances")[0][0])
    setup, hold = values(lines, "setup")[0], values(lines, "hold")[0]
    timing[mode, corner, constraints] = {
        "setup": float(setup[0]) * 1e9, "setup_total": float(setup[1]) * 1e9,
        "hold": float(hold[0]) * 1e9, "hold_total": float(hold[1]) * 1e9,
        "groups": [line[6:] for line in lines if line.startswith("group ")],
        "annotation": [line[11:] for line in lines if line.startswith("annotation ")]}

# each mode's constraints
for mode in modes:
    path = handoff / f"psync_chip_{mode}.sdc"
    own, theirs = timing.get((mode, "slow_1p08V_125C", "handoff")), timing.get((mode, "slow_1p08V_125C", "repository"))
    failures = standalone(path) if path.is_file() else [f"{path.name} is missing"]
    if own is None or theirs is None:
        failures.append("not timed")
    else:
        labels = {"setup": "setup WNS", "setup_total": "setup TNS", "hold": "hold WNS", "hold_total": "hold TNS"}
        for key, label in labels.items():
            if abs(own[key] - theirs[key]) > 0.001:
                failures.append(f"{label} {own[key]:.3f} ns against {theirs[key]:.3f} ns "
                                "with the repository's constraints")
        if own["groups"] != theirs["groups"]:
            failures.append("the worst endpoint of a path group differs from the repository's constraints")
    verdict(f"sdc {mode}", failures, "stands alone and times as the repository's constraints do at slow_1p08V_125C")

# each corner's parasitics, which leave out only the port nets between pads and bond pads
for corner in corners:
    result = timing.get(("func", corner, "handoff"))
    report = "\n".join(result["annotation"]) if result else ""
    total = re.search(r"Found (\d+) unannotated drivers\.", report)
    partial = re.search(r"Found (\d+) partially unannotated drivers\.", report)
    failures = [] if total and partial else ["no annotation report"]
    if partial and int(partial.group(1)):
        failures.append(f"{partial.group(1)} nets partly annotated")
    listed = []
    if total and partial:
        listed = [line.strip() for line in report[total.end():partial.start()].splitlines() if line.strip()]
    if total and len(listed) != int(total.group(1)):
        failures.append(f"{total.group(1)} nets without parasitics, {len(listed)} listed")
    missing = [name for name in listed if name not in ports and not name.endswith("/pad")]
    if missing:
        failures.append(f"{len(missing)} nets without parasitics, first {missing[0]}")
    verdict(f"spef {corner}", failures, f"every driven net annotated but the {len(listed)} port nets")

# the netlists
lef_lines, lef_failure = session("lef", openroad + [str(root / "scripts/handoff_lef.tcl")])
counts = set(instances.values())
failures = [lef_failure] if lef_failure else []
supplied = values(lef_lines, "supplies")
if len(counts) != 1:
    failures.append(f"instance counts differ between sessions: {sorted(counts)}")
elif supplied and int(supplied[0][0]) != next(iter(counts)):
    failures.append(f"{next(iter(counts))} instances against {supplied[0][0]} in the supply netlist")
verdict("netlist", failures, f"{next(iter(counts)) if counts else 0} instances, {len(ports)} ports")

failures = [lef_failure] if lef_failure else []
if not supplied:
    failures.append("not linked")
elif int(supplied[0][1]):
    failures.append(f"{supplied[0][1]} supply pins open")
verdict("supply netlist", failures, f"{supplied[0][0] if supplied else 0} instances, every supply pin on a supply net")

# pinout, against the netlist's ports, the committed table and the abstract
rows = []
failures = []
if (handoff / "pinout.csv").is_file():
    with open(handoff / "pinout.csv") as file:
        rows = list(csv.DictReader(file))
else:
    failures.append("pinout.csv is missing")
names = Counter(row["name"] for row in rows)
for name in ports:
    if names[name] != 1:
        failures.append(f"port {name} on {names[name]} pads")
for name in names:
    if name not in ports and name not in supplies:
        failures.append(f"{name} is no port of the netlist")
generated = handoff / "pinout.rst"
if not generated.is_file() or not pinout_reference.is_file() or generated.read_text() != pinout_reference.read_text():
    failures.append(f"{pinout_reference.name} differs from the table generated from the database")
verdict("pinout", failures, f"{len(rows)} pads, every port on one pad, {pinout_reference.name} up to date")

# scan chains, whose registers and latches are instances of the netlist
failures = []
chains = []
try:
    chains = json.loads((handoff / "scan_chains.json").read_text())
except (OSError, ValueError) as error:
    failures.append(f"scan_chains.json does not read: {error}")
netlist = (handoff / "psync_chip.v").read_text() if (handoff / "psync_chip.v").is_file() else ""
cells = {name.lstrip("\\") for name in re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(", netlist, re.M)}
if chains and len(chains) != 4:
    failures.append(f"{len(chains)} chains")
for index, chain in enumerate(chains):
    if chain["scan_in"] not in ports or chain["scan_out"] not in ports:
        failures.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    absent = [name for name in chain["elements"] if name.replace("\\", "") not in cells]
    if absent:
        failures.append(f"chain {index} names {len(absent)} registers that the netlist lacks, first {absent[0]}")
lengths = ", ".join(str(chain["flops"]) for chain in chains)
verdict("scan chains", failures, f"{len(chains)} chains of {lengths} registers, each register in the netlist")

# abstract
failures = [lef_failure] if lef_failure else []
size = values(lef_lines, "size")
pins = {}
for name, kind, layer, x, y in values(lef_lines, "pin"):
    pins.setdefault(name, []).append((round(float(x), 3), round(float(y), 3)))
bonds = {}
for row in rows:
    bonds.setdefault(row["name"], []).append((round(float(row["bond_x"]), 3), round(float(row["bond_y"]), 3)))
if not size:
    failures.append("no macro psync_chip")
for name in sorted(set(pins) | set(bonds)):
    if sorted(pins.get(name, [])) != sorted(bonds.get(name, [])):
        failures.append(f"pin {name} at {sorted(pins.get(name, []))} against bond pads {sorted(bonds.get(name, []))}")
lef_size = tuple(float(value) for value in size[0]) if size else None
verdict("lef", failures, f"{lef_size[0]:g} x {lef_size[1]:g} um, {len(pins)} pins, each at its bond pads" if lef_size else "")

# layout
failures = []
gds = handoff / "psync_chip.gds"
if gds.is_file():
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["psync_chip"]:
        failures.append(f"top cells {tops}")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        if lef_size and (abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001):
            failures.append(f"{box.width():g} x {box.height():g} um "
                            f"against the abstract's {lef_size[0]:g} x {lef_size[1]:g}")
        filled = {"EdgeSeal": (39, 0), "Metal1 fill": (8, 22), "Metal2 fill": (10, 22), "Metal3 fill": (30, 22),
                  "Metal4 fill": (50, 22), "Metal5 fill": (67, 22), "TopMetal1 fill": (126, 22), "TopMetal2 fill": (134, 22)}
        for label, (number, datatype) in filled.items():
            index = layout.find_layer(number, datatype)
            if index is None or top.begin_shapes_rec(index).at_end():
                failures.append(f"no {label} shape")
else:
    failures.append("psync_chip.gds is missing")
verdict("gds", failures, "one top cell psync_chip, the abstract's size, seal ring and fill on Metal1 to TopMetal2")

# timing models, one corner each, on a board netlist with the chip's ports
buses = {}
for name in ports:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(base, [ports[name], -1])
    if bit is not None:
        buses[base][1] = max(buses[base][1], bit)
board = handoff / "logs" / "board.v"
with open(board, "w") as file:
    print(f"module board ({', '.join(buses)});", file=file)
    for base, (direction, top_bit) in buses.items():
        print(f"  {direction} {f'[{top_bit}:0] ' if top_bit >= 0 else ''}{base};", file=file)
    print(f"  psync_chip u_chip ({', '.join(f'.{base}({base})' for base in buses)});", file=file)
    print("endmodule", file=file)

arrivals = {}
models = {}
for corner in corners:
    liberty = handoff / f"psync_chip_{corner}.lib"
    failures = [] if liberty.is_file() else [f"{liberty.name} is missing"]
    if not failures:
        lines, failure = session(f"model_{corner}", sta + [str(root / "scripts/handoff_model_timing.tcl")],
                                 HANDOFF_LIBERTY=str(liberty), HANDOFF_BOARD=str(board),
                                 HANDOFF_SDC=str(handoff / "psync_chip_func.sdc"))
        failures += [failure] if failure else []
        model_pins = {line[0] for line in values(lines, "pin")}
        absent = [name for name in ports if name not in model_pins]
        if absent:
            failures.append(f"no pin {absent[0]}")
        if values(lines, "ring_do"):
            arrivals[corner] = float(values(lines, "ring_do")[0][0]) * 1e9
        if values(lines, "setup") and values(lines, "hold"):
            models[corner] = (float(values(lines, "setup")[0][0]) * 1e9, float(values(lines, "hold")[0][0]) * 1e9)
        if corner not in arrivals or corner not in models:
            failures.append("not timed")
    verdict(f"liberty {corner}", failures, f"every port a pin, ring_do {arrivals.get(corner, 0):.3f} ns after ring_clk")

# a model written with several corners loaded carries the slow delays at the fast corner
timed = [corner for corner in corners if corner in arrivals]
times = [arrivals[corner] for corner in timed]
failures = [] if len(timed) == len(corners) else ["a model was not timed"]
if any(earlier <= later for earlier, later in zip(times, times[1:])):
    failures.append(f"ring_do clock-to-output {', '.join(f'{time:.3f}' for time in times)} ns at {', '.join(timed)}")
verdict("liberty corners", failures, "clock-to-output falls from slow to typical to fast")

# IR drop at the virus load, as sign-off reported it
failures = []
drops = {}
for net in ["VDD", "VSS"]:
    report = handoff / "ir" / f"{net}.rpt"
    voltages = handoff / "ir" / f"{net}.voltage.csv"
    text = report.read_text() if report.is_file() else ""
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)", text)
    share = re.search(r"Percentage drop\s*:\s*(\S+)", text)
    if not worst or not share:
        failures.append(f"no drop in {report.name}" if text else f"{report.name} is missing")
    else:
        drops[net] = (float(worst.group(1)) * 1000, float(share.group(1)))
    if not voltages.is_file() or voltages.stat().st_size == 0:
        failures.append(f"{voltages.name} is missing")
verdict("ir", failures, ", ".join(f"{net} worst {mv:.2f} mV ({share:.2f}%)" for net, (mv, share) in drops.items()))

found = [path.name for path in handoff.glob("virus*")
         if path.is_dir() and any(path.iterdir()) or path.is_file() and path.stat().st_size]
verdict("virus", [] if found else ["no virus activity in the folder"], ", ".join(sorted(found)))

# slack as each session reported it
record.append(f"{'mode':8} {'corner':16} {'constraints':11} "
              f"{'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
for (mode, corner, constraints), result in timing.items():
    if result:
        record.append(f"{mode:8} {corner:16} {constraints:11} {result['setup']:10.3f} {result['setup_total']:10.3f} "
                      f"{result['hold']:10.3f} {result['hold_total']:10.3f}")
for corner, (setup, hold) in models.items():
    record.append(f"{'func':8} {corner:16} {'model':11} {setup:10.3f} {'':>10} {hold:10.3f}")
sources = (handoff / "sources.txt").read_text() if (handoff / "sources.txt").is_file() else ""
failed = any(line.startswith("FAIL") for line in verdicts)
text = "\n".join(verdicts + ["", "slack in ns, OpenSTA on the handed-off views"] + record + ["", "sources"] + [sources])
(handoff / "readback.txt").write_text(text + "\n")
print("\n".join(record))
failed_count = sum(line.startswith("FAIL") for line in verdicts)
print(f"handoff: {'FAIL' if failed else 'PASS'}, {failed_count} of {len(verdicts)} views failed")
raise SystemExit(1 if failed else 0)
