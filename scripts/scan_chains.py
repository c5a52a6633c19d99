#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_CHAINS = 8
CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "parameter", "localparam"}


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# NETLIST READING
class Netlist:
    def __init__(self, path):
        self.instances = {}        # name: (master, {pin: net})
        self.drivers = {}          # net: (instance, pin)
        self.alias = {}            # net: the net it is assigned from
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = list(re.finditer(r"\bmodule\s", text))
        if len(modules) != 1:
            raise ValueError(f"expected one flat module, found {len(modules)}")
        body = text[text.index(";", modules[0].start()) + 1:text.rindex("endmodule")]
        for statement in self.split(body):
            self.read_statement(statement)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[self.resolve(net)] = (name, pin)

    @staticmethod
    def split(body):
        # Escaped names end at white space and may hold a semicolon.
        statement = []
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[position:end] + " ")
                position = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            position += 1

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read_statement(self, statement):
        if not statement:
            return
        head = statement.split()[0]
        if head in KEYWORDS:
            return
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)\s*$",
                             statement)
            if match:
                left = plain_name(match.group(1)).replace(" ", "")
                right = plain_name(match.group(2)).replace(" ", "")
                self.alias[left] = right
            return
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if match is None:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = plain_name(net).replace(" ", "")
            if net and not net.startswith("{"):
                pins[pin] = net
        self.instances[plain_name(name)] = (master, pins)

    def driver(self, net):
        return self.drivers.get(self.resolve(net))


# TRACING
def trace_back(netlist, net, stop):
    inversions = 0
    seen = set()
    while True:
        net = netlist.resolve(net)
        if stop(net):
            return "port", net, inversions
        if net in seen:
            return "loop", net, inversions
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            return "undriven", net, inversions
        instance, pin = driver
        master, pins = netlist.instances[instance]
        if REPEATER.match(master) and "A" in pins:
            inversions += 1 if INVERTER.match(master) else 0
            net = pins["A"]
            continue
        return "cell", instance, inversions


def clock_of(netlist, flop):
    master, pins = netlist.instances[flop]
    net = pins.get("CLK")
    inversions = 0
    while net is not None:
        kind, found, steps = trace_back(netlist, net, lambda n: n in CLOCK_PORTS)
        inversions += steps
        if kind == "port":
            return found, inversions
        if kind != "cell" or not CLOCK_GATE.match(netlist.instances[found][0]):
            return None, inversions
        net = netlist.instances[found][1].get("CLK")
    return None, inversions


def trace_chain(netlist, index):
    scan_in = f"scan_in[{index}]"
    kind, found, inversions = trace_back(netlist, f"scan_out[{index}]", lambda n: n == scan_in)
    flops = []
    while kind == "cell":
        master, pins = netlist.instances[found]
        if not SCAN_FLOP.match(master) or netlist.driver(pins.get("QN", "")) != (found, "QN"):
            fail(f"chain {index} meets {found} ({master}) where a scan flop's QN was expected")
        if found in flops:
            fail(f"chain {index} loops at {found}")
        flops.append(found)
        inversions += 1
        enable_kind, enable_net, enable_inversions = trace_back(netlist, pins.get("SE", ""), lambda n: n == "scan_en")
        if enable_kind != "port" or enable_inversions % 2:
            fail(f"chain {index}: SE of {found} does not follow scan_en ({enable_kind} at {enable_net})")
        if "SI" not in pins:
            fail(f"chain {index}: {found} has no SI connection")
        kind, found, steps = trace_back(netlist, pins["SI"], lambda n: n == scan_in)
        inversions += steps
    if kind != "port":
        fail(f"chain {index} does not reach {scan_in}: {kind} net {found}")
    if not flops:
        fail(f"chain {index} holds no scan flop")
    flops.reverse()
    clocks = set()
    for flop in flops:
        clock, clock_inversions = clock_of(netlist, flop)
        if clock is None:
            fail(f"chain {index}: clock of {flop} does not reach clk or pclk")
        clocks.add((clock, clock_inversions % 2))
    if len(clocks) != 1:
        fail(f"chain {index} mixes clocks or edges: {sorted(clocks)}")
    clock, falling = clocks.pop()
    if falling:
        fail(f"chain {index} shifts on the falling edge of {clock}, which the testbench does not drive")
    return {"index": index, "length": len(flops), "inverted": inversions % 2,
            "clock": clock, "first": flops[0], "last": flops[-1]}


# FLOW REPORT
def read_report(path):
    pattern = re.compile(r"chain (\d+) on (\w+): (\d+) flops, (\S+) to (\S+)")
    chains = {}
    for line in open(path):
        match = pattern.search(line)
        if match:
            index = int(match.group(1))
            chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                             "first": plain_name(match.group(4)), "last": plain_name(match.group(5))}
    return chains


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("report", help="the flow's chain report, or - to trace only")
    parser.add_argument("--json", required=True, help="chains found, for the report")
    parser.add_argument("--header", required=True, help="SystemVerilog parameters for the testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    chains = [trace_chain(netlist, index) for index in range(SCAN_CHAINS)]

    # The report must name the same chains as the netlist.
    if args.report != "-":
        try:
            reported = read_report(args.report)
        except OSError as error:
            fail(f"cannot read the chain report {args.report}: {error}")
        if sorted(reported) != list(range(SCAN_CHAINS)):
            fail(f"the chain report {args.report} lists chains {sorted(reported)}, expected 0 to {SCAN_CHAINS - 1}")
        for chain in chains:
            expected = reported[chain["index"]]
            for key in ("clock", "length", "first", "last"):
                if expected[key] != chain[key]:
                    fail(f"chain {chain['index']}: {key} is {chain[key]} in the netlist and {expected[key]} in the report")

    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops on {chain['clock']}, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, {chain['first']} to {chain['last']}")

    with open(args.json, "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(args.header, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from " + args.netlist + "\n")
        lengths = ", ".join(f"32'd{chain['length']}" for chain in reversed(chains))
        inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
        on_pclk = "".join(str(int(chain["clock"] == "pclk")) for chain in reversed(chains))
        handle.write(f"localparam logic [{32 * SCAN_CHAINS - 1}:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam logic [{SCAN_CHAINS - 1}:0] INVERTED = {SCAN_CHAINS}'b{inverted};\n")
        handle.write(f"localparam logic [{SCAN_CHAINS - 1}:0] ON_PCLK = {SCAN_CHAINS}'b{on_pclk};\n")

if __name__ == "__main__":
    main()
