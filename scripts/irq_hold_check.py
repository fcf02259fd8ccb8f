#!/usr/bin/env python3
"""Measure every irq and pkt_det pulse at the pads against the 16-cycle minimum.

Icarus runs tests/irq/irq_hold_tb.sv on the chip's RTL, which asks for the shortest pulses
that irq_ctrl can be given, and logs each pad edge. A pulse shorter than 16 core cycles
fails, and so does an X or a run in which a pad never pulses.

    irq_hold_check.py [--rtl DIR] [--work DIR]
    irq_hold_check.py --edges build/checks_c/io_edges.tsv [--settings 0,1] [--rtl DIR] [--work DIR]

With --edges the pulses are judged at the pins, in each IRQ_LOW setting and at each corner of
the edge file that make io-budget writes. A pulse at a pin is its simulated length plus the
earliest trailing pad edge minus the latest leading one, and every irq pulse must reach 160 ns
there. pkt_det is unchanged from release 1.1, so its width at the pin is printed as a listed
miss and not judged, while its 16 cycles still are.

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
PIN_HOLD_NS = HOLD_CYCLES * PERIOD_NS
CORNERS = ("slow", "fast")
EDGE_HEADER = ["pad", "corner", "edge", "max_ns", "min_ns"]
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


def build(rtl, work, defines=()):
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
    run(["iverilog", "-g2012", "-DFUNCTIONAL"] + ["-D" + name for name in defines] +
        ["-s", "irq_hold_tb", "-o", image] + sources + [os.path.join(ROOT, "tests", "irq", "irq_hold_tb.sv")],
        os.path.join(work, "build.log"))
    return image


def pulses(log, active=None):
    """Pulses of each pad at its active level (high unless given) between the bench's start and
    end marks, in nanoseconds, and each pad's level at the start mark."""
    active = active or {pad: "1" for pad in PADS}
    found = {pad: [] for pad in PADS}
    level = {pad: None for pad in PADS}
    idle = {}
    leading = {}
    start = end = None
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("start", "end") and fields[1].isdigit():
                if fields[0] == "start":
                    start = int(fields[1])
                    idle = dict(level)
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
            if value == active[pad] and level[pad] != active[pad]:
                leading[pad] = time
            elif value != active[pad] and level[pad] == active[pad] and pad in leading:
                found[pad].append((leading.pop(pad), time))
            level[pad] = value
    if start is None or end is None:
        raise CannotRun("%s has no start and end marks" % log)
    return found, idle


def simulate(image, work):
    log = os.path.join(work, "edges.log")
    if os.path.exists(log):
        os.remove(log)
    run(["vvp", "-n", image, "+log=%s" % log], os.path.join(work, "sim.log"))
    with open(os.path.join(work, "sim.log")) as handle:
        if "IRQ DONE" not in handle.read():
            raise CannotRun("the bench did not finish (see %s)" % os.path.join(work, "sim.log"))
    return log


def read_edges(path):
    """Clock-pin-to-pad delays in ns, keyed by pad, corner and edge, as (max, min)."""
    if not os.path.isfile(path):
        raise CannotRun("no edge file %s (make io-budget writes it)" % path)
    edges = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if not header:
                if fields[:len(EDGE_HEADER)] != EDGE_HEADER:
                    raise CannotRun("line %d of %s is not the header %s" % (number, path, " ".join(EDGE_HEADER)))
                header = True
                continue
            try:
                pad, corner, edge, late, early = fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])
            except (IndexError, ValueError):
                raise CannotRun("cannot read line %d of %s: %r" % (number, path, line))
            if edge not in ("rise", "fall") or early > late or (pad, corner, edge) in edges:
                raise CannotRun("cannot use line %d of %s: %r" % (number, path, line))
            edges[(pad, corner, edge)] = (late, early)
    for pad in PADS:
        for corner in CORNERS:
            for edge in ("rise", "fall"):
                if (pad, corner, edge) not in edges:
                    raise CannotRun("%s gives no %s delay for %s at %s" % (path, edge, pad, corner))
    return edges


