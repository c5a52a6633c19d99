"""Writes the patched copy's design.json with its source paths taken from the project root."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("prefix")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)

prefix = arguments.prefix.rstrip("/")
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"

with open(arguments.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
