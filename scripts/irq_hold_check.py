#!/usr/bin/env python3
"""Measure every irq and pkt_det pulse at the pads against the 16-cycle minimum.

Icarus runs tests/irq/irq_hold_tb.sv on the chip's RTL, which asks for the shortest pulses
that irq_ctrl can be given, and logs each pad edge. A pulse shorter than 16 core cycles
fails, and so does an X or a run in which a pad never pulses.

    irq_hold_check.py [--rtl DIR] [--work DIR]
    irq_hold_check.py --edges FILE --level TOP [--pending signoff/pending] [--settings 0,1] [--rtl DIR] [--work DIR]

With --edges the pulses of both pads are judged at the pins of one top level, in each IRQ_LOW
setting and at each corner of the edge file that make io-budget writes. A pulse at a pin is
its simulated length plus the earliest trailing pad edge minus the latest leading one, and it
must reach 160 ns there. A pad that falls short is a listed miss when the pending list holds
the own-check row pin_pulse.TOP.PAD for it, and a row under which nothing falls short fails.

Exit status 0 when every pulse holds, 1 on a short pulse or a stale row, 2 when the check
cannot run.
"""
import argparse
import glob
import os
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 10
HOLD_CYCLES = 16
PADS = ("irq", "pkt_det")
PIN_HOLD_NS = HOLD_CYCLES * PERIOD_NS
CORNERS = ("slow", "fast")
LEVELS = ("peafowl_chip",)
ROW_CHECK = "pin_pulse"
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
    """Clock-pin-to-pad delays in ns, keyed by pad, corner and edge, as (max, min), and the
    file's first comment, which names the database they come from."""
    if not os.path.isfile(path):
        raise CannotRun("no edge file %s (make io-budget writes it)" % path)
    edges = {}
    header = False
    source = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") and not source:
                source = line.lstrip("#").strip()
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
    return edges, source


def read_pending(path, level):
    """Pads whose pulse at the level's pins is a listed miss, from the pin_pulse rows of the
    pending list. Every row is read, so that a spoiled one or one of another level stops."""
    if not os.path.isfile(path):
        raise CannotRun("no pending list %s" % path)
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    listed = {}
    seen = set()
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if ":" in key or key.split(".")[0] != ROW_CHECK:
            continue
        parts = key.split(".")
        reason = fields[1].strip() if len(fields) > 1 else ""
        if len(parts) != 3 or parts[1] not in LEVELS or parts[2] not in PADS or not reason:
            raise CannotRun("cannot read line %d of %s: %r (a row is %s.TOP.PAD and its reason, "
                            "TOP one of %s, PAD one of %s)" % (
                                number, path, line.rstrip("\n"), ROW_CHECK, ", ".join(LEVELS), ", ".join(PADS)))
        if key in seen:
            raise CannotRun("line %d of %s lists %s a second time" % (number, path, key))
        seen.add(key)
        if parts[1] == level:
            listed[parts[2]] = key
    return listed


