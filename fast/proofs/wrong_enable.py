#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# EDITS OF THE RELEASE 1.2 CASES
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "power" / "proofs"))

from mutate import MutationError, connect_enable, copy_rtl, drop_terms  # noqa: E402

# TASK PREFIX OF EACH PROOF
PREFIXES = {
    "solver_array": "short_",
    "eye_tile_port": "",
}

# WRONG ENABLES
# name: (proof, file, kind, gate instance or enable net, change)
# A "drop" case removes terms from the OR that drives the enable net, a
# "connect" case puts another expression on the gate's enable pin, and a
# "late" case puts the enable through one more clk flop before the pin. The
# wrong enables outside drop cases still open for reset, so that their traces
# show the fault in operation rather than at reset.
CASES = {
    "solver_load_missed": ("solver_array", "fme_kes.sv", "connect", "u_clock_gate", "iterating | reset"),
    "solver_last_missed": ("solver_array", "fme_kes.sv", "connect", "u_clock_gate",
                           "synd_valid | (iterations_left > 5'd1) | reset"),
    "solver_one_more": ("solver_array", "fme_kes.sv", "connect", "u_clock_gate",
                        "synd_valid | iterating | kes_done | reset"),
    "solver_late": ("solver_array", "fme_kes.sv", "late", "u_clock_gate", "solver_enable"),
    "gate0_late": ("eye_tile_port", "fme_eye.sv", "late", "u_gate0", "gate_enable[0]"),
    "gate0_read_stopped": ("eye_tile_port", "fme_eye.sv", "connect", "u_gate0",
                           "gate_enable[0] && (reset || !read_issue[0])"),
    "gate1_late": ("eye_tile_port", "fme_eye.sv", "late", "u_gate1", "gate_enable[1]"),
    "gate1_sweep_stopped": ("eye_tile_port", "fme_eye.sv", "connect", "u_gate1",
                            "gate_enable[1] && (reset || !sweep_active)"),
    "gate2_late": ("eye_tile_port", "fme_eye.sv", "late", "u_gate2", "gate_enable[2]"),
    "gate2_write_stopped": ("eye_tile_port", "fme_eye.sv", "connect", "u_gate2",
                            "gate_enable[2] && (reset || !ram_write_enable[2])"),
    "gate3_late": ("eye_tile_port", "fme_eye.sv", "late", "u_gate3", "gate_enable[3]"),
    "gate3_other_tile": ("eye_tile_port", "fme_eye.sv", "connect", "u_gate3", "gate_enable[2]"),
    "port_no_count": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["(count != 5'd0)"]),
    "port_no_stage1": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["s1_valid"]),
    "port_no_stage2": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["s2_valid"]),
    "port_no_hold": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["hold"]),
    "port_no_read": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["read_pending"]),
    "port_no_reset": ("eye_tile_port", "fme_eye_tile.sv", "drop", "gate_enable", ["reset"]),
}


def delay_enable(source, instance, expression):
    gate = re.search(r"\n( *)fme_clock_gate\s+%s\s*\(" % re.escape(instance), source)
    if gate is None:
        raise MutationError(f"no gate {instance}")
    indent = gate.group(1)
    late = f"{instance}_late_enable"
    flop = (f"\n{indent}logic {late};\n\n"
            f"{indent}always_ff @(posedge clk) begin\n"
            f"{indent}  {late} <= {expression};\n"
            f"{indent}end\n")
    source = source[:gate.start()] + flop + source[gate.start():]
    return connect_enable(source, instance, f"{late} || reset")


def write_case(rtl, output, name):
    _, file_name, kind, target, change = CASES[name]
    folder = output / name
    copy_rtl(rtl, folder)
    path = folder / file_name
    source = path.read_text()
    if kind == "drop":
        mutated = drop_terms(source, target, change)
    elif kind == "connect":
        mutated = connect_enable(source, target, change)
    else:
        mutated = delay_enable(source, target, change)
    if mutated == source:
        raise MutationError("no change made")
    path.write_text(mutated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="store_true", help="print case/proof/task for every sby task")
    parser.add_argument("rtl", nargs="?", type=Path)
    parser.add_argument("output", nargs="?", type=Path)
    arguments = parser.parse_args()

    if arguments.list:
        for name, (proof, *_) in CASES.items():
            prefix = PREFIXES[proof]
            print(f"{name}/{proof}/{prefix}induction")
            print(f"{name}/{proof}/{prefix}trace")
        return 0
    if arguments.rtl is None or arguments.output is None:
        parser.error("the RTL folder and the output folder are needed")
    if not arguments.rtl.is_dir():
        print(f"wrong_enable.py: no RTL folder {arguments.rtl}", file=sys.stderr)
        return 1

    for name in CASES:
        try:
            write_case(arguments.rtl, arguments.output, name)
        except MutationError as error:
            print(f"wrong_enable.py: {name}: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
