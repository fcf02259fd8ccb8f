#!/usr/bin/env python3
"""Timing summary of both levels and the flat chip, as reStructuredText.

    timing_summary.py [--chip-run build/signoff/peafowl_chip] [--chip-level peafowl_chip]
                      [--slice-run build/signoff/search_slice]
                      [--flat build/checks_c/flat] [--out build/handoff/timing_summary.rst]

Exit 0 with the summary written, whatever the slack. Exit 2, with nothing written, when an
input is missing, can't be parsed, or disagrees with another.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["search_slice", "peafowl_chip"]
FLAT_CORNERS = ["slow", "fast"]

# Sign-off's setup and hold figures take the worst of these items, and so does the summary.
SETUP_CHECKS = ["setup", "output_setup", "recovery"]
HOLD_CHECKS = ["hold", "output_hold", "removal"]

ITEM = re.compile(r"^(?P<slack>-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \(at least 0\), (?P<start>\S+) to (?P<end>\S+?)"
                  r"(?:; (?P<failing>\d+) of (?P<endpoints>\d+) endpoints miss, by (?P<total>[0-9.]+(?:e[-+]?[0-9]+)?) ns in all)?$")
RPT_SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$", re.M)
TIMING = re.compile(r"^TIMING (\S+) (\S+) (setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)$")
CROSSING = re.compile(r"^CROSSING (\S+) (\S+) (setup|hold) (\S+) (-?[0-9.]+) (\S+) -> (\S+) (\S+) -> (\S+)$")
INSERTION = re.compile(r"^CLOCK (\S+) (\S+) insertion (-?[0-9.]+) ns at (\S+)$")
SKEW = re.compile(r"^CLOCK (\S+) (\S+) skew (-?[0-9.]+) ns, earliest (-?[0-9.]+) ns at (\S+)$")
OVER = re.compile(r"^OVER (\S+) (\S+) (.+)$")
RESULT = re.compile(r"^RESULT (PASS|MISS)$")


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing("cannot read %s: %s" % (path, error.strerror))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state():
    """Commit and whether tracked and untracked files match it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing("git can't name the commit: %s" % error)
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), changed


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def literal(text):
    return "``%s``" % text


def total(value):
    """Total negative slack, no finer than sign-off gives it."""
    if value >= 0:
        return "0"
    return "%.3f" % value if value > -1000 else "%.0f" % value


def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# configuration

def level_config(level):
    """Modes and sign-off corners of a level, from its configuration and what that includes."""
    path = os.path.join(ROOT, "signoff", level + ".toml")
    try:
        config = tomllib.loads(read(path))
        limits = tomllib.loads(read(os.path.join(ROOT, config["include"])))
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise Missing("%s can't be read: %s" % (path, error))
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in limits.get("corner", []) if "role" in corner]
    if not modes or not corners:
        raise Missing("%s names no modes or no corners" % path)
    return modes, corners


# sign-off runs

def worst_rpt_slack(path):
    slacks = [float(value) for value, _ in RPT_SLACK.findall(read(path))]
    if not slacks:
        raise Missing("no path slack in %s" % path)
    return min(slacks)


def close(a, b, digits):
    """Equal to the precision of the coarser figure."""
    return abs(a - b) <= 0.6 * 10 ** -digits + 1e-9


def parse_item(item, path):
    match = ITEM.match(item.get("text", ""))
    if not match or item.get("status") not in ("pass", "fail"):
        raise Missing("%s: slack item %s unparsed: %r" % (path, item.get("name"), item.get("text")))
    slack = float(match["slack"])
    failing = int(match["failing"] or 0)
    if (failing > 0) != (item["status"] == "fail") or (failing > 0) != (slack < 0):
        raise Missing("%s: slack item %s has status %s against its text %r" % (path, item["name"], item["status"], item["text"]))
    decimals = len(match["slack"].split(".")[1]) if "." in match["slack"] and "e" not in match["slack"] else 0
    return dict(slack=slack, decimals=decimals, start=match["start"], end=match["end"], failing=failing,
                total=-float(match["total"]) if match["total"] else 0.0, check=item["name"].split("/")[0])


