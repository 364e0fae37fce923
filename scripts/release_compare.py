import argparse
import json
import re
from pathlib import Path

# sign-off figures of two builds side by side, as rows of a list-table
parser = argparse.ArgumentParser()
parser.add_argument("--build", nargs="+", action="append", metavar="LABEL FOLDER [RUN]", required=True,
                    help="a release's label and its build folder, which holds handoff and the sign-off run in "
                         "signoff/psync, or in RUN if given")
arguments = parser.parse_args()

columns = []
readbacks = []
for build in arguments.build:
    if len(build) not in (2, 3):
        raise SystemExit(f"release_compare: --build takes a label, a folder and optionally a run folder, not {build}")
    label, folder = build[:2]
    run = Path(build[2]) if len(build) == 3 else Path(folder) / "signoff" / "psync"
    report = json.loads((run / "report.json").read_text())
    readback = (Path(folder) / "handoff" / "readback.txt").read_text()
    figures = dict(report["figures"])
    for item in report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        drop = re.search(r"([0-9.]+) mV", item["text"])
        if found and drop:
            figures[f"ir_{found.group(1)}"] = float(drop.group(1))
    # every timing session of the read-back on the handed-off views (constraints handoff) and on the Liberty
    # model (constraints model): setup and hold WNS
    sessions = []
    for line in readback.splitlines():
        found = re.match(r"^(\w+)\s+(\w+)\s+(handoff|model)\s+(-?[0-9.]+)\s+(?:-?[0-9.]+\s+)?(-?[0-9.]+)", line)
        if found:
            mode, corner, kind, setup, hold = found.groups()
            key = f"readback_{kind}_{mode}_{corner}"
            figures[key + "_setup"] = float(setup)
            figures[key + "_hold"] = float(hold)
            sessions.append((mode, corner, kind))
    if ("func", "slow_1p08V_125C", "handoff") not in sessions:
        raise SystemExit(f"release_compare: no func session at slow in {folder}/handoff/readback.txt")
    readbacks.append(sessions)
    # DRC and LVS as the check's verdict and item count
    for check in ["drc", "lvs"]:
        if check not in report["checks"]:
            raise SystemExit(f"release_compare: no {check} check in {folder}/signoff/psync/report.json")
        items = report["checks"][check]["items"]
        passed = sum(1 for item in items if item.get("status", item.get("verdict")) in ("PASS", "pass"))
        figures[check] = f"{report['checks'][check].get('status', report['checks'][check].get('verdict'))}, {passed} of {len(items)} items"
    columns.append((label, report["verdict"], figures))

rows = [("verdict", None)]
for mode in ["func", "bist", "shift", "capture"]:
    for corner in ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]:
        rows.append((f"setup and hold, {mode}, {corner} (ns)",
                     (f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns")))
if any(sessions != readbacks[0] for sessions in readbacks):
    raise SystemExit("release_compare: the builds' read-backs hold different timing sessions")
for mode, corner, kind in readbacks[0]:
    view = "the hand-off views" if kind == "handoff" else "the Liberty model"
    rows.append((f"read-back on the PDK's views, {view}, {mode}, {corner}, setup and hold (ns)",
                 (f"readback_{kind}_{mode}_{corner}_setup", f"readback_{kind}_{mode}_{corner}_hold")))
rows += [("placed cells", "placed_cells"),
         ("cell area (um2)", "cell_area_um2"),
         ("wire length (um)", "wire_length_um"),
         ("power at the virus load (mW)", "power_mw"),
         ("IR drop VDD (mV)", "ir_VDD"),
         ("IR drop VSS (mV)", "ir_VSS"),
         ("DRC", "drc"),
         ("LVS", "lvs")]

print(".. list-table::\n   :header-rows: 1\n")
print("   * - Figure")
for label, _, _ in columns:
    print(f"     - {label}")


def shown(figures, key):
    if key not in figures:
        raise SystemExit(f"release_compare: no figure {key}")
    number = figures[key]
    if isinstance(number, str):
        return number
    return f"{number:,.0f}" if abs(number) >= 1000 else f"{number:.3f}"


for title, key in rows:
    print(f"   * - {title}")
    for _, verdict, figures in columns:
        if key is None:
            value = verdict
        elif isinstance(key, tuple):
            value = " / ".join(shown(figures, part) for part in key)
        else:
            value = shown(figures, key)
        print(f"     - {value}")
