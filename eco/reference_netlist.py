"""Builds the ECO's equivalence reference from two synthesized netlists.

The reference is the release 1.0 synthesized netlist in which every register
that the patch changes, and every register that the patch adds, takes its
fan-in cone from the synthesis of the patched copy. Registers that the patch
does not reach keep the 1.0 synthesis, whose structure the ECO database
shares. A register is changed when its next state reads a register that the
patch adds.
"""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\S",
                   re.S)


def read_lef_pins(paths):
    """{cell: (set of output pins, is a block)} from LEF files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = (set(), False)
            elif words[0] == "CLASS" and cell and words[1] == "BLOCK":
                cells[cell] = (cells[cell][0], True)
            elif words[0] == "PIN" and cell:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                cells[cell][0].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return cells


def written(bit):
    """A bit reference as Verilog text. An escaped name ends at a space."""
    name, index = bit
    if name.startswith("\\"):
        name += " "
    return name if index is None else f"{name}[{index}]"


class Cell:
    def __init__(self, kind, name, pins, text):
        self.kind = kind
        self.name = name
        self.pins = pins      # pin -> list of (name, index) bits, most significant first
        self.text = text      # attribute lines before the instance


class Netlist:
    """A flat, mapped Yosys netlist: its header and declarations, and its cells."""

    def __init__(self, path):
        text = open(path).read()
        start = text.index("module ")
        self.preamble = text[:start]
        end = text.rindex("endmodule")
        body = text[start:end]
        self.head = []
        self.outputs = set()
        self.cells = {}
        self.order = []
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token.startswith("/*") or token.startswith("//"):
                continue
            statement.append(token)
            if token == ";":
                self._statement(statement)
                statement = []

    def _statement(self, tokens):
        attributes = [token for token in tokens if token.startswith("(*")]
        words = [token for token in tokens if not token.startswith("(*")]
        if words[0] in ("module", "input", "output", "inout", "wire"):
            self.head.append(" ".join(tokens))
            if words[0] == "output":
                self.outputs.add(words[-2])
            return
        kind, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            position += 3
            bits = []
            while True:
                token = words[position]
                if token == "(":
                    depth += 1
                elif token == ")" and depth == 0:
                    break
                elif token == ")":
                    depth -= 1
                elif token in ("{", "}", ","):
                    pass
                elif token == "[":
                    bits[-1] = (bits[-1][0], int(words[position + 1]))
                    position += 2
                else:
                    bits.append((token, None))
                position += 1
            pins[pin] = bits
            position += 1
            if words[position] == ",":
                position += 1
        self.cells[name] = Cell(kind, name, pins, attributes)
        self.order.append(name)


def base(name):
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the 1.0 synthesized netlist")
    parser.add_argument("patched", help="the synthesized netlist of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    lef = read_lef_pins([path for pattern in arguments.lef for path in glob.glob(pattern)])
    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)

    def outputs(cell):
        if cell.kind not in lef:
            sys.exit(f"no LEF for {cell.kind}")
        return lef[cell.kind][0]

    def is_register(cell):
        return "CLK" in cell.pins and not lef[cell.kind][1] and not cell.kind.startswith("ICG")

    def is_boundary(cell):
        return is_register(cell) or lef[cell.kind][1] or cell.kind.startswith("ICG")

    def drivers(netlist):
        found = {}
        for cell in netlist.cells.values():
            for pin in outputs(cell):
                for index, bit in enumerate(cell.pins.get(pin, [])):
                    found[bit] = (cell, pin, index)
        return found

    patched_drivers = drivers(patched)
    released_drivers = drivers(released)
    released_registers = {base(cell.name): cell for cell in released.cells.values() if is_register(cell)}
    patched_registers = {base(cell.name): cell for cell in patched.cells.values() if is_register(cell)}

    # NUMBERED REGISTERS
    # Synthesis numbers the registers that it cannot name, and the numbers
    # differ between the two runs. Such a register is matched by the named
    # registers and ports that its next state reads.
    def leaves(netlist, driver_map, register):
        found = set()
        stack = list(register.pins.get("D", []))
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = driver_map.get(bit)
            if source is None:
                found.add(bit[0])
            elif is_boundary(source[0]):
                found.add(base(source[0].name) + "/" + source[1])
            else:
                cell = source[0]
                stack.extend(one for pin, bits in cell.pins.items() if pin not in outputs(cell) for one in bits)
        return frozenset(found)

    def numbered(name):
        return re.fullmatch(r"_\d+_", name) is not None

    alias = {}
    released_numbered = {leaves(released, released_drivers, cell): name
                         for name, cell in released_registers.items() if numbered(name)}
    for name in [name for name in patched_registers if numbered(name) and name not in released_registers]:
        signature = leaves(patched, patched_drivers, patched_registers[name])
        twin = released_numbered.get(signature)
        if twin is None or any(numbered(leaf.split("/")[0]) for leaf in signature):
            sys.exit(f"numbered register {name} has no unique partner in the released netlist")
        patched_registers[twin] = patched_registers.pop(name)
        alias[name] = twin

    # NEW AND CHANGED REGISTERS
    added = {name for name in patched_registers if name not in released_registers}
    if not added:
        sys.exit("the patched netlist adds no register")
    added_nets = {bit for name in added for pin in outputs(patched_registers[name])
                  for bit in patched_registers[name].pins.get(pin, [])}
    reads_added = {}

    def reaches_added(bit):
        if bit in reads_added:
            return reads_added[bit]
        reads_added[bit] = False
        source = patched_drivers.get(bit)
        if bit in added_nets:
            found = True
        elif source is None or is_boundary(source[0]):
            found = False
        else:
            cell = source[0]
            found = any(reaches_added(one) for pin, bits in cell.pins.items() if pin not in outputs(cell) for one in bits)
        reads_added[bit] = found
        return found

    changed = sorted(name for name, cell in patched_registers.items()
                     if name not in added and any(reaches_added(bit) for bit in cell.pins.get("D", [])))
    for name in changed:
        if name not in released_registers:
            sys.exit(f"changed register {name} is not in the released netlist")

    # CONE COPY
    # Cells of the patched cones get an eco_ prefix, and so do their internal
    # nets. A leaf net is a port, a register output or a macro output, and is
    # found in the released netlist by its driver's name and pin.
    copied = {}
    renamed = {}

    def released_net(bit):
        source = patched_drivers.get(bit)
        if source is None:
            return bit
        cell, pin, index = source
        if is_register(cell):
            name = alias.get(base(cell.name), base(cell.name))
            if name in added:
                return renamed.setdefault(bit, eco_net(bit))
            twin = released_registers[name]
        else:
            twin = released.cells.get(cell.name)
            if twin is None or twin.kind != cell.kind:
                sys.exit(f"leaf {bit} comes from {cell.name}, which the released netlist lacks")
        return twin.pins[pin][index]

    def eco_net(bit):
        name, index = bit
        return ("\\eco." + name.lstrip("\\") + ("" if index is None else f"[{index}]"), None)

    def copy_cone(bit):
        stack = [bit]
        while stack:
            net = stack.pop()
            source = patched_drivers.get(net)
            if source is None or is_boundary(source[0]) or source[0].name in copied:
                continue
            cell = source[0]
            copied[cell.name] = cell
            for pin, bits in cell.pins.items():
                for one in bits:
                    if pin in outputs(cell):
                        renamed[one] = eco_net(one)
                    else:
                        stack.append(one)

    roots = {}
    for name in changed + sorted(added):
        for bit in patched_registers[name].pins.get("D", []):
            copy_cone(bit)
            roots[name] = bit
    for name in added:
        for pin in outputs(patched_registers[name]):
            for bit in patched_registers[name].pins[pin]:
                renamed[bit] = eco_net(bit)

    def mapped(bit):
        if bit in renamed:
            return renamed[bit]
        return released_net(bit)

    result = dict(released.cells)
    order = list(released.order)
    for cell in list(copied.values()):
        name = "\\eco." + cell.name.lstrip("\\")
        result[name] = Cell(cell.kind, name, {pin: [mapped(bit) for bit in bits] for pin, bits in cell.pins.items()},
                            [])
        order.append(name)
    for name in sorted(added):
        cell = patched_registers[name]
        result[cell.name] = Cell(cell.kind, cell.name, {pin: [mapped(bit) for bit in bits]
                                                       for pin, bits in cell.pins.items()}, [])
        order.append(cell.name)
    for name in changed:
        register = released_registers[name]
        register.pins["D"] = [mapped(roots[name])]

    # SWEEP
    # Cells of the old cones that nothing reads any more are removed.
    ports = released.outputs
    while True:
        read = set()
        for cell in result.values():
            for pin, bits in cell.pins.items():
                if pin not in outputs(cell):
                    read.update(bits)
        dead = [name for name, cell in result.items() if not is_boundary(cell) and not lef[cell.kind][1]
                and outputs(cell) and all(bit not in read and bit[0] not in ports
                                          for pin in outputs(cell) for bit in cell.pins.get(pin, []))
                and cell.pins.get(next(iter(outputs(cell))), [])]
        if not dead:
            break
        for name in dead:
            del result[name]
    removed = [name for name in released.order if name not in result]

    # OUTPUT
    new_nets = sorted({bit for cell in result.values() for bits in cell.pins.values() for bit in bits
                       if bit[0].startswith("\\eco.")})
    with open(arguments.output, "w") as stream:
        stream.write("// ECO equivalence reference written by eco/reference_netlist.py from\n")
        stream.write(f"// {os.path.basename(arguments.released)} and {os.path.basename(arguments.patched)}\n")
        for line in released.head:
            stream.write(line + "\n")
        for net in new_nets:
            stream.write(f"  wire {written(net)};\n")
        for name in order:
            if name not in result:
                continue
            cell = result[name]
            connections = []
            for pin, bits in cell.pins.items():
                expression = written(bits[0]) if len(bits) == 1 else "{ " + ", ".join(map(written, bits)) + " }"
                connections.append(f"    .{pin}({expression})")
            instance = cell.name + " " if cell.name.startswith("\\") else cell.name
            stream.write(f"  {cell.kind} {instance} (\n" + ",\n".join(connections) + "\n  );\n")
        stream.write("endmodule\n")
    print(f"registers added: {len(added)} ({', '.join(sorted(added))})")
    print(f"registers changed: {len(changed)}")
    for name in changed:
        print("  changed", name)
    print(f"cells copied from the patched synthesis: {len(copied)}")
    print(f"cells of the released synthesis removed as dead: {len(removed)}")


if __name__ == "__main__":
    main()
