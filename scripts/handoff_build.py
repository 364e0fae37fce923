import argparse
import filecmp
import os
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="hand-off views from the final database")
parser.add_argument("source", help="build folder holding flow/ and, after a sign-off run, signoff/psync/")
parser.add_argument("handoff", help="folder for the views")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
source = Path(arguments.source).resolve()
handoff = Path(arguments.handoff).resolve()
logs = handoff / "logs"

# this script's own views of an earlier build go, the virus activity that the folder also holds stays
for pattern in ["psync_chip*", "pinout.*", "scan_chains.json", "sources.txt"]:
    for old in handoff.glob(pattern):
        old.unlink()
for folder in [handoff / "ir", logs]:
    shutil.rmtree(folder, ignore_errors=True)
logs.mkdir(parents=True)

corners = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
modes = ["func", "bist", "shift", "capture"]
flow = source / "flow"
signoff = source / "signoff" / "psync"
database = flow / "final.odb"


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"handoff: {path} is missing or empty")
    return path


def copy(path, name):
    shutil.copyfile(need(path), handoff / name)
    with open(handoff / "sources.txt", "a") as sources:
        print(f"{name} {path.relative_to(source)}", file=sources)


def run(name, command, **variables):
    environment = dict(os.environ, ROOT=str(root), THREADS=str(arguments.threads), HANDOFF=str(handoff),
                       HANDOFF_DB=str(database), **variables)
    with open(logs / f"{name}.log", "w") as log:
        try:
            done = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            sys.exit(f"handoff: {name} ran past an hour, see {logs / name}.log")
    if done.returncode != 0:
        print((logs / f"{name}.log").read_text()[-3000:])
        sys.exit(f"handoff: {name} failed, see {logs / name}.log")
    print(f"handoff: {name}")


need(database)
copy(flow / "final.gds", "psync_chip.gds")
copy(flow / "final.v", "psync_chip.v")
copy(flow / "scan_chains.json", "scan_chains.json")

# Sign-off's extraction and IR results count only where its run read this very database.
signed = signoff / "layout" / "final.odb"
same_layout = signed.is_file() and filecmp.cmp(signed, database, shallow=False)
for corner, short in corners.items():
    extracted = signoff / "parasitics" / f"{corner}.spef"
    copy(extracted if same_layout and extracted.is_file() else flow / f"final_{short}.spef", f"psync_chip_{corner}.spef")

# without a sign-off run of this database there is no IR result, which the read-back then reports
if same_layout:
    (handoff / "ir").mkdir()
    for net in ["VDD", "VSS"]:
        for found, name in [(f"{net}.log", f"{net}.rpt"), (f"{net}.voltage.csv", f"{net}.voltage.csv")]:
            if (signoff / "ir" / found).is_file():
                copy(signoff / "ir" / found, f"ir/{name}")
else:
    print(f"handoff: no sign-off run of this database in {signoff}, so no IR result")

openroad = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads)]
for corner in corners:
    run(f"model_{corner}", openroad + [str(root / "scripts/handoff_model.tcl")],
        HANDOFF_CORNER=corner, HANDOFF_SPEF=str(handoff / f"psync_chip_{corner}.spef"))
run("abstract", openroad + [str(root / "scripts/handoff_abstract.tcl")])
for mode in modes:
    run(f"sdc_{mode}", openroad + [str(root / "scripts/handoff_sdc.tcl")], HANDOFF_MODE=mode)
run("pinout", ["openroad", "-python", "-no_splash", "-exit", str(root / "scripts/handoff_pinout.py"), str(database),
               "--csv", str(handoff / "pinout.csv"), "--rst", str(handoff / "pinout.rst")])
