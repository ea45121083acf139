#!/usr/bin/env python3
"""Print sign-off's parasitics folder if that run read this DEF, else nothing."""
import hashlib
import json
import pathlib
import sys

run = pathlib.Path(sys.argv[1])
layout = pathlib.Path(sys.argv[2])
try:
    inputs = json.loads((run / "report.json").read_text())["inputs"]
except (OSError, ValueError, KeyError):
    sys.exit(0)
if not layout.is_file() or not (run / "parasitics").is_dir():
    sys.exit(0)
digest = hashlib.sha256(layout.read_bytes()).hexdigest()
if any(path.endswith(layout.name) and value == digest for path, value in inputs.items()):
    print(run / "parasitics")
