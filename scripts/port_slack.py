#!/usr/bin/env python3
# Port slack tables

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))

# Row kinds of sign-off's timing table
KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest",
         "port", "reference", "register", "sdc", "sink", "slack", "width", "worst"}

# Checks of a slack row, by the side they count on
CHECKS = {"setup": "max", "recovery": "max", "output setup": "max",
          "hold": "min", "removal": "min", "output hold": "min"}

# Port groups of each level, by bus name without its index
# The partition's groups are the rows of its port budget table in the
# specification. The top's last group takes every port that no other names.
GROUPS = {
    "lpa_channel": [
        ("``beat_valid``, ``beat_data``", ["beat_valid", "beat_data"]),
        ("``cap_*``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rec_credit``, "
         "``chan_id``, ``rst_n``, ``scan_in``",
         ["cap_*", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "rec_credit", "chan_id", "rst_n",
          "scan_in"]),
        ("``rec_valid``, ``rec_data``, ``rec_horizon``, ``evt_*``, ``cfg_ack``, ``cfg_error``, "
         "``cfg_rdata``, ``sts_*``, ``scan_out``",
         ["rec_valid", "rec_data", "rec_horizon", "evt_*", "cfg_ack", "cfg_error", "cfg_rdata", "sts_*",
          "scan_out"]),
    ],
    "lpa_top": [
        ("``rec_*``", ["rec_*"]),
        ("``trig_*``", ["trig_*"]),
        ("``apb_p*``", ["apb_p*"]),
        ("other ports", ["*"]),
    ],
}


