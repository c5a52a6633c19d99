#!/usr/bin/env python3
import argparse
import re
import sys

# Constraint and clock-tree arcs are right in the late model, which times them
# with both ends of each capacitance range, so only the delay arcs come from
# the early one.
LATE_TYPES = re.compile(r"timing_type\s*:\s*(setup|hold|recovery|removal)_\w+|"
                        r"timing_type\s*:\s*(min|max)_clock_tree_path")
NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")


def fail(message):
    sys.exit(f"early_view: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("early_arcs", help="model written from the early libraries")
    parser.add_argument("late", help="model of the same corner, as written")
    parser.add_argument("output")
    parser.add_argument("--library", required=True)
    args = parser.parse_args()

    early = open(args.early_arcs).read().splitlines()
    late = open(args.late).read().splitlines()
    if len(early) != len(late):
        fail(f"{args.early_arcs} has {len(early)} lines, {args.late} {len(late)}")
    for number, (ours, theirs) in enumerate(zip(early, late), 1):
        if NUMBER.sub("N", ours) != NUMBER.sub("N", theirs) and number > 1:
            fail(f"the models differ in more than values at line {number}")

    # TIMING GROUPS
    merged = []
    taken_late = 0
    index = 0
    while index < len(early):
        line = early[index]
        if index == 0:
            if not line.startswith("library ("):
                fail(f"{args.early_arcs} does not start with a library group")
            merged.append(f"library ({args.library}) {{")
            index += 1
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            end = index
            while True:
                depth += early[end].count("{") - early[end].count("}")
                if depth == 0:
                    break
                end += 1
                if end == len(early):
                    fail(f"timing group at line {index + 1} is not closed")
            group = early[index:end + 1]
            if any(LATE_TYPES.search(text) for text in group):
                merged.extend(late[index:end + 1])
                taken_late += 1
            else:
                merged.extend(group)
            index = end + 1
            continue
        merged.append(line)
        index += 1

    if taken_late == 0:
        fail("no constraint arc was found in the models")
    with open(args.output, "w") as output:
        output.write("\n".join(merged) + "\n")
    print(f"early_view: {args.output}, {taken_late} constraint and clock-tree arcs from {args.late}")


if __name__ == "__main__":
    main()