def side(items, checks, mode, corner, figure, rpt, path):
    """Worst slack, total negative slack and failing endpoints over one side's checks."""
    found = [items[key] for key in ("%s/%s/%s" % (check, mode, corner) for check in checks) if key in items]
    if checks[0] not in [entry["check"] for entry in found]:
        raise Missing("%s has no %s/%s/%s item" % (path, checks[0], mode, corner))
    worst = min(found, key=lambda entry: entry["slack"])
    if not close(worst["slack"], figure, worst["decimals"]):
        raise Missing("%s: worst %s item %.5g ns against the figure %.6f ns in %s at %s" %
                      (path, checks[0], worst["slack"], figure, mode, corner))
    if not close(rpt, figure, 4):
        raise Missing("%s: worst path in its %s report %.4f ns against the figure %.6f ns in %s at %s" %
                      (path, checks[0], rpt, figure, mode, corner))
    return dict(wns=figure, tns=sum(entry["total"] for entry in found), failing=sum(entry["failing"] for entry in found),
                start=worst["start"], end=worst["end"], check=worst["check"])


def signoff_run(level, folder, name=None):
    name = name or level
    run_name = name
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Missing("%s is not JSON: %s" % (path, error))
    if report.get("name") != name:
        raise Missing("%s is a run of %r, not of %s" % (path, report.get("name"), name))
    try:
        figures = report["figures"]
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        inputs = report["inputs"]
    except (KeyError, TypeError):
        raise Missing("%s has no slack check, figures or inputs" % path)

    parsed = {name: parse_item(item, path) for name, item in items.items()
              if name.split("/")[0] in SETUP_CHECKS + HOLD_CHECKS}
    modes, corners = level_config(name)
    rows = []
    for mode in modes:
        for corner in corners:
            timing = os.path.join(folder, "timing", mode, corner)
            result = {}
            for name, checks, report_file in (("setup", SETUP_CHECKS, "setup.rpt"), ("hold", HOLD_CHECKS, "hold.rpt")):
                key = "%s_slack_%s_%s_ns" % (name, mode, corner)
                if not isinstance(figures.get(key), (int, float)):
                    raise Missing("%s has no figure %s" % (path, key))
                rpt = worst_rpt_slack(os.path.join(timing, report_file))
                result[name] = side(parsed, checks, mode, corner, float(figures[key]), rpt, path)
            rows.append((mode, corner, result))

    # The database that the run judged is its configuration's [files] odb. A run with a
    # [frozen] table also lists the start database among its inputs, which must not stand in
    # for it.
    config = os.path.join(ROOT, "signoff", "%s.toml" % run_name)
    if not os.path.isfile(config):
        raise Missing("no configuration %s for the run of %s" % (config, run_name))
    with open(config, "rb") as handle:
        odb = os.path.normpath(tomllib.load(handle).get("files", {}).get("odb", ""))
    if odb not in inputs:
        raise Missing("%s does not list its configuration's database %s among its inputs" % (path, odb))
    return dict(folder=folder, verdict=report.get("verdict"), rows=rows, odb=odb, odb_sha=inputs[odb], inputs=inputs)


# flat runs

def flat_logs(folder, script, modes):
    logs = {}
    for mode in modes:
        for corner in FLAT_CORNERS:
            stem = os.path.join(folder, "%s_%s_%s" % (script, mode, corner))
            code = read(stem + ".rc").strip()
            if code != "0":
                raise Missing("%s.log: sta exited %s" % (stem, code))
            lines = read(stem + ".log").splitlines()
            if sum(1 for line in lines if RESULT.match(line)) != 1:
                raise Missing("%s.log has no single RESULT line" % stem)
            logs[(mode, corner)] = (stem + ".log", lines)
    return logs


