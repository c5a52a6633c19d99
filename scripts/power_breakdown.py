#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ("internal", "switching", "leakage", "total")
CLOCK_PORTS = ("clk", "pclk")
TOLERANCE = 1e-6

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INPUT_PINS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CI", "S",
              "CLK", "ENA", "SE", "SI", "RESET", "SET", "RESETN", "SETN",
              "clk", "we_in", "ce_in", "addr_in", "wd_in", "w_mask_in"}

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP|WELLTAP|BOUNDARY)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
XOR = re.compile(r"^XN?OR2")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(place|rebuffer|split|wire|input|output)\d+$")
DUMMY_LOAD = re.compile(r"^clkload\d+$")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
ECO_PREFIX = "u_eco_"
TEXT_COLUMNS = {"kind", "masters", "report figure"}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<bad>.)
""", re.X | re.S)


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def mw(watts):
    return f"{watts * 1e3:.3f}"


# POWER TABLE
def read_power(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot open {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path} line {number}: {len(fields)} columns, expected {len(HEADER)}")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: a power column is not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number}: a power column is not finite: {line.strip()[:120]}")
            name = fields[0]
            if not name or not fields[1]:
                raise InputError(f"{path} line {number}: empty instance or cell name")
            if name in rows:
                raise InputError(f"{path} line {number}: instance {name} appears twice")
            rows[name] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# NETLIST READING
class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}            # name: direction
        self.buses = {}            # name: (msb, lsb)
        self.names = []            # instance names, backslashes removed
        self.cells = []
        self.pins = []             # per instance: [(pin, [net, ...])]
        self.index = {}
        self.aliases = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot open {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise InputError(f"{path} is not a text file")
        self.text = text
        ended = False
        for statement in self.statements(text):
            if ended:
                self.error(statement[0][2], "text after endmodule")
            head = statement[0][1]
            if head == "endmodule":
                ended = True
            elif head == "module":
                self.read_module(statement)
            elif self.module is None:
                self.error(statement[0][2], "statement outside a module")
            elif head in DECLARATIONS:
                self.read_declaration(statement)
            elif head == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)
        if self.module is None or not ended:
            raise InputError(f"{path}: no complete module")
        self.connect()

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        text = self.text[position:position + 80].split("\n")[0]
        raise InputError(f"{self.path} line {line}: cannot read ({message}): {text}")

    def statements(self, text):
        statement = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                self.error(match.start(), f"unexpected character '{match.group()}'")
            value = match.group()
            if kind == "symbol" and value == ";":
                if not statement:
                    self.error(match.start(), "empty statement")
                yield statement
                statement = []
            elif kind == "name" and value == "endmodule" and not statement:
                yield [(kind, value, match.start())]
            else:
                statement.append((kind, value, match.start()))
        if statement:
            self.error(statement[0][2], "statement without a semicolon")

    def read_module(self, statement):
        if self.module is not None:
            self.error(statement[0][2], "a second module; the netlist must be flat")
        if len(statement) < 2 or statement[1][0] not in ("name", "escaped"):
            self.error(statement[0][2], "module without a name")
        self.module = statement[1][1]

    def read_declaration(self, statement):
        kind = statement[0][1]
        position = 1
        width = None
        if position < len(statement) and statement[position][1] == "[":
            if len(statement) < position + 5 or statement[position + 2][1] != ":" or statement[position + 4][1] != "]":
                self.error(statement[0][2], "range")
            width = (self.integer(statement[position + 1]), self.integer(statement[position + 3]))
            position += 5
        expect_name = True
        for token in statement[position:]:
            if expect_name:
                if token[0] not in ("name", "escaped"):
                    self.error(token[2], f"expected a name in a {kind} declaration")
                name = self.net_name(token[1])
                if width is not None:
                    self.buses[name] = width
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
            elif token[1] != ",":
                self.error(token[2], f"expected ',' in a {kind} declaration")
            expect_name = not expect_name
        if expect_name:
            self.error(statement[0][2], f"incomplete {kind} declaration")

    def read_assign(self, statement):
        tokens = statement[1:]
        split = [index for index, token in enumerate(tokens) if token[1] == "="]
        if len(split) != 1:
            self.error(statement[0][2], "assign without exactly one '='")
        left, end = self.expression(tokens, 0)
        if end != split[0]:
            self.error(statement[0][2], "left side of assign")
        right, end = self.expression(tokens, split[0] + 1)
        if end != len(tokens) or len(left) != len(right):
            self.error(statement[0][2], "assign widths or syntax")
        for target, source in zip(left, right):
            if target is None:
                self.error(statement[0][2], "assign to a constant")
            if source is not None:
                self.aliases[target] = source

    def read_instance(self, statement):
        if len(statement) < 4 or statement[0][0] not in ("name", "escaped") \
                or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(" \
                or statement[-1][1] != ")":
            self.error(statement[0][2], "not a declaration, assign or cell instance")
        cell = statement[0][1]
        name = statement[1][1].lstrip("\\").replace("\\", "")
        if name in self.index:
            self.error(statement[1][2], f"instance {name} declared twice")
        pins = []
        tokens = statement[3:-1]
        position = 0
        while position < len(tokens):
            if tokens[position][1] != "." or position + 2 >= len(tokens) or tokens[position + 2][1] != "(":
                self.error(tokens[position][2], "expected .PIN(net) connections")
            pin = tokens[position + 1][1]
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                self.error(tokens[position + 1][2], f"pin {pin} of {cell} has no known direction")
            nets, position = self.expression(tokens, position + 3)
            if position >= len(tokens) or tokens[position][1] != ")":
                self.error(tokens[min(position, len(tokens) - 1)][2], f"pin {pin} of {name}")
            pins.append((pin, nets))
            position += 1
            if position < len(tokens):
                if tokens[position][1] != ",":
                    self.error(tokens[position][2], "expected ',' between connections")
                position += 1
        self.index[name] = len(self.names)
        self.names.append(name)
        self.cells.append(cell)
        self.pins.append(pins)

    def integer(self, token):
        if token[0] != "number" or not token[1].isdigit():
            self.error(token[2], "expected a number")
        return int(token[1])

    @staticmethod
    def net_name(text):
        return text[1:] if text.startswith("\\") else text

    def expression(self, tokens, position):
        # Bits come back most significant first; None is a constant bit.
        if position >= len(tokens):
            return [], position
        kind, value, start = tokens[position]
        if value == ")":
            return [], position
        if value == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                if not part:
                    self.error(start, "empty part in a concatenation")
                bits += part
                if position >= len(tokens):
                    self.error(start, "open concatenation")
                if tokens[position][1] == "}":
                    return bits, position + 1
                if tokens[position][1] != ",":
                    self.error(tokens[position][2], "expected ',' or '}'")
                position += 1
        if kind == "number":
            match = re.match(r"(\d*)\s*'", value)
            if match is None:
                self.error(start, "unsized constant")
            return [None] * int(match.group(1) or 1), position + 1
        if kind == "escaped":
            return [value[1:]], position + 1
        if kind != "name":
            self.error(start, "expected a net")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            msb = self.integer(tokens[position + 1])
            if tokens[position + 2][1] == "]":
                return [f"{value}[{msb}]"], position + 3
            if tokens[position + 2][1] != ":" or tokens[position + 4][1] != "]":
                self.error(start, "bit select")
            lsb = self.integer(tokens[position + 3])
            return self.bus_bits(value, msb, lsb), position + 5
        if value in self.buses:
            return self.bus_bits(value, *self.buses[value]), position
        return [value], position

    @staticmethod
    def bus_bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > len(self.aliases):
                raise InputError(f"{self.path}: assign loop through {net}")
        return net

    def connect(self):
        self.drivers = {}           # net: instance index, -1 for an input port
        self.loads = collections.defaultdict(list)
        self.outputs = []           # per instance: output nets
        for name, direction in self.ports.items():
            bits = self.bus_bits(name, *self.buses[name]) if name in self.buses else [name]
            for bit in bits:
                if direction == "input":
                    self.drivers[self.resolve(bit)] = -1
                else:
                    self.loads[self.resolve(bit)].append((-1, "port"))
        for instance, pins in enumerate(self.pins):
            outputs = []
            for pin, nets in pins:
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if pin in OUTPUT_PINS:
                        outputs.append(net)
                        if net in self.drivers and self.drivers[net] != instance:
                            other = self.drivers[net]
                            other = "an input port" if other < 0 else self.names[other]
                            raise InputError(f"{self.path}: net {net} is driven by {self.names[instance]} and {other}")
                        self.drivers[net] = instance
                    else:
                        self.loads[net].append((instance, pin))
            self.outputs.append(outputs)
        self.text = None

    def port_net(self, name):
        if self.ports.get(name) != "input":
            raise InputError(f"{self.path}: no input port {name}")
        return self.resolve(name)

    def pin_nets(self, instance, wanted):
        return [self.resolve(net) for pin, nets in self.pins[instance] if pin == wanted for net in nets
                if net is not None]


# CLOCK TREES
class ClockTree:
    def __init__(self, netlist, kinds, clocks):
        self.tree = {}              # instance: [clock, level, role, gate, leaf]
        self.sinks = {}             # instance: (clock, gate)
        self.other_loads = []       # (clock, instance name or port, pin)
        self.conflicts = []
        self.gated_sinks = set()
        for clock in clocks:
            self.walk(netlist, kinds, clock)
        for instance, (clock, gate) in self.sinks.items():
            pin = "CLK" if kinds[instance] == "flop" else "clk"
            for net in netlist.pin_nets(instance, pin):
                driver = netlist.drivers.get(net, -1)
                if driver in self.tree and self.tree[driver][2] == "buffer":
                    self.tree[driver][4] = True
                elif driver in self.tree and self.tree[driver][2] == "gate":
                    self.gated_sinks.add(driver)

    def walk(self, netlist, kinds, clock):
        queue = collections.deque([(netlist.port_net(clock), 0, None)])
        while queue:
            net, level, gate = queue.popleft()
            for instance, pin in netlist.loads.get(net, ()):
                if instance < 0:
                    self.other_loads.append((clock, f"port {net}", "-"))
                    continue
                kind = kinds[instance]
                if instance in self.tree or instance in self.sinks:
                    previous = self.tree[instance][0] if instance in self.tree else self.sinks[instance][0]
                    self.conflicts.append((clock, previous, netlist.names[instance]))
                    continue
                if kind == "repeater" and pin in INPUT_PINS:
                    outputs = netlist.outputs[instance]
                    role = "buffer" if outputs else "load"
                    self.tree[instance] = [clock, level, role, gate, False]
                    for output in outputs:
                        queue.append((output, level + 1, gate))
                elif kind == "gate" and pin == "CLK":
                    self.tree[instance] = [clock, level, "gate", gate, False]
                    for output in netlist.outputs[instance]:
                        queue.append((output, level + 1, instance))
                elif (kind == "flop" and pin == "CLK") or (kind == "sram" and pin == "clk"):
                    self.sinks[instance] = (clock, gate)
                else:
                    self.other_loads.append((clock, netlist.names[instance], pin))


# UNIT ATTRIBUTION
def named_unit(name):
    if name.startswith(ECO_PREFIX):
        name = name[len(ECO_PREFIX):]
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def propagate(nodes, neighbours, seeds):
    # Each mask is a set of register bits. The graph should be acyclic; an edge
    # that closes a loop is cut and counted so that a loop never hangs the walk.
    masks = {}
    state = {}
    cut = 0
    for root in nodes:
        if root in state:
            continue
        stack = [(root, iter(neighbours.get(root, ())))]
        state[root] = 1
        while stack:
            node, pending = stack[-1]
            advanced = False
            for child in pending:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(neighbours.get(child, ()))))
                    advanced = True
                    break
                if state[child] == 1:
                    cut += 1
            if advanced:
                continue
            stack.pop()
            state[node] = 2
            mask = seeds.get(node, 0)
            for child in neighbours.get(node, ()):
                mask |= masks.get(child, 0)
            masks[node] = mask
    return masks, cut


def best_unit(mask, unit_masks):
    best = None
    for unit, unit_mask in unit_masks.items():
        count = (mask & unit_mask).bit_count()
        if count and (best is None or count > best[1] or (count == best[1] and unit < best[0])):
            best = (unit, count)
    return best


def attribute(netlist, kinds, clock_cells):
    unit_of = {}
    how = collections.Counter()
    register_bit = {}
    unit_masks = collections.defaultdict(int)
    for instance, kind in enumerate(kinds):
        if (instance in clock_cells and kind != "gate") or kind == "physical":
            continue
        unit = named_unit(netlist.names[instance])
        if kind in ("flop", "sram", "gate"):
            if unit is not None:
                register_bit[instance] = len(register_bit)
                unit_masks[unit] |= 1 << register_bit[instance]
        if unit is not None:
            unit_of[instance] = unit
            if instance not in clock_cells:
                how["by name"] += 1

    walked = [instance for instance, kind in enumerate(kinds)
              if kind in ("logic", "repeater") and instance not in clock_cells]
    walked_set = set(walked)
    # Registers without a unit in their name are walked from like logic, but
    # never walked through.
    anonymous = [instance for instance, kind in enumerate(kinds)
                 if kind in ("flop", "sram", "gate") and instance not in unit_of and instance not in clock_cells]
    nodes = walked + anonymous
    forward = {}
    backward = {}
    sink_seeds = {}
    source_seeds = {}
    for instance in nodes:
        children = []
        mask = 0
        for net in netlist.outputs[instance]:
            for load, pin in netlist.loads.get(net, ()):
                if load in walked_set:
                    children.append(load)
                elif load in register_bit:
                    mask |= 1 << register_bit[load]
        forward[instance] = children
        if mask:
            sink_seeds[instance] = mask
        parents = []
        mask = 0
        for pin, nets in netlist.pins[instance]:
            if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                continue
            for net in nets:
                if net is None:
                    continue
                driver = netlist.drivers.get(netlist.resolve(net), -1)
                if driver in walked_set:
                    parents.append(driver)
                elif driver in register_bit:
                    mask |= 1 << register_bit[driver]
        backward[instance] = parents
        if mask:
            source_seeds[instance] = mask

    forward_masks, forward_cut = propagate(nodes, forward, sink_seeds)
    backward_masks, backward_cut = propagate(nodes, backward, source_seeds)
    for instance in nodes:
        if instance in unit_of:
            continue
        best = best_unit(forward_masks[instance], unit_masks)
        if best is not None:
            unit_of[instance] = best[0]
            how["forward to registers"] += 1
            continue
        best = best_unit(backward_masks[instance], unit_masks)
        if best is not None:
            unit_of[instance] = best[0]
            how["backward to registers"] += 1
            continue
        how["unassigned"] += 1
    return unit_of, how, forward_cut + backward_cut


# TABLE PRINTING
def print_table(title, columns, rows, notes=()):
    print()
    print(title)
    widths = [len(column) for column in columns]
    text_rows = []
    for row in rows:
        cells = [str(cell) for cell in row]
        text_rows.append(cells)
        widths = [max(width, len(cell)) for width, cell in zip(widths, cells)]

    def line(cells):
        parts = [cells[0].ljust(widths[0])]
        for index in range(1, len(cells)):
            if columns[index] in TEXT_COLUMNS:
                parts.append(cells[index].ljust(widths[index]))
            else:
                parts.append(cells[index].rjust(widths[index]))
        return "  " + "  ".join(parts).rstrip()

    print(line(columns))
    print("  " + "  ".join("-" * width for width in widths))
    for cells in text_rows:
        print(line(cells))
    for note in notes:
        print(f"  {note}")


def masters_text(counter, shown=4):
    ranked = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{cell} x {count}" for cell, count in ranked[:shown])
    if len(ranked) > shown:
        text += f", {len(ranked) - shown} more masters x {sum(count for _, count in ranked[shown:])}"
    return text


def reconcile(label, parts, total, checks):
    summed = math.fsum(parts)
    difference = abs(summed - total)
    good = difference <= TOLERANCE * abs(total)
    checks.append({"table": label, "sum_w": summed, "total_w": total, "ok": good})
    state = "ok" if good else "MISMATCH"
    print(f"  check: {label} sums to {mw(summed)} mW against the total {mw(total)} mW "
          f"(difference {difference * 1e3:.3g} mW) {state}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Power of a routed block by cell group, clock tree level, "
                                                 "clock gate and unit, from the power check's instance table")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final gate-level Verilog of the same layout")
    parser.add_argument("--report", help="report.json of the same run")
    parser.add_argument("--json", dest="json_out", metavar="OUT", help="write every table as JSON")
    parser.add_argument("--clocks", default=",".join(CLOCK_PORTS), help="clock ports, comma separated")
    args = parser.parse_args()

    try:
        rows = read_power(args.instances)
        netlist = Netlist(args.netlist)
        report = read_report(args.report) if args.report else None
    except InputError as error:
        fail(str(error))

    # CELL KINDS
    kinds = []
    for cell in netlist.cells:
        if PHYSICAL.match(cell):
            kinds.append("physical")
        elif FLOP.match(cell):
            kinds.append("flop")
        elif CLOCK_GATE.match(cell):
            kinds.append("gate")
        elif SRAM.match(cell):
            kinds.append("sram")
        elif REPEATER.match(cell):
            kinds.append("repeater")
        else:
            kinds.append("logic")

    # MATCH ROWS TO THE NETLIST
    missing = [name for name, (cell, _) in rows.items() if name not in netlist.index and not PHYSICAL.match(cell)]
    if missing:
        fail(f"{len(missing)} instances of {args.instances} are not in {args.netlist}: {' '.join(missing[:5])}")
    unpowered = [name for name in netlist.names if name not in rows]
    if unpowered:
        fail(f"{len(unpowered)} instances of {args.netlist} have no row in {args.instances}: {' '.join(unpowered[:5])}")
    for name, (cell, _) in rows.items():
        instance = netlist.index.get(name)
        if instance is not None and netlist.cells[instance] != cell:
            fail(f"{name} is {cell} in {args.instances} but {netlist.cells[instance]} in {args.netlist}")

    clocks = [clock for clock in args.clocks.split(",") if clock]
    try:
        trees = ClockTree(netlist, kinds, clocks)
        unit_of, unit_how, loops_cut = attribute(netlist, kinds, trees.tree)
    except InputError as error:
        fail(str(error))

    def power(name):
        return rows[name][1]

    def instance_of(name):
        return netlist.index.get(name)

    totals = [math.fsum(values[column] for _, values in rows.values()) for column in range(4)]
    total = totals[3]
    result = {"instances": args.instances, "netlist": args.netlist, "rows": len(rows),
              "totals_w": dict(zip(COMPONENTS, totals))}
    checks = []

    # HOLD BUFFERS BEFORE SRAM INPUTS
    # A hold buffer counts as one of an SRAM input when its output reaches an
    # SRAM pin through hold and repeater cells only.
    outputs = collections.defaultdict(list)
    for net, driver in netlist.drivers.items():
        if driver >= 0:
            outputs[driver].append(net)
    before_sram = {}

    def feeds_sram(instance, depth=0):
        if instance in before_sram:
            return before_sram[instance]
        before_sram[instance] = False
        found = False
        for net in outputs[instance]:
            for load, _ in netlist.loads[net]:
                if load < 0:
                    continue
                if SRAM.match(netlist.cells[load]):
                    found = True
                elif depth < 40 and (HOLD.match(netlist.names[load]) or kinds[load] == "repeater") \
                        and feeds_sram(load, depth + 1):
                    found = True
        before_sram[instance] = found
        return found

    # CELL GROUPS
    groups = collections.OrderedDict((name, [0, 0.0]) for name in (
        "flip-flops", "clock gates", "clock tree buffers", "CTS dummy loads (clkload*)", "hold buffers",
        "repair and placement buffers", "SRAMs", "logic", "physical"))
    details = collections.defaultdict(lambda: [0, 0.0])
    group_of = {}
    for name, (cell, values) in rows.items():
        instance = instance_of(name)
        detail = None
        if PHYSICAL.match(cell):
            group = "physical"
        elif instance in trees.tree and trees.tree[instance][2] == "gate":
            group = "clock gates"
        elif instance in trees.tree and trees.tree[instance][2] == "buffer":
            clock, level, _, _, leaf = trees.tree[instance]
            group = "clock tree buffers"
            detail = f"{clock} level {level}{' leaf' if leaf else ''}"
        elif instance in trees.tree or DUMMY_LOAD.match(name):
            group = "CTS dummy loads (clkload*)"
        elif CLOCK_GATE.match(cell):
            group = "clock gates"
        elif FLOP.match(cell):
            group = "flip-flops"
        elif SRAM.match(cell):
            group = "SRAMs"
            detail = cell
        elif HOLD.match(name):
            group = "hold buffers"
            if feeds_sram(instance):
                detail = "before SRAM inputs"
        elif REPAIR.match(name):
            group = "repair and placement buffers"
            detail = re.sub(r"\d+$", "*", name)
        else:
            group = "logic"
            if XOR.match(cell):
                detail = "XNOR2/XOR2"
        group_of[name] = group
        groups[group][0] += 1
        groups[group][1] += values[3]
        if detail:
            details[(group, detail)][0] += 1
            details[(group, detail)][1] += values[3]

    # TOTALS
    print(f"power breakdown of {args.instances}")
    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.names)} cells; {len(rows)} rows")
    clock_groups = ("clock gates", "clock tree buffers", "CTS dummy loads (clkload*)")
    classes = [
        ("internal", totals[0], "internal_power_mw"),
        ("switching", totals[1], "switching_power_mw"),
        ("leakage", totals[2], "leakage_power_mw"),
        ("total", total, "power_mw"),
        ("clock network (tree, gates, dummy loads)", math.fsum(groups[group][1] for group in clock_groups),
         "clock_power_mw"),
        ("flip-flops", groups["flip-flops"][1], "sequential_power_mw"),
        ("SRAMs", groups["SRAMs"][1], "macro_power_mw"),
    ]
    other_groups = ("hold buffers", "repair and placement buffers", "logic", "physical")
    classes.append(("all other cells", math.fsum(groups[group][1] for group in other_groups),
                    "combinational_power_mw"))
    figures = report["figures"] if report else {}
    columns = ["", "table mW"] + (["report mW", "report figure"] if report else [])
    total_rows = []
    for label, watts, figure in classes:
        row = [label, mw(watts)]
        if report:
            value = figures.get(figure)
            row += ["-" if not isinstance(value, (int, float)) else f"{value:.3f}", figure]
        total_rows.append(row)
    notes = []
    if report:
        notes.append("The report's power_mw and macro_power_mw also hold the SRAM power that the power check adds")
        notes.append("from its macro settings (power.macro_mw). instances.tsv does not contain it.")
        if isinstance(figures.get("power_mw"), (int, float)):
            notes.append(f"power_mw minus the table total: {figures['power_mw'] - total * 1e3:.3f} mW")
        if isinstance(figures.get("macro_power_mw"), (int, float)):
            notes.append(f"macro_power_mw minus the table's SRAMs: "
                         f"{figures['macro_power_mw'] - groups['SRAMs'][1] * 1e3:.3f} mW")
    print_table("TOTALS", columns, total_rows, notes)
    result["classes_w"] = {label: watts for label, watts, _ in classes}
    if report:
        shown = {figure for _, _, figure in classes}
        print()
        print(f"  power check of {args.report}: {report['status']}")
        for name, value in figures.items():
            if name not in shown:
                print(f"    {name} = {value:.3f}" if isinstance(value, float) else f"    {name} = {value}")
        for item in report["items"]:
            print(f"    {item.get('name')}: {item.get('text')}")
        for note in report["notes"]:
            print(f"    note: {note}")
        result["report"] = report

    group_rows = []
    for group, (count, watts) in groups.items():
        group_rows.append([group, count, mw(watts), f"{100 * watts / total:.1f}"])
        subs = sorted(((detail, value) for (parent, detail), value in details.items() if parent == group),
                      key=lambda item: natural_key(item[0]))
        for detail, (count, watts) in subs:
            group_rows.append([f"  of which {detail}", count, mw(watts), f"{100 * watts / total:.1f}"])
    print_table("BY CELL GROUP", ["group", "cells", "mW", "%"], group_rows,
                ["Sub-lines ('of which') are part of the line above and are not summed."])
    reconcile("group table", [watts for _, watts in groups.values()], total, checks)
    result["groups"] = [{"group": group, "cells": count, "total_w": watts} for group, (count, watts) in groups.items()]
    result["group_details"] = [{"group": group, "detail": detail, "cells": count, "total_w": watts}
                               for (group, detail), (count, watts) in details.items()]

    # CLOCK TREE BY LEVEL
    result["clock_tree"] = {}
    for clock in clocks:
        levels = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
        unnamed = collections.Counter()
        for instance, (tree_clock, level, role, gate, leaf) in trees.tree.items():
            if tree_clock != clock:
                continue
            label = {"buffer": "leaf buffer" if leaf else "buffer", "gate": "clock gate", "load": "dummy load"}[role]
            entry = levels[(level, label)]
            entry[0] += 1
            entry[1] += power(netlist.names[instance])[3]
            entry[2][netlist.cells[instance]] += 1
            name = netlist.names[instance]
            if role == "buffer" and not CLOCK_BUFFER.match(name):
                unnamed[re.sub(r"\d+$", "*", name) if "." not in name else name] += 1
            if role == "load" and not DUMMY_LOAD.match(name):
                unnamed[f"{name} (no output)"] += 1
        sinks = collections.Counter(kinds[instance] for instance, (sink_clock, _) in trees.sinks.items()
                                    if sink_clock == clock)
        level_rows = []
        for (level, label), (count, watts, masters) in sorted(levels.items()):
            level_rows.append([level, label, count, mw(watts), masters_text(masters)])
        tree_total = math.fsum(watts for _, watts, _ in levels.values())
        level_rows.append(["all", "", sum(count for count, _, _ in levels.values()), mw(tree_total), ""])
        notes = [f"Sinks: {sinks['flop']} flip-flops, {sinks['sram']} SRAMs. Level 0 is the first cell after "
                 f"the port. A leaf buffer drives flip-flop or SRAM clock pins directly."]
        notes.append("The tree holds every buffer and inverter reached from the port, the ICG cells and the "
                     "dummy loads (cells with no output on a clock net).")
        if unnamed:
            notes.append("Tree cells not named clkbuf_*: " + ", ".join(f"{key} x {count}" if count > 1 else key
                                                                       for key, count in sorted(unnamed.items())))
        direct = [netlist.names[gate] for gate in sorted(trees.gated_sinks) if trees.tree[gate][0] == clock]
        if direct:
            notes.append("Clock gates that drive sinks directly: " + " ".join(direct))
        other = [entry for entry in trees.other_loads if entry[0] == clock]
        if other:
            notes.append(f"Other loads on the clock nets ({len(other)}): " +
                         " ".join(f"{name}/{pin}" for _, name, pin in other[:8]))
        print_table(f"CLOCK TREE {clock}", ["level", "kind", "cells", "mW", "masters"], level_rows, notes)
        result["clock_tree"][clock] = {
            "levels": [{"level": level, "kind": label, "cells": count, "total_w": watts, "masters": dict(masters)}
                       for (level, label), (count, watts, masters) in sorted(levels.items())],
            "sinks": dict(sinks), "cells_not_clkbuf": dict(unnamed),
            "other_loads": [{"instance": name, "pin": pin} for _, name, pin in other]}
    for clock, previous, name in trees.conflicts:
        print(f"  note: {name} is reached from {clock} after {previous}; it is counted once, under {previous}")
    result["clock_tree_conflicts"] = [list(entry) for entry in trees.conflicts]

    # BY CLOCK GATE
    gate_rows = collections.OrderedDict()
    gates = sorted((instance for instance, entry in trees.tree.items() if entry[2] == "gate"),
                   key=lambda instance: natural_key(netlist.names[instance]))
    gated_clocks = {trees.tree[gate][0] for gate in gates}
    for clock in clocks:
        gate_rows[clock] = f"{clock}, ungated" if clock in gated_clocks else clock
    for gate in gates:
        gate_rows[gate] = netlist.names[gate]
    gate_table = collections.OrderedDict((key, {"gate": 0.0, "tree": [0, 0.0], "flops": [0, 0.0], "srams": [0, 0.0]})
                                         for key in list(gate_rows) + ["unclocked registers", "rest"])
    for name, (cell, values) in rows.items():
        instance = instance_of(name)
        watts = values[3]
        if instance in trees.tree:
            clock, _, role, gate, _ = trees.tree[instance]
            if role == "gate":
                entry = gate_table[instance]
                entry["gate"] += watts
                continue
            entry = gate_table[clock if gate is None else gate]
            entry["tree"][0] += 1
            entry["tree"][1] += watts
        elif instance is not None and kinds[instance] in ("flop", "sram"):
            if instance in trees.sinks:
                clock, gate = trees.sinks[instance]
                entry = gate_table[clock if gate is None else gate]
            else:
                entry = gate_table["unclocked registers"]
            slot = entry["flops" if kinds[instance] == "flop" else "srams"]
            slot[0] += 1
            slot[1] += watts
        else:
            entry = gate_table["rest"]
            entry["gate"] += watts
    gate_lines = []
    gate_sums = []
    for key, entry in gate_table.items():
        if key == "unclocked registers" and not entry["flops"][0] and not entry["srams"][0]:
            continue
        row_total = entry["gate"] + entry["tree"][1] + entry["flops"][1] + entry["srams"][1]
        gate_sums.append(row_total)
        if key == "rest":
            label = "not on a clock tree (logic, buffers, physical)"
            gate_lines.append([label, "", "", "", "", "", "", "", mw(row_total)])
            continue
        label = gate_rows.get(key, key)
        gate_lines.append([label, mw(entry["gate"]) if key in gates else "", entry["tree"][0], mw(entry["tree"][1]),
                           entry["flops"][0], mw(entry["flops"][1]), entry["srams"][0], mw(entry["srams"][1]),
                           mw(row_total)])
    sequential = sum(1 for instance, kind in enumerate(kinds) if kind in ("flop", "sram"))
    counted = sum(entry["flops"][0] + entry["srams"][0] for entry in gate_table.values())
    print_table("BY CLOCK GATE", ["clock gate", "gate mW", "tree", "tree mW", "flops", "flops mW", "SRAMs",
                                  "SRAMs mW", "total mW"], gate_lines,
                [f"Registers in the table: {counted} of {sequential} flip-flops and SRAMs."])
    reconcile("gate table", gate_sums, total, checks)
    if counted != sequential:
        checks.append({"table": "gate table registers", "ok": False})
        print(f"  check: {counted} of {sequential} registers in the gate table MISMATCH")
    result["gates"] = [{"row": gate_rows.get(key, key) if key != "rest" else "not on a clock tree",
                        "gate_w": entry["gate"], "tree_cells": entry["tree"][0], "tree_w": entry["tree"][1],
                        "flops": entry["flops"][0], "flops_w": entry["flops"][1],
                        "srams": entry["srams"][0], "srams_w": entry["srams"][1]}
                       for key, entry in gate_table.items()]

    # BY UNIT
    units = collections.defaultdict(lambda: {"flops": [0, 0.0], "logic": [0, 0.0], "srams": [0, 0.0], "clock": [0, 0.0]})
    for name, (cell, values) in rows.items():
        instance = instance_of(name)
        watts = values[3]
        if group_of[name] == "physical":
            unit, slot = "physical", "logic"
        elif instance in trees.tree or group_of[name] in ("clock gates", "CTS dummy loads (clkload*)"):
            unit, slot = "clock tree", "clock"
        else:
            unit = unit_of.get(instance, "unassigned")
            slot = {"flop": "flops", "sram": "srams"}.get(kinds[instance], "logic")
        units[unit][slot][0] += 1
        units[unit][slot][1] += watts
    units["unassigned"]
    order = sorted((unit for unit in units if unit not in ("clock tree", "physical", "unassigned")),
                   key=lambda unit: -sum(slot[1] for slot in units[unit].values()))
    order += ["clock tree", "physical", "unassigned"]
    unit_lines = []
    unit_sums = []
    for unit in order:
        entry = units[unit]
        unit_total = math.fsum(slot[1] for slot in entry.values())
        unit_sums.append(unit_total)
        unit_lines.append([unit, entry["flops"][0], mw(entry["flops"][1]), entry["logic"][0], mw(entry["logic"][1]),
                           entry["clock"][0], mw(entry["clock"][1]), entry["srams"][0], mw(entry["srams"][1]),
                           mw(unit_total), f"{100 * unit_total / total:.1f}"])
    unassigned = math.fsum(slot[1] for slot in units["unassigned"].values())
    notes = ["Cells are placed in the unit named by the first part of their instance name. A name that the ECO",
             f"prefixed ({ECO_PREFIX}u_eye.u_tile0...) keeps the unit after the prefix, and other {ECO_PREFIX}* names",
             "are anonymous. Anonymous cells take the unit with most registers (flip-flops, SRAMs, clock gates)",
             "in their forward cone through logic, else in their backward cone, else they stay unassigned.",
             "Clock tree cells, clock gates and dummy loads form the unit 'clock tree'. Logic holds every other",
             "standard cell (buffers, hold and repair cells, ties).",
             "Cells: " + ", ".join(f"{how} {count}" for how, count in unit_how.items()) + ".",
             f"Unassigned: {mw(unassigned)} mW, {100 * unassigned / total:.2f}% of the total."]
    if loops_cut:
        notes.append(f"The walk cut {loops_cut} edges that closed combinational loops.")
    print_table("BY UNIT", ["unit", "flops", "flops mW", "logic", "logic mW", "clock", "clock mW", "SRAMs",
                            "SRAMs mW", "total mW", "%"],
                unit_lines, notes)
    reconcile("unit table", unit_sums, total, checks)
    result["units"] = [{"unit": unit, "flops": units[unit]["flops"][0], "flops_w": units[unit]["flops"][1],
                        "logic_cells": units[unit]["logic"][0], "logic_w": units[unit]["logic"][1],
                        "clock_cells": units[unit]["clock"][0], "clock_w": units[unit]["clock"][1],
                        "srams": units[unit]["srams"][0], "srams_w": units[unit]["srams"][1]} for unit in order]
    result["unassigned_fraction"] = unassigned / total
    result["attribution"] = dict(unit_how)
    result["checks"] = checks

    if args.json_out:
        try:
            with open(args.json_out, "w") as handle:
                json.dump(result, handle, indent=1)
        except OSError as error:
            fail(f"cannot write {args.json_out}: {error.strerror}")

    bad = [check["table"] for check in checks if not check["ok"]]
    if bad:
        fail("the tables do not reconcile: " + ", ".join(bad))
    print()
    print("PASS power_breakdown: group, gate and unit tables sum to the total")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_report(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot open {path}: {error.strerror}")
    except ValueError as error:
        raise InputError(f"{path} is not JSON: {error}")
    check = data.get("checks", {}).get("power") if isinstance(data, dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("figures"), dict):
        raise InputError(f"{path} holds no power check with figures")
    figures = {}
    for name, figure in check["figures"].items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        figures[name] = value
    if "power_mw" not in figures:
        raise InputError(f"{path}: the power check has no power_mw")
    return {"status": check.get("status"), "figures": figures, "items": check.get("items", []),
            "notes": check.get("notes", [])}


if __name__ == "__main__":
    main()
