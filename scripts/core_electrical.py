#!/usr/bin/env python3
"""Slew and capacitance misses of a sign-off run away from the pads.

    core_electrical.py RUN_FOLDER

The pad rows of signoff/pending hold each electrical item of a mode and corner open as a
whole, so a core pin over its limit in the same item would be held open with them. This
reads every timing/MODE/CORNER/max_slew.rpt and max_capacitance.rpt of the run and fails on
any violated pin that is not a pad cell's pad pin, a bond pad's pin or a chip port.
Exit 1 on such a pin, 2 when a report is missing or has no table.
"""
import glob
import os
import re
import sys

PAD = re.compile(r"^(IO_BOND_)?u_pad_\d+_\w+\.u_pad/pad$")
ROW = re.compile(r"^(\S+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+\(VIOLATED\)$")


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
    for report in reports:
        with open(report) as handle:
            text = handle.read()
        if "Pin" not in text or "Limit" not in text:
            print("core_electrical: no table in %s" % report)
            return 2
        for line in text.splitlines():
            match = ROW.match(line.strip())
            if not match:
                continue
            pin = match.group(1)
            if PAD.match(pin) or "/" not in pin:
                continue
            misses.append("%s: %s %s against %s" % (os.path.relpath(report, run), pin, match.group(3), match.group(2)))
    misses = sorted(set(misses))
    for miss in misses:
        print("miss: %s" % miss)
    print("core_electrical: %d reports read, %d core pins over a limit" % (len(reports), len(misses)))
    print("CORE ELECTRICAL %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
