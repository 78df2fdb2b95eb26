# M1 jumpers over a cell's V0 lifted to M3

import argparse
import os
import sys

import klayout.db
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_hops import Obstacles, Path, Unsupported, encodes_back, parse, path_shapes, rewire, rule_map  # noqa: E402

# Signal routing starts on M1, and the detailed router may join two M2
# wires of a net with a short vertical M1 wire, a jumper, that crosses the
# net's own pin. Where the jumper runs over the V0 under a horizontal M1
# stub of that pin, the merged M1 reaches past the V0 on all four sides,
# which the kit's rule V0.M1.AUX.3 does not allow (the V0 must be as wide
# as the M1 across it). On full-5, full-7 and full-8b one such jumper of
# net _097041_ over pin B of an OR2x2 was the only DRC marker.
#
# This step finds each routed M1 wire that covers a V0 of a cell's layout.
# Where it is a jumper, a straight vertical M1 wire with a VIA12 up to M2
# at each end and no pin under either VIA12, it puts an M3 wire on the same
# track with a VIA23 at each end in its place. The M2 under each end keeps
# its shape, since VIA12 and VIA23 have the same M2 cover. A wire it cannot
# lift stays as routed and is listed.
CUT_LAYER = "V0"
CUT_GDS = (18, 0)
PIN_LAYER = "M1"
JUMPER_VIA = "VIA12"
LIFT_LAYER = "M3"
LIFT_VIA = "VIA23"
LIFT_CUT = "V2"

# Clearances in um from the kit's rules, which give M2 and M3 the same
# values: line ends on one track 31 nm (M3.S.4-5, taken as 36), 18 nm to a
# parallel wire, 25 nm unless both facing edges are over 36 nm (M3.S.1-2),
# 20 nm corner to corner (M3.S.6), and V2 to V2 18 nm when aligned and
# 30 nm otherwise (V2.S.1-3)
WIRE_END = 0.036
WIRE_SPACE = 0.018
WIRE_SIDE = 0.025
WIRE_CORNER = 0.020
WIRE_LONG = 0.036
V2_ALIGNED = 0.018
V2_OTHER = 0.030
SEARCH = 0.5

# M3 tracks tried for the bypass, in pitches from the jumper's own
STEPS = (0, -1, 1, -2, 2, -3, 3)

ORIENTS = ("R0", "MX", "MY", "R180")


def cell_cuts(gds_files, masters, dbu):
    """V0 boxes of each master's layout, in database units from its origin."""
    cuts = {}
    for path in gds_files:
        layout = klayout.db.Layout()
        layout.read(path)
        index = layout.find_layer(*CUT_GDS)
        if index is None:
            continue
        for name in masters:
            if name in cuts or not layout.has_cell(name):
                continue
            cell = layout.cell(name)
            boxes = []
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                box = iterator.shape().dbbox().transformed(iterator.dtrans())
                boxes.append(tuple(int(round(value * dbu)) for value in (box.left, box.bottom, box.right, box.top)))
                iterator.next()
            cuts[name] = boxes
    return cuts


def placed(inst, box):
    """A box of a master moved to where the instance sits."""
    orient = inst.getOrient()
    if orient not in ORIENTS:
        raise Unsupported("orientation %s of %s" % (orient, inst.getName()))
    master = inst.getMaster()
    x, y = inst.getLocation()
    width, height = master.getWidth(), master.getHeight()
    x0, y0, x1, y1 = box
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


