import re
import sys
from pathlib import Path

build = Path(sys.argv[1])
failures = []

for mode in ["func", "bist", "shift", "capture"]:
    log = build / f"checks_{mode}.log"
    report = build / f"checks_{mode}.rpt"
    undriven_file = build / f"checks_{mode}.undriven"
    missing = [path.name for path in [log, report, undriven_file] if not path.exists()]
    if missing:
        failures += [f"{mode}: {name} is missing" for name in missing]
        continue

    # a constraint that matches nothing
    for line in log.read_text().splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects)", line) or "[ERROR" in line:
            failures.append(f"{mode}: {line.strip()}")
        if line.startswith("FAIL "):
            failures.append(f"{mode}: {line[5:]}")

    # unconstrained endpoints, less scan data pins that nothing drives yet and forwarded clock ports
    undriven = set(undriven_file.read_text().replace("\\", "").split())
    text = report.read_text()
    unconstrained = []
    listing = False
    for line in text.splitlines():
        if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?", line):
            listing = True
            continue
        if listing and line.startswith("  "):
            unconstrained.append(line.strip())
        else:
            listing = False
    forwarded = {"dac_sclk"}
    left = [pin for pin in unconstrained if pin not in undriven and pin not in forwarded]
    if left:
        failures.append(f"{mode}: {len(left)} unconstrained endpoints, first {left[:5]}")
    for line in text.splitlines():
        if line.startswith("Warning:") and "unconstrained endpoint" not in line:
            failures.append(f"{mode}: {line.strip()}")
    print(f"{mode}: {len(unconstrained)} unconstrained endpoints, {len(unconstrained) - len(left)} of them unstitched scan inputs or forwarded clocks")

for failure in failures:
    print(f"FAIL {failure}")
print(f"flow checks: {len(failures)} failures")
sys.exit(1 if failures else 0)
