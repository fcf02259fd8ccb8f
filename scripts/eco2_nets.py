#!/usr/bin/env python3
"""Find the nets of release 1.2's top netlist that the release 1.3 change taps, by function.

    eco2_nets.py NETLIST LIBERTY OUT.tcl

The netlist is simulated as logic over 4,096 vectors, three times, with every register
output random and different each time. A net matches a function when it gives that
function's value in every vector of every run. OUT.tcl sets eco2_net(NAME) to the matching
nets, logic roots first (a buffer's output after its input), each with its fanout.
Exit 1 when a function has no match, 2 when the inputs cannot be read.
"""
import random
import re
import sys

# registers that the functions name (netlist instance names, as written by the flow)
REGISTERS = {
    "pkt_det": r"u_core\.u_irq_ctrl\.pkt_det\$",
    "pkt_hold": r"u_core\.u_irq_ctrl\.pkt_hold\[(\d+)\]\$",
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|search_slice|bondpad\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = ("Q", "Y", "X", "L_LO", "L_HI", "p2c")


def liberty_functions(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        functions = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth, end = 1, pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():end])
            if function:
                functions[pin.group(1)] = function.group(1).strip()
        cells[match.group(1)] = functions
    return cells


def compiled(function):
    if function in ("0", "1"):
        return function
    python = function.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return compile(python, function, "eval")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    netlist_path, liberty_path, out_path = sys.argv[1:]
    try:
        text = open(netlist_path).read()
        functions = {cell: {pin: compiled(f) for pin, f in pins.items()}
                     for cell, pins in liberty_functions(liberty_path).items()}
    except OSError as error:
        print("eco2_nets: %s" % error)
        return 2

    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if len(instances) < 1000:
        print("eco2_nets: only %d instances read from %s" % (len(instances), netlist_path))
        return 2

    # register outputs
    q = {}
    for key, pattern in REGISTERS.items():
        for name, (cell, pins) in instances.items():
            match = re.match(pattern, name)
            if match and "Q" in pins:
                q[(key, int(match.group(1))) if match.groups() else key] = pins["Q"]
    needed = ["pkt_det"] + [("pkt_hold", bit) for bit in range(4)]
    missing = [str(key) for key in needed if key not in q]
    if missing:
        print("eco2_nets: registers not found: %s" % " ".join(missing))
        return 2

    total = 4096
    mask = (1 << total) - 1

    def simulate(seed):
        source = random.Random(seed)
        value = {}
        sys.setrecursionlimit(100000)

        def evaluate(net):
            if net in value:
                return value[net]
            driver = drivers.get(net)
            if driver is None:
                value[net] = source.getrandbits(total)
                return value[net]
            name, pin = driver
            cell, pins = instances[name]
            function = functions.get(cell, {}).get(pin)
            if function is None or "dfrbp" in cell or "dll" in cell:
                value[net] = source.getrandbits(total)
                return value[net]
            if function == "1":
                result = mask
            elif function == "0":
                result = 0
            else:
                inputs = {p: evaluate(n) for p, n in pins.items() if p not in OUTPUTS}
                result = eval(function, {}, {"v": inputs}) & mask
            value[net] = result
            return result

        for net in list(drivers):
            evaluate(net)
        return value

    runs = [simulate(7), simulate(11), simulate(13)]

    def targets(value):
        detect = value[q["pkt_det"]]
        hold = [value[q[("pkt_hold", bit)]] for bit in range(4)]
        zero = mask ^ (hold[0] | hold[1] | hold[2] | hold[3])
        return {
            "pkt_det": detect,
            "pkt_det_n": mask ^ detect,
            "pkt_hold_zero": zero,
            "pkt_hold_nonzero": mask ^ zero,
        }

    wanted = [targets(run) for run in runs]
    found = {name: [] for name in wanted[0]}
    for net in runs[0]:
        if net not in drivers:
            continue
        for name in found:
            if all(run.get(net) == target[name] for run, target in zip(runs, wanted)):
                found[name].append(net)

    # logic roots first: a net driven by a buffer comes after its source
    def depth(net):
        steps = 0
        while True:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if not cell.startswith("sg13g2_buf"):
                return steps
            net = pins["A"]
            steps += 1

    # the database escapes the brackets of an escaped Verilog name
    def database_name(net):
        if net.startswith("\\"):
            return net[1:].replace("[", "\\[").replace("]", "\\]")
        return net

    with open(out_path, "w") as handle:
        handle.write("# generated by scripts/eco2_nets.py from %s\n" % netlist_path)
        for name, nets in found.items():
            nets.sort(key=lambda net: (depth(net), len(loads.get(net, [])), net))
            listing = " ".join("{%s %d %s}" % (database_name(net), len(loads.get(net, [])), instances[drivers[net][0]][0])
                               for net in nets)
            handle.write("set eco2_net(%s) {%s}\n" % (name, listing))
            print("%-20s %s" % (name, listing or "(none)"))
    absent = [name for name in ("pkt_det", "pkt_det_n", "pkt_hold_zero") if not found[name]]
    if absent:
        print("eco2_nets: no net for %s" % " ".join(absent))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
