#!/usr/bin/env python3
"""Partition port budgets derived from the routed tops' measurements.

Each measurement file (constraints/gso_stream/measured/*.csv) holds the worst
of the four instances for each interface group of one routed top, as the
first table of scripts/budget_table.py gives it. The budget of each figure
takes the most demanding of all measurements with the margin on the
demanding side, for maxima and minima alike:

* a maximum (input arrival or output external delay, at SS) is the largest
  figure plus the margin, rounded up to the ps;
* a minimum (input arrival or output hold requirement, at FF) is the smallest
  figure minus the margin, rounded down to the ps. For an output the most
  negative figure is the most demanding: its negation is how long after the
  mean clock arrival the top needs the output to hold.

Without --check the script prints the budgets. With --check it compares them
with the partition's constraints (set_port_budget lines) and its sign-off
configuration ([[timing.port]] entries of mode func or of every mode), and
fails on any figure that differs, is missing or does not parse.
"""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["input_max", "input_min", "output_max", "output_min"]
# Interface group: the port pattern of its set_port_budget line and the first
# name of its [[timing.port]] entry
GROUPS = {
    "lanes": ("in*_valid", "in*_valid"),
    "credits": ("credit[*]", "credit*"),
    "order": ("order_valid", "order_valid"),
    "config_ready": ("config_ready", "config_ready"),
    "stream_output": ("out_ready", "out_ready"),
    "core_reset": ("core_rst_n", "core_rst_n"),
    "ring": ("ring_in_valid", "ring_in_valid"),
    "scan_core": ("scan_in[0]", "scan_in[0]"),
    "scan_ring": ("scan_in[1]", "scan_in[1]"),
}


def fail(message):
    print(f"FAIL budget derive: {message}")
    sys.exit(1)


def read_measurement(path):
    figures = {}
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["group"] + COLUMNS:
        fail(f"{path}: header {reader.fieldnames} is not group,{','.join(COLUMNS)}")
    for row in reader:
        if row["group"] not in GROUPS:
            fail(f"{path}: unknown group {row['group']}")
        for column in COLUMNS:
            text = row[column].strip()
            if text == "":
                continue
            try:
                figures[(row["group"], column)] = float(text)
            except ValueError:
                fail(f"{path}: group {row['group']} {column}: cannot parse {text!r}")
    if not figures:
        fail(f"{path} holds no figure")
    return figures


def derive(measurements, margin):
    budgets = {}
    for group in GROUPS:
        for column in COLUMNS:
            values = [m[(group, column)] for m in measurements if (group, column) in m]
            if not values:
                continue
            if column.endswith("max"):
                budgets[(group, column)] = math.ceil(round(max(values) + margin, 6))
            else:
                budgets[(group, column)] = math.floor(round(min(values) - margin, 6))
    return budgets


def number(text):
    text = text.strip()
    if text in ('""', "{}"):
        return None
    match = re.fullmatch(r"\[expr \{(-?\d+) \+ \$scan_shift\}\]", text)
    if match:
        return int(match.group(1))
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    raise ValueError(text)


def read_sdc(path):
    found = {}
    for number_, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("set_port_budget "):
            continue
        match = re.fullmatch(r"set_port_budget \S+ \{([^}]*)\} (.*)", line.strip())
        if not match:
            fail(f"{path} line {number_}: cannot parse: {line}")
        ports = match.group(1).split()
        fields = re.findall(r'\[expr \{[^}]*\}\]|""|\S+', match.group(2))
        if len(fields) != 4:
            fail(f"{path} line {number_}: expected four figures: {line}")
        try:
            values = [number(field) for field in fields]
        except ValueError as error:
            fail(f"{path} line {number_}: cannot parse figure {error}")
        for group, (pattern, _) in GROUPS.items():
            if ports[0] == pattern:
                found[group] = dict(zip(["input_min", "input_max", "output_min", "output_max"], values))
    return found


def read_toml(path):
    found = {}
    data = tomllib.loads(Path(path).read_text())
    for entry in data.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        for group, (_, name) in GROUPS.items():
            if entry.get("name", [None])[0] == name:
                figures = {}
                for direction in ("input", "output"):
                    pair = entry.get(f"{direction}_ns")
                    if pair is not None:
                        figures[f"{direction}_min"] = round(pair[0] * 1000)
                        figures[f"{direction}_max"] = round(pair[1] * 1000)
                found[group] = figures
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("measurements", nargs="+", help="measurement CSV files, one per routed top")
    parser.add_argument("--margin", type=float, default=10.0, help="margin in ps (default 10)")
    parser.add_argument("--check", action="store_true", help="compare with --sdc and --toml")
    parser.add_argument("--sdc", default="constraints/gso_stream/common.sdc")
    parser.add_argument("--toml", default="signoff/gso_stream.toml")
    arguments = parser.parse_args()
    budgets = derive([read_measurement(path) for path in arguments.measurements], arguments.margin)
    if not arguments.check:
        print(f"{'group':<16}" + "".join(f"{column:>12}" for column in COLUMNS))
        for group in GROUPS:
            cells = [budgets.get((group, column)) for column in COLUMNS]
            print(f"{group:<16}" + "".join(f"{'' if value is None else value:>12}" for value in cells))
        return
    sources = {arguments.sdc: read_sdc(arguments.sdc), arguments.toml: read_toml(arguments.toml)}
    misses = []
    for (group, column), budget in sorted(budgets.items()):
        for source, found in sources.items():
            have = found.get(group, {}).get(column)
            if have != budget:
                misses.append(f"{source}: {group} {column} is {have}, the rule gives {budget}")
    for miss in misses:
        print(f"FAIL budget derive: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS budget derive: {len(budgets)} figures of {len(arguments.measurements)} measurements, "
          f"{arguments.margin:g} ps of margin, agree with {arguments.sdc} and {arguments.toml}")


if __name__ == "__main__":
    main()