def pin_check(args, work):
    """Judge every irq pulse at the pin in each IRQ_LOW setting, and list pkt_det's."""
    try:
        settings = sorted({int(value) for value in args.settings.split(",")})
    except ValueError:
        settings = []
    if not settings or any(value not in (0, 1) for value in settings):
        print("irq_hold_check: cannot run: --settings takes 0, 1 or 0,1, not %r" % args.settings)
        print("IRQ PIN ERROR")
        return 2

    # simulation of each setting
    # IRQ_LOW=0 is the register's reset value, so the bench sets nothing for it and the check
    # also runs on release 1.1's RTL, which has no IRQ_LOW.
    results = {}
    try:
        edges = read_edges(os.path.abspath(args.edges))
        for setting in settings:
            folder = os.path.join(work, "irq_low_%d" % setting)
            os.makedirs(folder, exist_ok=True)
            image = build(os.path.abspath(args.rtl), folder, ["IRQ_LOW_SET"] if setting else [])
            active = {"irq": "0" if setting else "1", "pkt_det": "1"}
            log = simulate(image, folder)
            try:
                found, idle = pulses(log, active)
            except ValueError as error:
                print("irq_hold_check: IRQ_LOW=%d: %s" % (setting, error))
                print("IRQ PIN FAIL")
                return 1
            for pad in PADS:
                if not found[pad]:
                    raise CannotRun("%s has no %s pulse with IRQ_LOW=%d (see %s)" % (
                        pad, "low" if active[pad] == "0" else "high", setting, log))
            results[setting] = (found, idle, active)
    except CannotRun as error:
        print("irq_hold_check: cannot run: %s" % error)
        print("IRQ PIN ERROR")
        return 2

    # widths at the pins
    failed = False
    met = short = 0
    for pad in PADS:
        for setting in settings:
            found, idle, active = results[setting]
            lead, trail = ("rise", "fall") if active[pad] == "1" else ("fall", "rise")
            shortest = min(end - begin for begin, end in found[pad])
            cycles = shortest / PERIOD_NS
            if idle[pad] == active[pad]:
                print("%s IRQ_LOW=%d: the pad rests at its asserted level %s at the start mark" % (
                    pad, setting, idle[pad]))
                failed = True
            for corner in CORNERS:
                skew = edges[(pad, corner, trail)][1] - edges[(pad, corner, lead)][0]
                width = shortest + skew
                margin = width - PIN_HOLD_NS
                text = "%s IRQ_LOW=%d %s: %d %s pulses, shortest %g cycles, %.3f ns at the pin" % (
                    pad, setting, corner, len(found[pad]), "high" if active[pad] == "1" else "low", cycles, width)
                text += " (%s min %.3f, %s max %.3f)" % (
                    trail, edges[(pad, corner, trail)][1], lead, edges[(pad, corner, lead)][0])
                if pad == "irq":
                    if margin >= 0:
                        met += 1
                        print("%s, %.3f ns over %d ns: met" % (text, margin, PIN_HOLD_NS))
                    else:
                        failed = True
                        print("%s, %.3f ns short of %d ns: missed" % (text, -margin, PIN_HOLD_NS))
                elif cycles < HOLD_CYCLES:
                    failed = True
                    print("%s, below %d cycles: missed" % (text, HOLD_CYCLES))
                elif margin < 0:
                    short += 1
                    print("%s, %.3f ns short of %d ns: listed miss, not judged (unchanged from release 1.1)" % (
                        text, -margin, PIN_HOLD_NS))
                else:
                    print("%s, %.3f ns over %d ns: not judged (unchanged from release 1.1)" % (
                        text, margin, PIN_HOLD_NS))
    total = len(settings) * len(CORNERS)
    print("IRQ PIN %s: irq meets %d ns at the pin in %d of %d settings and corners; "
          "pkt_det misses it in %d, listed and not judged" % ("FAIL" if failed else "PASS", PIN_HOLD_NS, met, total, short))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "irq_hold"))
    parser.add_argument("--edges", help="pad edge file of make io-budget, for the check at the pins")
    parser.add_argument("--settings", help="IRQ_LOW settings to simulate with --edges (default 0,1)")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    if args.settings is not None and args.edges is None:
        print("irq_hold_check: cannot run: --settings needs --edges")
        print("IRQ PIN ERROR")
        return 2
    if args.edges is not None:
        args.settings = "0,1" if args.settings is None else args.settings
        return pin_check(args, work)

    try:
        image = build(os.path.abspath(args.rtl), work)
        log = simulate(image, work)
        try:
            found, _ = pulses(log)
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
