#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^\s*((?:DFF|SDF)\w*_ASAP7_75t_\w+)\s+(\\\S+|[\w$]+)\s*\(", re.S)
FLOP_OUTPUT = re.compile(r"\.(QN?)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLAVOUR = re.compile(r"^(\s*(?:\(\*.*?\*\)\s*)*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)", re.S)
CLOCK_TO_OUTPUT_PS = 10


def statements(text):
    # Escaped names end at white space and may hold a semicolon.
    start = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            yield text[start:position + 1]
            start = position + 1
        position += 1
    yield text[start:]


def main():
    parser = argparse.ArgumentParser(description="prepares a gate netlist for zero-delay simulation")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL sim_netlist: cannot read {args.netlist}: {error}")
        sys.exit(1)
    if text.count("endmodule") != 1:
        print(f"FAIL sim_netlist: {args.netlist} is not one flat module")
        sys.exit(1)

    # The kit ships RVT models only, and the other flavours have the same
    # function. Every flop output is delayed by 10 ps, so that no flop samples
    # a neighbour's new value when its own clock edge arrives a few zero-delay
    # gates later, behind a clock gate or a deeper branch of the tree.
    pieces = []
    declarations = []
    assignments = []
    flops = 0
    header = None
    for statement in statements(text):
        if header is None and re.search(r"(^|[^\w$])module\s", statement):
            header = len(pieces)
        statement = FLAVOUR.sub(r"\1R\3", statement)
        if FLOP.match(statement):
            flops += 1

            def delay(match):
                if not match.group(2).strip():
                    return match.group(0)
                undelayed = f"_flop_output_{len(declarations)}_"
                declarations.append(f"  wire {undelayed};\n")
                assignments.append(f"  assign #{CLOCK_TO_OUTPUT_PS} {match.group(2).strip()} = {undelayed};\n")
                return f".{match.group(1)}({undelayed})"

            statement = FLOP_OUTPUT.sub(delay, statement)
        pieces.append(statement)
    if header is None or "_flop_output_0_" in text:
        print("FAIL sim_netlist: no module header, or the names for delayed flop outputs are taken")
        sys.exit(1)
    pieces[header] += "\n" + "".join(declarations)
    result = "".join(pieces)
    end = result.rindex("endmodule")
    result = "`timescale 1ps/1ps\n" + result[:end] + "".join(assignments) + result[end:]
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"simulation netlist {args.output}: {flops} flops, outputs delayed by {CLOCK_TO_OUTPUT_PS} ps")


if __name__ == "__main__":
    main()
