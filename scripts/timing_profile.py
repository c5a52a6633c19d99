#!/usr/bin/env python3
import collections
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["endpoint", "slack_ps", "end_unit", "start_unit", "start_point", "start_kind", "end_kind",
           "exception", "launch_clock", "capture_clock", "launch_clock_arrival_ps", "capture_clock_arrival_ps"]
BIN_PS = 20.0
HISTOGRAM_TOP_PS = 100.0
BAR_WIDTH = 50
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class ProfileError(Exception):
    pass


# INPUTS

def read_facts(folder):
    path = folder / "run.tsv"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    facts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ProfileError(f"{path}:{number}: expected a key and a value")
        facts[fields[0]] = fields[1]
    for key in ("design", "corner", "parasitics", "clocks", "timer_worst_setup_ps", "timer_tns_ps"):
        if key not in facts:
            raise ProfileError(f"{path} gives no {key}")
    return facts


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ProfileError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ProfileError(f"{where}: '{text}' is not finite")
    return value


def read_endpoints(folder):
    path = folder / "endpoints.tsv"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ProfileError(f"{path} does not begin with the expected header")
    rows = []
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ProfileError(f"{path}:{number_}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["slack"] = number(row["slack_ps"], f"{path}:{number_}")
        rows.append(row)
    if not rows:
        raise ProfileError(f"{path} lists no endpoint")
    return rows


def read_paths(folder):
    path = folder / "paths.json"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    try:
        reports = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ProfileError(f"{path}: {error}") from None
    worst = {}
    for report in reports:
        for check in report.get("checks", []):
            endpoint = check["endpoint"]
            if endpoint not in worst or check["slack"] < worst[endpoint]["slack"]:
                worst[endpoint] = check
    return worst


def read_fanouts(folder):
    path = folder / "fanout.tsv"
    if not path.is_file():
        raise ProfileError(f"{path} is missing")
    fanouts = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            raise ProfileError(f"{path}:{number_}: expected a pin and a load count")
        fanouts[fields[0]] = int(fields[1])
    return fanouts


# TOTALS

def totals(rows):
    failing = [row["slack"] for row in rows if row["slack"] < 0]
    return {"endpoints": len(rows), "failing": len(failing), "worst": min(row["slack"] for row in rows),
            "tns": sum(failing)}


def total_line(label, figures, width):
    return (f"{label:<{width}} {figures['endpoints']:>9} {figures['failing']:>8} "
            f"{figures['worst']:>10.1f} {figures['tns']:>12.1f}")


def grouped(rows, key):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    return sorted(((name, totals(members)) for name, members in groups.items()),
                  key=lambda item: (item[1]["tns"], item[1]["worst"]))


# HISTOGRAM

def histogram(rows):
    worst = min(row["slack"] for row in rows)
    low = min(math.floor(worst / BIN_PS) * BIN_PS, HISTOGRAM_TOP_PS)
    edges = []
    while low < HISTOGRAM_TOP_PS:
        edges.append(low)
        low += BIN_PS
    counts = [0] * (len(edges) + 1)
    for row in rows:
        if row["slack"] >= HISTOGRAM_TOP_PS:
            counts[-1] += 1
        else:
            counts[int((row["slack"] - edges[0]) // BIN_PS)] += 1
    # Bars are scaled to the bins below the top one, which usually holds most
    # endpoints and is cut short.
    largest = max(counts[:-1] + [1]) if len(counts) > 1 else max(counts[-1], 1)
    lines = []
    for index, count in enumerate(counts):
        if index < len(edges):
            label = f"{edges[index]:+6.0f} to {edges[index] + BIN_PS:+6.0f}"
        else:
            label = f"{HISTOGRAM_TOP_PS:+6.0f} and above"
        length = math.ceil(BAR_WIDTH * count / largest) if count else 0
        bar = "#" * min(length, BAR_WIDTH) + (">" if length > BAR_WIDTH else "")
        lines.append(f"  {label:<18} {count:>7}  {bar}")
    return lines


# PATHS

def stages(check, launch_base, fanouts):
    """One row for each cell on the data path, with the wire delay into it and its own delay."""
    points = check["source_path"]
    rows = []
    first = points[0]
    start_delay = first["arrival"] - launch_base
    rows.append({"pin": first["pin"], "cell": first["cell"] if first["instance"] else "(port)",
                 "fanout": fanouts.get(first["pin"]), "wire": 0.0, "delay": start_delay,
                 "arrival": first["arrival"]})
    previous = first["arrival"]
    wire = 0.0
    for point in points[1:]:
        if "capacitance" in point:
            rows.append({"pin": point["pin"], "cell": point["cell"], "fanout": fanouts.get(point["pin"]),
                         "wire": wire, "delay": point["arrival"] - previous, "arrival": point["arrival"]})
            wire = 0.0
        else:
            wire = point["arrival"] - previous
        previous = point["arrival"]
    end = points[-1]
    if "capacitance" not in end or len(points) == 1:
        rows.append({"pin": end["pin"], "cell": end["cell"] if end["instance"] else "(port)",
                     "fanout": None, "wire": wire, "delay": 0.0, "arrival": end["arrival"]})
    return rows


def path_lines(index, count, row, check, facts, fanouts):
    propagated = facts["clocks"] == "propagated"
    launch = row["launch_clock_arrival_ps"]
    capture = row["capture_clock_arrival_ps"]
    launch_base = 0.0
    if propagated and check["type"] != "path_delay" and check.get("source_clock_path"):
        launch_base = check["source_clock_path"][-1]["arrival"]
    table = stages(check, launch_base, fanouts)
    cells = table[1:-1]
    depth = len(cells)
    repeaters = sum(1 for stage in cells if REPEATER.match(stage["cell"]))
    cell_delay = sum(stage["delay"] for stage in cells) * 1e12
    wire_delay = sum(stage["wire"] for stage in table) * 1e12
    kind = row["exception"] if row["exception"] != "none" else "setup"
    repeater_text = f"{repeaters} buffer or inverter" if repeaters == 1 else f"{repeaters} buffers or inverters"
    if row["start_kind"] == "port":
        launch_text = f"input delay on {row['launch_clock'] or 'no clock'}"
    else:
        launch_text = f"launch clock {row['launch_clock'] or '-'} at {launch or '-'} ps"
    lines = [f"  {index} of {count}: slack {row['slack']:.1f} ps ({kind}), "
             f"logic depth {depth} including {repeater_text}",
             f"    start {row['start_point']} ({row['start_kind']}, {row['start_unit']}), {launch_text}",
             f"    end   {row['endpoint']} ({row['end_kind']}), "
             f"capture clock {row['capture_clock'] or '-'} at {capture or '-'} ps",
             f"    launch {table[0]['delay'] * 1e12:.1f} ps, cells {cell_delay:.1f} ps, wires {wire_delay:.1f} ps, "
             f"arrival {check['data_arrival_time'] * 1e12:.1f} ps, required {check['required_time'] * 1e12:.1f} ps, "
             f"setup {check.get('margin', 0.0) * 1e12:.1f} ps",
             f"    {'wire':>6} {'cell':>6} {'arrival':>8} {'fanout':>6}  {'type':<24} pin"]
    for stage in table:
        fanout = "" if stage["fanout"] is None else str(stage["fanout"])
        lines.append(f"    {stage['wire'] * 1e12:6.1f} {stage['delay'] * 1e12:6.1f} {stage['arrival'] * 1e12:8.1f} "
                     f"{fanout:>6}  {stage['cell']:<24} {stage['pin']}")
    return lines


# REPORT

def profile(folder):
    facts = read_facts(folder)
    rows = read_endpoints(folder)
    checks = read_paths(folder)
    fanouts = read_fanouts(folder)
    overall = totals(rows)

    # The endpoint list must add up to the timer's own figures.
    timer_worst = number(facts["timer_worst_setup_ps"], "run.tsv timer_worst_setup_ps")
    timer_tns = number(facts["timer_tns_ps"], "run.tsv timer_tns_ps")
    if abs(overall["worst"] - timer_worst) > 0.1:
        raise ProfileError(f"worst endpoint slack {overall['worst']:.1f} ps, the timer's {timer_worst:.1f} ps")
    if abs(overall["tns"] - timer_tns) > 0.5 + 0.05 * overall["failing"]:
        raise ProfileError(f"endpoint TNS {overall['tns']:.1f} ps, the timer's {timer_tns:.1f} ps")

    periods = ", ".join(f"{key[7:]} {value} ps" for key, value in facts.items() if key.startswith("period_"))
    lines = [f"Timing profile of {facts['design']}: setup at {facts['corner']}",
             "",
             f"database     {facts.get('database', '-')}",
             f"constraints  {facts.get('sdc', '-')} ({periods})",
             f"parasitics   {facts['parasitics']}",
             f"clocks       {facts['clocks']}"]
    if facts["clocks"] == "ideal":
        lines.append("             (no tree is built, so every clock arrival is its ideal edge, 0 ps)")
    lines += [f"endpoints    {overall['endpoints']} timed, {overall['failing']} failing, "
              f"WNS {overall['worst']:.1f} ps, TNS {overall['tns']:.1f} ps",
              ""]

    width = max(12, max(len(row["end_unit"]) for row in rows))
    header = f"{'':<{width}} {'endpoints':>9} {'failing':>8} {'WNS (ps)':>10} {'TNS (ps)':>12}"
    lines += ["1. Setup by unit of the endpoint", header, total_line("all", overall, width)]
    for name, figures in grouped(rows, lambda row: row["end_unit"]):
        lines.append(total_line(name, figures, width))
    lines.append("")

    kind_width = 40
    header = f"{'':<{kind_width}} {'endpoints':>9} {'failing':>8} {'WNS (ps)':>10} {'TNS (ps)':>12}"
    lines += ["2. Setup by start and end kind", header]
    for name, figures in grouped(rows, lambda row: (row["start_kind"], row["end_kind"], row["exception"])):
        label = f"{name[0]} to {name[1]}" + ("" if name[2] == "none" else f", {name[2]}")
        lines.append(total_line(label, figures, kind_width))
    lines.append("")

    lines += [f"3. Setup slack histogram ({BIN_PS:.0f} ps bins)"] + histogram(rows) + [""]

    lines.append(f"4. Worst paths of each unit ({facts.get('paths_per_unit', '?')} a unit; delays in ps)")
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[row["end_unit"]].append(row)
    for name, figures in grouped(rows, lambda row: row["end_unit"]):
        chosen = [row for row in sorted(by_unit[name], key=lambda row: row["slack"]) if row["endpoint"] in checks]
        chosen = chosen[:int(facts.get("paths_per_unit", "3"))]
        if not chosen:
            raise ProfileError(f"paths.json holds no path of unit {name}")
        lines.append(f"{name}: WNS {figures['worst']:.1f} ps, TNS {figures['tns']:.1f} ps")
        for index, row in enumerate(chosen, 1):
            lines += path_lines(index, len(chosen), row, checks[row["endpoint"]], facts, fanouts)
        lines.append("")

    if facts["corner"] == "ff":
        for key in ("hold_worst_ps", "hold_tns_ps", "hold_failing"):
            if key not in facts:
                raise ProfileError(f"run.tsv gives no {key} at ff")
        lines += ["5. Hold at ff",
                  f"worst slack {facts['hold_worst_ps']} ps, TNS {facts['hold_tns_ps']} ps, "
                  f"{facts['hold_failing']} failing endpoints", ""]

    (folder / "profile.txt").write_text("\n".join(lines))
    return overall


def main():
    if len(sys.argv) != 2:
        print("FAIL timing_profile: usage: timing_profile.py FOLDER")
        return 1
    folder = Path(sys.argv[1])
    try:
        overall = profile(folder)
    except ProfileError as error:
        print(f"FAIL timing_profile: {error}")
        return 1
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"FAIL timing_profile: malformed input in {folder}: {type(error).__name__} {error}")
        return 1
    print(f"timing_profile: {overall['endpoints']} endpoints, {overall['failing']} failing, "
          f"WNS {overall['worst']:.1f} ps, TNS {overall['tns']:.1f} ps; {folder / 'profile.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
