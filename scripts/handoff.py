#!/usr/bin/env python3
"""Hand-off views of both levels in build/handoff, with a MANIFEST of where each came from.

    handoff.py [--slice-results DIR] [--chip-results DIR] [--slice-run DIR] [--chip-run DIR]
               [--flat DIR] [--io-budget FILE] [--rules FILE] [--threads 4]
               [--release 1.1] [--chip-level peafowl_chip] [--out build/handoff]

Exit 0 with build/handoff (or --out) complete. Exit 1 when a view is older than its database or is not
what sign-off read, 2 when a source is missing or a tool fails. On either, build/handoff is
removed and what was made stays in build/handoff.partial.
"""
import argparse
import datetime
import os
import shutil
import subprocess
import sys
import tomllib

import timing_summary

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
RESULTS = "build/flow/{0}/results/ihp-sg13g2/{0}/base"
LEVELS = ["search_slice", "peafowl_chip"]
LIB_CORNERS = ["slow", "typ", "fast"]
# slice_extract.tcl names each SPEF after the library corner it serves
RC_CORNERS = {"max": "slow", "nom": "typ", "min": "fast"}


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


class Handoff:
    def __init__(self, args):
        self.args = args
        self.final = args.out
        self.stage = args.out + ".partial"
        self.results = {"search_slice": args.slice_results, "peafowl_chip": args.chip_results}
        self.databases = {level: os.path.join(self.results[level], "6_final.odb") for level in LEVELS}
        self.missing = []
        self.wrong = []
        self.files = []
        self.sources = {}
        self.database_notes = {}

    # sources

    def source(self, path):
        """Stat a source once, so that a change while we run shows at the end."""
        if path not in self.sources:
            self.sources[path] = os.stat(path) if os.path.exists(path) else None
            if self.sources[path] is None:
                self.missing.append("no %s" % relative(path))
        return self.sources[path] is not None

    def newer(self, path, than):
        if self.source(path) and self.source(than) and os.path.getmtime(path) < os.path.getmtime(than):
            self.wrong.append("%s is older than %s" % (relative(path), relative(than)))

    def add(self, name, source, database, made_by):
        self.files.append(dict(name=name, source=source, database=database, made_by=made_by))

    # tools

    def run(self, command, log, env=None):
        with open(os.path.join(self.stage, "logs", log), "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, **(env or {})))
        return done.returncode

    def openroad(self, script, log, env):
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit", script]
        code = self.run(command, log, env)
        if code != 0:
            self.missing.append("openroad %s exited %d (see %s/logs/%s)" % (os.path.basename(script), code, relative(self.stage), log))
        return code == 0

    # views

    def copy(self, source, name, database):
        if database:
            self.newer(source, database)
        if self.source(source):
            shutil.copy2(source, os.path.join(self.stage, name))
        self.add(name, source, database, "copy")

    def gds(self):
        chip = self.args.chip_results
        self.newer(os.path.join(chip, "6_final_sealed.gds"), os.path.join(chip, "6_final.gds"))
        self.copy(os.path.join(chip, "6_final_sealed.gds"), "gds/peafowl_chip.gds", self.databases["peafowl_chip"])
        self.copy(os.path.join(self.args.slice_results, "6_final_filled.gds"), "gds/search_slice.gds", self.databases["search_slice"])

    def slice_abstract(self):
        results = self.args.slice_results
        database = self.databases["search_slice"]
        self.copy(os.path.join(results, "search_slice.lef"), "lef/search_slice.lef", database)

        # Each view is timed at its own RC corner, so its SPEF must sit between the database
        # and the view. A view written before per-corner extraction fails here.
        for corner in LIB_CORNERS:
            lib = os.path.join(results, "search_slice_%s.lib" % corner)
            spef = os.path.join(results, "6_views_%s.spef" % corner)
            if os.path.exists(spef):
                self.newer(spef, database)
                self.newer(lib, spef)
            else:
                self.missing.append("no %s, so nothing shows that %s was timed at its own RC corner" %
                                    (relative(spef), os.path.basename(lib)))
            self.copy(lib, "lib/search_slice_%s.lib" % corner, database)

    def netlists(self, level):
        database = self.databases[level]
        env = {"HANDOFF_DB": database, "HANDOFF_OUT": os.path.join(self.stage, "verilog")}
        if level == "peafowl_chip":
            env["HANDOFF_LEF"] = os.path.join(self.stage, "lef", "peafowl_chip.lef")
            self.add("lef/peafowl_chip.lef", database, database, "write_abstract_lef -bloat_occupied_layers")
        self.add("verilog/%s.v" % level, database, database, "write_verilog without physical-only cells")
        self.add("verilog/%s_pg.v" % level, database, database, "write_verilog -include_pwr_gnd")
        if self.source(database):
            self.openroad(os.path.join(ROOT, "scripts", "handoff_views.tcl"), "views_%s.log" % level, env)

    def parasitics(self, level):
        database = self.databases[level]
        stem = os.path.join(self.stage, "spef", level)
        names = {rc: "spef/%s_%s.spef" % (level, rc) for rc in RC_CORNERS}
        for rc, name in names.items():
            self.add(name, database, database, "extract_parasitics, %s RC" % rc)
        if not self.source(database) or not self.source(self.args.rules):
            return
        env = {"EXTRACT_DB": database, "EXTRACT_OUT": stem, "EXTRACT_RULES": self.args.rules}
        if self.openroad(os.path.join(ROOT, "scripts", "slice_extract.tcl"), "extract_%s.log" % level, env):
            for rc, name in names.items():
                written = "%s_%s.spef" % (stem, RC_CORNERS[rc])
                if os.path.exists(written):
                    os.replace(written, os.path.join(self.stage, name))

    def constraints(self, level):
        with open(os.path.join(ROOT, "signoff", level + ".toml"), "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
        if not modes:
            self.missing.append("signoff/%s.toml lists no modes" % level)
        for mode in modes:
            if len(mode.get("sdc", [])) != 1:
                self.missing.append("signoff/%s.toml: mode %s reads %d SDC files, not one" % (level, mode["name"], len(mode.get("sdc", []))))
                continue
            self.copy(os.path.join(ROOT, mode["sdc"][0]), "sdc/%s_%s.sdc" % (level, mode["name"]), None)

    def pad_order(self):
        pads = os.path.join(ROOT, "flow", "peafowl_chip.pads")
        database = self.databases["peafowl_chip"]
        self.copy(pads, "peafowl_chip.pads", None)
        if not self.source(database) or not self.source(pads):
            return
        code = self.run([sys.executable, os.path.join(ROOT, "scripts", "check_pad_order.py"), pads, database], "pad_order.log")
        with open(os.path.join(self.stage, "logs", "pad_order.log")) as handle:
            last = (handle.read().strip().splitlines() or [""])[-1]
        if code == 1:
            self.wrong.append("flow/peafowl_chip.pads does not match %s: %s" % (relative(database), last))
        elif code != 0 or not last.endswith(" 0 mismatches"):
            self.missing.append("check_pad_order.py exited %d: %s" % (code, last))

    def io_budget(self):
        for database in self.databases.values():
            self.newer(self.args.io_budget, database)
        self.copy(self.args.io_budget, "io_budget.rst", None)

    def timing(self):
        for level, database in self.databases.items():
            self.newer(os.path.join(self.args.flat, "views", level + ".source"), database)
        command = [sys.executable, os.path.join(ROOT, "scripts", "timing_summary.py"), "--chip-run", self.args.chip_run,
                   "--chip-level", self.args.chip_level, "--slice-run", self.args.slice_run, "--flat", self.args.flat,
                   "--out", os.path.join(self.stage, "timing_summary.rst")]
        code = self.run(command, "timing_summary.log")
        if code != 0:
            with open(os.path.join(self.stage, "logs", "timing_summary.log")) as handle:
                self.missing.append("timing_summary.py exited %d: %s" % (code, handle.read().strip()))
        self.add("timing_summary.rst", None, None, "scripts/timing_summary.py")

    # sign-off

    def signoff_name(self, source):
        """The path sign-off knows a source by: results files under their level's base folder."""
        for level, folder in self.results.items():
            if os.path.dirname(source) == folder:
                # the results folder given for a level (the top's ECO variant, say), in the
                # form sign-off's configuration names it
                return "%s/%s/%s" % (os.path.dirname(RESULTS.format(level)), os.path.basename(folder.rstrip("/")),
                                     os.path.basename(source))
        return relative(source)

    def compare(self):
        """The databases, and each view that a sign-off run read, must be the files handed off."""
        runs = {"search_slice": self.args.slice_run, "peafowl_chip": self.args.chip_run}
        read = {}
        for level, folder in runs.items():
            report = os.path.join(folder, "report.json")
            if self.source(report):
                try:
                    name = self.args.chip_level if level == "peafowl_chip" else level
                    read[level] = timing_summary.signoff_run(level, folder, name)["inputs"]
                except timing_summary.Missing as error:
                    self.missing.append(str(error))

        for level, inputs in read.items():
            if self.signoff_name(self.databases[level]) not in inputs:
                self.wrong.append("the %s sign-off run did not read %s" % (level, self.signoff_name(self.databases[level])))
        for entry in self.files + [dict(source=path, level=level) for level, path in self.databases.items()]:
            if not entry["source"] or not os.path.exists(entry["source"]):
                continue
            name = self.signoff_name(entry["source"])
            notes = []
            for level, inputs in read.items():
                if name in inputs:
                    same = timing_summary.sha256(entry["source"]) == inputs[name]
                    notes.append("source read by the %s sign-off run%s" % (level, "" if same else " in another version"))
                    if not same:
                        self.wrong.append("%s is not the file the %s sign-off run read" % (name, level))
            if not notes and name.startswith("build/flow/"):
                notes.append("source read by no sign-off run given")
            if "level" in entry:
                self.database_notes[entry["level"]] = notes
            else:
                entry["signoff"] = notes

    # manifest

    def manifest(self, commit, changed):
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=all"], cwd=ROOT,
                                capture_output=True, text=True).stdout.splitlines()
        states = {line[3:]: "untracked" if line.startswith("??") else "changed since the commit" for line in status}
        written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
        lines = ["Peafowl-RX release %s hand-off, written %s by scripts/handoff.py" % (self.args.release, written),
                 "commit %s, %s" % (commit, "clean tree" if not changed else
                                    "tree not clean (%d files changed or untracked)" % len(changed)),
                 "sign-off runs: search_slice %s, peafowl_chip %s" % (relative(self.args.slice_run), relative(self.args.chip_run)),
                 "flat runs: %s" % relative(self.args.flat),
                 ""]
        for level, database in self.databases.items():
            digest = timing_summary.sha256(database) if os.path.exists(database) else "missing"
            notes = "; ".join(self.database_notes.get(level, [])).replace("source read", "read")
            lines.append("database %s: %s, sha256 %s, %s" % (level, relative(database), digest, notes))
        lines.append("")

        header = ["file", "sha256", "source", "notes"]
        rows = []
        for entry in self.files:
            path = os.path.join(self.stage, entry["name"])
            digest = timing_summary.sha256(path) if os.path.exists(path) else "missing"
            notes = [entry["made_by"]] + entry.get("signoff", [])
            if entry["source"]:
                source = relative(entry["source"])
                if not source.startswith("build/"):
                    notes.append(states.get(source, "as committed"))
            else:
                source = "the runs above"
            rows.append([entry["name"], digest, source, "; ".join(notes)])
        widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:3], widths)) + "  " + row[3])
        with open(os.path.join(self.stage, "MANIFEST"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def make(self):
        final = self.final
        for folder in (final, self.stage):
            shutil.rmtree(folder, ignore_errors=True)
        for folder in ("logs", "gds", "lef", "lib", "verilog", "spef", "sdc"):
            os.makedirs(os.path.join(self.stage, folder))

        self.gds()
        self.slice_abstract()
        for level in LEVELS:
            self.netlists(level)
            self.parasitics(level)
            self.constraints(level)
        self.pad_order()
        self.io_budget()
        self.timing()
        self.compare()

        # A source rewritten while we ran would leave views of two different builds.
        for path, before in self.sources.items():
            if before is not None and (not os.path.exists(path) or os.stat(path).st_mtime_ns != before.st_mtime_ns):
                self.wrong.append("%s changed while the hand-off was made" % relative(path))

        # every view there, and none older than its database
        # Copies keep their source's time, which was checked above.
        for entry in self.files:
            path = os.path.join(self.stage, entry["name"])
            if not os.path.exists(path) or os.path.getsize(path) == 0:
                self.missing.append("no %s in the hand-off" % entry["name"])
            elif entry["made_by"] != "copy" and entry["database"] and os.path.exists(entry["database"]) and \
                    os.path.getmtime(path) < os.path.getmtime(entry["database"]):
                self.wrong.append("%s is older than %s" % (entry["name"], relative(entry["database"])))

        try:
            commit, changed = timing_summary.git_state()
        except timing_summary.Missing as error:
            self.missing.append(str(error))
            commit, changed = "unknown", ["unknown"]
        self.manifest(commit, changed)

        problems = list(dict.fromkeys(self.missing + self.wrong))
        for problem in problems:
            print("handoff: %s" % problem, file=sys.stderr)
        if problems:
            print("handoff: failed, %d problems; what was made is in %s" % (len(problems), relative(self.stage)), file=sys.stderr)
            return 2 if self.missing else 1
        os.rename(self.stage, final)
        print("handoff: %d files in %s from commit %s%s" % (len(self.files), relative(final), commit[:12],
                                                             ", tree not clean" if changed else ""))
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-results", default=os.path.join(ROOT, RESULTS.format("search_slice")))
    parser.add_argument("--chip-results", default=os.path.join(ROOT, RESULTS.format("peafowl_chip")))
    parser.add_argument("--slice-run", default=os.path.join(BUILD, "signoff", "search_slice"))
    parser.add_argument("--chip-run", default=os.path.join(BUILD, "signoff", "peafowl_chip"))
    parser.add_argument("--flat", default=os.path.join(BUILD, "checks_c", "flat"))
    parser.add_argument("--io-budget", default=os.path.join(BUILD, "checks_c", "io_budget.rst"))
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "ihp-sg13g2", "rcx_patterns.rules"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--release", default="1.1")
    parser.add_argument("--chip-level", default="peafowl_chip")
    parser.add_argument("--out", default=os.path.join(BUILD, "handoff"))
    args = parser.parse_args()
    for name in ("slice_results", "chip_results", "slice_run", "chip_run", "flat", "io_budget", "rules", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    if shutil.which("openroad") is None:
        print("handoff: openroad is not installed", file=sys.stderr)
        return 2
    return Handoff(args).make()


if __name__ == "__main__":
    sys.exit(main())