def flat_run(folder, modes):
    views = {}
    for level in LEVELS:
        source = read(os.path.join(folder, "views", level + ".source")).strip()
        stage = read(os.path.join(folder, "views", level + ".stage")).strip()
        parasitics = read(os.path.join(folder, "views", level + ".parasitics")).strip()
        if not source or not stage or not parasitics:
            raise Missing("%s/views says nothing of %s's database" % (folder, level))
        made = os.path.getmtime(os.path.join(folder, "views", level + ".source"))
        database = os.path.join(ROOT, source)
        if not os.path.exists(database):
            state = "no longer there"
        elif os.path.getmtime(database) > made:
            state = "rewritten since the run"
        else:
            state = "unchanged since the run"
        views[level] = dict(source=source, stage=stage, parasitics=parasitics, state=state)

    timing = []
    crossings = []
    for (mode, corner), (path, lines) in flat_logs(folder, "flat_timing", modes).items():
        found = {}
        for line in lines:
            match = TIMING.match(line)
            if match and match[1] == mode and match[2] == corner:
                found[match[3]] = (float(match[4]), float(match[5]))
        if set(found) != {"setup", "hold"}:
            raise Missing("%s lacks a TIMING line for setup or hold" % path)
        result = [RESULT.match(line)[1] for line in lines if RESULT.match(line)][0]
        if (result == "MISS") != (min(found["setup"][0], found["hold"][0]) < 0):
            raise Missing("%s: RESULT %s against its slack" % (path, result))
        timing.append((mode, corner, found, result))

        paths = [CROSSING.match(line) for line in lines if line.startswith("CROSSING ")]
        if None in paths:
            raise Missing("%s has a CROSSING line that can't be parsed" % path)
        for check in ("setup", "hold"):
            ofcheck = [match for match in paths if match[3] == check]
            if not ofcheck:
                raise Missing("%s has no %s path across the slice boundary" % (path, check))
            worst = min(ofcheck, key=lambda match: float(match[5]))
            crossings.append((mode, corner, check, float(worst[5]), worst[4], worst[6], worst[7], worst[8], worst[9]))

    clocks = []
    for (mode, corner), (path, lines) in flat_logs(folder, "clock_tree_report", modes).items():
        insertion = [INSERTION.match(line) for line in lines if INSERTION.match(line)]
        skew = [SKEW.match(line) for line in lines if SKEW.match(line)]
        over = [OVER.match(line)[3] for line in lines if OVER.match(line)]
        sinks = sum(int(count) for count in re.findall(r"^SINKS \S+ \S+ \S+\s+(\d+) pins,", "\n".join(lines), re.M))
        if len(insertion) != 1 or len(skew) != 1 or sinks == 0:
            raise Missing("%s lacks its CLOCK or SINKS lines" % path)
        result = [RESULT.match(line)[1] for line in lines if RESULT.match(line)][0]
        if (result == "MISS") != bool(over):
            raise Missing("%s: RESULT %s against its OVER lines" % (path, result))
        clocks.append((mode, corner, sinks, float(insertion[0][3]), insertion[0][4], float(skew[0][3]),
                       float(skew[0][4]), skew[0][5], over))
    return dict(folder=folder, views=views, timing=timing, crossings=crossings, clocks=clocks)


# document

def level_section(level, run):
    columns = ["mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "hold WNS (ns)", "failing setup", "failing hold",
               "worst setup path from", "to"]
    rows = []
    for mode, corner, result in run["rows"]:
        setup, hold = result["setup"], result["hold"]
        rows.append([mode, corner, "%+.3f" % setup["wns"], total(setup["tns"]),
                     "%+.3f" % hold["wns"], setup["failing"], hold["failing"], literal(setup["start"]), literal(setup["end"])])
    title = "%s, sign-off run %s" % (level, relative(run["folder"]))
    text = [title, "-" * len(title), "",
            "The run's verdict was %s." % run["verdict"], "",
            table(columns, rows), ""]
    holds = [(mode, corner, result["hold"]) for mode, corner, result in run["rows"] if result["hold"]["wns"] < 0]
    if holds:
        mode, corner, hold = min(holds, key=lambda entry: entry[2]["wns"])
        text += ["The worst hold path runs from %s to %s (%s in %s at %s)." %
                 (literal(hold["start"]), literal(hold["end"]), hold["check"].replace("_", " "), mode, corner), ""]
    return text


