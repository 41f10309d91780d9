#!/usr/bin/env python3
import argparse
import os
import re
import sys

LABELS = (
    "clock source latency",
    "clock network delay (propagated)",
    "clock network delay (ideal)",
    "data arrival time",
    "data required time",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library hold time",
    "library recovery time",
    "library removal time",
    "max_delay",
    "min_delay",
    "input external delay",
    "output external delay",
    "time borrowed from endpoint",
)
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class ReportError(Exception):
    pass


# REPORT ROWS
def parse_row(text, where):
    tokens = text.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if not numbers:
        raise ReportError(f"{where}: no figures in line: {text.strip()}")
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
        rest = " ".join(tokens)
        if rest in ("input external delay", "output external delay"):
            return {"kind": "label", "label": rest, "values": numbers}
        match = re.match(r"^(\S+)(?: \((.+)\))?$", rest)
        if not match or len(numbers) < 3:
            raise ReportError(f"{where}: can't read pin line: {text.strip()}")
        return {"kind": "pin", "pin": match.group(1), "time": numbers[-1]}
    rest = " ".join(tokens)
    if rest in LABELS or EDGE.match(rest) or rest in ("slack (MET)", "slack (VIOLATED)"):
        return {"kind": "label", "label": rest, "values": numbers}
    raise ReportError(f"{where}: unknown line: {text.strip()}")


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{where}: path before it has no slack line")
            current = {"start": line.split()[1], "rows": [], "line": number}
            continue
        if current is None:
            if stripped and not stripped.startswith("[WARNING"):
                raise ReportError(f"{where}: line outside a path: {stripped}")
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = stripped.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            current["type"] = stripped.split(": ", 1)[1]
        elif stripped.startswith("(") or not stripped or set(stripped) == {"-"} \
                or stripped.startswith("Fanout"):
            pass
        else:
            row = parse_row(line, where)
            current["rows"].append(row)
            if row["kind"] == "label" and row["label"].startswith("slack"):
                for key in ("end", "group", "type"):
                    if key not in current:
                        raise ReportError(f"{path}:{current['line']}: path has no {key}")
                paths.append(current)
                current = None
    if current is not None:
        raise ReportError(f"{path}: last path has no slack line")
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


# CLOCK PATHS
def clock_pins(rows, owner):
    edge_time = None
    pins = []
    for row in rows:
        if row["kind"] == "label" and EDGE.match(row["label"]):
            edge_time = row["values"][-1]
        elif row["kind"] == "pin":
            pins.append(row)
            if row["pin"].startswith(owner + "/"):
                return edge_time, pins
    return edge_time, None


def analyse(path, early, late, report):
    rows = path["rows"]
    labels = [row.get("label") for row in rows]
    if "data arrival time" not in labels or "data required time" not in labels:
        raise ReportError(f"{report}:{path['line']}: path has no arrival or required time")
    split = labels.index("data arrival time")
    required = labels.index("data required time")
    launch_edge, launch = clock_pins(rows[:split], path["start"])
    capture_edge, capture = clock_pins(rows[split + 1:required], path["end"])
    slack = rows[-1]["values"][-1]
    result = {"start": path["start"], "end": path["end"], "group": path["group"],
              "slack": slack, "two_sided": False}
    if not launch or not capture or len(launch) < 2 or len(capture) < 2:
        return result
    if launch_edge is None or capture_edge is None:
        raise ReportError(f"{report}:{path['line']}: path has no clock edge line")

    common = -1
    for index in range(min(len(launch), len(capture)) - 1):
        if launch[index]["pin"] != capture[index]["pin"]:
            break
        common = index
    if common < 0:
        shared_launch = shared_capture = 0.0
        common_pin = "-"
    else:
        shared_launch = launch[common]["time"] - launch_edge
        shared_capture = capture[common]["time"] - capture_edge
        common_pin = launch[common]["pin"]
    launch_unshared = launch[-1]["time"] - launch_edge - shared_launch
    capture_unshared = capture[-1]["time"] - capture_edge - shared_capture

    # Setup takes the launch clock late and the capture clock early, hold the reverse.
    # The printed delays are already derated, so the nominal is backed out.
    if path["type"] == "max":
        cost = launch_unshared * (1 - 1 / late) + capture_unshared * (1 / early - 1)
    elif path["type"] == "min":
        cost = launch_unshared * (1 / early - 1) + capture_unshared * (1 - 1 / late)
    else:
        raise ReportError(f"{report}:{path['line']}: path has path type {path['type']}")

    crpr = [row["values"][0] for row in rows[split + 1:required]
            if row["kind"] == "label" and row["label"] == "clock reconvergence pessimism"]
    result.update(two_sided=True, common=common_pin, shared_delay=shared_launch,
                  launch=launch_unshared, capture=capture_unshared, cost=cost,
                  crpr=abs(crpr[0]) if crpr else 0.0, shared=abs(shared_launch - shared_capture))
    return result


