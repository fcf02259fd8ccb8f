#!/usr/bin/env python3
"""Measure every irq and pkt_det pulse at the pads against the 16-cycle minimum.

Icarus runs tests/irq/irq_hold_tb.sv on the chip's RTL, which asks for the shortest pulses
that irq_ctrl can be given, and logs each pad edge. A pulse shorter than 16 core cycles
fails, and so does an X or a run in which a pad never pulses.

    irq_hold_check.py [--rtl DIR] [--work DIR]

Exit status 0 when every pulse holds, 1 on a short pulse, 2 when the check cannot run.
"""
import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 10
HOLD_CYCLES = 16
PADS = ("irq", "pkt_det")
SRAMS = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
         "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
         "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


class CannotRun(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            raise CannotRun("%s failed (see %s):\n%s" % (os.path.basename(command[0]), log, handle.read()[-3000:]))


def build(rtl, work):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CannotRun("%s is not on PATH" % tool)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not os.path.isdir(pdk):
        raise CannotRun("PDK_ROOT is not set to the kit")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    if not os.path.exists(os.path.join(rtl, "peafowl_pkg.sv")):
        raise CannotRun("no peafowl_pkg.sv in %s" % rtl)

    # models and RTL
    mux = os.path.join(work, "sg13g2_mux2_2.v")
    run([sys.executable, os.path.join(ROOT, "scripts", "liberty_models.py"),
         os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"), mux,
         "--cells", "sg13g2_mux2_2", "sg13g2_and2_1"], os.path.join(work, "models.log"))
    copy = os.path.join(work, "rtl")
    run([sys.executable, os.path.join(ROOT, "scripts", "icarus_rtl.py"), rtl, copy], os.path.join(work, "rtl.log"))
    package = os.path.join(copy, "peafowl_pkg.sv")
    sources = [package] + [path for path in sorted(glob.glob(os.path.join(copy, "*.sv"))) if path != package]
    sources += [mux, os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    sources += [os.path.join(kit, "sg13g2_sram", "verilog", name + ".v") for name in SRAMS]
    for path in sources:
        if not os.path.exists(path):
            raise CannotRun("no %s" % path)

    image = os.path.join(work, "irq_hold.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "irq_hold_tb", "-o", image] + sources +
        [os.path.join(ROOT, "tests", "irq", "irq_hold_tb.sv")], os.path.join(work, "build.log"))
    return image


def pulses(log):
    """High pulses of each pad between the bench's start and end marks, in nanoseconds."""
    found = {pad: [] for pad in PADS}
    level = {pad: None for pad in PADS}
    rise = {}
    start = end = None
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("start", "end") and fields[1].isdigit():
                if fields[0] == "start":
                    start = int(fields[1])
                else:
                    end = int(fields[1])
                continue
            if len(fields) != 3 or fields[0] not in PADS or not fields[2].isdigit():
                raise CannotRun("cannot read line %d of %s: %r" % (number, log, line))
            pad, value, time = fields[0], fields[1], int(fields[2])
            if start is None:
                level[pad] = value
                continue
            if value not in ("0", "1"):
                raise ValueError("%s is %s at %d ns" % (pad, value, time))
            if value == "1" and level[pad] != "1":
                rise[pad] = time
            elif value == "0" and level[pad] == "1" and pad in rise:
                found[pad].append((rise.pop(pad), time))
            level[pad] = value
    if start is None or end is None:
        raise CannotRun("%s has no start and end marks" % log)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "irq_hold"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    try:
        image = build(os.path.abspath(args.rtl), work)
        log = os.path.join(work, "edges.log")
        if os.path.exists(log):
            os.remove(log)
        run(["vvp", "-n", image, "+log=%s" % log], os.path.join(work, "sim.log"))
        with open(os.path.join(work, "sim.log")) as handle:
            if "IRQ DONE" not in handle.read():
                raise CannotRun("the bench did not finish (see %s)" % os.path.join(work, "sim.log"))
        try:
            found = pulses(log)
        except ValueError as error:
            print("irq_hold_check: %s" % error)
            print("IRQ HOLD FAIL")
            return 1
    except CannotRun as error:
        print("irq_hold_check: cannot run: %s" % error)
        print("IRQ HOLD ERROR")
        return 2

    failed = False
    for pad in PADS:
        widths = [(fall - rise) / PERIOD_NS for rise, fall in found[pad]]
        if not widths:
            print("%s: no pulse" % pad)
            failed = True
            continue
        short = [(rise, width) for (rise, _), width in zip(found[pad], widths) if width < HOLD_CYCLES]
        print("%s: %d pulses, shortest %g core cycles, %d shorter than %d" % (
            pad, len(widths), min(widths), len(short), HOLD_CYCLES))
        for rise, width in short[:5]:
            print("  %s rises at %d ns and holds %g cycles" % (pad, rise, width))
        failed |= bool(short)
    print("IRQ HOLD FAIL" if failed else "IRQ HOLD PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
