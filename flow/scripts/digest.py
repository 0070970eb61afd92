#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("target")
parser.add_argument("--design", action="append", default=[])
parser.add_argument("files", nargs="*")
arguments = parser.parse_intermixed_args()

files = list(arguments.files)
for design in arguments.design:
    files.append(design)
    files.extend(json.loads(pathlib.Path(design).read_text())["files"])

digest = hashlib.sha256()
for name in files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"digest: {name} is missing")
    digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())

# the stamp is rewritten only when the content changed, so make rebuilds a stage only then
target = pathlib.Path(arguments.target)
line = digest.hexdigest() + "\n"
if not target.is_file() or target.read_text() != line:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)
