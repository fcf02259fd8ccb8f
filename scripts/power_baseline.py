#!/usr/bin/env python3
"""Power baseline of the top and the slice, and the saving of gating core_clk at enable groups."""
import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import liberty_models  # noqa: E402

KIT = "ihp-sg13g2/libs.ref"
STDCELL_LIBERTY = KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = KIT + "/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = KIT + "/sg13g2_sram/verilog"
LEVELS = ("peafowl_chip", "search_slice")
SLICE_COPIES = 2
GATE_CELL = "sg13g2_slgcp_1"
HOLD_MUX_CELL = "sg13g2_mux2_1"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
GATE_FANOUT = 32
KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
MACRO_CELLS = re.compile(r"RM_IHPSG13_|search_slice$")

# Registers left on the free-running clock, by name, with the reason printed in the tables.
KEPT = [
    (re.compile(r"(^|\.)u_clock_reset\."), "reset synchronizer"),
    (re.compile(r"sync"), "synchronizer"),
    (re.compile(r"_gray\["), "launches a clock-domain crossing"),
    (re.compile(r"u_irq_ctrl\.(irq|irq_low_applied|irq_tail|pkt_det|pkt_tail)(\$|\[)|^pkt_det_out"),
     "drives the irq or pkt_det pin"),
]


class Failure(Exception):
    pass


def need(path, what):
    if not path or not os.path.exists(path):
        raise Failure("%s is missing: %s" % (what, path))
    return path


def run(command, log, cwd=None, minutes=30):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            raise Failure("%s timed out after %d min (see %s)" % (os.path.basename(command[0]), minutes, log))
    if done.returncode != 0:
        raise Failure("%s failed with exit %d (see %s)" % (os.path.basename(command[0]), done.returncode, log))


# sign-off power run

