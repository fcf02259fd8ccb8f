#!/usr/bin/env python3
# Release record of the final databases of both levels: write it from a build, check a build against it
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
import traceback

try:
    import klayout.db as kdb
except ImportError:
    print("release_record: the klayout Python module is missing; run this script with the "
          "interpreter that has it ($PYTHON_EXE)", file=sys.stderr)
    sys.exit(2)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# final databases of each level and release, relative to the level's results folder
RELEASE_1_1 = {
    "search_slice": {
        "databases": ["base/6_final.odb"],
        "layouts": ["base/6_final.gds", "base/6_final_filled.gds"],
    },
    "peafowl_chip": {
        "databases": ["base/6_final.odb", "eco/6_final.odb"],
        "layouts": ["eco/6_final.gds", "eco/6_final_sealed.gds"],
    },
}
# Release 1.2 changed the top alone, on release 1.1's databases, so its record keeps every file
# of release 1.1 and one check covers a rebuild of both releases.
RELEASES = {
    "1.1": RELEASE_1_1,
    "1.2": {
        "search_slice": RELEASE_1_1["search_slice"],
        "peafowl_chip": {
            "databases": RELEASE_1_1["peafowl_chip"]["databases"] + ["eco1/6_final.odb"],
            "layouts": RELEASE_1_1["peafowl_chip"]["layouts"] + ["eco1/6_final.gds", "eco1/6_final_sealed.gds"],
        },
    },
}
# Release 1.3 changed the top again, on release 1.2's databases.
RELEASES["1.3"] = {
    "search_slice": RELEASE_1_1["search_slice"],
    "peafowl_chip": {
        "databases": RELEASES["1.2"]["peafowl_chip"]["databases"] + ["eco2/6_final.odb"],
        "layouts": RELEASES["1.2"]["peafowl_chip"]["layouts"] + ["eco2/6_final.gds", "eco2/6_final_sealed.gds"],
    },
}
# Releases whose record holds the sha256 of the commit's limits, bench and pending list (the
# 'source' lines): a rebuild in a work tree with no lock beside it is judged by these files, so
# the check compares them too. Records of 1.1 and 1.2 were written before these lines existed.
SOURCE_RELEASES = {"1.3"}
LEVELS = list(RELEASE_1_1)
# A record without a release line is release 1.1's, which was written before the line existed.
FIRST_RELEASE = "1.1"

THREADS_LINE = re.compile(r"\[INFO ORD-0030\] Using (\d+) thread")


class Unreadable(Exception):
    pass


def results_dir(build, level):
    return os.path.join(build, "flow", level, "results", "ihp-sg13g2", level)


def logs_dir(build, level):
    return os.path.join(build, "flow", level, "logs", "ihp-sg13g2", level)


# tool versions

def first_line(command):
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"not available ({type(error).__name__})"
    lines = [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip()]
    if run.returncode != 0 or not lines:
        return f"not available (exit {run.returncode})"
    return lines[0]


