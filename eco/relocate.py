#!/usr/bin/env python3
import json
import pathlib
import re
import sys

# PATHS OF THE PATCHED COPY
# The sign-off command and the benches resolve paths from the project's root, so the copy's own files
# are named by their place under the build folder.
copy = pathlib.Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/") + "/"
folders = ("rtl", "tb", "tests", "model")


def moved(path):
    return prefix + path if path.split("/")[0] in folders else path


design = json.loads((copy / "design.json").read_text())
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")

count = 0
for bench in sorted((copy / "tb").glob("*.sv*")):
    text, changes = re.subn(r'"tests/cases/', f'"{prefix}tests/cases/', bench.read_text())
    bench.write_text(text)
    count += changes
if count == 0:
    sys.exit("relocate: no test case path found in the benches")
print(f"relocate: {copy}, {count} case paths in the benches")
