"""Builds the patched tree of an ECO release in the build folder.

Release 1.1's RTL, benches, model and tests stay as committed; the ECO's change is a patch in eco/. This
script copies them into TREE, applies the patch there (patch -p1), and writes a design description for
sign-off whose sources, benches and model point into the copy, since sign-off runs from the project's root.

    python3 scripts/eco_tree.py eco/holdover.patch build/eco

gives build/eco/tree/ (the patched copy) and build/eco/design.json. The copy is laid anew on every run.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "scripts", "eco", "design.json", "Makefile"]


def prefixed(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", type=Path)
    parser.add_argument("out", type=Path, help="folder under the project root that gets tree/ and design.json")
    options = parser.parse_args()

    # the build folder may be a link, so paths are kept as given, below the root
    patch = ROOT / options.patch
    out = ROOT / options.out
    if not patch.is_file():
        sys.exit(f"eco_tree: FAIL no patch {options.patch}")
    tree = out / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, tree / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, tree / name)

    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_tree: FAIL {options.patch} does not apply\n{result.stdout}{result.stderr}")
    changed = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]

    # paths in the design description count from the project's root
    prefix = (options.out / "tree").as_posix()
    design = json.loads((tree / "design.json").read_text())
    design["files"] = prefixed(design["files"], prefix)
    design["inc"] = prefixed(design.get("inc") or [], prefix)
    design["model"] = prefixed(design.get("model") or [], prefix)
    bench = design["bench"]
    bench["files"] = prefixed(bench["files"], prefix)
    bench["inc"] = prefixed(bench.get("inc") or [], prefix)
    bench["data"] = prefixed(bench.get("data") or [], prefix)
    # the runs keep their names and plusargs; the top-level bench reads its vectors from tests/cases, which the
    # patch leaves as they are
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    print(f"eco_tree: {options.patch} applied to {prefix}: {', '.join(changed)}")
    print(f"eco_tree: design description {options.out.as_posix()}/design.json")


if __name__ == "__main__":
    main()
