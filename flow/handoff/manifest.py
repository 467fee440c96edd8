"""MANIFEST of a hand-off folder: every file with its checksum and source, e.g.
manifest.py FOLDER TITLE FILE=SOURCE..."""

import hashlib
import sys
from pathlib import Path

folder, title, entries = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
sources = dict(entry.split("=", 1) for entry in entries)

present = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST")
unlisted = [name for name in present if name not in sources]
absent = [name for name in sources if name not in present]
if unlisted or absent:
    for name in unlisted:
        print(f"FAIL manifest {folder}: {name} has no source")
    for name in absent:
        print(f"FAIL manifest {folder}: {name} is missing")
    sys.exit(1)

width = max(map(len, present))
lines = [f"# {title}", "# sha256, bytes, file and source of every file in this folder"]
for name in present:
    data = (folder / name).read_bytes()
    lines.append(f"{hashlib.sha256(data).hexdigest()}  {len(data):>10}  {name:<{width}}  {sources[name]}")
(folder / "MANIFEST").write_text("\n".join(lines) + "\n")
print(f"PASS manifest {folder}: {len(present)} files")
