#!/usr/bin/env python3
"""Slew and capacitance misses of a sign-off run away from the pads.

    core_electrical.py RUN_FOLDER

The pad rows of signoff/pending hold each electrical item of a mode and corner open as a
whole, so a core pin over its limit in the same item would be held open with them. This
reads every timing/MODE/CORNER/max_slew.rpt and max_capacitance.rpt of the run and fails on
any violated pin that is not a pad cell's pad pin, a bond pad's pin or a chip port.
An input pad's pad pin is judged too, against the max_transition that the kit's pad Liberty
gives that pin at the report's corner, since the SDC's own limit can't be lifted there.
Exit 1 on such a pin, 2 when a report, the pad Liberty or a pad's cell is missing.
"""
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAD = re.compile(r"^(IO_BOND_)?u_pad_\d+_\w+\.u_pad/pad$")
ROW = re.compile(r"^(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+\(VIOLATED\)$")
IO_VIEWS = {"slow": "slow_1p08V_3p0V_125C", "typ": "typ_1p2V_3p3V_25C", "fast": "fast_1p32V_3p6V_m40C"}


class CannotRun(Exception):
    pass


def group(text, start):
    """The body of the Liberty group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise CannotRun("unbalanced braces after character %d" % start)


def pad_cells():
    """Kit cell of each pad instance, from the chip's RTL and its pad wrappers."""
    wrappers = {}
    for path in glob.glob(os.path.join(ROOT, "rtl", "pad_*.sv")):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        cell = re.search(r"^\s*(sg13g2_IOPad\w+)\s+u_pad\b", text, re.M)
        if module and cell:
            wrappers[module.group(1)] = cell.group(1)
    path = os.path.join(ROOT, "rtl", "peafowl_chip.sv")
    if not wrappers or not os.path.isfile(path):
        raise CannotRun("no pad wrappers under %s/rtl or no %s" % (ROOT, path))
    with open(path) as handle:
        text = handle.read()
    return {name: wrappers[module] for module, name in re.findall(r"^\s*(?:\(\*.*?\*\)\s*)?(\w+)\s+(u_pad_\d+_\w+)\b", text, re.M)
            if module in wrappers}


def pad_pin_limits(corner):
    """max_transition of each pad cell's pad pin in the pad Liberty of a corner, in ns, for the
    cells that give that pin one."""
    view = IO_VIEWS.get(corner.split("_")[0])
    if view is None:
        raise CannotRun("corner %s is none of %s" % (corner, ", ".join(IO_VIEWS)))
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib",
                        "sg13g2_io_%s.lib" % view)
    if not os.path.isfile(path):
        raise CannotRun("no pad Liberty %s" % path)
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'^\s*time_unit\s*:\s*"1ns"', text, re.M):
        raise CannotRun("%s does not count time in ns" % path)
    limits = {}
    for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        body = group(text, cell.end())
        for pin in re.finditer(r"\bpin\s*\(\s*\"?pad\"?\s*\)", body):
            found = re.search(r"^\s*max_transition\s*:\s*([0-9.eE+-]+)", group(body, pin.end()), re.M)
            if found:
                limits[cell.group(1)] = float(found.group(1))
    if not limits:
        raise CannotRun("%s gives no pad pin a max_transition" % path)
    return limits


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    run = sys.argv[1]
    reports = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "max_slew.rpt")) +
                     glob.glob(os.path.join(run, "timing", "*", "*", "max_capacitance.rpt")))
    if len(reports) < 2:
        print("core_electrical: no max_slew.rpt or max_capacitance.rpt under %s/timing" % run)
        return 2
    misses = []
    judged = []
    cells = None
    limits = {}
    try:
        for report in reports:
            with open(report) as handle:
                text = handle.read()
            if "Pin" not in text or "Limit" not in text:
                print("core_electrical: no table in %s" % report)
                return 2
            corner = os.path.basename(os.path.dirname(report))
            where = os.path.relpath(report, run)
            for line in text.splitlines():
                match = ROW.match(line.strip())
                if not match:
                    continue
                pin, slew = match.group(1), float(match.group(3))
                if "/" not in pin:
                    continue
                if not PAD.match(pin):
                    misses.append("%s: %s %s against %s" % (where, pin, match.group(3), match.group(2)))
                    continue

                # input pads' pins, against the kit's limit
                if pin.startswith("IO_BOND_") or not report.endswith("max_slew.rpt"):
                    continue
                if cells is None:
                    cells = pad_cells()
                instance = pin.split(".u_pad/")[0]
                if instance not in cells:
                    raise CannotRun("%s names %s, which the chip's RTL does not place" % (where, instance))
                if corner not in limits:
                    limits[corner] = pad_pin_limits(corner)
                kit = limits[corner].get(cells[instance])
                if kit is None:
                    continue
                judged.append(pin)
                if slew > kit:
                    misses.append("%s: %s %s against the kit's %g (%s)" % (where, pin, match.group(3), kit, cells[instance]))
    except (CannotRun, OSError, ValueError) as error:
        print("core_electrical: cannot run: %s" % error)
        return 2
    misses = sorted(set(misses))
    for miss in misses:
        print("miss: %s" % miss)
    print("core_electrical: %d reports read, %d input pad pins over the SDC's limit held to the kit's, "
          "%d pins over a limit" % (len(reports), len(set(judged)), len(misses)))
    print("CORE ELECTRICAL %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
