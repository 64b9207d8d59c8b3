"""Targets of one level that the sign-off command does not measure.

Run with OpenROAD's Python: openroad -python tests/targets.py DB CONFIG

A partition is held to its utilization and SLVT share, the top to its SLVT
share, the channels between its partitions, the die's aspect ratio and its
partitions' signal pins on the top's routing tracks.
"""

import sys

import layout_figures
import odb

SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0

# "About 2:1" is read as nearer 2:1 than the next simple ratios, 3:2 and 5:2
ASPECT_RANGE = (1.75, 2.25)

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def channels(boxes):
    """Gaps between partitions that face each other with nothing between."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            for axis in ("x", "y"):
                if axis == "x":
                    gap = b.xMin() - a.xMax()
                    low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
                    between = (a.xMax(), low, b.xMin(), high)
                else:
                    gap = b.yMin() - a.yMax()
                    low, high = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
                    between = (low, a.yMax(), high, b.yMin())
                if gap < 0 or high <= low:
                    continue
                blocked = any(
                    box.xMin() < between[2]
                    and box.xMax() > between[0]
                    and box.yMin() < between[3]
                    and box.yMax() > between[1]
                    for other, box in boxes.items()
                    if other not in (first, second)
                )
                if not blocked:
                    found.append((first, second, "east-west" if axis == "x" else "north-south", gap))
    return found


db, settings = layout_figures.load(sys.argv[1], sys.argv[2])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
level = settings["DESIGN_NAME"]
print(f"{level} from {sys.argv[1]}")

# Vt mix of the level's own cells
counts = layout_figures.flavour_counts(block)
cells = sum(counts.values())
slvt = 100.0 * counts["SL"] / cells
check("SLVT share", slvt <= SLVT_MAX_PCT,
      f"{slvt:.1f}% of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), "
      f"at most {SLVT_MAX_PCT:.0f}%")
check("Vt of every cell known", set(counts) == {"R", "L", "SL"}, str(sorted(counts)))

# Partition utilization
if "UTILIZATION_TARGET" in settings:
    utilization = layout_figures.utilization(block)
    target = float(settings["UTILIZATION_TARGET"])
    tolerance = layout_figures.UTILIZATION_TOLERANCE_PCT
    check("utilization", abs(utilization - target) <= tolerance,
          f"{utilization:.1f}% against {target:.0f}% +-{tolerance:.0f}")

# Top: channels between the partitions and the outline
partitions = {inst.getName(): inst.getBBox() for inst in block.getInsts()
              if inst.getMaster().getName() in settings.get("PARTITIONS", "").split()}
if partitions:
    found = channels(partitions)
    check("channels found", len(found) >= len(partitions) - 1, f"{len(found)} between {len(partitions)} partitions")
    for first, second, direction, gap in found:
        width = gap / dbu
        check(f"channel {first} {second}", width <= CHANNEL_MAX_UM,
              f"{width:.2f} um ({direction}), at most {CHANNEL_MAX_UM:.0f} um")
    die = block.getDieArea()
    north = (die.yMax() - max(box.yMax() for box in partitions.values())) / dbu
    south = (min(box.yMin() for box in partitions.values()) - die.yMin()) / dbu
    print(f"  edge channels: north {north:.2f} um, south {south:.2f} um")
    aspect = die.dx() / die.dy()
    check("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
          f"{die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, {aspect:.2f}:1 east-west, "
          f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

# Top: every signal pin of a partition copy on one of the top's tracks of its
# layer, across the layer's direction, or the router cannot reach it
def track_offset(grid, position, horizontal):
    if horizontal:
        patterns = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    else:
        patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    return min(abs(position - origin - round((position - origin) / step) * step)
               for origin, count, step in patterns)


if partitions:
    grids = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getName() not in partitions:
            continue
        transform = inst.getTransform()
        pins = off = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer.getName() not in grids:
                        continue
                    centre = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                    transform.apply(centre)
                    horizontal = layer.getDirection() == "HORIZONTAL"
                    position = centre.y() if horizontal else centre.x()
                    pins += 1
                    if track_offset(grids[layer.getName()], position, horizontal) != 0:
                        off += 1
        check(f"pins on tracks {inst.getName()}", pins > 0 and off == 0,
              f"{off} of {pins} signal pin shapes off the top's tracks ({inst.getOrient()})")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
