"""Read a placed database (or DEF) through OpenROAD into plain Python records."""
import os
import shutil
import subprocess
import tempfile
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))


class LayoutError(Exception):
    pass


def load(db_path, lefs=()):
    if not os.path.isfile(db_path):
        raise LayoutError("no such database: %s" % db_path)
    openroad = shutil.which("openroad")
    if openroad is None:
        raise LayoutError("openroad is not on PATH")
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "facts.tsv")
        env = dict(os.environ, DUMP_DB=os.path.abspath(db_path), DUMP_OUT=out,
                   DUMP_LEFS=" ".join(os.path.abspath(lef) for lef in lefs))
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit",
                              os.path.join(HERE, "dump_layout.tcl")],
                             env=env, capture_output=True, text=True, cwd=scratch)
        if run.returncode != 0 or not os.path.exists(out):
            raise LayoutError("openroad could not read %s:\n%s" % (db_path, (run.stdout + run.stderr)[-2000:]))
        with open(out) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return Facts(rows)


class Facts:
    def __init__(self, rows):
        self.insts = {}
        self.flops = {}
        self.spares = {}
        self.buffers = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.supply_layers = defaultdict(set)
        self.layer_level = {}
        for row in rows:
            kind = row[0]
            if kind == "design":
                self.design = row[1]
            elif kind == "dbu":
                self.dbu = int(row[1])
            elif kind in ("die", "core"):
                setattr(self, kind, tuple(int(value) / self.dbu for value in row[1:5]))
            elif kind == "inst":
                name, master, cls, orient, status = row[1:6]
                box = tuple(int(value) / self.dbu for value in row[6:10])
                self.insts[name] = dict(master=master, kind=cls, orient=orient, status=status, box=box)
            elif kind == "flop":
                self.flops[row[1]] = dict(scd=row[2], q=row[3], sce=row[4])
            elif kind == "spare":
                self.spares[row[1]] = dict(inputs=int(row[2]), tied=int(row[3]), outputs=int(row[4]), loaded=int(row[5]))
            elif kind == "buffer":
                self.buffers[row[1]] = (row[2], row[3])
            elif kind == "pin":
                self.pins[row[1]][row[2]] = row[3]
            elif kind == "port":
                name, net, status, layer = row[1:5]
                box = tuple(int(value) / self.dbu for value in row[5:9])
                self.ports[name] = dict(net=net, status=status, layer=layer, box=box)
            elif kind == "supply":
                self.supply_layers[row[1]].add(row[2])
            elif kind == "layer":
                self.layer_level[row[1]] = int(row[2])
        if not hasattr(self, "die") or not self.insts:
            raise LayoutError("the database holds no placed design")

    def side(self, box):
        """The die edge nearest to the centre of a box: west, south, east or north."""
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = {"west": x - self.die[0], "east": self.die[2] - x,
                    "south": y - self.die[1], "north": self.die[3] - y}
        return min(distance, key=distance.get)
