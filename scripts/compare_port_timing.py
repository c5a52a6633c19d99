#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    ports = {}
    end = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if fields and fields[0] == "END" and len(fields) == 4:
                end = fields
                continue
            if end is not None:
                sys.exit(f"FAIL views_timing: {path}:{number}: line after END")
            if len(fields) != 6 or fields[2] != "max" or fields[4] != "min":
                sys.exit(f"FAIL views_timing: {path}:{number}: unparsed line '{line.strip()}'")
            values = []
            for text in (fields[3], fields[5]):
                try:
                    values.append(None if text == "none" else float(text))
                except ValueError:
                    sys.exit(f"FAIL views_timing: {path}:{number}: unparsed slack '{text}'")
            ports[fields[0]] = (fields[1], values)
    if end is None:
        sys.exit(f"FAIL views_timing: {path} has no END line, so the session did not finish")
    if int(end[3]) != len(ports):
        sys.exit(f"FAIL views_timing: {path} holds {len(ports)} ports, its END line says {end[3]}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    block = read_table(args.block)
    model = read_table(args.model)
    failures = []
    if set(block) != set(model):
        only = sorted(set(block) ^ set(model))
        failures.append((float("inf"), f"ports in one table only: {' '.join(only[:8])}"))

    # WORST DIFFERENCE BY PORT GROUP
    worst = {}
    timed = 0
    for port in sorted(set(block) & set(model)):
        direction, block_values = block[port]
        if model[port][0] != direction:
            failures.append((float("inf"), f"{port} is {direction} in the block and {model[port][0]} in the model"))
            continue
        for side, ours, theirs in zip(("max", "min"), block_values, model[port][1]):
            if (ours is None) != (theirs is None):
                failures.append((float("inf"), f"{port} {side}: timed in the {'block' if theirs is None else 'model'} only"))
                continue
            if ours is None:
                continue
            timed += 1
            difference = theirs - ours
            group = (port.split("[")[0], side)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port)
            if abs(difference) > args.limit:
                failures.append((abs(difference), f"{port} {side}: model slack {theirs:.1f} ps, block {ours:.1f} ps, "
                                f"difference {difference:+.1f} ps"))
    if timed == 0:
        failures.append((float("inf"), "no port is timed in both tables"))

    print(f"{args.corner}: {timed} slacks compared, model minus block, worst by group:")
    for (name, side), (difference, port) in sorted(worst.items()):
        print(f"  {name:20s} {side}  {difference:+7.1f} ps  at {port}")
    if failures:
        # Largest differences first.
        failures = [text for _, text in sorted(failures, key=lambda item: -item[0])]
        for line in failures[:20]:
            print(f"FAIL views_timing: {args.corner} {line}")
        if len(failures) > 20:
            print(f"FAIL views_timing: {args.corner} and {len(failures) - 20} more")
        sys.exit(1)
    overall = max(worst.values(), key=lambda item: abs(item[0]))
    print(f"PASS views_timing: {args.corner} worst {overall[0]:+.1f} ps at {overall[1]}, limit {args.limit:.0f} ps")


if __name__ == "__main__":
    main()
