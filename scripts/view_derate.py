#!/usr/bin/env python3
"""Add the derate measured by scripts/view_derate.tcl to the slice view's setup and hold values.

    view_derate.py LIBERTY TABLE
"""
import math
import os
import re
import sys

COLUMNS = ["port", "setup_derated", "setup_nominal", "setup_delta", "hold_derated", "hold_nominal", "hold_delta"]
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OTHER_CHECKS = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
VALUES = re.compile(r'^(\s*values\s*\()(.*)(\)\s*;\s*)$')
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"([^"]*)"(\s*;\s*)$')


class Failed(Exception):
    pass


def read_table(path):
    deltas = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise Failed(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise Failed(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            port = fields[0]
            if port in deltas:
                raise Failed(f"{path}:{number}: {port} listed twice")
            row = {}
            for check, column in (("setup", 3), ("hold", 6)):
                try:
                    value = float(fields[column])
                except ValueError:
                    raise Failed(f"{path}:{number}: {check} delta '{fields[column]}' of {port} is no number")
                row[check] = value if math.isfinite(value) else None
            deltas[port] = row
    if not deltas:
        raise Failed(f"{path}: no ports in the table")
    return deltas


def shifted(text, delta, where):
    strings = re.findall(r'"([^"]*)"', text)
    if not strings or re.sub(r'"[^"]*"|[\s,\\]', "", text):
        raise Failed(f"{where}: cannot read values({text})")
    out = []
    for string in strings:
        numbers = []
        for token in string.split(","):
            token = token.strip()
            try:
                value = float(token)
            except ValueError:
                raise Failed(f"{where}: value '{token}' is no number")
            places = len(token.split(".")[1]) if "." in token else 5
            numbers.append(f"{value + delta:.{places}f}")
        out.append('"' + ", ".join(numbers) + '"')
    return ", ".join(out)


def derate(lines, deltas, source):
    stack = []
    timing = None
    patched = {}
    found = {}
    for index, line in enumerate(lines):
        where = f"line {index + 1}"
        comment = COMMENT.match(line)
        if comment and len(stack) == 1:
            if "derate" in comment.group(2):
                raise Failed(f"{where}: the view is derated already ({comment.group(2)})")
            lines[index] = f'{comment.group(1)}"setup and hold derated from {source}"{comment.group(3)}'
            continue
        if "{" in line:
            group = GROUP.match(line)
            if not group:
                raise Failed(f"{where}: cannot read group '{line.strip()}'")
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "timing":
                pins = [name for kind, name in stack if kind == "pin"]
                timing = {"pin": pins[-1] if pins else None, "type": None, "values": []}
            continue
        if "}" in line:
            if line.strip() != "}" or not stack:
                raise Failed(f"{where}: cannot read '{line.strip()}'")
            kind, _ = stack.pop()
            if kind == "timing":
                close_timing(timing, lines, deltas, patched, found)
                timing = None
            continue
        if timing is None:
            continue
        kind = TIMING_TYPE.match(line)
        if kind:
            timing["type"] = kind.group(1)
        if stack[-1][0] in ("rise_constraint", "fall_constraint"):
            if VALUES.match(line):
                timing["values"].append(index)
            elif "values" in line or line.rstrip().endswith("\\"):
                raise Failed(f"{where}: constraint values must sit on one line")
    if stack:
        raise Failed(f"{len(stack)} groups left open at the end")
    return patched, found


def close_timing(timing, lines, deltas, patched, found):
    check_type = timing["type"]
    pin = timing["pin"]
    if check_type not in CHECKS:
        if check_type and check_type.startswith(OTHER_CHECKS):
            raise Failed(f"pin {pin}: {check_type} has no derate here")
        return
    check = CHECKS[check_type]
    found.setdefault(pin, set()).add(check)
    row = deltas.get(pin)
    if row is None:
        raise Failed(f"pin {pin} has a {check_type} check and no row in the table")
    delta = row[check]
    if delta is None:
        raise Failed(f"pin {pin} has a {check_type} check and no {check} slack in the table")
    if not timing["values"]:
        raise Failed(f"pin {pin}: {check_type} has no constraint values")
    for index in timing["values"]:
        head, text, tail = VALUES.match(lines[index]).groups()
        lines[index] = head + shifted(text, delta, f"line {index + 1} ({pin} {check_type})") + tail
        patched[(pin, check)] = patched.get((pin, check), 0) + 1


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    liberty, table = argv[1], argv[2]
    try:
        deltas = read_table(table)
        negative = [f"{port} {check} {row[check]:+.6f} ns" for port, row in sorted(deltas.items())
                    for check in ("setup", "hold") if row[check] is not None and row[check] < 0]
        if negative:
            # For setup the derate lengthens the data path and shortens the capture clock (the
            # reverse for hold), so a check can only lose slack. A gain means the table is wrong.
            raise Failed("negative delta, the derate would loosen these checks: " + "; ".join(negative))
        with open(liberty) as handle:
            lines = handle.read().split("\n")
        patched, found = derate(lines, deltas, os.path.basename(table))
        for port, row in sorted(deltas.items()):
            for check in ("setup", "hold"):
                if row[check] is not None and check not in found.get(port, ()):
                    raise Failed(f"{port} has a {check} delta in the table and no {check}_rising group in {liberty}")
        if not patched:
            raise Failed(f"{liberty}: no setup or hold values changed")
    except (Failed, OSError) as error:
        print(f"view_derate.py: {error}", file=sys.stderr)
        return 1

    partial = f"{liberty}.derating"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(partial, liberty)
    for check in ("setup", "hold"):
        values = sorted(row[check] for port, row in deltas.items() if (port, check) in patched)
        print(f"view_derate.py: {os.path.basename(liberty)} {check} of {len(values)} pins by "
              f"{values[0]:.4f} to {values[-1]:.4f} ns" if values else f"view_derate.py: no {check} checks")
    print(f"view_derate.py: {sum(patched.values())} constraint values changed in {liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
