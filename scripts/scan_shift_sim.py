#!/usr/bin/env python3
"""Shift a pattern through the eight scan chains of the chip's netlist with both slices.

The top's netlist comes from its final database: the setup fix's where one exists, else the
timing ECO's (the ECO puts hold buffers on chain hops and repairs the scan enable tree), else
the latest stage of its flow run, and the slice's from the latest stage of its run. OpenROAD writes them out, and
the cells are modelled from the kit's Liberty. Verilator runs
tests/scan/scan_shift_tb.sv with test_mode and gpio[4] at 1, a different random pattern on
every smp_i pad, and finds for each chain the delay after which smp_q repeats its input.

    scan_shift_sim.py [--stage STAGE] [--chip-netlist V] [--slice-netlist V] [--work DIR]

Exit status 0 when every chain shifts, 1 on a broken or missing chain, 2 when the check
cannot run.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
LEVELS = {
    "peafowl_chip": "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base",
    "search_slice": "build/flow/search_slice/results/ihp-sg13g2/search_slice/base",
}
FINAL = {
    "peafowl_chip": [("eco_fix", "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco_fix/6_final.odb"),
                     ("eco", "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco/6_final.odb")],
}
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CHAINS = 8
SLICE_CHAINS = 4
COMPARED = 64
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


class CannotRun(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        raise CannotRun("%s failed (see %s):\n%s" % (command[0], log, tail))


def netlist_from_database(level, stage, work):
    results = os.path.join(ROOT, LEVELS[level])
    stages = [stage] if stage else STAGES
    finals = [(variant, os.path.join(ROOT, path)) for variant, path in FINAL.get(level, [])
              if os.path.exists(os.path.join(ROOT, path))]
    if not stage and finals:
        database, name = finals[0][1], finals[0][0] + "_6_final"
    else:
        for name in stages:
            database = os.path.join(results, name + ".odb")
            if os.path.exists(database):
                break
        else:
            raise CannotRun("no %s database of %s in %s" % ("/".join(stages), level, results))
    netlist = os.path.join(work, "%s_%s.v" % (level, name))
    env = dict(os.environ, NETLIST_DB=database, NETLIST_OUT=netlist)
    run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "odb_to_verilog.tcl")],
        os.path.join(work, "%s_netlist.log" % level), env=env)
    if not os.path.exists(netlist):
        raise CannotRun("openroad wrote no netlist for %s" % database)
    return netlist, "%s %s netlist" % (level, name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name, dict(PIN.findall(body))))
    return modules, instances


def scan_flops(instances, label, sequential, scan):
    """Scan flops of a netlist, and a complaint when not every register is on a stitched chain."""
    tie_nets = set()
    for master, _, pins in instances:
        if master.startswith("sg13g2_tie"):
            tie_nets.update(pins.values())
    flops = [(name, pins) for master, name, pins in instances if master in scan]
    plain = [name for master, name, _ in instances if master in sequential and master not in scan]
    if plain or not flops:
        return len(flops), ("%s: chains not stitched, %d of %d registers are not scan flops" % (
            label, len(plain), len(plain) + len(flops)))

    def tied(net):
        return not net or net in tie_nets or "'b" in net

    # Spare flops stay off the chains with every input tied low; one on a chain is a fault.
    spares = [(name, pins) for name, pins in flops if name.lstrip("\\").startswith("spare")]
    joined = [name for name, pins in spares if not (tied(pins.get("SCD")) and tied(pins.get("SCE")))]
    if joined:
        return len(flops), "%s: %d spare flops are joined to a chain (%s)" % (label, len(joined), ", ".join(joined[:3]))
    flops = [(name, pins) for name, pins in flops if (name, pins) not in spares]
    if spares:
        print("scan_shift_sim: %s: %d spare flops left off the chains" % (label, len(spares)))

    open_data = [name for name, pins in flops if tied(pins.get("SCD"))]
    open_enable = [name for name, pins in flops if tied(pins.get("SCE"))]
    if open_data or open_enable:
        return len(flops), ("%s: chains not stitched, %d of %d scan flops have no scan data and %d "
                            "no scan enable" % (label, len(open_data), len(flops), len(open_enable)))
    return len(flops), None


PHYSICAL = ("bondpad_", "sg13g2_Corner", "sg13g2_Filler")


def stub_modules(netlists, defined):
    """Empty modules for bond pads, pad corners and pad fillers, which have no function."""
    ports = {}
    for _, instances in netlists:
        for master, _, pins in instances:
            if master not in defined:
                ports.setdefault(master, set()).update(pins)
    unknown = [master for master in ports if not master.startswith(PHYSICAL)]
    if unknown:
        raise CannotRun("no model for %s" % " ".join(sorted(unknown)))
    return "".join("module %s (%s);\n%s\nendmodule\n\n" % (
        master, ", ".join(sorted(names)), "\n".join("  input %s;" % port for port in sorted(names)))
        for master, names in sorted(ports.items()))


def delay(out, reference, longest):
    """Cycles, at most longest, after which out repeats reference, or None."""
    cycles = len(out)
    key = out[cycles - COMPARED:]
    start = max(0, cycles - COMPARED - longest)
    while True:
        position = reference.find(key, start)
        if position < 0:
            return None
        lag = cycles - COMPARED - position
        if lag >= 0 and out[lag:] == reference[:cycles - lag] and "0" in out[lag:] and "1" in out[lag:]:
            return lag
        start = position + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=STAGES, help="database stage of both levels (default: latest)")
    parser.add_argument("--chip-netlist", help="top netlist instead of the flow's database")
    parser.add_argument("--slice-netlist", help="slice netlist instead of the flow's database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--extra", type=int, default=256, help="cycles compared beyond the longest chain")
    args = parser.parse_args()

    try:
        return check(args)
    except CannotRun as error:
        print("scan_shift_sim: cannot run: %s" % error)
        print("SCAN ERROR")
        return 2


def check(args):
    for tool in ("openroad", "verilator"):
        if not shutil.which(tool):
            raise CannotRun("%s is not on PATH" % tool)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not os.path.isdir(pdk):
        raise CannotRun("PDK_ROOT is not set to the kit")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # netlists
    sources = {}
    for level, given in (("peafowl_chip", args.chip_netlist), ("search_slice", args.slice_netlist)):
        if given:
            if not os.path.exists(given):
                raise CannotRun("no netlist %s" % given)
            sources[level] = (os.path.abspath(given), "%s netlist" % level)
        else:
            sources[level] = netlist_from_database(level, args.stage, work)
    for level in LEVELS:
        print("scan_shift_sim: %s from %s" % (sources[level][1], os.path.relpath(sources[level][0], ROOT)))

    netlists = {}
    for level in LEVELS:
        modules, instances = read_netlist(sources[level][0])
        if level not in modules:
            raise CannotRun("%s defines no module %s" % (sources[level][0], level))
        netlists[level] = (modules, instances)
    slices = [name for master, name, _ in netlists["peafowl_chip"][1] if master == "search_slice"]
    if sorted(slices) != ["\\u_core.u_slice0", "\\u_core.u_slice1"]:
        raise CannotRun("the top holds slices %s, not u_core.u_slice0 and u_core.u_slice1" % slices)

    # models
    # The pads are modelled from their Liberty too: the kit's pad models declare the pad pin
    # inout, which Verilator refuses on an input port of the chip.
    defined = set()
    sequential = set()
    scan = set()
    models = []
    for liberty, name in ((LIBERTY, "cells.v"), (IO_LIBERTY, "pads.v")):
        models.append(os.path.join(work, name))
        run([sys.executable, os.path.join(ROOT, "scripts", "liberty_models.py"), os.path.join(pdk, liberty),
             models[-1]], os.path.join(work, name.replace(".v", ".log")))
        with open(models[-1]) as handle:
            for cell, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", handle.read(), re.MULTILINE | re.DOTALL):
                defined.add(cell)
                if "reg IQ," in body:
                    sequential.add(cell)
                if re.search(r"^\s*input SCE;", body, re.MULTILINE):
                    scan.add(cell)

    # stitching
    counts = {}
    missing = []
    for level in LEVELS:
        counts[level], complaint = scan_flops(netlists[level][1], sources[level][1], sequential, scan)
        if complaint:
            missing.append(complaint)
    if missing:
        for complaint in missing:
            print("scan_shift_sim: %s" % complaint)
        print("SCAN FAIL")
        return 1
    flops = counts["peafowl_chip"] + 2 * counts["search_slice"]
    print("scan_shift_sim: %d scan flops at the top, %d in each slice" % (
        counts["peafowl_chip"], counts["search_slice"]))

    # SRAMs and physical cells
    sram_dir = os.path.join(pdk, SRAM_MODELS)
    srams = []
    for master in sorted({m for _, instances in netlists.values() for m, _, _ in instances if m.startswith("RM_IHPSG13")}):
        srams.append(os.path.join(sram_dir, master + ".v"))
    cores = {os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"): "_1P_",
             os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"): "_2P_"}
    srams += [core for core, kind in cores.items() if any(kind in sram for sram in srams)]
    for path in srams:
        if not os.path.exists(path):
            raise CannotRun("no kit model %s" % path)
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    defined.update(netlists["search_slice"][0])
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(stub_modules([netlists["peafowl_chip"], netlists["search_slice"]], defined))

    # patterns
    cycles = counts["peafowl_chip"] + counts["search_slice"] + args.extra
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        streams.append("".join(generator.choice("01") for _ in range(cycles)))
    pattern = os.path.join(work, "pattern.mem")
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    # simulation
    build = os.path.join(work, "obj_dir")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", build,
               stubs] + models + srams + [
               sources["search_slice"][0], sources["peafowl_chip"][0],
               os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    print("scan_shift_sim: building the bench")
    run(command, os.path.join(work, "build.log"))
    log = os.path.join(work, "shift.log")
    print("scan_shift_sim: shifting %d cycles at 40 ns" % cycles)
    run([os.path.join(build, "Vscan_shift_tb"), "+cycles=%d" % cycles, "+pattern=%s" % pattern, "+log=%s" % log],
        os.path.join(work, "sim.log"))
    with open(os.path.join(work, "sim.log")) as handle:
        if "SCAN DONE %d" % cycles not in handle.read():
            raise CannotRun("the bench did not finish (see %s)" % os.path.join(work, "sim.log"))
    with open(log) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != 5 or any(c not in "01" for c in "".join(line)) for line in lines):
        raise CannotRun("cannot read %s" % log)

    # chains
    # A log line holds smp_q[7:0] and then each slice's scan_out and scan_in, slice 1 first.
    def column(field, bit, width):
        return "".join(line[field][width - 1 - bit] for line in lines)

    longest = cycles - args.extra

    def found(value):
        return "none" if value is None else str(value)

    total = 0
    failed = 0
    for chain in range(CHAINS):
        part = chain // SLICE_CHAINS
        port = chain % SLICE_CHAINS
        pad_out = column(0, chain, CHAINS)
        slice_out = column(1 if part else 3, port, SLICE_CHAINS)
        slice_in = column(2 if part else 4, port, SLICE_CHAINS)
        top_part = delay(slice_in, streams[chain], longest)
        slice_part = delay(slice_out, slice_in, longest)
        exit_part = delay(pad_out, slice_out, longest)
        length = delay(pad_out, streams[chain], longest)
        ok = (length is not None and top_part is not None and slice_part is not None and exit_part == 0
              and length == top_part + slice_part)
        where = "u_slice%d scan_in[%d] to scan_out[%d]" % (part, port, port)
        if ok:
            total += length
            print("chain %d: %d flops, %d at the top and %d through %s, pass" % (
                chain, length, top_part, slice_part, where))
        else:
            failed += 1
            print("chain %d: FAIL, delays in cycles: smp_i[%d] to smp_q[%d] %s, to u_slice%d scan_in[%d] %s, "
                  "through the slice %s, slice to pad %s" % (chain, chain, chain, found(length), part, port,
                                                              found(top_part), found(slice_part), found(exit_part)))

    print("scan_shift_sim: %d of %d chains shift" % (CHAINS - failed, CHAINS))
    if not failed and total != flops:
        failed += 1
        print("scan_shift_sim: the chains hold %d flops, the netlists %d" % (total, flops))
    print("SCAN PASS" if not failed else "SCAN FAIL")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
