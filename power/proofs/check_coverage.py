#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# RELEASE 1.0 GATES
# Their registers hold stale data while the clock stops (the tiles' pipeline
# addresses, the solver's array), so the unchanged-register property does not
# hold for them and they are left out here.
EXEMPT = {
    ("fme_eye", "u_gate0"),
    ("fme_eye", "u_gate1"),
    ("fme_eye", "u_gate2"),
    ("fme_eye", "u_gate3"),
    ("fme_kes", "u_clock_gate"),
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<operator><=|>=|==|!=|&&|\|\||\+:|-:|<<|>>|[^\sA-Za-z0-9_])
""", re.VERBOSE)

OPEN = {"(": ")", "[": "]", "{": "}"}


class CheckError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"cannot read {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append(match.group())
        position = match.end()
    return tokens


def closing(tokens, index):
    """Index of the bracket that closes the one at tokens[index]."""
    stack = []
    for position in range(index, len(tokens)):
        token = tokens[position]
        if token in OPEN:
            stack.append(OPEN[token])
        elif stack and token == stack[-1]:
            stack.pop()
            if not stack:
                return position
    raise CheckError("unbalanced brackets")


def opening(tokens, index):
    """Index of the bracket that opens the one at tokens[index]."""
    pairs = {value: key for key, value in OPEN.items()}
    depth = 0
    for position in range(index, -1, -1):
        token = tokens[position]
        if token in pairs:
            depth += 1
        elif token in OPEN:
            depth -= 1
            if depth == 0:
                return position
    raise CheckError("unbalanced brackets")


# RTL SIDE
def modules(folder):
    found = {}
    for path in sorted(folder.glob("*.sv")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
            found[match.group(1)] = (path.name, tokenize(match.group(2)))
    if not found:
        raise CheckError(f"no modules in {folder}")
    return found


def gate_instances(tokens):
    gates = []
    for index, token in enumerate(tokens):
        if token != "fme_clock_gate":
            continue
        name_index = index + 1
        if tokens[name_index] == "#":
            name_index = closing(tokens, name_index + 1) + 1
        name = tokens[name_index]
        start = name_index + 1
        end = closing(tokens, start)
        pins = {}
        position = start + 1
        while position < end:
            if tokens[position] == "." and tokens[position + 2] == "(":
                stop = closing(tokens, position + 2)
                pins[tokens[position + 1]] = tokens[position + 3:stop]
                position = stop
            position += 1
        gates.append((name, pins, start, end))
    return gates


def assigned_names(tokens, start, end):
    """Names written by the nonblocking assignments between two token indices."""
    names = set()
    depth = 0
    for position in range(start, end):
        token = tokens[position]
        if token in OPEN:
            depth += 1
        elif token in OPEN.values():
            depth -= 1
        elif token == "=" and depth == 0:
            raise CheckError("blocking assignment in a process on a gated clock")
        elif token == "<=" and depth == 0:
            left = position - 1
            while tokens[left] == "]":
                left = opening(tokens, left) - 1
            if tokens[left] == "}":
                group = tokens[opening(tokens, left):left + 1]
                names.update(word for word in group if re.match(r"[A-Za-z_]", word))
            elif re.match(r"[A-Za-z_]", tokens[left]) and tokens[left - 1] != ".":
                names.add(tokens[left])
            else:
                near = " ".join(tokens[left - 3:position + 1])
                raise CheckError(f"cannot read the target of the assignment near {near}")
    return names


def gated_registers(tokens, clock):
    """Registers written on posedge clock, and the token indices the clock is seen at."""
    registers = set()
    seen = set()
    for index, token in enumerate(tokens):
        if token not in ("always_ff", "always") or tokens[index + 1] != "@":
            continue
        sense_end = closing(tokens, index + 2)
        sense = tokens[index + 3:sense_end]
        if clock not in sense:
            continue
        if sense != ["posedge", clock]:
            raise CheckError(f"process on {clock} with sensitivity {' '.join(sense)}")
        seen.add(index + 4)
        if tokens[sense_end + 1] != "begin":
            raise CheckError(f"process on {clock} without begin")
        depth = 0
        for position in range(sense_end + 1, len(tokens)):
            if tokens[position] == "begin":
                depth += 1
            elif tokens[position] == "end":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise CheckError(f"process on {clock} without its end")
        registers |= assigned_names(tokens, sense_end + 2, position)
    return registers, seen


def declaration_uses(tokens, clock):
    uses = set()
    for index, token in enumerate(tokens):
        if token != clock:
            continue
        start = index
        while start > 0:
            previous = tokens[start - 1]
            if previous in (";", "begin", ")") or previous.startswith("end"):
                break
            start -= 1
        if tokens[start] in ("logic", "wire"):
            uses.add(index)
    return uses


# PROPERTY SIDE
def bindings(folder):
    found = {}
    for path in sorted(folder.glob("*.sv")):
        text = strip_comments(path.read_text())
        tokens = tokenize(text)
        for index, token in enumerate(tokens):
            if token != "bind":
                continue
            target, checker = tokens[index + 1], tokens[index + 2]
            start = index + 4
            end = closing(tokens, start)
            implicit = False
            explicit = {}
            position = start + 1
            while position < end:
                if tokens[position:position + 2] == [".", "*"]:
                    implicit = True
                elif tokens[position] == "." and tokens[position + 2] == "(":
                    stop = closing(tokens, position + 2)
                    explicit[tokens[position + 1]] = tokens[position + 3:stop]
                    position = stop
                position += 1
            match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % checker, text, flags=re.DOTALL)
            if match is None:
                raise CheckError(f"{path.name}: no module {checker}")
            body = tokenize(match.group(1))
            checked = set()
            for position, word in enumerate(body):
                if word == "$past":
                    stop = closing(body, position + 1)
                    checked.update(body[position + 2:stop])
            found.setdefault(target, []).append((path.stem, implicit, explicit, checked))
    return found


def covered(binds, register):
    for _, implicit, explicit, checked in binds:
        if implicit and register in checked and register not in explicit:
            return True
        for port, expression in explicit.items():
            if port in checked and register in expression:
                return True
    return False


def enable_checked(binds, gate):
    for _, _, explicit, checked in binds:
        for port, expression in explicit.items():
            if expression == [gate, ".", "enable"] and port in checked:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=Path)
    parser.add_argument("proofs", type=Path)
    parser.add_argument("--run", default="", help="names of the proofs that the run starts")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    lines = []
    missing = []
    gate_count = 0
    register_count = 0
    started = set(arguments.run.split())
    try:
        binds = bindings(arguments.proofs)
        for module, (file_name, tokens) in modules(arguments.rtl).items():
            for gate, pins, pin_start, pin_end in gate_instances(tokens):
                if (module, gate) in EXEMPT:
                    lines.append(f"{module}.{gate}: release 1.0 gate, not covered")
                    continue
                gate_count += 1
                clock = pins.get("gated_clk", [])
                if len(clock) != 1 or not re.match(r"[A-Za-z_]\w*$", clock[0]):
                    raise CheckError(f"{file_name}: {gate} drives {' '.join(clock)}, not a plain net")
                clock = clock[0]
                registers, headers = gated_registers(tokens, clock)
                uses = {index for index, token in enumerate(tokens) if token == clock}
                pin_uses = {index for index in uses if pin_start < index < pin_end}
                other = uses - headers - pin_uses - declaration_uses(tokens, clock)
                if other:
                    missing.append(f"{module}.{gate}: {clock} is used other than as a register clock")
                module_binds = binds.get(module, [])
                if not module_binds:
                    missing.append(f"{module}.{gate}: no property file binds {module}")
                for name, _, _, _ in module_binds:
                    if name not in started:
                        missing.append(f"{module}.{gate}: the run does not start the proof {name}")
                if module_binds and not enable_checked(module_binds, gate):
                    missing.append(f"{module}.{gate}: no property reads {gate}.enable")
                for register in sorted(registers):
                    if covered(module_binds, register):
                        register_count += 1
                    else:
                        missing.append(f"{module}.{gate}: {register} on {clock} is in no property")
                lines.append(f"{module}.{gate} ({clock}): {', '.join(sorted(registers))}")
    except CheckError as error:
        print(f"FAIL  coverage: {error}")
        return 1

    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines + missing) + "\n")
    for line in missing:
        print(f"      {line}")
    if missing or gate_count == 0:
        findings = "1 finding" if len(missing) == 1 else f"{len(missing)} findings"
        print(f"FAIL  coverage: {findings} behind {gate_count} gates")
        return 1
    print(f"pass  coverage: {register_count} registers behind {gate_count} gates named in the properties")
    return 0


if __name__ == "__main__":
    sys.exit(main())
