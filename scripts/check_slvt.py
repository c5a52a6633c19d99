#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "parameter", "localparam", "tri", "wand", "wor"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.exit(1)


# NETLIST READING
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(open(path).read()):
        tokens = statement.split()
        head = tokens[0]
        if head == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[current] = {}
        elif head == "endmodule":
            current = None
        elif head in KEYWORDS or head.startswith("`"):
            continue
        elif current is None:
            raise ValueError(f"statement outside a module: {statement[:60]}")
        elif re.match(r"^[A-Za-z_][\w$]*$", head) and len(tokens) > 1:
            modules[current][head] = modules[current].get(head, 0) + 1
        else:
            raise ValueError(f"unparsed statement: {statement[:60]}")
    return modules


def flatten(modules, name, seen=()):
    if name in seen:
        raise ValueError(f"module {name} instantiates itself")
    totals = {}
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master, seen + (name,)).items():
                totals[leaf] = totals.get(leaf, 0) + count * leaf_count
        else:
            totals[master] = totals.get(master, 0) + count
    return totals


# COUNTING
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except (OSError, UnicodeDecodeError, ValueError, AttributeError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    instantiated = {master for body in modules.values() for master in body if master in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module in {args.netlist}, found {len(tops)}: {' '.join(tops[:5])}")
    masters = flatten(modules, tops[0])

    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = 0
    others = {}
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if match is None:
            others[master] = count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        elif match.group(1) in FLAVOURS:
            counts[FLAVOURS[match.group(1)]] += count
        else:
            fail(f"cell {master} has an unknown threshold flavour '{match.group(1)}'")

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells found in {args.netlist}")
    share = 100.0 * counts["SLVT"] / total

    # REPORT
    print(f"netlist {args.netlist}, top {tops[0]}")
    print(f"standard cells {total} (LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']})")
    left_out = [f"{physical} tap, fill and decap cells"]
    left_out += [f"{count} {master}" for master, count in sorted(others.items())]
    print("left out: " + ", ".join(left_out))
    figure = f"SLVT share {share:.2f}% ({counts['SLVT']} of {total}), limit {args.limit:g}%"
    if share > args.limit:
        fail(figure)
    print(f"PASS slvt: {figure}")


if __name__ == "__main__":
    main()
