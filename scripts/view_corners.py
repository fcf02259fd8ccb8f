#!/usr/bin/env python3
"""Check that a block's timing views were written one corner at a time.

With several corners loaded in one session, the fast view gets the slow corner's
clock-to-output and hides hold misses at the top. This reads the three views of a block
and fails unless every delay table (cell_rise, cell_fall) of every arc is strictly
ordered fast < typ < slow at each of its points, with the same arcs and table sizes in
all three views. Constraint tables (setup, hold) are not ordered by corner and are not
compared. Clock-tree path tables that are zero at all three corners (a view written
before the clock tree) are counted apart.

    view_corners.py FAST.lib TYP.lib SLOW.lib
"""
import sys

from liberty_models import Group, tokens, unquote

DELAY_TABLES = ("cell_rise", "cell_fall")
# A view written before the clock tree has an ideal clock: its clock-tree path tables are
# zero at every corner, and are counted apart rather than ordered.
IDEAL_TYPES = ("max_clock_tree_path", "min_clock_tree_path")


def parse(text):
    """Liberty groups with simple attributes in attrs and complex ones in complex."""
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def arguments():
        args = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take()
        return args

    def body(group):
        group.complex = {}
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take()
                value = []
                while stream[position] != ";":
                    value.append(unquote(take()))
                take()
                group.attrs[name] = " ".join(value)
            elif stream[position] == "(":
                take()
                args = arguments()
                if stream[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    take()
                    group.groups.append(child)
                elif stream[position] == ";":
                    take()
                    group.complex[name] = args
                else:
                    raise ValueError("unexpected token %r after %s" % (stream[position], name))
            else:
                raise ValueError("unexpected token %r after %s" % (stream[position], name))

    name = take()
    if name != "library" or take() != "(":
        raise ValueError("no library group")
    library = Group(name, arguments())
    if take() != "{":
        raise ValueError("no library body")
    body(library)
    return library


def numbers(args):
    values = []
    for arg in args:
        for item in arg.replace("\\", " ").split(","):
            item = item.strip()
            if item:
                values.append(float(item))
    return values


def delay_tables(path):
    """{(cell, pin, related_pin, timing_type, when, table): [values]} of one view."""
    with open(path) as handle:
        library = parse(handle.read())
    tables = {}
    for cell in library.find("cell"):
        pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        for pin in pins:
            for timing in pin.find("timing"):
                for kind in DELAY_TABLES:
                    for table in timing.find(kind):
                        if "values" not in table.complex:
                            raise ValueError("%s: %s of %s/%s has no values"
                                             % (path, kind, cell.args[0], pin.args[0]))
                        key = (cell.args[0], pin.args[0], timing.attrs.get("related_pin", ""),
                               timing.attrs.get("timing_type", "combinational"),
                               timing.attrs.get("when", ""), kind)
                        if key in tables:
                            raise ValueError("%s: two %s tables for %s" % (path, kind, key))
                        tables[key] = numbers(table.complex["values"])
    if not tables:
        raise ValueError("%s: no delay table" % path)
    return tables


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    names = ("fast", "typ", "slow")
    try:
        views = [delay_tables(path) for path in argv[1:]]
    except (OSError, ValueError, IndexError) as error:
        print("view-corners: FAIL, %s" % error)
        return 1
    misses = []
    for name, view in zip(names[1:], views[1:]):
        for key in sorted(set(views[0]) ^ set(view)):
            misses.append("arc %s in only one of fast and %s" % ("/".join(key), name))
    worst = {}
    ideal = 0
    for key in sorted(set(views[0]) & set(views[1]) & set(views[2])):
        fast, typ, slow = (view[key] for view in views)
        if not len(fast) == len(typ) == len(slow):
            misses.append("%s: tables of %d, %d and %d points"
                          % ("/".join(key), len(fast), len(typ), len(slow)))
            continue
        if key[3] in IDEAL_TYPES and not any(fast + typ + slow):
            ideal += 1
            continue
        for point, (low, mid, high) in enumerate(zip(fast, typ, slow)):
            if not low < mid < high:
                misses.append("%s point %d: fast %.5f, typ %.5f, slow %.5f"
                              % ("/".join(key), point, low, mid, high))
            ratio = low / high if high > 0 else float("inf")
            worst[key] = max(worst.get(key, 0.0), ratio)
    arcs = len(set(views[0]) & set(views[1]) & set(views[2]))
    for miss in misses[:20]:
        print("miss: " + miss)
    if len(misses) > 20:
        print("... %d misses in all" % len(misses))
    if worst:
        key = max(worst, key=worst.get)
        print("largest fast/slow ratio %.3f at %s" % (worst[key], "/".join(key)))
    if misses:
        print("view-corners: FAIL, %d misses over %d delay tables" % (len(misses), arcs))
        return 1
    if ideal:
        print("%d clock-tree path tables are zero at every corner (an ideal clock)" % ideal)
    if ideal == arcs:
        print("view-corners: FAIL, no delay table other than an ideal clock's")
        return 1
    print("view-corners: pass, %d delay tables ordered fast < typ < slow at every point"
          % (arcs - ideal))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
