"""The nets whose routing the ECO changed, against the start, from the two final DEF files.

    python3 eco_nets.py START.def ECO.def CHANGED_NETS OUT

CHANGED_NETS lists the nets whose pins the ECO changes (eco_edit.nets). Every net's routing statement in the
NETS section of the ECO's DEF is compared with the same net's in the start's. OUT gets the changed nets and
the neighbours whose statement differs, which bound nets_rerouted in signoff/psync_holdover.toml, and says
how many of those differ in their shapes and how many only in the TAPER flags of a non-default rule. A net
of the ECO that the start lacks must be one of the changed nets.
"""

import re
import sys

START, ECO, CHANGED, OUT = sys.argv[1:5]


def fail(message):
    print(f"eco_nets: FAIL {message}", flush=True)
    sys.exit(1)


def routing(path):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            if name is None:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                joined = " ".join(text)
                nets[name] = joined[joined.find("+ ROUTED"):] if "+ ROUTED" in joined else ""
                name = None
    fail(f"{path} has no complete NETS section")


changed = set(open(CHANGED).read().split())
if not changed:
    fail(f"{CHANGED} lists no net")
start = routing(START)
eco = routing(ECO)
print(f"eco_nets: {len(start)} nets in the start's DEF, {len(eco)} in the ECO's")
new = set(eco) - set(start)
if not new <= changed:
    fail(f"nets of the ECO that the start lacks and the change does not list: {sorted(new - changed)}")
if set(start) - set(eco):
    fail(f"nets of the start that the ECO lacks: {sorted(set(start) - set(eco))[:20]}")
if changed - set(eco):
    fail(f"changed nets that the ECO lacks: {sorted(changed - set(eco))}")
unrouted = sorted(name for name in changed if not eco[name])
if unrouted:
    fail(f"changed nets with no routing: {unrouted}")

neighbours = sorted(name for name in eco if name not in changed and eco[name] != start[name])
untapered = re.compile(r" TAPER")
taper_only = [name for name in neighbours if untapered.sub("", eco[name]) == untapered.sub("", start[name])]
with open(OUT, "w") as out:
    print(f"changed {len(changed)}: {' '.join(sorted(changed))}", file=out)
    print(f"neighbours {len(neighbours)}: {' '.join(neighbours)}", file=out)
    print(f"neighbours that differ only in TAPER flags {len(taper_only)}: {' '.join(taper_only)}", file=out)
print(f"eco_nets: {len(changed)} nets of the change and {len(neighbours)} neighbours whose routing differs, "
      f"{len(changed) + len(neighbours)} in all; {len(neighbours) - len(taper_only)} neighbours differ in their shapes "
      f"and {len(taper_only)} only in the TAPER flags of a non-default rule")