def read_instances(path):
    rows = []
    with open(need(path, "instance power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError("%d fields" % len(fields))
                values = [float(field) for field in fields[2:]]
            except ValueError as error:
                raise Failure("%s line %d cannot be read (%s): %r" % (path, number, error, line[:120]))
            # Antenna diodes have a slightly negative internal power in the kit's Liberty.
            if not all(math.isfinite(value) for value in values):
                raise Failure("%s line %d holds a power that is not a number" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise Failure("%s line %d: the kinds do not add up to its total" % (path, number))
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure("%s holds no instance" % path)
    return rows


def read_level(folder, tolerance, known=None):
    report_path = need(os.path.join(folder, "report.json"), "sign-off report")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        notes = report["checks"]["power"]["notes"]
    except (ValueError, KeyError) as error:
        raise Failure("%s cannot be read: %s" % (report_path, error))
    for key in ["power_mw"] + ["%s_power_mw" % part for part in KINDS + GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure("%s has no figure %s" % (report_path, key))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    clocks_log = need(os.path.join(folder, "power", "clocks.log"), "clock and group log")
    with open(clocks_log) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text:
        raise Failure("%s did not finish" % clocks_log)
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    clocks = {source: (float(period) * 1e9, int(count))
              for source, period, count in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    blocks = {}
    for note in notes:
        found = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if found:
            blocks[found[1]] = float(found[2])
            # The note rounds to four digits, so the block's own run gives the figure when it agrees.
            exact = (known or {}).get(found[1])
            if exact is not None:
                if abs(exact - blocks[found[1]]) > 5e-4 * exact:
                    raise Failure("%s counts %s at %s mW, its own run states %.6g mW" % (report_path, found[1], found[2], exact))
                blocks[found[1]] = exact
    level = {"folder": folder, "name": report.get("name"), "figures": figures, "rows": rows,
             "group_of": group_of, "clocks": clocks, "blocks": blocks}
    level["parts"] = power_parts(level)
    check_sums(level, tolerance)
    return level


def group(level, name, cell):
    if MACRO_CELLS.match(cell):
        return "macro"
    if PAD_CELLS.match(cell):
        return "pad"
    return level["group_of"].get(name, "combinational")


def power_parts(level):
    parts = collections.Counter()
    for name, cell, internal, switching, leakage, total in level["rows"]:
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        parts["own"] += total
        parts[group(level, name, cell)] += total
    # A hardened block counts with its own run's figure, as in the sign-off total.
    for name, cell, *_ in level["rows"]:
        if cell in level["blocks"]:
            parts["blocks"] += level["blocks"][cell] / 1e3
            parts["macro"] += level["blocks"][cell] / 1e3
    parts["total"] = parts["own"] + parts["blocks"]
    return parts


def check_sums(level, tolerance):
    figures, parts = level["figures"], level["parts"]
    pairs = [("power_mw", "total")] + [("%s_power_mw" % part, part) for part in KINDS + GROUPS]
    for key, part in pairs:
        stated, summed = figures[key], parts[part] * 1e3
        if abs(stated - summed) > tolerance * max(abs(stated), 1e-3):
            raise Failure("%s: the instance table sums to %.6g mW of %s, the run states %.6g mW (tolerance %g)"
                          % (level["folder"], summed, key, stated, tolerance))


# units

def unit_of(name, level_name):
    if name.startswith("u_pad_"):
        return "pads"
    parts = name.split(".")
    if level_name == "peafowl_chip":
        if parts[0] != "u_core" or len(parts) < 2:
            return None
        return "u_core" if len(parts) == 2 else "u_core." + parts[1]
    if len(parts) > 1 and re.match(r"[ug]_", parts[0]):
        return re.sub(r"\[\d+\]$", "[*]", parts[0])
    if "$_" in name:
        return "%s (own registers)" % level_name
    return None


def unit_table(level, level_name, final_netlist):
    named = {}
    for name, cell, *_ in level["rows"]:
        unit = unit_of(name, level_name)
        if unit:
            named[name] = unit
    attributed = attribute_by_fanout(final_netlist, named) if final_netlist else {}
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, _, _, _, total in level["rows"]:
        kind = group(level, name, cell)
        if kind == "clock" and name not in named:
            unit = "clock tree"
        elif kind == "pad":
            unit = "pads"
        else:
            unit = named.get(name) or attributed.get(name) or "other (fill, taps, ties, spares)"
        if cell in level["blocks"]:
            unit = name
            total = level["blocks"][cell] / 1e3
        row = totals[unit]
        row[0] += 1
        row[1] += total
        row[2] += total if kind == "sequential" else 0.0
    return totals


def read_netlist(path):
    """Instances with their pin nets, from a flat structural Verilog netlist."""
    with open(need(path, "final netlist")) as handle:
        text = handle.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?)?\s*\)")
    instances = {}
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        nets = {port: re.sub(r"\s+", "", net.lstrip("\\")) for port, net in pin.findall(body) if net}
        instances[name.lstrip("\\")] = (cell, nets)
    return instances


def attribute_by_fanout(path, named):
    """Unit of each cell without a hierarchical name: that of the named cells it drives, or else drives it."""
    instances = read_netlist(path)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "p2c"}
    driver, sinks = {}, collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for port, net in nets.items():
            (driver.__setitem__(net, name) if port in outputs else sinks[net].append(name))
    found = {}
    for name, (cell, nets) in instances.items():
        if name in named:
            continue
        for step in ("forward", "backward"):
            votes = collections.Counter()
            frontier, seen = [name], {name}
            for _ in range(6):
                following = []
                for current in frontier:
                    current_nets = instances[current][1]
                    if step == "forward":
                        nearby = [sink for port, net in current_nets.items() if port in outputs for sink in sinks[net]]
                    else:
                        nearby = [driver[net] for port, net in current_nets.items()
                                  if port not in outputs and net in driver]
                    for other in nearby:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in named:
                            votes[named[other]] += 1
                        else:
                            following.append(other)
                if votes:
                    break
                frontier = following
            if votes:
                found[name] = votes.most_common(1)[0][0]
                break
    return found


# enable groups

SIGNAL = r"(\\\S+ (?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)"
ALWAYS = re.compile(r"^\s*always @\(posedge %s(?:, (?:pos|neg)edge %s)?\)\n((?:\s+(?:if|else).*\n)+)" % (SIGNAL, SIGNAL), re.M)
LOAD = re.compile(r"if \((!?)%s\) %s <= " % (SIGNAL, SIGNAL))


def plain(signal):
    return re.sub(r"\s+", "", signal.lstrip("\\"))


def reference_flops(netlist):
    """{flop instance: (register names, yosys cell type)} from the synthesized netlist."""
    with open(need(netlist, "synthesized netlist")) as handle:
        text = handle.read()
    flops = {}
    pattern = re.compile(r"^\s*sg13g2_\w+\s+\\(\S+?\$(_[A-Z]*DFF[A-Z]*_[A-Z0-9]*_))\s*\((.*?)\);", re.M | re.S)
    for name, kind, body in pattern.findall(text):
        output = re.search(r"\.Q\(\s*%s\s*\)" % SIGNAL, body)
        # Q may be a net that synthesis renamed (_01234_), so the register is also known by the flop's name.
        keys = [name[:-len(kind) - 1]]
        if output and not re.match(r"_\d+_$", plain(output[1])):
            keys.insert(0, plain(output[1]))
        flops[name] = (keys, kind)
    if not flops:
        raise Failure("%s names no flop as yosys does (Q$_DFF..._)" % netlist)
    return flops


def generic_netlist(rtlil, top, work):
    """The level synthesized to yosys gates, each flop an always block that shows its enable."""
    script = os.path.join(work, top + ".ys")
    out = os.path.join(work, top + "_generic.v")
    extra = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/common/lcu_kogge_stone.v")
    with open(script, "w") as handle:
        handle.write("read_rtlil %s\nhierarchy -check -top %s\n" % (rtlil, top))
        handle.write("synth -flatten -run :fine -extra-map %s\n" % extra)
        handle.write("synth -top %s -run fine: -extra-map %s\n" % (top, extra))
        handle.write("opt -purge\nwrite_verilog -noattr %s\n" % out)
    run(["yosys", "-q", "-l", os.path.join(work, top + "_yosys.log"), script], os.path.join(work, top + "_yosys.out"))
    return out


def enable_flops(generic, reference):
    """[(register bit, clock, enable, active low)] of every flop that loads under an enable."""
    with open(generic) as handle:
        text = handle.read()
    flops = []
    for clock, _, body in ALWAYS.findall(text):
        lines = [line.strip() for line in body.strip().splitlines()]
        loads = [LOAD.search(line) for line in lines]
        last = lines[-1]
        if not last.startswith("else if") and not (len(lines) == 1 and last.startswith("if")):
            continue
        inverted, enable, register = loads[-1].groups()
        flops.append((plain(register), clock.strip(), enable.strip(), inverted == "!"))
    by_register = {flop[0]: flop for flop in flops}
    # Synthesis may name a register after another of its nets, so every plain alias is tried.
    for left, right in re.findall(r"^\s*assign %s = %s;" % (SIGNAL, SIGNAL), text, re.M):
        for one, other in ((plain(left), plain(right)), (plain(right), plain(left))):
            if one in by_register and other not in by_register:
                by_register[other] = by_register[one]
    by_leaf = collections.defaultdict(list)
    for register in by_register:
        by_leaf[register.rsplit(".", 1)[-1]].append(register)
    found, missing = [], []
    for name, (keys, kind) in sorted(reference.items()):
        if "E_" not in kind:
            continue
        base = keys[-1]
        keys = keys + [re.sub(r"(\[\d+\])$", r"_reg\1", key) for key in keys]
        match = next((by_register[key] for key in keys if key in by_register), None)
        if not match:
            # A port of an inner module may keep the outer name (u_core.x for u_core.u_unit.x).
            scope, _, leaf = base.rpartition(".")
            near = [register for register in by_leaf[leaf] if (scope + ".").startswith(register.rpartition(".")[0] + ".")]
            match = by_register[near[0]] if len(near) == 1 else None
        if match:
            found.append((name,) + match[1:])
        else:
            missing.append(name)
    # A register bit whose name did not survive joins the group of its other bits.
    stems = collections.defaultdict(set)
    for flop in found:
        stems[re.sub(r"\[\d+\]\$.*", "", flop[0])].add(flop[1:])
    for name in list(missing):
        known = stems.get(re.sub(r"\[\d+\]\$.*", "", name), set())
        if len(known) == 1:
            found.append((name,) + next(iter(known)))
            missing.remove(name)
    if len(missing) > 0.01 * (len(found) + len(missing)):
        raise Failure("%d enable flops of the synthesized netlist have no enable in %s, among them %s"
                      % (len(missing), generic, missing[:3]))
    if len({flop[0] for flop in found}) != len(found):
        raise Failure("two flops of the synthesized netlist meet one register of %s" % generic)
    return found, missing


def instrument(generic, flops, tag):
    """Counters of the cycles in which each enable is asserted, written at the end of the run."""
    keys = sorted({(clock, enable, low) for _, clock, enable, low in flops})
    clocks = sorted({key[0] for key in keys})
    lines = ["", "  // enable duty counters"]
    lines.append("  longint unsigned power_cycles [%d] = '{default: 0};" % len(clocks))
    lines.append("  longint unsigned power_high [%d] = '{default: 0};" % len(keys))
    lines.append("  longint unsigned power_toggles [%d] = '{default: 0};" % len(keys))
    lines.append("  bit power_last [%d] = '{default: 0};" % len(keys))
    for index, clock in enumerate(clocks):
        lines.append("  always @(posedge %s ) begin" % clock)
        lines.append("    power_cycles[%d] <= power_cycles[%d] + 1;" % (index, index))
        for number, (key_clock, enable, low) in enumerate(keys):
            if key_clock != clock:
                continue
            value = "%s%s " % ("!" if low else "", enable)
            lines.append("    power_high[%d] <= power_high[%d] + 64'(%s);" % (number, number, value))
            lines.append("    power_toggles[%d] <= power_toggles[%d] + 64'(power_last[%d] != (%s));"
                         % (number, number, number, value))
            lines.append("    power_last[%d] <= %s;" % (number, value))
        lines.append("  end")
    lines.append("  final begin")
    lines.append("    string path;")
    lines.append("    int file;")
    lines.append("    if ($value$plusargs(\"enable_counts=%s\", path)) begin")
    lines.append("      file = $fopen(path, \"a\");")
    for index, clock in enumerate(clocks):
        lines.append("      $fwrite(file, \"%%m %s clock %d %%0d\\n\", power_cycles[%d]);" % (tag, index, index))
    lines.append("      for (int k = 0; k < %d; k++) $fwrite(file, \"%%m %s enable %%0d %%0d %%0d\\n\", k, power_high[k], power_toggles[k]);"
                 % (len(keys), tag))
    lines.append("      $fclose(file);")
    lines.append("    end")
    lines.append("  end")
    with open(generic) as handle:
        text = handle.read()
    head, tail = text.rsplit("endmodule", 1)
    with open(generic, "w") as handle:
        handle.write(head + "\n".join(lines) + "\nendmodule" + tail)
    return keys, clocks


def simulate(levels, args, work):
    """Runs the workload on both generic netlists and returns the counts by instance path."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not os.path.isdir(pdk):
        raise Failure("PDK_ROOT is not set to the kit")
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            raise Failure("%s is not on PATH" % tool)

    models = []
    for liberty, name in ((STDCELL_LIBERTY, "cells.v"), (IO_LIBERTY, "pads.v")):
        models.append(os.path.join(work, name))
        run([sys.executable, os.path.join(ROOT, "scripts", "liberty_models.py"), os.path.join(pdk, liberty), models[-1]],
            os.path.join(work, name.replace(".v", ".log")))
    srams = [os.path.join(pdk, SRAM_MODELS, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    for path in srams:
        need(path, "kit SRAM model")
    bench = [need(os.path.join(args.bench, name), "bench file")
             for name in ("peafowl_spi_host.sv", "peafowl_sample_source.sv", "peafowl_tb.sv")]

    # Pad fillers, corners and bond pads have no function and are left out of the generic netlist.
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(args.jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "peafowl_tb", "--Mdir", build, "-o", "bench",
               *models, *srams, levels["search_slice"]["generic"], levels["peafowl_chip"]["generic"], *bench]
    print("power_baseline: building the workload on the generic netlists", file=sys.stderr)
    run(command, os.path.join(work, "build.log"), minutes=args.minutes)

    counts = os.path.join(work, "enable_counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    print("power_baseline: running %s" % args.test, file=sys.stderr)
    run([os.path.join(build, "bench"), "+verilator+seed+1", "+test=%s" % args.test, "+period_ns=10",
         "+case_dir=%s" % os.path.abspath(args.cases), "+enable_counts=%s" % counts],
        os.path.join(work, "run.log"), cwd=work, minutes=args.minutes)
    with open(os.path.join(work, "run.log")) as handle:
        log = handle.read()
    if "BENCH PASS" not in log:
        raise Failure("the workload does not pass on the generic netlists (see %s)" % os.path.join(work, "run.log"))
    return read_counts(counts)


def read_counts(counts):
    found = collections.defaultdict(dict)
    with open(need(counts, "enable counts")) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                fields[0] = re.sub(r"\.unnamedblk\d+", "", fields[0])
            if len(fields) == 5 and fields[2] == "clock":
                found[(fields[0], fields[1])][("clock", int(fields[3]))] = int(fields[4])
            elif len(fields) == 6 and fields[2] == "enable":
                found[(fields[0], fields[1])][int(fields[3])] = (int(fields[4]), int(fields[5]))
            else:
                raise Failure("%s: cannot read %r" % (counts, line))
    return found


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """Liberty groups and attributes, with the complex attributes (index_1, values) kept as lists."""
    stream = list(liberty_models.tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take()
                value = []
                while stream[position] != ";":
                    value.append(liberty_models.unquote(take()))
                take()
                group.attrs[name] = " ".join(value)
            elif stream[position] == "(":
                take()
                args = []
                while stream[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(liberty_models.unquote(token))
                take()
                if stream[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    take()
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take()
                    group.attrs[name] = args
            else:
                raise ValueError("unexpected token %r after %s" % (stream[position], name))

    kind = take()
    take()
    args = []
    while stream[position] != ")":
        token = take()
        if token != ",":
            args.append(liberty_models.unquote(token))
    take()
    take()
    library = Group(kind, args)
    body(library)
    return library


class Cells:
    def __init__(self, path):
        try:
            with open(need(path, "typical Liberty")) as handle:
                library = parse_liberty(handle.read())
        except (ValueError, IndexError) as error:
            raise Failure("%s cannot be read: %s" % (path, error))
        self.cells = {cell.args[0]: cell for cell in library.find("cell")}
        self.voltage = float(library.attrs.get("nom_voltage", "1.2"))
        if library.attrs.get("leakage_power_unit") != "1pW" or library.attrs.get("capacitive_load_unit") != ["1", "pf"]:
            raise Failure("%s: expected leakage in pW and capacitance in pF" % path)

    def pin(self, cell, name):
        if cell not in self.cells:
            raise Failure("no cell %s in the Liberty" % cell)
        for pin in self.cells[cell].find("pin"):
            if pin.args[0] == name:
                return pin
        raise Failure("cell %s has no pin %s" % (cell, name))

    def capacitance(self, cell, name):
        return float(self.pin(cell, name).attrs["capacitance"])

    def leakage(self, cell):
        return float(self.cells[cell].attrs["cell_leakage_power"]) * 1e-12

    def energy(self, cell, name, slew, load=None, related=None, state=None):
        """pJ for one rise and one fall of the pin. As in OpenSTA, every internal_power group counts,
        weighted by the chance that its condition holds, with each pin high for the share state gives
        it (one half where state is silent)."""
        groups = [group for group in self.pin(cell, name).find("internal_power")
                  if related == "*" or group.attrs.get("related_pin") == related]
        if not groups:
            raise Failure("%s/%s has no internal power%s" % (cell, name, " from " + related if related else ""))
        words = sorted({word for group in groups for word in re.findall(r"[A-Za-z_]\w*", group.attrs.get("when", ""))})
        high = [min(max((state or {}).get(word, 0.5), 0.0), 1.0) for word in words]
        states = []
        for number in range(2 ** len(words)):
            bits = [(number >> bit) & 1 for bit in range(len(words))]
            weight = 1.0
            for bit, share in zip(bits, high):
                weight *= share if bit else 1 - share
            states.append((dict(zip(words, bits)), weight))
        total = 0.0
        for group in groups:
            test = condition(group.attrs.get("when"))
            share = sum(weight for values, weight in states if test(values))
            total += share * sum(table(part, slew, load) for part in group.groups if part.kind in ("rise_power", "fall_power"))
        if related == "*":
            total /= len({group.attrs.get("related_pin") for group in groups})
        return total


CONDITIONS = {}


def condition(when):
    """A Liberty when expression as a test of pin values."""
    if when not in CONDITIONS:
        if not when:
            CONDITIONS[when] = lambda values: True
        else:
            expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
            expression = expression.replace("+", " or ").replace("|", " or ")
            expression = re.sub(r"[A-Za-z_]\w*", lambda word: word[0] if word[0] in ("not", "and", "or")
                                else "values.get(%r, 0)" % word[0], expression)
            CONDITIONS[when] = eval("lambda values: bool(%s)" % expression)
    return CONDITIONS[when]


def axis(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group, first, second):
    values = [axis(row) for row in group.attrs["values"]]
    if "index_1" not in group.attrs:
        return values[0][0]
    rows = axis(group.attrs["index_1"][0])
    if "index_2" not in group.attrs:
        return interpolate(rows, values[0], first)
    columns = axis(group.attrs["index_2"][0])
    return interpolate(rows, [interpolate(columns, row, second) for row in values], first)


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# estimate

def activity_rates(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"), "activity annotation")
    rates = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for text in handle:
            found = line.match(text)
            if found:
                rates[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    if not rates:
        raise Failure("%s holds no activity" % path)
    return rates


def kept(name):
    for pattern, reason in KEPT:
        if pattern.search(name):
            return reason
    return None


def estimate(levels, counts, cells, args):
    slew = args.clock_slew
    volts = cells.voltage
    gate_clock = cells.energy(GATE_CELL, "CLK", slew, state={"SCE": 0}) * 1e-12
    gate_enable = cells.energy(GATE_CELL, "GATE", slew, state={"SCE": 0}) * 1e-12
    gate_pin = cells.capacitance(GATE_CELL, "CLK") * 1e-12
    gate_leak = cells.leakage(GATE_CELL)
    mux_energy = cells.energy(HOLD_MUX_CELL, "X", slew, 0.005, related="*") * 1e-12 / 2
    mux_leak = cells.leakage(HOLD_MUX_CELL)
    constants = {"gate CLK internal, fJ a cycle": gate_clock * 1e15, "gate CLK pin, fF": gate_pin * 1e15,
                 "gate GATE internal, fJ a cycle": gate_enable * 1e15, "gate leakage, nW": gate_leak * 1e9,
                 "hold mux internal, fJ a transition": mux_energy * 1e15, "hold mux leakage, nW": mux_leak * 1e9}
    groups = []
    checks = []
    crossed = []
    absent = []
    for level_name in LEVELS:
        level = levels[level_name]
        row_of = {row[0]: row for row in level["rows"]}
        rates = level["rates"]
        keys, clocks = level["keys"], level["sim_clocks"]
        found = next((found for (path, tag), found in counts.items()
                      if tag == level_name and re.search(level["instance"], path)), None)
        if not found:
            raise Failure("the run wrote no counts for %s" % level_name)
        main = max(clocks, key=lambda clock: sum(1 for flop in level["flops"] if flop[1] == clock))
        period = level["period_ns"] * 1e-9
        # The leaf buffers drive the registers' clock pins and would sit behind the gates, so their
        # power per register is kept as a second, upper figure.
        leaf = sum(row[5] for row in level["rows"] if row[0].startswith("clkbuf_leaf") and group(level, row[0], row[1]) == "clock")
        sinks = max(level["clocks"].values(), key=lambda clock: clock[1])[1]
        leaf_share = leaf / sinks if sinks else 0.0
        constants["%s leaf buffer power a register, uW" % level_name] = leaf_share * 1e6
        copies = [other for (path, tag), other in counts.items() if tag == level_name and other is not found]
        for other in copies:
            spread = max(abs(found[number][0] / found[("clock", clocks.index(key[0]))]
                             - other[number][0] / other[("clock", clocks.index(key[0]))]) for number, key in enumerate(keys))
            constants["%s copies, largest duty difference" % level_name] = spread
        members = collections.defaultdict(list)
        for flop in level["flops"]:
            members[(flop[1], flop[2], flop[3])].append(flop[0])
        for number, key in enumerate(keys):
            clock, enable, low = key
            cycles = found[("clock", clocks.index(clock))]
            high, toggles = found[number]
            duty = high / cycles if cycles else 0.0
            toggle_rate = toggles / (cycles * period) if cycles else 0.0
            everyone = sorted(members[key])
            if clock != main:
                parts = [(everyone, "clocked by %s" % plain(clock))]
            else:
                # Registers that must stay on the free clock leave the group, and the rest is gated.
                reasons = {name: kept(name) for name in everyone}
                parts = [([name for name in everyone if not reasons[name]], None)]
                for text in sorted({text for text in reasons.values() if text}):
                    parts.append(([name for name in everyone if reasons[name] == text], text))
            for names, reason in parts:
                if not names:
                    continue
                clock_power = hold_power = fanout = busiest = 0.0
                for name in names:
                    # A metal-only release builds some registers from spare flops of other names, which
                    # count as a one-size scan flop at the Liberty's default state.
                    if name not in row_of:
                        absent.append(name)
                        cell = SPARE_FLOP
                    else:
                        cell = row_of[name][1]
                    state = {pin: rates.get("%s.%s" % (name, pin), (0.0, 0.5))[1] for pin in ("D", "Q", "SCD", "SCE", "RESET_B")}
                    density = rates.get(name + ".CLK", (2 / period, 0.5))[0]
                    internal = cells.energy(cell, "CLK", slew, state=state) * 1e-12 / 2 * density
                    pin = cells.capacitance(cell, "CLK") * 1e-12
                    fanout += pin
                    clock_power += internal + 0.5 * pin * volts ** 2 * density
                    q_density = rates.get(name + ".Q", (0.0, 0.0))[0]
                    busiest = max(busiest, q_density * period)
                    hold_power += mux_energy * (q_density + toggle_rate) + mux_leak
                    if name in row_of and q_density < 1e-4 * density and rates.get(name + ".D", (1.0,))[0] < 1e-4 * density:
                        checks.append(internal / row_of[name][2] if row_of[name][2] > 0 else 0.0)
                units = collections.Counter(unit_of(name, level_name) or level_name for name in names)
                stems = collections.Counter(re.sub(r"(\[\d+\])?\$.*", "", re.sub(r"\[\d+\]\.", "[*].", name)) for name in names)
                stem, count = stems.most_common(1)[0]
                registers = stem + ("" if count == len(names) else " and %d more" % (len(names) - count))
                gates = math.ceil(len(names) / GATE_FANOUT)
                gate_out = cells.energy(GATE_CELL, "GCLK", slew, min(fanout / gates * 1e12, 0.3), related="CLK") * 1e-12
                gate_power = gates * ((gate_clock + gate_pin * volts ** 2) / period + gate_leak
                                      + duty * gate_out / period + gate_enable / 2 * toggle_rate)
                saving = (1 - duty) * (clock_power + hold_power) - gate_power
                # A register changes only in a cycle in which it loads, which the sign-off run's own
                # activity must bear out.
                if busiest > duty + 0.01 and clock == main:
                    crossed.append("%s %s: Q changes in %.3f of the cycles, the enable is high in %.3f"
                                   % (level_name, plain(enable), busiest, duty))
                groups.append({"level": level_name, "enable": plain(enable), "low": low, "clock": plain(clock),
                               "registers": registers,
                               "size": len(names), "unit": units.most_common(1)[0][0], "duty": duty,
                               "toggles": toggles / cycles if cycles else 0.0, "clock_w": clock_power,
                               "hold_w": hold_power, "gates": gates, "gate_w": gate_power, "saving_w": saving,
                               "kept": reason, "fanout_pf": fanout * 1e12, "flops": names, "cycles": cycles,
                               "leaf_w": len(names) * leaf_share})
    if len(crossed) > 0.02 * len(groups):
        raise Failure("the enable counts do not fit the sign-off activity in %d groups, among them %s"
                      % (len(crossed), "; ".join(crossed[:3])))
    constants["groups whose registers change more often than they load"] = len(crossed)
    constants["enable flops not in the power table"] = len(absent)
    if len(absent) > 0.01 * sum(group["size"] for group in groups):
        raise Failure("%d enable flops are not in the power tables, among them %s" % (len(absent), absent[:3]))
    if checks:
        checks.sort()
        constants["clock pin model over sign-off, quiet flops (median)"] = checks[len(checks) // 2]
        constants["quiet flops compared"] = len(checks)
    return groups, constants


# tables

def rst_table(header, rows, title=None):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [".. table:: " + title, ""]
    indent = "   " if title else ""
    lines.append(indent + rule)
    lines.append(indent + "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip())
    lines.append(indent + rule)
    for row in text[1:]:
        lines.append(indent + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def mw(watts, digits=3):
    return "%.*f" % (digits, watts * 1e3)


def power_tables(levels):
    out = []
    header = ["Level", "Internal", "Switching", "Leakage", "Own cells", "Slices", "Total (mW)"]
    rows = []
    for level_name in LEVELS:
        parts = levels[level_name]["parts"]
        rows.append([level_name, mw(parts["internal"]), mw(parts["switching"]), mw(parts["leakage"], 4),
                     mw(parts["own"]), mw(parts["blocks"]), mw(parts["total"])])
    out.append(rst_table(header, rows, "Power by kind (mW)"))
    header = ["Level"] + [part.capitalize() for part in GROUPS] + ["Total (mW)"]
    rows = [[level_name] + [mw(levels[level_name]["parts"][part]) for part in GROUPS]
            + [mw(levels[level_name]["parts"]["total"])] for level_name in LEVELS]
    out.append(rst_table(header, rows, "Power by group (mW)"))
    top, slice_level = levels["peafowl_chip"]["parts"], levels["search_slice"]["parts"]
    rows = [["top's own cells", mw(top["own"]), "%.1f" % (100 * top["own"] / top["total"])]]
    for copy in range(SLICE_COPIES):
        rows.append(["u_core.u_slice%d" % copy, mw(slice_level["total"]),
                     "%.1f" % (100 * slice_level["total"] / top["total"])])
    rows.append(["chip", mw(top["total"]), "100.0"])
    out.append(rst_table(["Part", "Power (mW)", "Share (%)"], rows, "Top's own share and the slices"))
    return out


def unit_tables(levels, finals):
    out = []
    for level_name in LEVELS:
        totals = unit_table(levels[level_name], level_name, finals.get(level_name))
        whole = sum(row[1] for row in totals.values())
        rows = [[unit, row[0], mw(row[1]), mw(row[2]), "%.1f" % (100 * row[1] / whole)]
                for unit, row in sorted(totals.items(), key=lambda item: -item[1][1])]
        rows.append(["total", sum(row[0] for row in totals.values()), mw(whole), "", "100.0"])
        out.append(rst_table(["Unit", "Cells", "Power (mW)", "Registers (mW)", "Share (%)"], rows,
                             "Power by unit, %s" % level_name))
    return out


def gating_tables(groups, constants, levels, threshold, smallest):
    out = []
    gated = [group for group in groups if not group["kept"] and group["duty"] < threshold and group["saving_w"] > 0
             and group["size"] >= smallest]
    rows = []
    for group in sorted(groups, key=lambda item: (item["level"], item["unit"], -item["size"])):
        rows.append([group["level"], group["registers"], ("!" if group["low"] else "") + group["enable"], group["size"],
                     "%.3f" % group["duty"], "%.4f" % group["toggles"], "%.2f" % (group["clock_w"] * 1e6),
                     "%.2f" % (group["hold_w"] * 1e6), group["gates"], "%.2f" % (group["gate_w"] * 1e6),
                     "%.2f" % (group["saving_w"] * 1e6),
                     "yes" if group in gated else (group["kept"] or ("duty" if group["duty"] >= threshold else
                                                   "no gain" if group["saving_w"] <= 0 else "too few registers"))])
    out.append(rst_table(["Level", "Registers", "Enable", "Flops", "Duty", "Toggles/cycle", "Clock pins (uW)",
                          "Hold mux (uW)", "Gates", "Gates (uW)", "Saving (uW)", "Gated"], rows,
                         "Enable groups and their estimate"))

    rows = []
    for level_name in LEVELS:
        mine = [group for group in groups if group["level"] == level_name]
        rows.append([level_name, sum(group["size"] for group in mine), len(mine),
                     sum(group["size"] for group in mine if group["kept"]),
                     sum(group["size"] for group in gated if group["level"] == level_name),
                     sum(1 for group in gated if group["level"] == level_name),
                     sum(group["gates"] for group in gated if group["level"] == level_name)])
    top = [group for group in groups if group["level"] == "peafowl_chip"]
    slices = [group for group in groups if group["level"] == "search_slice"]
    rows.append(["chip (slice twice)", sum(g["size"] for g in top) + SLICE_COPIES * sum(g["size"] for g in slices),
                 len(top) + SLICE_COPIES * len(slices),
                 sum(g["size"] for g in top if g["kept"]) + SLICE_COPIES * sum(g["size"] for g in slices if g["kept"]),
                 sum(g["size"] for g in gated if g["level"] == "peafowl_chip")
                 + SLICE_COPIES * sum(g["size"] for g in gated if g["level"] == "search_slice"),
                 sum(1 for g in gated if g["level"] == "peafowl_chip")
                 + SLICE_COPIES * sum(1 for g in gated if g["level"] == "search_slice"),
                 sum(g["gates"] for g in gated if g["level"] == "peafowl_chip")
                 + SLICE_COPIES * sum(g["gates"] for g in gated if g["level"] == "search_slice")])
    out.append(rst_table(["Level", "Enable flops", "Groups", "Kept by rule", "Gated flops", "Gated groups", "Gates"],
                         rows, "Enable flops and gates"))

    reasons = collections.defaultdict(lambda: [0, 0])
    for group in groups:
        if group["kept"]:
            reasons[group["kept"]][LEVELS.index(group["level"])] += group["size"]
        elif group not in gated:
            why = "duty %.2f or more" % threshold if group["duty"] >= threshold else (
                "fewer than %d registers" % smallest if group["size"] < smallest else "the gate costs more than it saves")
            reasons[why][LEVELS.index(group["level"])] += group["size"]
    rows = [[reason, top, slice_flops] for reason, (top, slice_flops) in sorted(reasons.items())]
    out.append(rst_table(["Not gated", "Top flops", "Slice flops"], rows, "Enable flops left on the free clock"))

    bins = [0.0, 0.01, 0.05, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0001]
    rows = []
    for low, high in zip(bins, bins[1:]):
        picked = [group for group in groups if low <= group["duty"] < high]
        rows.append(["%.2f to %.2f" % (low, min(high, 1.0)),
                     sum(1 for group in picked if group["level"] == "peafowl_chip"),
                     sum(group["size"] for group in picked if group["level"] == "peafowl_chip"),
                     sum(1 for group in picked if group["level"] == "search_slice"),
                     sum(group["size"] for group in picked if group["level"] == "search_slice")])
    out.append(rst_table(["Duty", "Top groups", "Top flops", "Slice groups", "Slice flops"], rows,
                         "Duty of the enable groups"))

    rows = []
    for level_name in LEVELS:
        by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for group in gated:
            if group["level"] == level_name:
                row = by_unit[group["unit"]]
                row[0] += group["size"]
                row[1] += group["gates"]
                row[2] += (1 - group["duty"]) * (group["clock_w"] + group["hold_w"])
                row[3] += group["gate_w"]
        for unit, row in sorted(by_unit.items(), key=lambda item: -(item[1][2] - item[1][3])):
            rows.append([level_name, unit, row[0], row[1], mw(row[2]), mw(row[3]), mw(row[2] - row[3])])
    out.append(rst_table(["Level", "Unit", "Gated flops", "Gates", "Saved (mW)", "Gates add (mW)", "Net (mW)"], rows,
                         "Estimated saving by unit"))

    rows = []
    saved, upper = {}, {}
    for level_name in LEVELS:
        saved[level_name] = sum(group["saving_w"] for group in gated if group["level"] == level_name)
        upper[level_name] = saved[level_name] + sum((1 - group["duty"]) * group["leaf_w"]
                                                    for group in gated if group["level"] == level_name)
    slice_now = levels["search_slice"]["parts"]["total"]
    own_now = levels["peafowl_chip"]["parts"]["own"]
    chip_now = levels["peafowl_chip"]["parts"]["total"]
    chip_saved = saved["peafowl_chip"] + SLICE_COPIES * saved["search_slice"]
    chip_upper = upper["peafowl_chip"] + SLICE_COPIES * upper["search_slice"]
    for label, now, net, most in (("search_slice", slice_now, saved["search_slice"], upper["search_slice"]),
                                  ("peafowl_chip, own cells", own_now, saved["peafowl_chip"], upper["peafowl_chip"]),
                                  ("peafowl_chip", chip_now, chip_saved, chip_upper)):
        rows.append([label, mw(now), mw(net), mw(now - net), "%.1f" % (100 * net / now), mw(most), mw(now - most)])
    out.append(rst_table(["Level", "Now (mW)", "Net saving (mW)", "After gating (mW)", "Saving (%)",
                          "Net saving with leaf buffers (mW)", "After, with leaf buffers (mW)"], rows,
                         "Estimated power after gating (duty below %.2f, at least %d registers)" % (threshold, smallest)))

    rows = [[key, "%.4g" % value] for key, value in sorted(constants.items())]
    out.append(rst_table(["Constant", "Value"], rows, "Model figures and checks"))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--slice-run", required=True, help="sign-off run folder of search_slice")
    parser.add_argument("--top-netlist", help="top's synthesized netlist (1_2_yosys.v), with its canonical RTLIL beside it")
    parser.add_argument("--slice-netlist", help="slice's synthesized netlist, with its canonical RTLIL beside it")
    parser.add_argument("--top-final", help="top's final netlist, to place unnamed cells in units")
    parser.add_argument("--slice-final", help="slice's final netlist")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb"), help="folder of the bench files")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--test", default="workload")
    parser.add_argument("--liberty", help="typical standard-cell Liberty (default: the kit's)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power_baseline"))
    parser.add_argument("--out", help="file for the tables (default: stdout)")
    parser.add_argument("--threshold", type=float, default=0.5, help="a group is gated below this duty")
    parser.add_argument("--min-size", type=int, default=4, help="registers a group needs to be gated")
    parser.add_argument("--tolerance", type=float, default=1e-4, help="relative, between the table's sums and the run")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="ns, at the clock pins")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--minutes", type=int, default=30)
    parser.add_argument("--counts", help="enable counts of an earlier run of the same netlists, in place of the run")
    parser.add_argument("--power-only", action="store_true", help="power by kind and unit, without the gating estimate")
    args = parser.parse_args()

    try:
        levels = {"search_slice": read_level(args.slice_run, args.tolerance)}
        slice_mw = levels["search_slice"]["figures"]["power_mw"]
        levels["peafowl_chip"] = read_level(args.top_run, args.tolerance, {"search_slice": slice_mw})
        if levels["peafowl_chip"]["blocks"].get("search_slice") is None:
            raise Failure("%s does not count search_slice with its own run's power" % args.top_run)
        tables = power_tables(levels)
        finals = {"peafowl_chip": args.top_final, "search_slice": args.slice_final}
        tables += unit_tables(levels, finals)
        if not args.power_only:
            if not args.top_netlist or not args.slice_netlist:
                raise Failure("the gating estimate needs --top-netlist and --slice-netlist")
            work = os.path.abspath(args.work)
            os.makedirs(work, exist_ok=True)
            pdk = os.environ.get("PDK_ROOT", "")
            cells = Cells(args.liberty or os.path.join(pdk, STDCELL_LIBERTY))
            for level_name, netlist, path in (("peafowl_chip", args.top_netlist, r"\bdut\s*$"),
                                              ("search_slice", args.slice_netlist, r"u_slice0")):
                level = levels[level_name]
                rtlil = need(os.path.join(os.path.dirname(netlist), "1_1_yosys_canonicalize.rtlil"), "canonical RTLIL")
                level["reference"] = reference_flops(netlist)
                level["generic"] = generic_netlist(rtlil, level_name, work)
                level["flops"], level["unmatched"] = enable_flops(level["generic"], level["reference"])
                level["keys"], level["sim_clocks"] = instrument(level["generic"], level["flops"], level_name)
                level["instance"] = path
                level["rates"] = activity_rates(level["folder"])
                core = max(level["clocks"].items(), key=lambda item: item[1][1])
                level["period_ns"] = core[1][0]
            counts = simulate(levels, args, work) if not args.counts else read_counts(args.counts)
            groups, constants = estimate(levels, counts, cells, args)
            tables += gating_tables(groups, constants, levels, args.threshold, args.min_size)
            with open(os.path.join(work, "groups.json"), "w") as handle:
                json.dump(groups, handle, indent=1)
    except Failure as error:
        print("power_baseline: %s" % error, file=sys.stderr)
        return 1

    text = "\n".join(tables)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
