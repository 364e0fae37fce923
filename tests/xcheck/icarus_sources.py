import json
import re
import sys
from pathlib import Path

# Icarus cannot parse $past, $changed or $fell inside a property, so the RTL is
# copied without its concurrent assertions. Verilator checks them in every bench run.

root = Path(sys.argv[1])
out = Path(sys.argv[2]).resolve()
out.mkdir(parents=True, exist_ok=True)

assertion = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")

design = json.loads((root / "design.json").read_text())
listed = []
removed = 0

for name in design["files"]:
    text = (root / name).read_text()
    kept = []
    position = 0

    for match in assertion.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth > 0 and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        end = text.find(";", index)
        if depth != 0 or end < 0 or text[index:end].strip():
            sys.exit(f"{name}: cannot find the end of the assertion at offset {match.start()}")
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1

    kept.append(text[position:])
    text = "".join(kept)
    target = out / Path(name).name
    target.write_text(text)
    listed.append(str(target))

(out / "files.txt").write_text("\n".join(listed) + "\n")
print(f"copied {len(listed)} RTL files, {removed} concurrent assertions left out")
