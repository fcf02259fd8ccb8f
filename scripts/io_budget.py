#!/usr/bin/env python3
"""I/O budget sheet of the chip from flat timing through the pad cells.

    io_budget.py [--sheet build/checks_c/io_budget.rst] [--edges FILE] [flat_run.sh options]

The clock-pin-to-pad rise and fall delays of the irq and pkt_det pads, which set their pulse
widths at the pins, are listed on the sheet and written to io_edges.tsv beside it, with the
board's edge at the input pads that the func SDC gives (set_input_transition).

Exit 1 on any negative margin, 2 when the timing can't be run or read, or when a port of a
mode belongs to no interface.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IO_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
IO_VIEWS = {"slow": "slow_1p08V_3p0V_125C", "fast": "fast_1p32V_3p6V_m40C", "typ": "typ_1p2V_3p3V_25C"}
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
SPEC = "Peafowl-RX specification"
INTERFACE = "Peafowl-RX interface"
TEST = "inputs change 3 to 10 ns after the core_clk pin edge, 40 ns period"
STROBE = "strobed 10 ns before the next core_clk pin edge, held 0 ns"
TESTER = f"{INTERFACE}, Test mode; {SPEC}, I/O budgets"

# name, modes, direction, ports, checks, budget, source
BUDGETS = f"{SPEC}, I/O budgets"
INTERFACES = [
    ("sample_bus", ["func"], "in", "smp_i[*] smp_q[*] smp_valid", "setup hold",
     "valid from 110 ns after a smp_clk pin edge until 2 ns after the next", f"{BUDGETS}; {INTERFACE}, Sample bus"),
    ("spi_in", ["func"], "in", "spi_mosi", "setup hold", "0 to 20 ns after the spi_sclk pin edge", BUDGETS),
    ("spi_cs_n", ["func"], "in", "spi_cs_n", "setup hold",
     "0 to 20 ns after spi_sclk, and 30 ns to the core_clk synchronizer", f"{BUDGETS} and Crossings"),
    ("spi_miso", ["func"], "out", "spi_miso", "setup hold",
     "valid 25 ns before the next spi_sclk pin edge, held 0 ns", BUDGETS),
    ("irq_pkt_det", ["func"], "out", "irq pkt_det", "setup hold",
     "valid within 12 ns of the core_clk pin edge (output delay -2 ns)", BUDGETS),
    ("gpio_out", ["func"], "out", "gpio[*]", "setup hold",
     "valid within 20 ns, two core periods, of the core_clk pin edge", f"{BUDGETS}; {INTERFACE}, GPIO"),
    ("gpio_in", ["func"], "in", "gpio[*]", "setup", "pad to synchronizer within 10 ns", BUDGETS),
    # The specification gives no number for rst_n. The 10 ns bound is the constraints' own.
    ("reset", ["func"], "in", "rst_n", "setup",
     "pad to both reset synchronizers within 10 ns", f"{SPEC}, Resets"),
    ("scan_in", ["shift", "capture"], "in", "smp_i[*]", "setup hold", TEST, TESTER),
    ("scan_enable", ["shift", "capture"], "in", "gpio[4]", "setup hold", TEST, TESTER),
    ("tester_in", ["shift", "capture"], "in", "smp_q[*] smp_valid spi_cs_n spi_mosi gpio[0] gpio[1] gpio[2] gpio[3]",
     "setup hold", TEST, TESTER),
    ("test_reset", ["shift", "capture"], "in", "rst_n", "setup hold", TEST, TESTER),
    ("scan_out", ["shift", "capture"], "out", "smp_q[*]", "setup hold", STROBE, TESTER),
    ("tester_out", ["shift", "capture"], "out", "spi_miso irq pkt_det gpio[*]", "setup hold", STROBE, TESTER),
]
# pins with no path to time: ports, modes, direction, reason
STATIC = [
    ("test_mode", MODES, "in", "held by case analysis in every mode"),
    ("smp_q[*]", ["func"], "out", "the pads drive only in test mode, their enable is test_mode"),
    ("smp_clk spi_sclk", ["shift", "capture"], "in", "not used in test mode, the clock muxes select core_clk"),
]
COLUMNS = ["interface", "mode", "corner", "check", "path ns", "margin ns", "state", "worst path"]
# pads whose pulse widths the host reads asynchronously
EDGE_PADS = ["irq", "pkt_det"]
EDGE_CLOCK = "core_clk"
EDGE_COLUMNS = ["pad", "corner", "edge", "max_ns", "min_ns", "clock", "startpoint"]


def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def pad_limits(corner):
    """max_capacitance in pF of each pad cell's pad pin, from the corner's pad Liberty."""
    path = os.path.join(IO_LIBS, f"sg13g2_io_{IO_VIEWS[corner]}.lib")
    with open(path) as handle:
        text = handle.read()
    limits = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        body = text[match.end():text.find("\n cell", match.end())]
        pad = re.search(r"pin\s*\(\s*\"?pad\"?\s*\)\s*\{(.*?)\bpin\s*\(", body, re.S)
        found = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", pad.group(1)) if pad else None
        if found:
            limits[match.group(1)] = float(found.group(1))
    if not limits:
        raise ValueError(f"{path} gives no pad pin a max_capacitance")
    return limits


def input_edge(passed):
    """The board's edge at the input pads in ns, from the func SDC that flat_run.sh reads."""
    folder = os.environ.get("FLAT_CONSTRAINTS", "constraints")
    if "--constraints" in passed[:-1]:
        folder = passed[passed.index("--constraints") + 1]
    path = os.path.join(ROOT, folder, "peafowl_chip_func.sdc")
    with open(path) as handle:
        found = re.findall(r"^\s*set_input_transition\s+([0-9.]+)\s+\[all_inputs\]\s*$", handle.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path} gives set_input_transition on all inputs {len(found)} times, not once")
    return float(found[0])