def say(text):
    print(f"port_slack: {text}", file=sys.stderr, flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(level, port):
    for index, (_, patterns) in enumerate(GROUPS[level]):
        if any(fnmatch.fnmatchcase(bus_name(port), pattern) for pattern in patterns):
            return index
    return None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_table(path):
    """Ports, port budgets and slack rows of one sign-off timing table."""
    if not path.is_file():
        fail(f"no timing table {path}")
    ports = {}
    budgets = []
    paths = []
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                fail(f"{where}: row after the end row")
            if kind not in KINDS:
                fail(f"{where}: unknown row kind '{kind}'")

            if kind == "end":
                ended = True

            elif kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    fail(f"{where}: port row without a name and direction")
                ports[fields[1]] = fields[2]

            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                if len(fields) < 4 or not fields[-1].startswith("ports:"):
                    fail(f"{where}: {fields[1]} row without a value and its ports")
                value = number(fields[2], where)
                sides = [side for side in ("min", "max") if f"-{side}" in fields] or ["min", "max"]
                direction = "in" if fields[1] == "set_input_delay" else "out"
                for item in fields[-1].split(" "):
                    if not item.startswith("ports:"):
                        fail(f"{where}: '{item}' is not a port")
                    for side in sides:
                        budgets.append((item[len("ports:"):], direction, side, value))

            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{where}: slack row has {len(fields)} fields, not 7")
                _, side, check, to_port, slack, endpoint, startpoint = fields
                if CHECKS.get(check) != side:
                    fail(f"{where}: unknown check '{side} {check}'")
                if to_port not in ("0", "1") or (to_port == "1") != check.startswith("output"):
                    fail(f"{where}: output flag '{to_port}' does not match the check '{check}'")
                if not endpoint or not startpoint:
                    fail(f"{where}: slack row without its endpoint or startpoint")
                paths.append((line_number, side, number(slack, where), endpoint, startpoint, to_port == "1"))

    if not ended:
        fail(f"{path} has no end row, so it is cut short")
    return ports, budgets, paths


def ports_of(path, ports, where):
    """Ports at either end of a path: a startpoint with no pin, an output endpoint."""
    _, _, _, endpoint, startpoint, to_port = path
    found = []
    if "/" not in startpoint:
        if startpoint not in ports:
            fail(f"{where}: startpoint '{startpoint}' is neither a pin nor a port")
        found.append(startpoint)
    if to_port:
        if ports.get(endpoint) != "output":
            fail(f"{where}: endpoint '{endpoint}' of an output check is not an output port")
        found.append(endpoint)
    return found


def budget_text(values):
    """Budgets of a group by direction, as in 'in 4.0, out 4.3', or one figure for both."""
    if len({value for _, value in values}) == 1:
        return f"{next(iter(values))[1]:.1f}"
    parts = []
    for direction in ("in", "out"):
        chosen = sorted({value for item, value in values if item == direction})
        if chosen:
            span = f"{chosen[0]:.1f}" if len(chosen) == 1 else f"{chosen[0]:.1f} to {chosen[-1]:.1f}"
            parts.append(f"{direction} {span}")
    return ", ".join(parts)


def slack_text(value):
    return f"{value:+.3f}"


def collect(level, folder):
    """Worst setup and hold slack of each group, mode and corner, with its budgets."""
    groups = GROUPS[level]
    table = {}
    for mode in MODES:
        for corner, corner_name in CORNERS:
            path = folder / "timing" / mode / corner_name / "sta.tsv"
            say(f"reading {path}")
            ports, budgets, paths = read_table(path)

            # Budgets by group
            budgeted = set()
            limits = [{"max": set(), "min": set(), "buses": set()} for _ in groups]
            for port, direction, side, value in budgets:
                if port not in ports:
                    fail(f"{path}: budget on '{port}', which the table lists as no port")
                index = group_of(level, port)
                if index is None:
                    fail(f"{path}: port {port} has a budget but belongs to no group")
                budgeted.add(port)
                limits[index][side].add((direction, value))
                limits[index]["buses"].add(bus_name(port))

            # Worst slack by group
            # The table keeps only the worst path into each endpoint. A port's
            # path into an endpoint that a worse path from elsewhere also
            # reaches is not listed, so a group's figure is the worst of the
            # listed paths.
            worst = [{"max": None, "min": None} for _ in groups]
            counted = 0
            for path_row in paths:
                line_number, side, slack = path_row[:3]
                found = [port for port in ports_of(path_row, ports, f"{path}:{line_number}") if port in budgeted]
                for index in {group_of(level, port) for port in found}:
                    if worst[index][side] is None or slack < worst[index][side]:
                        worst[index][side] = slack
                counted += bool(found)
            say(f"{mode} {corner}: {len(paths)} paths, {counted} of them at ports with a budget, "
                f"{len(ports) - len(budgeted)} of {len(ports)} ports without a budget")

            for index, (label, _) in enumerate(groups):
                applies = limits[index]["max"] or limits[index]["min"]
                for side, check in (("max", "setup"), ("min", "hold")):
                    if applies and worst[index][side] is None:
                        fail(f"{path}: no {check} path at {label.replace('``', '')}, which has a budget")
                entry = table.setdefault((index, mode), {"max": set(), "min": set(), "buses": set(), "slack": {}})
                for key in ("max", "min", "buses"):
                    entry[key] |= limits[index][key]
                entry["slack"][corner] = worst[index]
    return table


def write_rst(level, run, folder, table):
    corners = [corner for corner, _ in CORNERS]
    header = ["Ports", "Mode", "Budget, max", "Budget, min"] \
        + [f"Setup, {corner}" for corner in corners] + [f"Hold, {corner}" for corner in corners]
    lines = [
        f".. Generated by scripts/port_slack.py from run {run} (sign-off tables in {folder}/timing). Do not edit.",
        "",
        f".. list-table:: Worst port slack of ``{level}``, run {run} (ns)",
        "   :header-rows: 1",
        "",
    ]
    rows = [header]
    for index, (label, patterns) in enumerate(GROUPS[level]):
        for mode in MODES:
            entry = table[(index, mode)]
            if patterns == ["*"] and entry["buses"]:
                label = ", ".join(f"``{bus}``" for bus in sorted(entry["buses"]))
            if not entry["max"] and not entry["min"]:
                rows.append([label, mode, "none", "none"] + ["not budgeted"] * (2 * len(corners)))
                continue
            rows.append([label, mode, budget_text(entry["max"]) or "none", budget_text(entry["min"]) or "none"]
                        + [slack_text(entry["slack"][corner]["max"]) for corner in corners]
                        + [slack_text(entry["slack"][corner]["min"]) for corner in corners])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n", len(rows) - 1


def main():
    parser = argparse.ArgumentParser(description="Print the worst port slack of each port group as a table.")
    parser.add_argument("level", choices=sorted(GROUPS), help="level whose sign-off tables are read")
    parser.add_argument("folder", type=Path, help="sign-off folder of the level, such as build/signoff/lpa_channel")
    parser.add_argument("--run", required=True, help="run that wrote the sign-off folder, as in the runs table")
    parser.add_argument("--output", type=Path, help="file to write instead of standard output")
    args = parser.parse_args()

    table = collect(args.level, args.folder)
    text, count = write_rst(args.level, args.run, args.folder, table)

    # Write the file only once every table has been read
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        scratch = args.output.with_name(args.output.name + ".part")
        scratch.write_text(text)
        os.replace(scratch, args.output)
        say(f"wrote {args.output}, {count} rows")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