def derates(folder):
    path = os.path.join(folder, "effective.sdc")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise ReportError(f"{path}: no design-wide early and late derate")
    return found["early"], found["late"]


# TABLE
COLUMNS = ("mode", "corner", "check", "startpoint", "endpoint", "last common pin",
           "shared ps", "launch unshared ps", "capture unshared ps", "derate cost ps",
           "CRPR credit ps", "late - early at common pin ps", "slack ps")


def table_rows(timing, modes, corners):
    rows = []
    notes = []
    for mode in modes:
        for corner in corners:
            folder = os.path.join(timing, mode, corner)
            early, late = derates(folder)
            for check in ("setup", "hold"):
                report = os.path.join(folder, check + ".rpt")
                results = [analyse(path, early, late, report) for path in read_paths(report)]
                sided = [result for result in results if result["two_sided"]]
                if not sided:
                    raise ReportError(f"{report}: no path with both clock paths")
                worst = min(sided, key=lambda result: result["slack"])
                overall = min(results, key=lambda result: result["slack"])
                if overall is not worst and overall["slack"] < worst["slack"]:
                    notes.append((f"{mode} {corner} {check}", overall["start"], overall["end"],
                                  overall["group"], f"{overall['slack'] * 1000:.1f}"))
                figures = [f"{worst[key] * 1000:.1f}" for key in
                           ("shared_delay", "launch", "capture", "cost", "crpr", "shared", "slack")]
                rows.append((mode, corner, check, worst["start"], worst["end"], worst["common"],
                             *figures))
    return rows, notes


def print_text(rows, notes):
    widths = [max(len(str(row[index])) for row in rows + [COLUMNS])
              for index in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for case, start, end, group, slack in notes:
        print(f"note: {case}: the worst path in the report is {start} to {end} "
              f"({group}, {slack} ps), without a clock path on both sides")


def print_rst(rows, notes):
    print(".. csv-table::")
    print("   :header: " + ", ".join(f'"{name}"' for name in COLUMNS))
    print()
    for row in rows:
        cells = [f"``{cell}``" if index in (3, 4, 5) and cell != "-" else cell
                 for index, cell in enumerate(row)]
        print("   " + ", ".join(f'"{cell}"' for cell in cells))
    for case, start, end, group, slack in notes:
        print()
        print(f"{case[0].upper()}{case[1:]}: the worst path in the report is ``{start}`` "
              f"to ``{end}`` ({group}, {slack} ps), without a clock path on both sides.")


def main():
    parser = argparse.ArgumentParser(description="Shared and unshared clock path of the worst "
                                     "setup and hold paths in sign-off's timing reports")
    parser.add_argument("--timing", default="build/signoff/full/timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--rst", action="store_true", help="print an RST csv-table")
    options = parser.parse_args()

    try:
        rows, notes = table_rows(options.timing, options.modes, options.corners)
    except (ReportError, OSError) as error:
        print(f"ocv_table: FAIL: {error}", file=sys.stderr)
        return 1
    if options.rst:
        print_rst(rows, notes)
    else:
        print(f"source: {options.timing}")
        print_text(rows, notes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
