#!/usr/bin/env python3
"""Holds a sign-off report to the files that it was run on.

Every input that the report lists with its SHA-256 must still have that content, so that
a hand-off never pairs a layout with the report of another one.

usage: report_inputs.py REPORT.json
"""
import hashlib
import json
import sys

path = sys.argv[1]
try:
    with open(path) as report_file:
        inputs = json.load(report_file)["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL report inputs: {path}: {error!r}")
if not inputs:
    sys.exit(f"FAIL report inputs: {path} lists no inputs")

changed = []
for name, digest in sorted(inputs.items()):
    sha = hashlib.sha256()
    try:
        with open(name, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        changed.append(f"{name} ({error.strerror})")
        continue
    if sha.hexdigest() != digest:
        changed.append(name)

if changed:
    print(f"FAIL report inputs: {path}: {len(changed)} of {len(inputs)} inputs changed since the run:")
    for name in changed:
        print(f"  {name}")
    sys.exit(1)
print(f"PASS report inputs: {path}: {len(inputs)} inputs unchanged")
