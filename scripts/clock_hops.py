# Clock-tree hops lifted to M5

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LOWER_SEGMENT, clock_nets, is_leaf, wire_segments  # noqa: E402

# The detailed router has one layer range for every net, so it joins two
# nearby loads of a clock-tree net with a straight M3 wire where the global
# route gave it an M5 column. This step cuts each such run longer than the
# floorplan rule allows at its longest gap between vias and joins the two
# parts again with an M5 wire between their M4 wires, on a free M5 track.
# A run it cannot lift stays as routed and is listed.
RUN_LAYER = "M3"
BRIDGE_LAYER = "M5"
LANDING_LAYER = "M4"
BRIDGE_VIA = "VIA45"

# Clearances in um around the new M5 wire, twice the layer's spacing
# across it because tree nets carry a double-spacing rule, and more at the
# line ends
SIDE_CLEARANCE = 0.050
END_CLEARANCE = 0.070
LANDING_MARGIN = 0.030
SEARCH = 4.0

PATH, RULE, X, Y, COLINEAR, VIA, TECH_VIA, OPERAND, PROPERTY, RECT, COLOR = 0, 3, 4, 5, 6, 7, 8, 11, 12, 14, 16
EXTENSION = 0x80


class Unsupported(Exception):
    pass


class Path:
    def __init__(self, layer, wire_type, rule):
        self.layer = layer
        self.wire_type = wire_type
        self.rule = rule
        self.items = []

    def points(self):
        return [item for item in self.items if item[0] == "point"]

    def vias(self):
        return [item for item in self.items if item[0] == "via"]


def parse(wire, tech, rules):
    """The wire as a list of paths, from its raw opcodes."""
    layers = {layer.getId(): layer for layer in tech.getLayers()}
    tech_vias = {via.getId(): via for via in tech.getVias()}
    paths = []
    path = None
    x = y = None
    first = False
    index = 0
    length = wire.length()
    while index < length:
        raw = wire.getOpcode(index)
        op = raw & 0x1F
        data = wire.getData(index)
        if op == PATH:
            if raw & 0xE0 != 0x60:
                raise Unsupported("path type flags 0x%x" % raw)
            path = Path(layers[data], "ROUTED", None)
            paths.append(path)
            first = True
        elif op == RULE:
            if data not in rules:
                raise Unsupported("rule %d" % data)
            path.rule = rules[data]
        elif op in (X, Y):
            if op == X:
                x = data
            else:
                y = data
            extension = None
            if raw & EXTENSION:
                index += 1
                if wire.getOpcode(index) & 0x1F != OPERAND:
                    raise Unsupported("extension without operand")
                extension = wire.getData(index)
            if first and op == X:
                first = False
                if extension is not None:
                    raise Unsupported("extension on a first x")
            else:
                first = False
                path.items.append(("point", x, y, extension))
        elif op == TECH_VIA:
            path.items.append(("via", tech_vias[data]))
        elif op == RECT:
            deltas = [data]
            for _ in range(3):
                index += 1
                if wire.getOpcode(index) & 0x1F != OPERAND:
                    raise Unsupported("rectangle without operands")
                deltas.append(wire.getData(index))
            path.items.append(("rect",) + tuple(deltas))
        elif op in (PROPERTY, COLOR):
            if data != 0:
                raise Unsupported("opcode %d with data %d" % (op, data))
        else:
            raise Unsupported("opcode %d" % op)
        index += 1
    return paths


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        if path.rule is not None:
            encoder.newPath(path.layer, path.wire_type, path.rule)
        else:
            encoder.newPath(path.layer, path.wire_type)
        for item in path.items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                encoder.addTechVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()


