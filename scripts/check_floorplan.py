#!/usr/bin/env python3
"""Hold a placed database and its flow settings to the floorplan and scan targets.

    check_floorplan.py CONFIG DATABASE [--block NAME=DATABASE ...]

CONFIG is the level's ORFS config.mk, or the level's name for flow/NAME/config.mk. For the
top, each hardened block's own placed database gives its cell area to the flat utilization.
Exit status 0 when every target holds, 1 on any miss, 2 when an input can't be read.
"""
import argparse
import fnmatch
import os
import re
import sys

import layout_facts

TARGETS = {
    "search_slice": dict(
        density_pct=(50.0, 5.0),
        sides={"south": ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "seq_*", "code_in"],
               "east": ["code_out"], "north": ["pwr_*"]},
        chains=4, chain_in=["scan_in[%d]"], chain_out=["scan_out[%d]"],
        max_routing_layer="Metal5", max_supply_layer="TopMetal1", spare_reach_um=250.0,
        settings={"GPL_TIMING_DRIVEN": "0", "CORNERS": "slow fast", "NUM_CORES": "4",
                  "SKIP_CTS_REPAIR_TIMING": "1", "ABC_AREA": "1"}),
    "peafowl_chip": dict(
        utilization_pct=(52.0, 5.0),
        sides=None,
        chains=8, chain_in=["smp_i[%d]"], chain_out=["smp_q[%d]"],
        max_routing_layer="TopMetal2", max_supply_layer="TopMetal2", spare_reach_um=250.0,
        settings={"GPL_TIMING_DRIVEN": "1", "CORNERS": "slow fast", "NUM_CORES": "4",
                  "SKIP_CTS_REPAIR_TIMING": "1", "ABC_AREA": "1"}),
}
ORIENTATIONS = {"R0", "MX"}
# what every spare cluster holds: a register bit with its decode or a small state machine
SPARE_KINDS = {"scan flop": "sg13g2_sdf*", "NAND2": "sg13g2_nand2_*", "NOR2": "sg13g2_nor2_*",
               "inverter": "sg13g2_inv_*", "MUX2": "sg13g2_mux2_*", "XOR2": "sg13g2_xor2_*",
               "AND-OR": "sg13g2_a21o_*", "buffer": "sg13g2_buf_*"}
HERE_DIR = os.path.dirname(os.path.abspath(__file__))
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                name, value = match.groups()
                settings[name] = (settings.get(name, "") + " " + value).strip() if "+=" in line else value
    return settings


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(one, two):
    return min(one[2], two[2]) > max(one[0], two[0]) and min(one[3], two[3]) > max(one[1], two[1])


def cell_area(facts):
    return sum(area(inst["box"]) for inst in facts.insts.values() if inst["kind"] == "core")


class Chains:
    """Follows scan links from net to net through buffers and hardened blocks."""

    def __init__(self, facts):
        self.facts = facts
        self.scd = {}
        for name, flop in facts.flops.items():
            self.scd.setdefault(flop["scd"], []).append(name)
        self.buffers = {}
        for name, (source, sink) in facts.buffers.items():
            self.buffers.setdefault(source, []).append(sink)
        self.through = {}
        for inst, pins in facts.pins.items():
            if facts.insts[inst]["kind"] != "block":
                continue
            for pin, net in pins.items():
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match and "scan_out[%s]" % match.group(1) in pins:
                    self.through.setdefault(net, []).append((inst, pins["scan_out[%s]" % match.group(1)]))

    def reach(self, net):
        """Nets behind buffers, with net itself."""
        seen = [net]
        for current in seen:
            for sink in self.buffers.get(current, []):
                if sink not in seen:
                    seen.append(sink)
        return seen

    def trace(self, start, end):
        flops, blocks, net = [], [], start
        while True:
            nets = self.reach(net)
            if end in nets:
                return flops, blocks, None
            steps = [("flop", name, self.facts.flops[name]["q"]) for each in nets for name in self.scd.get(each, [])]
            steps += [("block", inst, out) for each in nets for inst, out in self.through.get(each, [])]
            if len(steps) != 1:
                return flops, blocks, "%d scan links leave net %s" % (len(steps), net)
            kind, name, net = steps[0]
            if name in flops or name in blocks:
                return flops, blocks, "loop at %s" % name
            (flops if kind == "flop" else blocks).append(name)


