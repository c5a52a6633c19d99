"""Lists every project file that the stamps of the given builds hash, and
whether its content equals that of a base commit. Fails if any differs."""

import argparse
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="commit to compare with, e.g. the 1.2 release commit")
parser.add_argument("builds", nargs="+", help="build folders whose stamps/ name the inputs")
arguments = parser.parse_args()

inputs = {}
for build in arguments.builds:
    stamps = sorted(pathlib.Path(build, "stamps").glob("*"))
    if not stamps:
        sys.exit(f"FAIL inputs: no stamps in {build}")
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            fields = line.split(None, 1)
            if len(fields) != 2 or len(fields[0]) != 64:
                continue
            path = fields[1].strip()
            if path.startswith(("/", "build/")):
                continue
            inputs.setdefault(path, set()).add(f"{pathlib.Path(build).name}/{stamp.name}")

changed = 0
for path in sorted(inputs):
    shown = subprocess.run(["git", "show", f"{arguments.base}:{path}"], capture_output=True)
    current = pathlib.Path(path)
    if shown.returncode != 0:
        state = "new since the base"
        changed += 1
    elif not current.is_file():
        state = "missing"
        changed += 1
    elif shown.stdout != current.read_bytes():
        state = "changed"
        changed += 1
    else:
        state = "unchanged"
    print(f"{state:20s} {path}  ({', '.join(sorted(inputs[path]))})")

print(f"{len(inputs)} input files, {changed} not as in {arguments.base}")
if not inputs or changed:
    sys.exit(1)