def raw_ops(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def path_shapes(path):
    """Layer rectangles of one path, in database units."""
    shapes = []
    layer = path.layer
    width = path.rule.getWidth() if path.rule is not None else layer.getWidth()
    last = None
    for item in path.items:
        if item[0] == "point":
            point = item
            if last is not None and layer.getType() == "ROUTING":
                half = width // 2
                end = [half if last[3] is None else last[3], half if point[3] is None else point[3]]
                if last[1] == point[1]:
                    y0, y1 = sorted((last[2], point[2]))
                    low_end, high_end = (end[0], end[1]) if last[2] <= point[2] else (end[1], end[0])
                    shapes.append((layer.getName(), last[1] - half, y0 - low_end, last[1] + half, y1 + high_end))
                else:
                    x0, x1 = sorted((last[1], point[1]))
                    low_end, high_end = (end[0], end[1]) if last[1] <= point[1] else (end[1], end[0])
                    shapes.append((layer.getName(), x0 - low_end, last[2] - half, x1 + high_end, last[2] + half))
            last = point
        elif item[0] == "via":
            via = item[1]
            for box in via.getBoxes():
                shapes.append((box.getTechLayer().getName(), last[1] + box.xMin(), last[2] + box.yMin(),
                               last[1] + box.xMax(), last[2] + box.yMax()))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            width = path.rule.getWidth() if path.rule is not None else layer.getWidth()
        else:
            shapes.append((layer.getName(), last[1] + item[1], last[2] + item[2], last[1] + item[3], last[2] + item[4]))
    return shapes


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def components(paths):
    """Groups of paths whose shapes touch on a layer, as a list of path index sets."""
    shapes = [path_shapes(path) for path in paths]
    parent = list(range(len(paths)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(paths)):
        for j in range(i + 1, len(paths)):
            if root(i) != root(j) and any(touches(a, b) for a in shapes[i] for b in shapes[j]):
                parent[root(i)] = root(j)
    groups = {}
    for i in range(len(paths)):
        groups.setdefault(root(i), set()).add(i)
    return list(groups.values())


def run_segments(paths, x, low, high):
    """Indexes of the M3 segment paths on the vertical line x within [low, high]."""
    found = []
    for index, path in enumerate(paths):
        points = path.points()
        if path.layer.getName() != RUN_LAYER or len(points) != 2 or path.vias():
            continue
        if points[0][1] == x and points[1][1] == x and low <= min(points[0][2], points[1][2]) and max(points[0][2], points[1][2]) <= high:
            found.append(index)
    return found


def long_runs(paths, limit):
    """Vertical M3 runs longer than limit, as (x, low, high) in database units."""
    lines = {}
    for path in paths:
        points = path.points()
        if path.layer.getName() != RUN_LAYER or len(points) != 2 or path.vias():
            continue
        (_, x0, y0, _), (_, x1, y1, _) = points
        if x0 != x1:
            continue
        lines.setdefault(x0, []).append(sorted((y0, y1)))
    runs = []
    for x, spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:] + [[None, None]]:
            if low is not None and low <= end:
                end = max(end, high)
                continue
            if end - start > limit:
                runs.append((x, start, end))
            if low is not None:
                start, end = low, high
    return runs


def attachments(paths, x, low, high):
    """Vias on the run, by position: 'up' to M4 or 'down' from M2."""
    found = {}
    for index, path in enumerate(paths):
        layer = path.layer
        last = None
        for item in path.items:
            if item[0] == "point":
                last = item
            elif item[0] == "via":
                via = item[1]
                if last[1] == x and low <= last[2] <= high and RUN_LAYER in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    kind = "up" if via.getBottomLayer().getName() == RUN_LAYER else "down"
                    found.setdefault(last[2], []).append((kind, index))
                layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
    return found


def plan_cut(run, vias, limit):
    """Gaps to remove so that every remaining piece is within limit.

    Returns the removed gaps and the remaining pieces, or None where every
    choice leaves a piece too long or a via from M2 without its M3.
    """
    _, low, high = run
    stops = sorted(set(vias) | {low, high})
    gaps = [(stops[i], stops[i + 1]) for i in range(len(stops) - 1)]

    def pieces_after(removed):
        pieces = []
        for gap in gaps:
            if gap in removed:
                continue
            if pieces and pieces[-1][1] == gap[0]:
                pieces[-1] = (pieces[-1][0], gap[1])
            else:
                pieces.append(gap)
        stranded = any(kind == "down" for stop in stops if not any(start <= stop <= end for start, end in pieces)
                       for kind, _ in vias.get(stop, []))
        return None if stranded else pieces

    removed = []
    pieces = pieces_after(removed)
    while True:
        too_long = [piece for piece in pieces if piece[1] - piece[0] > limit]
        if not too_long:
            return removed, pieces
        inside = [gap for gap in gaps if gap not in removed and too_long[0][0] <= gap[0] and gap[1] <= too_long[0][1]]
        for gap in sorted(inside, key=lambda gap: gap[0] - gap[1]):
            trial = pieces_after(removed + [gap])
            if trial is not None:
                removed.append(gap)
                pieces = trial
                break
        else:
            return None, None


class Obstacles:
    def __init__(self, block, tech, windows):
        self.shapes = []
        self.block = block
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.add(None, (BRIDGE_LAYER, box.xMin(), box.yMin(), box.xMax(), box.yMax()), windows)
        rules = rule_map(block)
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.isVia():
                            via = box.getTechVia() or box.getBlockVia()
                            layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                        else:
                            layers = (box.getTechLayer().getName(),)
                        if BRIDGE_LAYER in layers:
                            self.add(net, (BRIDGE_LAYER, box.xMin(), box.yMin(), box.xMax(), box.yMax()), windows)
                continue
            wire = net.getWire()
            if wire is None:
                continue
            shapes = [shape for path in parse(wire, tech, rules) for shape in path_shapes(path)]
            for shape in shapes:
                if shape[0] == BRIDGE_LAYER:
                    self.add(net, shape, windows)

    def add(self, net, shape, windows):
        if any(overlap(shape, window) for window in windows):
            self.shapes.append((net, shape))

    def clear(self, net, shape):
        """True when no other shape comes within the clearances of shape."""
        _, x0, y0, x1, y1 = shape
        dx = int(SIDE_CLEARANCE * self.block.getDbUnitsPerMicron())
        dy = int(END_CLEARANCE * self.block.getDbUnitsPerMicron())
        for owner, other in self.shapes:
            if owner == net and other[1] == x0 and other[3] == x1:
                continue
            if other[1] < x1 + dx and other[3] > x0 - dx and other[2] < y1 + dy and other[4] > y0 - dy:
                return False
        return True


def overlap(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def rule_map(block):
    rules = {}
    for ndr in block.getNonDefaultRules():
        for layer in block.getTech().getLayers():
            rule = ndr.getLayerRule(layer)
            if rule is not None:
                rules[rule.getId()] = rule
    return rules


def landings(paths, group):
    """Horizontal M4 segments of a group of paths, as (y, x_low, x_high)."""
    found = []
    for index in group:
        path = paths[index]
        points = path.points()
        if path.layer.getName() != LANDING_LAYER or len(points) != 2 or path.vias():
            continue
        (_, x0, y0, _), (_, x1, y1, _) = points
        if y0 == y1:
            found.append((y0, min(x0, x1), max(x0, x1)))
    return found


def find_bridge(block, net, paths, side_a, side_b, tracks, obstacles, near_x):
    dbu = block.getDbUnitsPerMicron()
    margin = int(LANDING_MARGIN * dbu)
    half = None
    candidates = []
    for ya, xa0, xa1 in landings(paths, side_a):
        for yb, xb0, xb1 in landings(paths, side_b):
            low = max(xa0, xb0) + margin
            high = min(xa1, xb1) - margin
            for x in tracks:
                if low <= x <= high:
                    candidates.append((abs(ya - yb), abs(x - near_x), x, ya, yb))
    candidates.sort()
    for _, _, x, ya, yb in candidates:
        rule = net.getNonDefaultRule().getLayerRule(block.getTech().findLayer(BRIDGE_LAYER))
        half = rule.getWidth() // 2
        via_end = 23 * dbu // 1000
        shape = (BRIDGE_LAYER, x - half, min(ya, yb) - via_end, x + half, max(ya, yb) + via_end)
        if obstacles.clear(net, shape):
            return x, ya, yb
    return None


def bridge_paths(block, net, x, ya, yb, existing):
    tech = block.getTech()
    ndr = net.getNonDefaultRule()
    landing = tech.findLayer(LANDING_LAYER)
    bridge = tech.findLayer(BRIDGE_LAYER)
    via = next(v for v in tech.getVias() if v.getName() == BRIDGE_VIA)
    new = []
    wire = Path(bridge, "ROUTED", ndr.getLayerRule(bridge))
    wire.items = [("point", x, min(ya, yb), None), ("point", x, max(ya, yb), None)]
    new.append(wire)
    for y in (ya, yb):
        if (x, y) in existing:
            continue
        stack = Path(landing, "ROUTED", ndr.getLayerRule(landing))
        stack.items = [("point", x, y, None), ("via", via)]
        new.append(stack)
    return new


def existing_bridge_vias(paths):
    found = set()
    for path in paths:
        last = None
        for item in path.items:
            if item[0] == "point":
                last = item
            elif item[0] == "via" and item[1].getName() == BRIDGE_VIA:
                found.add((last[1], last[2]))
    return found


def lift(block, net, paths, run, tracks, obstacles, limit):
    """New paths with the run cut and bridged, or a reason why not."""
    dbu = block.getDbUnitsPerMicron()
    x, low, high = run
    vias = attachments(paths, x, low, high)
    removed, pieces = plan_cut(run, vias, limit)
    if removed is None:
        return None, "no gap between vias leaves pieces within %.1f um" % (limit / dbu)
    segments = run_segments(paths, x, low, high)
    rule = paths[segments[0]].rule

    # Drop the run's segments and the vias that no piece reaches any more
    drop = set(segments)
    for position, found in vias.items():
        if any(piece[0] <= position <= piece[1] for piece in pieces):
            continue
        for kind, index in found:
            if kind == "down":
                return None, "a via from M2 at %.3f um would lose its M3" % (position / dbu)
            drop.add(index)
    for index, path in enumerate(paths):
        points = path.points()
        if path.layer.getName() == RUN_LAYER and len(points) == 1 and not path.vias() and points[0][1] == x:
            y = points[0][2]
            if low <= y <= high and not any(piece[0] <= y <= piece[1] for piece in pieces):
                drop.add(index)
    kept = [path for index, path in enumerate(paths) if index not in drop]
    for start, end in pieces:
        if end > start:
            piece = Path(paths[segments[0]].layer, "ROUTED", rule)
            piece.items = [("point", x, start, None), ("point", x, end, None)]
            kept.append(piece)

    # Join the parts that the cut separates
    groups = components(kept)
    if len(groups) == len(components(paths)):
        return kept, "cut %s, no bridge needed" % describe(removed, dbu)
    if len(groups) != len(components(paths)) + 1:
        return None, "the cut splits the net into %d parts" % len(groups)
    before = components(paths)
    origin = {id(paths[i]): k for k, group in enumerate(before) for i in group}
    by_origin = {}
    for group in groups:
        owners = {origin[id(kept[i])] for i in group if id(kept[i]) in origin}
        if len(owners) != 1:
            return None, "a part of the cut net has no single origin"
        by_origin.setdefault(owners.pop(), []).append(group)
    sides = [found for found in by_origin.values() if len(found) == 2]
    if len(sides) != 1:
        return None, "cannot tell the two sides of the cut apart"
    new_groups = sides[0]
    found = find_bridge(block, net, kept, new_groups[0], new_groups[1], tracks, obstacles, x)
    if found is None:
        return None, "no free %s track between the two sides" % BRIDGE_LAYER
    bx, ya, yb = found
    kept += bridge_paths(block, net, bx, ya, yb, existing_bridge_vias(kept))
    return kept, "cut %s, bridged on %s at x %.3f from y %.3f to %.3f" % (
        describe(removed, dbu), BRIDGE_LAYER, bx / dbu, min(ya, yb) / dbu, max(ya, yb) / dbu)


def describe(gaps, dbu):
    return ", ".join("%.3f to %.3f" % (a / dbu, b / dbu) for a, b in gaps)


def main():
    parser = argparse.ArgumentParser(description="Lift long M3 runs of clock-tree nets to M5")
    parser.add_argument("--db", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    limit = int(round(LOWER_SEGMENT * dbu))
    rules = rule_map(block)
    lines = []

    def report(text):
        print("clock_hops:", text, flush=True)
        lines.append(text)

    # Find the runs
    work = []
    for net in clock_nets(block):
        if is_leaf(net) or net.getWire() is None:
            continue
        paths = parse(net.getWire(), tech, rules)
        runs = long_runs(paths, limit)
        if runs:
            work.append((net, paths, runs))
    report("%d tree nets with M3 runs over %.1f um" % (len(work), LOWER_SEGMENT))

    # Collect what could stand in the way on M5
    search = int(SEARCH * dbu)
    windows = [(None, x - search, low - search, x + search, high + search) for _, _, runs in work for x, low, high in runs]
    obstacles = Obstacles(block, tech, windows)
    grid = block.findTrackGrid(tech.findLayer(BRIDGE_LAYER))
    tracks = sorted(grid.getGridX())

    # Lift each run, checking the result on the database
    scratch = odb.dbNet.create(block, "clock_hops_scratch")
    left = 0
    for net, paths, runs in work:
        check = odb.dbWire.create(scratch)
        encode(check, paths)
        if raw_ops(check) != raw_ops(net.getWire()):
            raise SystemExit("clock_hops: %s does not encode back to its own wire" % net.getName())
        odb.dbWire_destroy(check)
        original = paths
        for run in runs:
            new, reason = lift(block, net, paths, run, tracks, obstacles, limit)
            name = "%s run at x %.3f from y %.3f to %.3f" % (net.getName(), run[0] / dbu, run[1] / dbu, run[2] / dbu)
            if new is None:
                report("LEFT %s: %s" % (name, reason))
                left += 1
                continue
            report("%s: %s" % (name, reason))
            paths = new
        if paths is original:
            continue
        odb.dbWire_destroy(net.getWire())
        encode(odb.dbWire.create(net), paths)
        after = parse(net.getWire(), tech, rules)
        if len(components(after)) != len(components(original)):
            raise SystemExit("clock_hops: %s lost connectivity" % net.getName())
        longest = max((length for layer, length in wire_segments(block, net.getWire()) if layer == RUN_LAYER), default=0.0)
        report("%s now has %d wire parts as before, longest M3 run %.3f um" % (net.getName(), len(components(after)), longest))
        for shape_net, shape in [(net, shape) for path in after for shape in path_shapes(path) if shape[0] == BRIDGE_LAYER]:
            obstacles.shapes.append((shape_net, shape))
    odb.dbNet.destroy(scratch)

    report("%d runs left as routed" % left)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