class Grid:
    """Boxes in buckets of one micron."""

    def __init__(self, dbu):
        self.step = dbu
        self.buckets = {}

    def add(self, box, value):
        for i in range(box[0] // self.step, box[2] // self.step + 1):
            for j in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets.setdefault((i, j), []).append((box, value))

    def near(self, box):
        found = {}
        for i in range(box[0] // self.step, box[2] // self.step + 1):
            for j in range(box[1] // self.step, box[3] // self.step + 1):
                for other, value in self.buckets.get((i, j), []):
                    found[(other, id(value))] = (other, value)
        return list(found.values())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gaps(a, b):
    """Edge gaps in x and y between two boxes, zero where they overlap in that axis."""
    return max(0, b[0] - a[2], a[0] - b[2]), max(0, b[1] - a[3], a[1] - b[3])


def pin_boxes(net, layer):
    """The M1 shapes of the net's instance pins."""
    boxes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is not None and geometry.getTechLayer().getName() == layer:
                    boxes.append(placed(inst, (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())))
    return boxes


def via_points(paths, name):
    """Positions of the net's vias of one kind, with the index of the path holding each."""
    found = {}
    for index, path in enumerate(paths):
        last = None
        for item in path.items:
            if item[0] == "point":
                last = item
            elif item[0] == "via" and item[1].getName() == name:
                found.setdefault((last[1], last[2]), []).append(index)
    return found


def jumper_parts(paths, index, pins, dbu):
    """The paths that make up a jumper around M1 segment path index, or a reason."""
    path = paths[index]
    (_, x0, y0, e0), (_, x1, y1, e1) = path.points()
    if x0 != x1:
        return None, "the M1 wire runs across the M1 direction"
    if e0 is not None or e1 is not None:
        return None, "the M1 wire has its own end extensions"
    vias = via_points(paths, JUMPER_VIA)
    parts = {index}
    for end in ((x0, y0), (x1, y1)):
        holders = vias.get(end, [])
        if len(holders) != 1:
            return None, "%d VIA12 at the end %.3f, %.3f" % (len(holders), end[0] / dbu, end[1] / dbu)
        holder = paths[holders[0]]
        if len(holder.items) != 2 or holder.layer.getName() != PIN_LAYER:
            return None, "the VIA12 at %.3f, %.3f is part of a longer path" % (end[0] / dbu, end[1] / dbu)
        parts.add(holders[0])
    # No other M1 of the net may touch the jumper's ends, and no pin may lie under them
    shapes = [shape for i in parts for shape in path_shapes(paths[i]) if shape[0] == PIN_LAYER]
    for i, other in enumerate(paths):
        if i in parts:
            continue
        for shape in path_shapes(other):
            if shape[0] == PIN_LAYER and any(overlaps(shape[1:], mine[1:]) or gaps(shape[1:], mine[1:]) == (0, 0)
                                             for mine in shapes):
                return None, "another M1 wire of the net touches it"
    for end in ((x0, y0), (x1, y1)):
        cover = [s for s in path_shapes(paths[next(iter(vias[end]))]) if s[0] == PIN_LAYER]
        if any(overlaps(pin, cover[0][1:]) for pin in pins):
            return None, "a pin lies under the VIA12 at %.3f, %.3f" % (end[0] / dbu, end[1] / dbu)
    return parts, None


def bypass_paths(tech, x, track, low, high, existing, existing_m2):
    """An M3 wire on the track from low to high with M2 wires over from x.

    A VIA23 goes at each end, and an M2 wire over to the track, unless the
    net has one there already.
    """
    m2 = tech.findLayer("M2")
    via = next(v for v in tech.getVias() if v.getName() == LIFT_VIA)
    paths = []
    wire = Path(tech.findLayer(LIFT_LAYER), "ROUTED", None)
    wire.items = [("point", track, low, None), ("point", track, high, None)]
    paths.append(wire)
    for y in (low, high):
        if track != x and not covered(existing_m2, y, min(x, track), max(x, track)):
            over = Path(m2, "ROUTED", None)
            over.items = [("point", min(x, track), y, None), ("point", max(x, track), y, None)]
            paths.append(over)
        if (track, y) not in existing:
            up = Path(m2, "ROUTED", None)
            up.items = [("point", track, y, None), ("via", via)]
            paths.append(up)
    return paths


def covered(segments, y, low, high):
    """True when one of the net's M2 segments on y reaches from low to high."""
    return any(sy == y and s0 <= low and high <= s1 for sy, s0, s1 in segments)


def m2_segments(paths):
    found = []
    for path in paths:
        points = path.points()
        if path.layer.getName() == "M2" and len(points) == 2 and not path.vias() and points[0][2] == points[1][2]:
            found.append((points[0][2], min(points[0][1], points[1][1]), max(points[0][1], points[1][1])))
    return found


def merged(shapes, vertical):
    """Shapes of one owner on one track joined where they touch, as the layout merges them."""
    lines = {}
    for owner, shape in shapes:
        across = (shape[1], shape[3]) if vertical else (shape[2], shape[4])
        along = (shape[2], shape[4]) if vertical else (shape[1], shape[3])
        lines.setdefault((owner, shape[0]) + across, []).append(along)
    found = []
    for (owner, layer, a0, a1), spans in lines.items():
        spans.sort()
        pieces = [list(spans[0])]
        for start, stop in spans[1:]:
            if start <= pieces[-1][1]:
                pieces[-1][1] = max(pieces[-1][1], stop)
            else:
                pieces.append([start, stop])
        for low, high in pieces:
            box = (layer, a0, low, a1, high) if vertical else (layer, low, a0, high, a1)
            found.append((owner, box))
    return found


def conflicts(obstacles, net, new_shapes, dbu):
    """Shapes that the new M2, M3 or V2 would come too close to.

    Spacing is measured from each new shape, and the length of a facing
    edge from the merged metal of its owner on its track.
    """
    end, space, side, corner, long = (int(round(value * dbu)) for value in (WIRE_END, WIRE_SPACE, WIRE_SIDE, WIRE_CORNER, WIRE_LONG))
    aligned, other_via = int(round(V2_ALIGNED * dbu)), int(round(V2_OTHER * dbu))
    found = []
    for layer, vertical in (("M2", False), (LIFT_LAYER, True)):
        mine = [shape for shape in new_shapes if shape[0] == layer]
        if not mine:
            continue
        pieces = merged(obstacles.shapes[layer] + [(net, shape) for shape in mine], vertical)
        for shape in mine:
            own = [box for owner, box in pieces if owner == net and touching(box, shape)]
            length = max(along(box, vertical) for box in own)
            for owner, other in pieces:
                if owner == net and touching(other, shape):
                    continue
                gx, gy = gaps(shape[1:], other[1:])
                cross, run = (gx, gy) if vertical else (gy, gx)
                if cross == 0 and run < end:
                    found.append(other)
                elif run == 0 and (cross < space or (cross < side and min(length, along(other, vertical)) <= long)):
                    found.append(other)
                elif gx > 0 and gy > 0 and gx * gx + gy * gy < corner * corner:
                    found.append(other)
    for shape in new_shapes:
        if shape[0] != LIFT_CUT:
            continue
        for _, other in obstacles.shapes[LIFT_CUT]:
            gx, gy = gaps(shape[1:], other[1:])
            if (gx == 0 or gy == 0) and max(gx, gy) < aligned:
                found.append(other)
            elif gx > 0 and gy > 0 and gx * gx + gy * gy < other_via * other_via:
                found.append(other)
    return found


def touching(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def along(box, vertical):
    return box[4] - box[2] if vertical else box[3] - box[1]


def bypass(block, net, paths, x, low, high, tracks, obstacles):
    """The first M3 bypass from the jumper's track outwards that clears every other shape."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    pitch = tech.findLayer(LIFT_LAYER).getPitch()
    existing = set(via_points(paths, LIFT_VIA))
    blocked = []
    for step in STEPS:
        track = x + step * pitch
        if track not in tracks:
            continue
        new = bypass_paths(tech, x, track, low, high, existing, m2_segments(paths))
        shapes = [shape for path in new for shape in path_shapes(path) if shape[0] in ("M2", LIFT_LAYER, LIFT_CUT)]
        found = conflicts(obstacles, net, shapes, dbu)
        if not found:
            return new, shapes, track, None
        blocked.append("x %.3f by %s %.3f %.3f %.3f %.3f" % ((track / dbu, found[0][0]) + tuple(v / dbu for v in found[0][1:])))
    return None, None, None, "; ".join(blocked)


def main():
    parser = argparse.ArgumentParser(description="Lift M1 jumpers over a cell's V0 to M3")
    parser.add_argument("--db", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    rules = rule_map(block)
    lines = []

    def report(text):
        print("pin_jumpers:", text, flush=True)
        lines.append(text)

    for path in args.gds:
        if not os.path.isfile(path):
            sys.exit("pin_jumpers: no layout %s" % path)

    # Where the cells' V0 are
    insts = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    masters = {inst.getMaster().getName() for inst in insts}
    cuts = cell_cuts(args.gds, masters, dbu)
    missing = sorted(name for name in masters if name not in cuts)
    if missing:
        sys.exit("pin_jumpers: no layout for %s" % ", ".join(missing))
    grid = Grid(dbu)
    count = 0
    for inst in insts:
        for box in cuts[inst.getMaster().getName()]:
            grid.add(placed(inst, box), inst)
            count += 1
    report("%d V0 in %d cells of %d masters" % (count, len(insts), len(masters)))

    # Routed M1 wires over a V0
    work = []
    left = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        try:
            paths = parse(net.getWire(), tech, rules)
        except Unsupported as error:
            report("LEFT %s: its wire cannot be read (%s), so its M1 is not searched" % (net.getName(), error))
            left += 1
            continue
        hits = []
        for index, path in enumerate(paths):
            if path.layer.getName() != PIN_LAYER or len(path.points()) != 2 or path.vias():
                continue
            shape = path_shapes(path)[0]
            over = [inst for box, inst in grid.near(shape[1:]) if overlaps(box, shape[1:])]
            if over:
                hits.append((index, sorted({inst.getName() for inst in over})))
        if hits:
            work.append((net, paths, hits))
    report("%d M1 wires over a V0 in %d nets" % (sum(len(hits) for _, _, hits in work), len(work)))

    # What could stand in the way on M3 and V2
    search = int(SEARCH * dbu)
    windows = []
    for _, paths, hits in work:
        for index, _ in hits:
            shape = path_shapes(paths[index])[0]
            windows.append((None, shape[1] - search, shape[2] - search, shape[3] + search, shape[4] + search))
    obstacles = Obstacles(block, tech, windows, layers=("M2", LIFT_LAYER, LIFT_CUT))
    m3_tracks = set(block.findTrackGrid(tech.findLayer(LIFT_LAYER)).getGridX())
    if obstacles.unread:
        report("LEFT every wire: wires near them cannot be read: %s" % ", ".join(obstacles.unread))
        left += sum(len(hits) for _, _, hits in work)
        work = []

    scratch = odb.dbNet.create(block, "pin_jumpers_scratch")
    for net, paths, hits in work:
        if not encodes_back(scratch, net, paths):
            report("LEFT %s: its wire does not encode back to itself" % net.getName())
            left += len(hits)
            continue
        pins = pin_boxes(net, PIN_LAYER)
        original = paths
        drop = set()
        added = []
        for index, over in hits:
            (_, x, y0, _), (_, _, y1, _) = paths[index].points()
            name = "%s M1 wire at x %.3f from y %.3f to %.3f over V0 of %s" % (
                net.getName(), x / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu, ", ".join(over))
            parts, reason = jumper_parts(paths, index, pins, dbu)
            if parts is None:
                report("LEFT %s: %s" % (name, reason))
                left += 1
                continue
            new, shapes, track, reason = bypass(block, net, paths, x, min(y0, y1), max(y0, y1), m3_tracks, obstacles)
            if new is None:
                report("LEFT %s: every M3 track is blocked: %s" % (name, reason))
                left += 1
                continue
            drop |= parts
            added.extend(new)
            for shape in shapes:
                obstacles.shapes[shape[0]].append((net, shape))
            report("%s: replaced by M3 at x %.3f" % (name, track / dbu))
        if not added:
            continue
        paths = [path for i, path in enumerate(paths) if i not in drop] + added
        after, parts, before = rewire(net, paths, original, tech, rules)
        if after is None:
            report("LEFT %s: the new wire has %d connected parts, not %d, so the routed wire stays"
                   % (net.getName(), parts, before))
            left += len(hits)
            continue
        report("%s now has %d wire parts as before" % (net.getName(), parts))
    odb.dbNet.destroy(scratch)

    report("%d M1 wires over a V0 left as routed" % left)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    odb.write_db(db, args.output)



if __name__ == "__main__":
    main()