def pin_check(args, work):
    """Judge every pulse of both pads at the level's pins in each IRQ_LOW setting."""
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
        listed = read_pending(os.path.abspath(args.pending), args.level)
        edges, source = read_edges(os.path.abspath(args.edges))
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
                print("IRQ PIN FAIL %s" % args.level)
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
    print("%s: pad edges from %s%s" % (args.level, args.edges, " (%s)" % source if source else ""))

    # widths at the pins
    verdicts = {}
    for pad in PADS:
        broken = False
        worst = None
        for setting in settings:
            found, idle, active = results[setting]
            lead, trail = ("rise", "fall") if active[pad] == "1" else ("fall", "rise")
            shortest = min(end - begin for begin, end in found[pad])
            cycles = shortest / PERIOD_NS
            if idle[pad] == active[pad]:
                print("%s IRQ_LOW=%d: the pad rests at its asserted level %s at the start mark" % (
                    pad, setting, idle[pad]))
                broken = True
            for corner in CORNERS:
                skew = edges[(pad, corner, trail)][1] - edges[(pad, corner, lead)][0]
                width = shortest + skew
                margin = width - PIN_HOLD_NS
                text = "%s IRQ_LOW=%d %s: %d %s pulses, shortest %g cycles, %.3f ns at the pin" % (
                    pad, setting, corner, len(found[pad]), "high" if active[pad] == "1" else "low", cycles, width)
                text += " (%s min %.3f, %s max %.3f)" % (
                    trail, edges[(pad, corner, trail)][1], lead, edges[(pad, corner, lead)][0])
                if cycles < HOLD_CYCLES:
                    broken = True
                    print("%s, below %d cycles at the register: missed" % (text, HOLD_CYCLES))
                elif margin < 0:
                    print("%s, %.3f ns short of %d ns: short" % (text, -margin, PIN_HOLD_NS))
                else:
                    print("%s, %.3f ns over %d ns: met" % (text, margin, PIN_HOLD_NS))
                if worst is None or width < worst[0]:
                    worst = (width, setting, corner)

        # The pending row covers the pin alone: a pulse under 16 cycles at the register
        # fails whether or not the pad is listed.
        width, setting, corner = worst
        row = listed.get(pad)
        expected = "%s.%s.%s" % (ROW_CHECK, args.level, pad)
        if broken:
            verdicts[pad] = "missed"
            print("%s: missed at the register or at rest" % pad)
        elif width < PIN_HOLD_NS and row:
            verdicts[pad] = "listed miss"
            print("%s: %.3f ns at the pin at worst (IRQ_LOW=%d, %s), under %d ns: listed miss (%s in %s)" % (
                pad, width, setting, corner, PIN_HOLD_NS, row, args.pending))
        elif width < PIN_HOLD_NS:
            verdicts[pad] = "missed"
            print("%s: %.3f ns at the pin at worst (IRQ_LOW=%d, %s), under %d ns: missed, %s has no row %s" % (
                pad, width, setting, corner, PIN_HOLD_NS, args.pending, expected))
        elif row:
            verdicts[pad] = "stale row"
            print("%s: %.3f ns at the pin at worst (IRQ_LOW=%d, %s), but %s lists %s: stale row, remove it" % (
                pad, width, setting, corner, args.pending, row))
        else:
            verdicts[pad] = "met"
            print("%s: %.3f ns at the pin at worst (IRQ_LOW=%d, %s): met" % (pad, width, setting, corner))

    failed = any(verdict in ("missed", "stale row") for verdict in verdicts.values())
    print("IRQ PIN %s %s: %s (%d ns at the pin, IRQ_LOW %s, %s)" % (
        "FAIL" if failed else "PASS", args.level, ", ".join("%s %s" % (pad, verdicts[pad]) for pad in PADS),
        PIN_HOLD_NS, ",".join(str(value) for value in settings), " and ".join(CORNERS)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "irq_hold"))
    parser.add_argument("--edges", help="pad edge file of make io-budget, for the check at the pins")
    parser.add_argument("--level", help="top level whose pins are judged with --edges (%s)" % ", ".join(LEVELS))
    parser.add_argument("--pending", help="pending list with the pin_pulse rows (default signoff/pending)")
    parser.add_argument("--settings", help="IRQ_LOW settings to simulate with --edges (default 0,1)")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    pin_options = [name for name in ("settings", "level", "pending") if getattr(args, name) is not None]
    if args.edges is None and pin_options:
        print("irq_hold_check: cannot run: --%s needs --edges" % pin_options[0])
        print("IRQ PIN ERROR")
        return 2
    if args.edges is not None:
        if args.level not in LEVELS:
            print("irq_hold_check: cannot run: --edges needs --level, one of %s" % ", ".join(LEVELS))
            print("IRQ PIN ERROR")
            return 2
        args.settings = "0,1" if args.settings is None else args.settings
        args.pending = args.pending or os.path.join(ROOT, "signoff", "pending")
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
    # Exit 1 means a short pulse, so a crash must not end with Python's own exit 1.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("irq_hold_check: stopped by an error, nothing was judged")
        sys.exit(2)