def flat_section(flat):
    title = "Flat chip, %s" % relative(flat["folder"])
    text = [title, "-" * len(title), "",
            "Both levels' netlists are linked flat in one sta session for each mode and corner. "
            "The databases and their parasitics were:", ""]
    for level in LEVELS:
        view = flat["views"][level]
        # one line for each RC corner in the views' note, joined so that the list item stays one line
        corners = "; ".join(line.strip() for line in view["parasitics"].splitlines() if line.strip())
        text.append("- %s: %s (stage %s, %s), parasitics %s" % (level, view["source"], view["stage"], view["state"],
                                                                corners))
    text += ["",
             "The flat run reports worst and total slack only, so endpoint counts and worst paths "
             "are given above for each level.", ""]
    rows = [[mode, corner, "%+.3f" % found["setup"][0], total(found["setup"][1]), "%+.3f" % found["hold"][0],
             total(found["hold"][1]), result]
            for mode, corner, found, result in flat["timing"]]
    text += [table(["mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "hold WNS (ns)", "hold TNS (ns)", "result"], rows), ""]

    text += ["Paths across the slice boundary", "^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^", "",
             "The worst path through either slice's pins, for each check.", ""]
    rows = [[mode, corner, check, "%+.3f" % slack, "%s to %s" % (origin, target), literal(start), literal(end)]
            for mode, corner, check, slack, slice_name, origin, target, start, end in flat["crossings"]]
    text += [table(["mode", "corner", "check", "slack (ns)", "crossing", "from", "to"], rows), ""]

    text += ["Clock tree", "^^^^^^^^^^", "",
             "Insertion delay and skew of core_clk over every register and SRAM clock pin of the flat chip. "
             "A sink's latency is the mean of its early and late arrival.", ""]
    rows = [[mode, corner, sinks, "%.3f" % insertion, literal(latest), "%.3f" % skew, "%.3f" % earliest, literal(first),
             "; ".join(over) if over else "none"]
            for mode, corner, sinks, insertion, latest, skew, earliest, first, over in flat["clocks"]]
    text += [table(["mode", "corner", "sinks", "insertion (ns)", "latest sink", "skew (ns)", "earliest (ns)",
                    "earliest sink", "over its limit"], rows), ""]
    return text


def document(runs, flat, commit, changed):
    text = ["Timing summary", "==============", "",
            "Peafowl-RX is signed off as two levels, the search_slice partition and the peafowl_chip top "
            "with its two slice instances, and is also timed flat. This summary is generated by "
            "scripts/timing_summary.py at commit %s%s." %
            (commit, ", with %d files changed or untracked in the tree" % len(changed) if changed else ", with a clean tree"),
            "",
            "Setup covers register, output and recovery checks, and hold covers hold, output hold and removal, "
            "as sign-off's slack figures do. TNS is the sum of negative slack over the failing endpoints.",
            ""]
    rows = []
    for level in LEVELS:
        run = runs[level]
        database = os.path.join(ROOT, run["odb"])
        now = "missing" if not os.path.exists(database) else ("same" if sha256(database) == run["odb_sha"] else "differs")
        rows.append([level, relative(run["folder"]), run["verdict"], run["odb"], run["odb_sha"][:16], now])
    text += [table(["level", "sign-off run", "verdict", "database", "sha256", "file now"], rows), ""]
    for level in LEVELS:
        text += level_section(level, runs[level])
    text += flat_section(flat)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chip-run", default=os.path.join(ROOT, "build", "signoff", "peafowl_chip"))
    parser.add_argument("--chip-level", default="peafowl_chip")
    parser.add_argument("--slice-run", default=os.path.join(ROOT, "build", "signoff", "search_slice"))
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "checks_c", "flat"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff", "timing_summary.rst"))
    args = parser.parse_args()

    try:
        runs = {"search_slice": signoff_run("search_slice", args.slice_run),
                "peafowl_chip": signoff_run("peafowl_chip", args.chip_run, args.chip_level)}
        flat = flat_run(args.flat, level_config("peafowl_chip")[0])
        commit, changed = git_state()
        text = document(runs, flat, commit, changed)
    except Missing as error:
        print("timing_summary: %s" % error, file=sys.stderr)
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print("timing_summary: wrote %s" % relative(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
