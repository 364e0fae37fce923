import hashlib
import json
import sys
from pathlib import Path

# write the digest of the inputs' contents, and touch the stamp only when it changes
arguments = sys.argv[1:]
stamp = Path(arguments.pop(0))
inputs = []
texts = []
while arguments:
    name = arguments.pop(0)
    if name == "--design":
        fields = json.loads(Path(arguments.pop(0)).read_text())
        root = Path(arguments.pop(0))
        used = {key: fields.get(key) for key in ("top", "files", "inc", "defines")}
        texts.append(json.dumps(used, sort_keys=True))
        inputs += [root / source for source in fields["files"]]
        for folder in fields.get("inc") or []:
            inputs += sorted(path for path in (root / folder).rglob("*") if path.is_file())
    else:
        inputs.append(Path(name))

digest = hashlib.sha256()
for text in texts:
    digest.update(text.encode())
for path in inputs:
    digest.update(str(path).encode())
    digest.update(hashlib.sha256(path.read_bytes()).digest())
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.write_text(text)