def endpoint(facts, port, side):
    """The net a chain starts or ends on: the port's own, or the core side of its pad."""
    if port not in facts.ports:
        return None
    net = facts.ports[port]["net"]
    for inst, pins in facts.pins.items():
        if facts.insts[inst]["kind"] == "pad" and pins.get("pad") == net:
            return pins.get("p2c" if side == "in" else "c2p")
    return net


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("database")
    parser.add_argument("--block", action="append", default=[])
    args = parser.parse_args(argv[1:])
    config = args.config
    if not os.path.isfile(config) and re.fullmatch(r"\w+", config):
        config = os.path.join(os.path.dirname(HERE_DIR), "flow", config, "config.mk")
    try:
        settings = read_config(config)
        facts = layout_facts.load(args.database)
        blocks = {}
        for item in args.block:
            name, path = item.split("=", 1)
            blocks[name] = layout_facts.load(path)
    except (OSError, ValueError, layout_facts.LayoutError) as error:
        print("check_floorplan: cannot run: %s" % error, file=sys.stderr)
        return 2
    if facts.design not in TARGETS:
        print("check_floorplan: cannot run: no targets for design %s" % facts.design, file=sys.stderr)
        return 2
    target = TARGETS[facts.design]
    misses, notes = [], []

    def check(ok, text):
        (notes if ok else misses).append(text)

    # settings
    check(settings.get("DESIGN_NAME") == facts.design, "configuration of %s" % settings.get("DESIGN_NAME"))
    for name, wanted in target["settings"].items():
        check(settings.get(name) == wanted, "setting %s = %s (wanted %s)" % (name, settings.get(name), wanted))
    check(settings.get("MAX_ROUTING_LAYER") == target["max_routing_layer"],
          "MAX_ROUTING_LAYER = %s (limit %s)" % (settings.get("MAX_ROUTING_LAYER"), target["max_routing_layer"]))
    keepout = float(settings.get("MACRO_KEEPOUT", "0"))
    check(keepout > 0, "MACRO_KEEPOUT = %s um" % keepout)

    # macros: placement, orientation, keep-out
    macros = {name: inst for name, inst in facts.insts.items() if inst["kind"] == "block"}
    for name, inst in sorted(macros.items()):
        check(inst["status"] in PLACED, "%s (%s) placement %s" % (name, inst["master"], inst["status"]))
        check(inst["orient"] in ORIENTATIONS, "%s orientation %s" % (name, inst["orient"]))
        die = facts.die
        box = inst["box"]
        check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3], "%s inside the die" % name)
    intruders = {}
    for macro, inst in macros.items():
        box = inst["box"]
        grown = (box[0] - keepout + 0.01, box[1] - keepout + 0.01, box[2] + keepout - 0.01, box[3] + keepout - 0.01)
        for name, cell in facts.insts.items():
            if cell["kind"] == "core" and overlap(grown, cell["box"]):
                intruders.setdefault(macro, []).append(name)
    for macro in sorted(macros):
        found = intruders.get(macro, [])
        check(not found, "%s keep-out of %.1f um: %d cells inside%s" % (
            macro, keepout, len(found), (" (" + ", ".join(found[:5]) + ")") if found else ""))
    for one in sorted(macros):
        for two in sorted(macros):
            if one < two:
                check(not overlap(macros[one]["box"], macros[two]["box"]), "%s clear of %s" % (one, two))

    # area
    core = facts.core
    core_area = area(core)
    cells = cell_area(facts)
    macro_area = sum(area(inst["box"]) for inst in macros.values())
    if "density_pct" in target:
        blocked = sum(area((max(core[0], inst["box"][0] - keepout), max(core[1], inst["box"][1] - keepout),
                            min(core[2], inst["box"][2] + keepout), min(core[3], inst["box"][3] + keepout)))
                      for inst in macros.values())
        density = 100.0 * cells / (core_area - blocked)
        wanted, margin = target["density_pct"]
        check(abs(density - wanted) <= margin, "density %.1f%% of the core left by macros and keep-outs (target %.0f%% +- %.0f)" %
              (density, wanted, margin))
    if "utilization_pct" in target:
        flat = cells
        hardened = [inst for inst in macros.values() if not inst["master"].startswith("RM_IHPSG13")]
        for inst in hardened:
            if inst["master"] not in blocks:
                misses.append("no --block %s=DATABASE for the flat utilization" % inst["master"])
                continue
            flat += cell_area(blocks[inst["master"]])
            flat += sum(area(sub["box"]) for sub in blocks[inst["master"]].insts.values() if sub["kind"] == "block")
        srams = sum(area(inst["box"]) for inst in macros.values() if inst["master"].startswith("RM_IHPSG13"))
        utilization = 100.0 * (flat + srams) / core_area
        wanted, margin = target["utilization_pct"]
        check(abs(utilization - wanted) <= margin, "flat utilization %.1f%% (target %.0f%% +- %.0f)" % (utilization, wanted, margin))
        check(abs((core[2] - core[0]) - (core[3] - core[1])) < 1.0, "square core %.1f x %.1f um" % (core[2] - core[0], core[3] - core[1]))
        die = facts.die
        check(abs((die[2] - die[0]) - (die[3] - die[1])) < 1.0, "square die %.1f x %.1f um" % (die[2] - die[0], die[3] - die[1]))
    notes.append("cell area %.0f um2, macro area %.0f um2, core %.0f um2" % (cells, macro_area, core_area))

    # pin sides and layers
    levels = facts.layer_level
    limit = levels.get(target["max_routing_layer"], 0)
    sided = 0
    for name, port in sorted(facts.ports.items()):
        if port["status"] not in PLACED and target["sides"] is not None:
            misses.append("port %s not placed" % name)
            continue
        if port["layer"] != "-" and levels.get(port["layer"], 99) > limit:
            misses.append("port %s on %s, above %s" % (name, port["layer"], target["max_routing_layer"]))
        if target["sides"] is None:
            continue
        wanted = [side for side, patterns in target["sides"].items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        side = facts.side(port["box"])
        if not wanted:
            misses.append("port %s has no side in the targets" % name)
        elif side != wanted[0]:
            misses.append("port %s on the %s edge, wanted %s" % (name, side, wanted[0]))
        else:
            sided += 1
    notes.append("%d ports, pins up to %s" % (len(facts.ports), target["max_routing_layer"]))
    if target["sides"] is not None:
        notes.append("%d ports on their target edge" % sided)
    supply_limit = levels.get(target["max_supply_layer"], 0)
    supply = set().union(*facts.supply_layers.values()) if facts.supply_layers else set()
    check(bool(supply), "supply grid present (%s)" % " ".join(sorted(supply)))
    for layer in sorted(supply):
        check(levels.get(layer, 99) <= supply_limit, "supply on %s (limit %s)" % (layer, target["max_supply_layer"]))
    if any(inst["master"].startswith("RM_IHPSG13") for inst in macros.values()):
        check("Metal5" in supply, "Metal5 supply stripes over the SRAMs")

    # scan chains
    chains = Chains(facts)
    stitched = set()
    for index in range(target["chains"]):
        start = endpoint(facts, target["chain_in"][0] % index, "in")
        end = endpoint(facts, target["chain_out"][0] % index, "out")
        label = "chain %d (%s to %s)" % (index, target["chain_in"][0] % index, target["chain_out"][0] % index)
        if start is None or end is None:
            misses.append("%s: port missing" % label)
            continue
        flops, through, problem = chains.trace(start, end)
        check(problem is None and flops, "%s: %d flops%s%s" % (label, len(flops),
              (" through " + ", ".join(through)) if through else "", (": " + problem) if problem else ""))
        stitched.update(flops)
    loose = sorted(name for name in set(facts.flops) - stitched if not name.startswith("spare"))
    check(not loose, "%d of %d scan flops on a chain%s" % (len(stitched), len(facts.flops),
          (" (not: " + ", ".join(loose[:5]) + ")") if loose else ""))
    enable_nets = {}
    for name, flop in facts.flops.items():
        if name.startswith("spare"):
            continue
        enable_nets.setdefault(flop["sce"], 0)
        enable_nets[flop["sce"]] += 1
    enable = settings.get("SCAN_ENABLE", "")
    source = facts.ports[enable]["net"] if enable in facts.ports else (enable or None)
    reached = set(chains.reach(source)) if source else set()
    stray = [net for net in enable_nets if net not in reached]
    check(source is not None and not stray, "scan enable reaches every scan flop from %s%s" %
          (enable or "(SCAN_ENABLE unset)", (" (not through: " + ", ".join(stray[:5]) + ")") if stray else ""))

    # spare cells
    clusters = {}
    for name in facts.spares:
        match = re.match(r"spare(\d+)_", name)
        if not match:
            misses.append("spare cell %s is not named after its cluster" % name)
            continue
        clusters.setdefault(int(match.group(1)), []).append(name)
    wanted = int(settings.get("SPARE_CLUSTERS", "0"))
    check(wanted > 0 and len(clusters) >= wanted, "%d spare clusters (SPARE_CLUSTERS %d)" % (len(clusters), wanted))
    centres = []
    for index, names in sorted(clusters.items()):
        masters = [facts.insts[name]["master"] for name in names]
        lacking = [kind for kind, pattern in SPARE_KINDS.items() if not any(fnmatch.fnmatchcase(m, pattern) for m in masters)]
        if lacking:
            misses.append("spare cluster %d lacks %s" % (index, ", ".join(lacking)))
        loose_inputs = sum(facts.spares[name]["inputs"] - facts.spares[name]["tied"] for name in names)
        loaded = sum(facts.spares[name]["loaded"] for name in names)
        if loose_inputs or loaded:
            misses.append("spare cluster %d: %d inputs not on a spare tie, %d outputs with loads" % (index, loose_inputs, loaded))
        boxes = [facts.insts[name]["box"] for name in names]
        centres.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
        spread = max(max(b[2] for b in boxes) - min(b[0] for b in boxes), max(b[3] for b in boxes) - min(b[1] for b in boxes))
        if spread > 60.0:
            misses.append("spare cluster %d spreads over %.0f um" % (index, spread))
    if centres:
        # every point of the rows is within an ECO wire of a cluster
        reach = target["spare_reach_um"]
        worst = (0.0, None)
        grown = [(b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for b in (i["box"] for i in macros.values())]
        y = core[1] + 5.0
        while y < core[3]:
            x = core[0] + 5.0
            while x < core[2]:
                if not any(g[0] <= x <= g[2] and g[1] <= y <= g[3] for g in grown):
                    distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                    if distance > worst[0]:
                        worst = (distance, (x, y))
                x += 10.0
            y += 10.0
        check(worst[0] <= reach, "every free point of the core within %.0f um of a spare cluster (farthest %.0f um at %s)" %
              (reach, worst[0], "%.0f, %.0f" % worst[1] if worst[1] else "-"))

    for line in notes:
        print("ok:   " + line)
    for line in misses:
        print("MISS: " + line)
    print("%s: %d checks, %d misses" % (facts.design, len(notes) + len(misses), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
