#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# GATES UNDER PROOF
# proof: (file, gate instance, enable net, sby task prefix)
GATES = {
    "eye_tile_queue": ("fme_eye_tile.sv", "u_queue_gate", "queue_enable", "quarter0_"),
    "eye_entry": ("fme_eye.sv", "u_entry_gate", "entry_enable", ""),
    "chain_queue": ("fme_chain.sv", "u_queue_gate", "push", ""),
    "syndrome_output": ("fme_syndrome.sv", "u_syndrome_gate", "hand_off", ""),
    "mask_commit": ("fme_mask.sv", "u_commit_gate", "commit_enable", ""),
    "regs_file": ("fme_regs.sv", "u_file_gate", "file_enable", ""),
}

# WRONG ENABLES
# A "drop" case removes terms from the OR that drives the enable net, and a
# "connect" case puts another expression on the gate's enable pin. In the
# tile, arrival_total is nonzero exactly when arrival_valid is, and a drop
# leaves at least 15 entries queued, so the dropped term alone and either
# arrival term alone can go without harm. The arrival terms go as a pair.
CASES = {
    "tile_no_reset": ("eye_tile_queue", "drop", ["reset"]),
    "tile_no_hit": ("eye_tile_queue", "drop", ["(hit != 10'd0)"]),
    "tile_no_arrival": ("eye_tile_queue", "drop", ["(arrival_valid != 10'd0)", "(arrival_total != 4'd0)"]),
    "tile_no_count": ("eye_tile_queue", "drop", ["(count != 5'd0)"]),
    "tile_no_stat_clear": ("eye_tile_queue", "drop", ["stat_clear"]),
    "eye_no_reset": ("eye_entry", "drop", ["reset"]),
    "eye_no_update": ("eye_entry", "drop", ["(update_valid != 10'd0)"]),
    "eye_no_read_valid": ("eye_entry", "drop", ["(read_valid != 4'd0)"]),
    "eye_no_read_done": ("eye_entry", "drop", ["read_done"]),
    "chain_empty_only": ("chain_queue", "connect", "push & queue_empty"),
    "syndrome_late": ("syndrome_output", "connect", "synd_valid"),
    "mask_no_reset": ("mask_commit", "drop", ["reset"]),
    "mask_no_apply": ("mask_commit", "drop", ["apply_now"]),
    "mask_no_start": ("mask_commit", "drop", ["correct_flags[FlagStart]"]),
    "mask_no_end": ("mask_commit", "drop", ["(test_framed && test_end)"]),
    "mask_no_commit": ("mask_commit", "drop", ["commit_valid"]),
    "mask_no_counter_clear": ("mask_commit", "drop", ["counter_clear"]),
    "mask_no_increment": ("mask_commit", "drop", ["increment_valid"]),
    "regs_no_reset": ("regs_file", "drop", ["reset"]),
    "regs_no_start": ("regs_file", "drop", ["start"]),
    "regs_no_image_done": ("regs_file", "drop", ["(image_wait && read_done)"]),
    "regs_no_stat_clear": ("regs_file", "drop", ["stat_clear"]),
    "regs_no_codeword": ("regs_file", "drop", ["codeword_event"]),
    "regs_no_uncorrectable": ("regs_file", "drop", ["uncorrectable_event"]),
    "regs_no_frame_error": ("regs_file", "drop", ["frame_error_event"]),
    "regs_no_missing_marker": ("regs_file", "drop", ["missing_marker_event"]),
    "regs_no_chain_drop": ("regs_file", "drop", ["chain_drop_event"]),
}

# UNLISTED REGISTER
# One more register behind the chain's gate, which no property names.
UNLISTED_FILE = "fme_chain.sv"
UNLISTED_CODE = """
  logic [63:0] queue_last;

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_last <= record_data;
    end
  end

endmodule"""


class MutationError(Exception):
    pass


def split_terms(expression):
    terms = []
    depth = 0
    start = 0
    index = 0
    while index < len(expression):
        if expression[index] in "([{":
            depth += 1
        elif expression[index] in ")]}":
            depth -= 1
        elif expression.startswith("||", index) and depth == 0:
            terms.append(expression[start:index].strip())
            start = index + 2
            index += 1
        index += 1
    terms.append(expression[start:].strip())
    return terms


def normal(text):
    return re.sub(r"\s+", " ", text).strip()


def drop_terms(source, enable, removed):
    matches = list(re.finditer(r"assign\s+%s\s*=\s*([^;]*);" % re.escape(enable), source))
    if len(matches) != 1:
        raise MutationError(f"{len(matches)} assignments of {enable}")
    terms = split_terms(matches[0].group(1))
    unwanted = [normal(term) for term in removed]
    kept = [term for term in terms if normal(term) not in unwanted]
    if len(kept) != len(terms) - len(removed):
        raise MutationError(f"{enable} lacks a term of {removed} (terms: {terms})")
    replacement = f"assign {enable} = {' || '.join(kept)};"
    return source[:matches[0].start()] + replacement + source[matches[0].end():]


def connect_enable(source, instance, expression):
    pattern = r"fme_clock_gate\s+%s\s*\([^;]*?\.enable\s*\(([^()]*)\)" % re.escape(instance)
    matches = list(re.finditer(pattern, source))
    if len(matches) != 1:
        raise MutationError(f"{len(matches)} enable pins on {instance}")
    return source[:matches[0].start(1)] + expression + source[matches[0].end(1):]


def copy_rtl(rtl, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder)


def write_case(rtl, output, name):
    proof, kind, change = CASES[name]
    file_name, instance, enable, _ = GATES[proof]
    folder = output / name
    copy_rtl(rtl, folder)
    path = folder / file_name
    source = path.read_text()
    if kind == "drop":
        mutated = drop_terms(source, enable, change)
    else:
        mutated = connect_enable(source, instance, change)
    if mutated == source:
        raise MutationError("no change made")
    path.write_text(mutated)


def write_unlisted(rtl, output):
    folder = output / "unlisted_register"
    copy_rtl(rtl, folder)
    path = folder / UNLISTED_FILE
    source = path.read_text()
    if source.count("\nendmodule") != 1:
        raise MutationError(f"{UNLISTED_FILE} does not hold exactly one module")
    path.write_text(source.replace("\nendmodule", UNLISTED_CODE, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", action="store_true", help="print case/proof/task for every sby task")
    parser.add_argument("rtl", nargs="?", type=Path)
    parser.add_argument("output", nargs="?", type=Path)
    arguments = parser.parse_args()

    if arguments.list:
        for name, (proof, _, _) in CASES.items():
            prefix = GATES[proof][3]
            print(f"{name}/{proof}/{prefix}induction")
            print(f"{name}/{proof}/{prefix}pdr")
        return 0
    if arguments.rtl is None or arguments.output is None:
        parser.error("the RTL folder and the output folder are needed")
    if not arguments.rtl.is_dir():
        print(f"mutate.py: no RTL folder {arguments.rtl}", file=sys.stderr)
        return 1

    for name in CASES:
        try:
            write_case(arguments.rtl, arguments.output, name)
        except MutationError as error:
            print(f"mutate.py: {name}: {error}", file=sys.stderr)
            return 1
    try:
        write_unlisted(arguments.rtl, arguments.output)
    except MutationError as error:
        print(f"mutate.py: unlisted_register: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