def open_item():
    """The reason of the sheet's row in signoff/pending, which names the misses known so far."""
    with open(os.path.join(ROOT, "signoff", "pending")) as handle:
        for line in handle:
            if line.split()[:1] == ["io_budget_sheet"]:
                return line.split(None, 1)[1] if len(line.split()) > 1 else ""
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sheet", default=os.path.join(ROOT, "build", "checks_c", "io_budget.rst"))
    parser.add_argument("--edges", help="pad edge file, io_edges.tsv beside the sheet by default")
    parser.add_argument("--out", default=os.environ.get("FLAT_OUT", os.path.join("build", "checks_c", "flat")))
    known, passed = parser.parse_known_args()
    edges_file = known.edges or os.path.join(os.path.dirname(known.sheet), "io_edges.tsv")
    try:
        edge_ns = input_edge(passed)
    except (OSError, ValueError) as error:
        print(f"io_budget: can't read the board's input edge: {error}")
        return 2

    listing = os.path.join(ROOT, known.out, "io_interfaces.tsv")
    os.makedirs(os.path.dirname(listing), exist_ok=True)
    with open(listing, "w") as handle:
        for name, modes, direction, ports, checks, _, _ in INTERFACES:
            handle.write(f"{name}\t{' '.join(modes)}\t{direction}\t{ports}\t{checks}\n")
    command = [os.path.join(ROOT, "scripts", "flat_run.sh"), os.path.join(ROOT, "scripts", "io_paths.tcl"),
               "--modes", " ".join(MODES), "--corners", " ".join(CORNERS), "--out", known.out] + passed
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                         env=dict(os.environ, IO_INTERFACES=listing, IO_EDGES=" ".join(EDGE_PADS)))
    if run.returncode != 0:
        sys.stdout.write(run.stdout)
        sys.stderr.write(run.stderr)
        print(f"io_budget: flat_run.sh exited {run.returncode}, so there is no budget sheet")
        return 2

    # IO and PORT lines
    rows, seen, notes, ports, problems, extrapolated = [], set(), [], set(), [], []
    edges = {}
    limits = {corner: pad_limits(corner) for corner in CORNERS}
    pending = open_item()
    for line in run.stdout.splitlines():
        if line.startswith(("PARASITICS ", "DATABASE ", "CLOCKS ", "CONSTRAINTS ")):
            notes.append(line)
        elif line.startswith("PORT "):
            _, mode, direction, port = line.split()
            ports.add((mode, direction, port))
        elif line.startswith("EDGE "):
            fields = line[5:].split("|")
            if len(fields) == 4 and fields[3] == "none":
                problems.append(f"{fields[0]} has no {fields[2]} path at {fields[1]}")
                continue
            if len(fields) != 7:
                print(f"io_budget: can't read the line '{line}'")
                return 2
            pad, corner, edge, late, early, start, clock = fields
            try:
                late, early = float(late), float(early)
            except ValueError:
                print(f"io_budget: can't read the figures of '{line}'")
                return 2
            if clock != EDGE_CLOCK:
                problems.append(f"the {edge} of {pad} at {corner} is launched by {clock}, not {EDGE_CLOCK}")
            edges[(pad, corner, edge)] = [pad, corner, edge, f"{late:.3f}", f"{early:.3f}", clock, start]
        elif line.startswith("IO "):
            fields = line[3:].split("|")
            if len(fields) == 6 and fields[5] == "none":
                problems.append(f"{fields[0]} has no {fields[3]} path in {fields[1]} at {fields[2]}")
                continue
            if len(fields) != 11:
                print(f"io_budget: can't read the line '{line}'")
                return 2
            name, mode, corner, check, direction, length, margin, start, end, pad, load = fields
            try:
                length, margin, load = float(length), float(margin), float(load)
            except ValueError:
                print(f"io_budget: can't read the figures of '{line}'")
                return 2
            seen.add((name, mode, corner, check))
            mark = ""
            if direction == "out":
                if pad not in limits[corner]:
                    problems.append(f"{name} in {mode} at {corner} leaves through {pad}, which has no max_capacitance")
                    continue
                if load > limits[corner][pad]:
                    mark = " (a)"
                    extrapolated.append((pad, corner, limits[corner][pad], load))
            state = "met" if margin >= 0 else "listed" if re.search(rf"\b{name.replace('_', '[ _]')}\b", pending) else "missed"
            rows.append([name, mode, corner, check, f"{length:.3f}{mark}", f"{margin:.3f}", state, f"{start} to {end}"])

    # coverage
    for name, modes, _, _, checks, _, _ in INTERFACES:
        for mode in modes:
            for corner in CORNERS:
                for check in checks.split():
                    if (name, mode, corner, check) not in seen:
                        problems.append(f"no {check} figure for {name} in {mode} at {corner}")
    for mode, direction, port in sorted(ports):
        owners = [(modes, side, patterns) for _, modes, side, patterns, *_ in INTERFACES] + \
                 [(modes, side, patterns) for patterns, modes, side, _ in STATIC]
        if not any(mode in modes and side == direction and
                   any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns.split())
                   for modes, side, patterns in owners):
            problems.append(f"{direction}put {port} belongs to no interface in {mode}")
    edge_rows = []
    for pad in EDGE_PADS:
        for corner in CORNERS:
            for edge in ("rise", "fall"):
                if (pad, corner, edge) in edges:
                    edge_rows.append(edges[(pad, corner, edge)])
                else:
                    problems.append(f"no {edge} delay for {pad} at {corner}")
    if problems:
        for text in problems:
            print(f"io_budget: {text}")
        return 2

    # sheet
    budgets = table(["interface", "modes", "budget", "source"],
                    [[name, ", ".join(modes), budget, source] for name, modes, _, _, _, budget, source in INTERFACES])
    static = table(["pins", "modes", "direction", "no path, since"],
                   [[ports, ", ".join(modes), direction, reason] for ports, modes, direction, reason in STATIC])
    footnote = []
    if extrapolated:
        cells = sorted({(pad, corner, limit) for pad, corner, limit, _ in extrapolated})
        footnote = ["(a) The path drives up to {0:g} pF through the pad, beyond the pad pin's max_capacitance in "
                    "the kit's Liberty ({1}). The load is the SDC's board load plus, at an InOut16mA pad, the pad "
                    "pin's own input capacitance (about 0.27 pF), and the bond pad with its wire (about 0.02 pF). "
                    "Its delay is extrapolated from the pad's tables and is not a characterized figure.".format(
                        max(load for *_, load in extrapolated),
                        ", ".join(f"{pad} {limit:.2f} pF at {corner}" for pad, corner, limit in cells)), ""]
    missed = [row for row in rows if row[6] != "met"]
    sheet = "\n".join(["I/O budget", "==========", "",
                       "Flat timing through the pad cells, from scripts/io_budget.py.", "",
                       *[f"| {note}" for note in notes], "", budgets, "", static, "", table(COLUMNS, rows), "",
                       "A missed figure is listed when the open item io_budget_sheet names its interface.", "",
                       *footnote,
                       "Pad edges", "---------", "",
                       f"Delay from the {EDGE_CLOCK} pin edge to the pad at the board load, in func mode, with "
                       f"{edge_ns:g} ns edges at the input pads (the SDC's set_input_transition). "
                       "A pulse at the pin is its length in core cycles plus the trailing edge's delay minus "
                       f"the leading edge's, and these figures are also written to {os.path.basename(edges_file)}.",
                       "", table(["pad", "corner", "edge", "max ns", "min ns", "launched by", "startpoint"],
                                 edge_rows), ""])
    os.makedirs(os.path.dirname(known.sheet), exist_ok=True)
    with open(known.sheet, "w") as handle:
        handle.write(sheet)
    with open(edges_file, "w") as handle:
        database = next((note for note in notes if note.startswith("DATABASE peafowl_chip ")), "DATABASE unknown")
        handle.write(f"# {EDGE_CLOCK} pin to pad, ns, func mode, input edge {edge_ns:g} ns, {database}\n")
        handle.write("\t".join(EDGE_COLUMNS) + "\n")
        for row in edge_rows:
            handle.write("\t".join(row) + "\n")
    print(sheet)
    print(f"io_budget: written to {known.sheet}, pad edges to {edges_file}")
    for row in missed:
        print(f"io_budget: {row[0]} {row[3]} in {row[1]} at {row[2]} misses by {-float(row[5]):.3f} ns ({row[6]})")
    print(f"io_budget: {len(rows)} figures, {len(rows) - len(missed)} met, {len(missed)} missed, "
          f"{sum(row[6] == 'listed' for row in missed)} of them named in the open item io_budget_sheet")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
