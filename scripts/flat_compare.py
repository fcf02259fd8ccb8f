#!/usr/bin/env python3
"""Flat slack against the top's sign-off at the slice boundary.

    flat_compare.py [--signoff build/signoff/peafowl_chip] [--count 5] [--limit-ps 50]
                    [--modes "func shift capture"] [--corners "slow fast"] [flat_run.sh options]

Exit 1 when a flat slack differs from sign-off's by more than the limit, 2 when either side
can't be read or the two did not time the same databases and constraints.
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROLES = {"slow": "slow", "fast": "fast", "typical": "typ"}


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_folders():
    """Sign-off's corner folder for each of our corner names, from the limits file's roles."""
    path = os.path.join(ROOT, "signoff", "peafowl_chip.limits.toml")
    with open(path, "rb") as handle:
        corners = tomllib.load(handle).get("corner", [])
    folders = {ROLES[corner["role"]]: corner["name"] for corner in corners if corner.get("role") in ROLES}
    if not folders:
        raise CannotRun(f"{path} names no slow or fast corner")
    return folders


def boundary_items(path, count):
    """The worst sign-off slacks into and out of each slice, count of each side and direction."""
    if not os.path.isfile(path):
        raise CannotRun(f"no sign-off timing facts {path}")
    slices, items = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) > 2 and fields[1] == "search_slice":
                slices = fields[3:]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise CannotRun(f"{path} line {number} can't be read")
                _, side, role, _, slack, end, start = fields
                items.append((side, role, float(slack), start, end))
    if len(slices) != 2:
        raise CannotRun(f"{path} lists {len(slices)} search_slice instances, not two")

    def macro_pin(pin):
        return any(pin.startswith(slice + "/") and "/" not in pin[len(slice) + 1:] for slice in slices)

    chosen = []
    for side in ("max", "min"):
        for direction in ("in", "out"):
            found = [item for item in items if item[0] == side and
                     (macro_pin(item[4]) if direction == "in" else macro_pin(item[3]) and not macro_pin(item[4]))]
            if not found:
                raise CannotRun(f"{path} has no {side} path {direction} of a slice")
            chosen += [(direction, *item) for item in sorted(found, key=lambda item: item[2])[:count]]
    return chosen


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=os.environ.get("FLAT_SIGNOFF", os.path.join("build", "signoff", "peafowl_chip")))
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", default=os.environ.get("FLAT_OUT", os.path.join("build", "checks_c", "flat")))
    parser.add_argument("--constraints", default=os.environ.get("FLAT_CONSTRAINTS", "constraints"))
    known, passed = parser.parse_known_args()
    run = os.path.join(ROOT, known.signoff)
    out = os.path.join(ROOT, known.out)

    try:
        # sign-off side
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            raise CannotRun(f"no sign-off report {report}")
        with open(report) as handle:
            loaded = json.load(handle)
        inputs = loaded.get("inputs", {})
        # The top database that the run judged is its configuration's [files] odb; a run with
        # a [frozen] table also lists the start database among its inputs, which must not
        # stand in for it.
        config = os.path.join(ROOT, "signoff", f"{loaded.get('name', '')}.toml")
        if not os.path.isfile(config):
            raise CannotRun(f"no configuration {config} for the run's level {loaded.get('name')!r}")
        with open(config, "rb") as handle:
            judged = os.path.normpath(tomllib.load(handle).get("files", {}).get("odb", ""))
        if judged not in inputs:
            raise CannotRun(f"{known.signoff} does not list its configuration's database {judged}")
        folders = corner_folders()

        # same inputs
        # A difference means something only when both sides timed the same top database,
        # the same SDC and slice views written from the slice database that we flatten.
        for mode in known.modes.split():
            name = f"peafowl_chip_{mode}.sdc"
            if inputs.get(f"constraints/{name}") != sha256(os.path.join(ROOT, known.constraints, name)):
                raise CannotRun(f"{known.signoff} read another {name} than {known.constraints}/{name}; "
                                "pass --constraints with the version it read")
        lists = os.path.join(out, "compare")
        os.makedirs(lists, exist_ok=True)
        wanted = {}
        for mode in known.modes.split():
            for corner in known.corners.split():
                if corner not in folders:
                    raise CannotRun(f"sign-off has no {corner} corner")
                items = boundary_items(os.path.join(run, "timing", mode, folders[corner], "sta.tsv"), known.count)
                with open(os.path.join(lists, f"{mode}_{corner}.tsv"), "w") as handle:
                    for index, item in enumerate(items):
                        key = f"{mode}.{corner}.{index}"
                        wanted[key] = (mode, corner, *item)
                        direction, side, role, slack, start, end = item
                        handle.write(f"{key}\t{side}\t{start}\t{end}\t{direction}\n")

        # flat side
        command = [os.path.join(ROOT, "scripts", "flat_run.sh"), os.path.join(ROOT, "scripts", "flat_compare.tcl"),
                   "--modes", known.modes, "--corners", known.corners, "--out", known.out,
                   "--constraints", known.constraints] + passed
        flat = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                              env=dict(os.environ, FLAT_COMPARE_DIR=lists))
        if flat.returncode != 0:
            sys.stdout.write(flat.stdout)
            sys.stderr.write(flat.stderr)
            raise CannotRun(f"flat_run.sh exited {flat.returncode}")

        views = os.path.join(out, "views")
        with open(os.path.join(views, "peafowl_chip.sha256")) as handle:
            chip_sha = handle.read().strip()
        with open(os.path.join(views, "peafowl_chip.source")) as handle:
            chip_source = os.path.relpath(os.path.join(ROOT, handle.read().strip()), ROOT)
        with open(os.path.join(views, "search_slice.source")) as handle:
            slice_folder = os.path.dirname(os.path.join(ROOT, handle.read().strip()))
        if os.path.normpath(chip_source) != judged or inputs.get(judged) != chip_sha:
            raise CannotRun(f"{known.signoff} timed {judged}, another top database than the flat run's "
                            f"{chip_source} (or another version of it)")
        for corner in known.corners.split():
            name = f"search_slice_{corner}.lib"
            signed = [sha for path, sha in inputs.items() if path.endswith("/" + name)]
            beside = os.path.join(slice_folder, name)
            if not signed or not os.path.isfile(beside) or sha256(beside) != signed[0]:
                raise CannotRun(f"the slice database's folder holds no {name} equal to the one {known.signoff} read")

        results = {}
        for line in flat.stdout.splitlines():
            if line.startswith("FLAT "):
                key, *fields = line[5:].split("|")
                results[key] = fields
            elif line.startswith(("DATABASE ", "CONSTRAINTS ", "PARASITICS ", "CLOCKS ")):
                print(line)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"flat_compare: {error}")
        return 2

    # comparison
    header = ["mode", "corner", "check", "dir", "slice pin", "sign-off", "flat", "diff ps", "flat crossing at"]
    rows, over, missing = [], [], []
    limit = known.limit_ps / 1000
    for key, (mode, corner, direction, side, role, slack, start, end) in wanted.items():
        fields = results.get(key)
        if not fields or fields[0] == "none" or len(fields) != 6:
            missing.append(f"{role} {start} -> {end} in {mode} at {corner}")
            continue
        flat_slack, _, crossing, arrival, _, _ = fields
        difference = float(flat_slack) - slack
        rows.append([mode, corner, role, direction, end if direction == "in" else start, f"{slack:.3f}",
                     f"{float(flat_slack):.3f}", f"{1000 * difference:+.0f}", f"{float(arrival):.3f} {crossing}"])
        if abs(difference) > limit:
            over.append(rows[-1])
    print(table(header, rows))
    for row in over:
        print(f"OVER {row[2]} {row[4]} in {row[0]} at {row[1]}: flat {row[6]} ns, sign-off {row[5]} ns, "
              f"{row[7]} ps against {known.limit_ps:g}")
    for text in missing:
        print(f"flat_compare: no flat path for {text}")
    worst = max((abs(float(row[7])) for row in rows), default=0)
    print(f"flat_compare: {len(rows)} boundary paths, largest difference {worst:.0f} ps, {len(over)} over {known.limit_ps:g} ps")
    if missing:
        return 2
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