def orfs_commit():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    run = subprocess.run(["git", "-C", os.path.dirname(flow_home.rstrip("/")), "rev-parse", "HEAD"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        return "not readable (no git metadata)"
    return run.stdout.strip()


def tool_lines():
    commands = {
        "openroad": ["openroad", "-version"],
        "yosys": ["yosys", "-V"],
        "klayout": ["klayout", "-v"],
        "iverilog": ["iverilog", "-V"],
        "verilator": ["verilator", "--version"],
        "signoff": ["signoff", "--version"],
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(first_line, command) for name, command in commands.items()}
        futures["orfs"] = pool.submit(orfs_commit)
        versions = {name: future.result() for name, future in futures.items()}
    versions["klayout-python"] = kdb.__version__
    order = ["openroad", "yosys", "klayout", "klayout-python", "iverilog", "verilator", "orfs", "signoff"]
    return [(f"tool {name}", versions[name]) for name in order]


# flow threads, as every OpenROAD step of the level logged them

def threads_line(build, level, files):
    counts = set()
    top = logs_dir(build, level)
    if not os.path.isdir(top):
        raise FileNotFoundError(top)
    # only the variants of the release: later changes log their own counts
    variants = sorted({name.split("/")[0] for name in files["databases"] + files["layouts"]})
    for variant in variants:
        folder = os.path.join(top, variant)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if name.endswith(".log"):
                with open(os.path.join(folder, name), errors="replace") as log:
                    counts.update(int(match.group(1)) for match in map(THREADS_LINE.search, log) if match)
    if not counts:
        raise Unreadable(f"no thread count logged under {top}")
    return (f"{level} flow threads", " ".join(str(count) for count in sorted(counts)))


# the commit's limits, bench and pending list

def source_lines(tree):
    """sha256 of each sign-off configuration and limits file, of the pending list, of every bench
    file (tb/) and of the bench patches of the metal revisions (eco/tb*.patch)."""
    tree = os.path.abspath(tree)
    signoff_dir = os.path.join(tree, "signoff")
    if not os.path.isdir(signoff_dir) or not os.path.isdir(os.path.join(tree, "tb")):
        raise FileNotFoundError(f"{tree} holds no signoff/ or tb/")
    files = sorted(os.path.join("signoff", name) for name in os.listdir(signoff_dir)
                   if name.endswith(".toml") or name == "pending")
    if "signoff/pending" not in files or not any(name.endswith(".limits.toml") for name in files):
        raise FileNotFoundError(f"{signoff_dir} holds no pending list or no limits file")
    eco_dir = os.path.join(tree, "eco")
    if os.path.isdir(eco_dir):
        files += sorted(os.path.join("eco", name) for name in os.listdir(eco_dir)
                        if name.startswith("tb") and name.endswith(".patch"))
    lines = []
    for relative in files:
        with open(os.path.join(tree, relative), "rb") as source:
            lines.append((f"source {relative}", f"sha256 {hashlib.sha256(source.read()).hexdigest()}"))
    bench = hashlib.sha256()
    count = 0
    for folder, subfolders, names in os.walk(os.path.join(tree, "tb")):
        subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
        for name in sorted(names):
            if name.endswith(".pyc"):
                continue
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, tree)
            with open(path, "rb") as source:
                bench.update(f"{relative} {hashlib.sha256(source.read()).hexdigest()}\n".encode())
            count += 1
    if not count:
        raise FileNotFoundError(f"{tree}/tb holds no file")
    lines.append(("source tb/", f"{count} files, sha256 {bench.hexdigest()}"))
    return lines


# databases

def database_line(level, relative, path):
    digest = hashlib.sha256()
    with open(path, "rb") as database:
        for block in iter(lambda: database.read(1 << 20), b""):
            digest.update(block)
    return (f"{level} {relative}", f"{os.path.getsize(path)} bytes, sha256 {digest.hexdigest()}")


# layouts

def properties_text(item):
    if not item.prop_id:
        return ""
    pairs = sorted(f"{key!r}={value!r}" for key, value in item.properties().items())
    return " {" + ",".join(pairs) + "}"


def shape_text(shape):
    if shape.is_box():
        text = "box " + shape.box.to_s()
    elif shape.is_path():
        text = "path " + shape.path.to_s()
    elif shape.is_text():
        label = shape.text
        text = f"text {label.to_s()} size={label.size} font={label.font} {label.halign} {label.valign}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = "polygon " + shape.polygon.to_s()
    elif shape.is_edge():
        text = "edge " + shape.edge.to_s()
    elif shape.is_edge_pair():
        text = "edge_pair " + shape.edge_pair.to_s()
    elif shape.is_point():
        text = "point " + shape.point.to_s()
    else:
        raise Unreadable(f"shape of unknown kind: {shape.to_s()}")
    return text + properties_text(shape)


def instance_text(names, instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = f"{names[instance.cell_index]} {trans.to_s()}"
    if instance.is_regular_array():
        text += f" array {instance.a.to_s()} {instance.b.to_s()} {instance.na} {instance.nb}"
    return text + properties_text(instance)


def layout_lines(level, relative, path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from None
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if not cells:
        raise Unreadable(f"{path}: no cells")

    # Every cell is digested on its own and the digests are joined in cell-name order, which
    # keeps the top's fill hierarchical and makes the line independent of the file's record order.
    layers = sorted(layout.layer_indexes(),
                    key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    lines = []
    for index in layers:
        info = layout.get_info(index)
        digest = hashlib.sha256()
        count = 0
        for cell in cells:
            shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            if shapes:
                count += len(shapes)
                digest.update(f"cell {cell.name} {len(shapes)}\n".encode())
                digest.update(("\n".join(shapes) + "\n").encode())
        if count:
            lines.append((f"{level} {relative} layer {info.layer}/{info.datatype}",
                          f"{count} shapes, sha256 {digest.hexdigest()}"))

    # hierarchy
    names = {cell.cell_index(): cell.name for cell in cells}
    digest = hashlib.sha256(f"dbu {layout.dbu:.6g}\n".encode())
    placements = 0
    for cell in cells:
        instances = sorted(instance_text(names, instance) for instance in cell.each_inst())
        placements += len(instances)
        digest.update(f"cell {cell.name} {len(instances)}\n".encode())
        if instances:
            digest.update(("\n".join(instances) + "\n").encode())
    lines.append((f"{level} {relative} hierarchy",
                  f"{len(cells)} cells, {placements} instances, sha256 {digest.hexdigest()}"))
    return lines


# one level

def file_lines(kind, level, relative, path):
    try:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        if kind == "database":
            return [database_line(level, relative, path)], None
        return layout_lines(level, relative, path), None
    except FileNotFoundError as error:
        return [], f"missing: {error}"
    except (Unreadable, OSError) as error:
        return [], f"unreadable: {error}"


def level_lines(build, level, files, jobs):
    """Lines of one level, and the problems (missing or unreadable files) met on the way."""
    results = results_dir(build, level)
    items = [("database", name) for name in files["databases"]]
    items += [("layout", name) for name in files["layouts"]]
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(file_lines, kind, level, relative, os.path.join(results, relative))
                   for kind, relative in items]
        outcomes = []
        for future in futures:
            try:
                outcomes.append(future.result())
            except Exception as error:
                outcomes.append(([], f"unreadable: the reader stopped ({type(error).__name__}: {error})"))
    lines, problems = [], []
    for (_, relative), (found, problem) in zip(items, outcomes):
        lines += found
        if problem:
            problems.append((f"{level} {relative}", problem))
    try:
        lines.append(threads_line(build, level, files))
    except FileNotFoundError as error:
        problems.append((f"{level} flow threads", f"missing: {error}"))
    except (Unreadable, OSError) as error:
        problems.append((f"{level} flow threads", f"unreadable: {error}"))
    return lines, problems


# record file

def read_record(path):
    entries = {}
    with open(path) as record:
        for number, raw in enumerate(record, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, separator, value = line.partition(" = ")
            if not separator or not key.strip() or not value.strip():
                raise Unreadable(f"{path}:{number}: not a 'key = value' line: {line!r}")
            if key in entries:
                raise Unreadable(f"{path}:{number}: '{key}' is recorded twice")
            entries[key] = value
    if not entries:
        raise Unreadable(f"{path}: no recorded lines")
    return entries


def line_level(key):
    word = key.split(" ", 1)[0]
    return word if word in LEVELS else None


def write(arguments):
    command = shlex.join([os.path.relpath(os.path.abspath(sys.argv[0]), ROOT)] + sys.argv[1:])
    body = [f"release = {arguments.release}"]
    body += [f"{key} = {value}" for key, value in tool_lines()]
    failed = False
    if arguments.release in SOURCE_RELEASES:
        if not arguments.sources:
            print(f"release_record: release {arguments.release}'s record holds its sources; give --sources",
                  file=sys.stderr)
            return 2
        try:
            body += [f"{key} = {value}" for key, value in source_lines(arguments.sources)]
        except OSError as error:
            print(f"release_record: sources: {error}", file=sys.stderr)
            return 2
    for level in arguments.levels:
        start = time.monotonic()
        lines, problems = level_lines(arguments.build, level, RELEASES[arguments.release][level], arguments.jobs)
        for key, problem in problems:
            print(f"release_record: {key}: {problem}", file=sys.stderr)
        failed = failed or bool(problems)
        body += [f"{key} = {value}" for key, value in lines]
        print(f"release_record: {level}: {len(lines)} lines in {time.monotonic() - start:.1f} s")
    if failed:
        print("release_record: no record written", file=sys.stderr)
        return 2
    header = [
        "# Peafowl-RX release record, generated by scripts/release_record.py (do not edit by hand)",
        f"# command: {command}",
        f"# run: {arguments.run}",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"release_record: {len(body)} lines in {arguments.out}")
    return 0


def check(arguments):
    try:
        recorded = read_record(arguments.record)
    except (OSError, Unreadable) as error:
        print(f"release_record: cannot read the record: {error}", file=sys.stderr)
        return 2
    if "release" in recorded:
        release = recorded.pop("release")
        print(f"release_record: {arguments.record} is the record of release {release}")
    else:
        release = FIRST_RELEASE
    if release not in RELEASES:
        print(f"release_record: cannot read the record: release {release} is not one of "
              f"{', '.join(RELEASES)}", file=sys.stderr)
        return 2
    # A record written for the wrong release would check fewer files and pass.
    if arguments.release and arguments.release != release:
        print(f"release_record: {arguments.record} records release {release}, not {arguments.release}",
              file=sys.stderr)
        return 2

    differing, problems = [], []
    current = dict(tool_lines())
    if release in SOURCE_RELEASES:
        if not any(key.startswith("source ") for key in recorded):
            problems.append(("source", "the record holds no source line"))
        if not arguments.sources:
            problems.append(("source", "no --sources given: the commit's limits, bench and pending list are not read"))
        else:
            try:
                current.update(source_lines(arguments.sources))
            except OSError as error:
                problems.append(("source", f"missing: {error}"))
    wanted = {key: value for key, value in recorded.items()
              if line_level(key) is None or line_level(key) in arguments.levels}
    for level in arguments.levels:
        if not any(line_level(key) == level for key in recorded):
            problems.append((level, "the record holds no line of this level"))
        start = time.monotonic()
        lines, level_problems = level_lines(arguments.build, level, RELEASES[release][level], arguments.jobs)
        current.update(lines)
        problems += level_problems
        print(f"release_record: {level}: {len(lines)} lines computed in {time.monotonic() - start:.1f} s")

    # lines of a file that could not be read are left to its problem line
    blocked = [key for key, _ in problems]
    keys = [key for key in list(wanted) + [key for key in current if key not in wanted]
            if not any(key == prefix or key.startswith(prefix + " ") for prefix in blocked)]
    for key in keys:
        if key not in current:
            differing.append(f"differs: {key}\n  record:  {wanted[key]}\n  rebuilt: (no such line)")
        elif key not in wanted:
            differing.append(f"differs: {key}\n  record:  (no such line)\n  rebuilt: {current[key]}")
        elif wanted[key] != current[key]:
            differing.append(f"differs: {key}\n  record:  {wanted[key]}\n  rebuilt: {current[key]}")

    for line in differing:
        print(line)
    for key, problem in problems:
        print(f"cannot check: {key}: {problem}")
    print(f"release_record: {len(keys)} lines compared, {len(differing)} differ, "
          f"{len(problems)} cannot be checked ({' '.join(arguments.levels)} against {arguments.record})")
    if problems:
        print("release_record: CHECK INCOMPLETE")
        return 2
    if differing:
        print("release_record: CHECK FAILED")
        return 1
    print("release_record: CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Release record of the final databases of both levels")
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("write", "check"):
        sub = modes.add_parser(mode)
        sub.add_argument("--build", required=True, help="build folder (the project's build/)")
        sub.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
        sub.add_argument("--sources", help="the release commit's work tree, for its limits, bench and pending list")
        sub.add_argument("--jobs", type=int, choices=range(1, 5), default=2,
                         help="files read at once (1 to 4)")
        if mode == "write":
            sub.add_argument("--out", required=True)
            sub.add_argument("--run", required=True, help="the run the build comes from, for the header")
            sub.add_argument("--release", choices=list(RELEASES), default=FIRST_RELEASE,
                             help="the release whose files are recorded")
        else:
            sub.add_argument("--record", required=True)
            sub.add_argument("--release", choices=list(RELEASES),
                             help="the release that the record must be of (by default the record's own)")
    arguments = parser.parse_args()
    # Exit 1 means a difference, so a crash must not end with Python's own exit 1.
    try:
        return write(arguments) if arguments.mode == "write" else check(arguments)
    except Exception:
        traceback.print_exc()
        print("release_record: stopped by an error, nothing was checked", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
