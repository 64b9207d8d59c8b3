"""Hold a placed partition to its floorplan and scan targets.

Run with OpenROAD's Python: openroad -python tests/floorplan_check.py DB CONFIG
"""

import re
import sys

import odb

import layout_figures

failures = []
passes = []


def check(name, ok, detail=""):
    if ok:
        passes.append(name)
        print(f"PASS {name}")
    else:
        failures.append(name)
        print(f"FAIL {name}: {detail}")


def um(value):
    return value / dbu


def bus_index(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes


def pin_side(bterm):
    boxes = pin_box(bterm)
    if not boxes:
        return None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.xMax() >= die.xMax():
        return "east", (x, y)
    if box.xMin() <= die.xMin():
        return "west", (x, y)
    if box.yMax() >= die.yMax():
        return "north", (x, y)
    if box.yMin() <= die.yMin():
        return "south", (x, y)
    return "inside", (x, y)


db, settings = layout_figures.load(sys.argv[1], sys.argv[2])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
design = settings["DESIGN_NAME"]
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Utilization: cells and taps over the core less the macros
utilization = layout_figures.utilization(block)
target = float(settings["UTILIZATION_TARGET"])
check(
    "utilization",
    abs(utilization - target) <= layout_figures.UTILIZATION_TOLERANCE_PCT,
    f"{utilization:.1f}% against {target:.0f}% +-{layout_figures.UTILIZATION_TOLERANCE_PCT:.0f}",
)
print(f"  utilization {utilization:.1f}% (target {target:.0f}%)")

# Macros: count, keep-outs and rows
expected_masters = settings.get("MACROS", "").split()
check(
    "macro set",
    sorted({inst.getMaster().getName() for inst in macros}) == sorted(set(expected_masters)),
    f"found {[inst.getMaster().getName() for inst in macros]}",
)
halo = round(float(settings.get("MACRO_HALO", "0")) * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in macros:
    box = inst.getBBox()
    keep_out = (
        max(box.xMin() - halo, core.xMin()),
        max(box.yMin() - halo, core.yMin()),
        min(box.xMax() + halo, core.xMax()),
        min(box.yMax() + halo, core.yMax()),
    )
    covered = any(
        blockage.xMin() <= keep_out[0]
        and blockage.yMin() <= keep_out[1]
        and blockage.xMax() >= keep_out[2]
        and blockage.yMax() >= keep_out[3]
        for blockage in blockages
    )
    check(f"keep-out {inst.getName()}", covered and halo > 0, f"no blockage over {keep_out}")
    crossing = [
        row.getName()
        for row in block.getRows()
        if row.getBBox().xMin() < keep_out[2]
        and row.getBBox().xMax() > keep_out[0]
        and row.getBBox().yMin() < keep_out[3]
        and row.getBBox().yMax() > keep_out[1]
    ]
    check(f"rows clear of {inst.getName()}", not crossing, f"{len(crossing)} rows inside the halo")

# Macro orientation and position, as drawn for the top-left slice
if design == "rfu_slice":
    by_name = {}
    for inst in macros:
        for role in ("box_high", "box_low", "link"):
            if role in inst.getName():
                by_name[role] = inst
    check("macro roles", len(by_name) == 3, f"found {sorted(by_name)}")
    if len(by_name) == 3:
        high, low, link = by_name["box_high"], by_name["box_low"], by_name["link"]
        check(
            "SRAMs upright, pins east",
            all(inst.getOrient() == "MY" for inst in (high, low, link)),
            f"{high.getOrient()}, {low.getOrient()} and {link.getOrient()}",
        )
        check(
            "box-high SRAM along the west edge",
            abs(high.getBBox().xMin() - core.xMin()) < 0.1 * dbu
            and abs(high.getBBox().yMin() - core.yMin()) < 0.1 * dbu,
            f"at {um(high.getBBox().xMin())}, {um(high.getBBox().yMin())}",
        )
        check(
            "box-low SRAM north and link SRAM south in the second column",
            low.getBBox().xMin() == link.getBBox().xMin()
            and low.getBBox().xMin() > high.getBBox().xMax()
            and abs(core.yMax() - low.getBBox().yMax()) < 0.1 * dbu
            and abs(link.getBBox().yMin() - core.yMin()) < 0.1 * dbu,
            "column or edges differ",
        )
    tech = db.getTech()
    columns = block.findTrackGrid(tech.findLayer("M5")).getGridX()
    rows = block.findTrackGrid(tech.findLayer("M4")).getGridY()
    for inst in macros:
        pin = inst.findITerm("rd_out[0]").getBBox()
        x = (pin.xMin() + pin.xMax()) // 2
        y = (pin.yMin() + pin.yMax()) // 2
        on_tracks = (x - columns[0]) % (columns[1] - columns[0]) == 0 and (y - rows[0]) % (
            rows[1] - rows[0]
        ) == 0
        check(f"pins on tracks {inst.getName()}", on_tracks, f"rd_out[0] at {um(x)}, {um(y)}")

# Pin sides
middle_y = (die.yMin() + die.yMax()) / 2
middle_x = (die.xMin() + die.xMax()) / 2
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side, point = pin_side(bterm)
    base, index = bus_index(name)
    if design == "rfu_slice":
        if base.startswith("rec_"):
            expected = "south"
        elif base in ("clk", "rd_valid", "rd_tag", "rd_data_box", "rd_data_link", "slice_id",
                      "scan_en", "test_mode", "scan_in", "scan_out"):
            expected = "east"
        else:
            expected = "north"
    elif base in ("lane_valid", "lane_tag", "lane_box", "lane_link"):
        width = {"lane_valid": 1, "lane_tag": 5, "lane_box": 192, "lane_link": 46}[base]
        lane = index // width
        expected = "west" if lane in (0, 2) else "east"
        if side == expected and (point[1] > middle_y) != (lane in (0, 1)):
            wrong.append(f"{name} in the wrong half")
    elif base.startswith(("north_res_", "north_nbox_", "north_pick_")):
        expected = "north"
    elif base.startswith(("south_res_", "south_nbox_", "south_pick_")):
        expected = "south"
    elif base in ("through_record_in", "through_record_out"):
        expected = "west" if base.endswith("_in") else "east"
        if side == expected and abs(point[1] - middle_y) > 13.5 * dbu:
            wrong.append(f"{name} outside the middle 27 um")
    elif base.startswith(("scan_in", "scan_out")):
        expected = "south"
    else:
        expected = "north"
    if side != expected:
        wrong.append(f"{name} on {side}")
check("pin sides", not wrong, ", ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else ""))
clock_side, clock_point = pin_side(block.findBTerm("clk"))
if design == "rfu_slice":
    clock_ok = clock_side == "east" and abs(clock_point[1] - middle_y) <= dbu
else:
    clock_ok = clock_side == "north" and abs(clock_point[0] - middle_x) <= dbu
check("clock pin in the middle of its edge", clock_ok, f"{clock_side} at {clock_point}")

# Routing layers
layer_order = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers()}
top_layer = settings["MAX_ROUTING_LAYER"]
check("top routing layer setting", top_layer == "M6", top_layer)
check("supply pin layer setting", settings["SUPPLY_PIN_LAYER"] == "M6", settings["SUPPLY_PIN_LAYER"])
high_pins = []
supply_layers = set()
for bterm in block.getBTerms():
    for box in pin_box(bterm):
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.add(layer)
        elif layer_order[layer] > layer_order[top_layer]:
            high_pins.append(bterm.getName())
check("signal pins at or below the top layer", not high_pins, ", ".join(high_pins[:8]))
check("supply pins on M6", supply_layers == {"M6"}, str(sorted(supply_layers)))
high_wires = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and layer_order[wire.getTechLayer().getName()] > layer_order[top_layer]:
                high_wires.append(net.getName())
check("power grid at or below the top layer", not high_wires, ", ".join(sorted(set(high_wires))))

# Scan chains: every flop scannable, on exactly one chain, chains balanced
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain = [
    inst.getName()
    for inst in insts
    if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())
]
check("no flop without scan", not plain, ", ".join(plain[:8]))
scan_enable = block.findBTerm("scan_en").getNet()
test_enable = block.findBTerm(settings["ICG_TEST_ENABLE"]).getNet()


def driven_through_buffers(net, target):
    """Whether net reaches target (a net) through buffers and inverters only."""
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if current.getName() == target.getName():
            return True
        for iterm in current.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return False


bad_enable = [
    inst.getName()
    for inst in flops
    if inst.findITerm("SE").getNet() is None
    or not driven_through_buffers(scan_enable, inst.findITerm("SE").getNet())
]
check("scan enable on every flop", not bad_enable, ", ".join(bad_enable[:8]))
gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
bad_gates = [
    inst.getName()
    for inst in gates
    if inst.findITerm("SE").getNet() is None
    or not driven_through_buffers(test_enable, inst.findITerm("SE").getNet())
]
check(f"clock gates enabled by {settings['ICG_TEST_ENABLE']}", not bad_gates, ", ".join(bad_gates[:8]))


def next_stage(net):
    """Scan inputs and scan output ports reached from net through buffers."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif re.match(r"(BUF|INV|HB)", master):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


chains = int(settings["SCAN_CHAINS"])
on_chain = {}
lengths = []
for chain in range(chains):
    port = block.findBTerm(f"scan_in[{chain}]")
    length = 0
    problem = ""
    net = port.getNet() if port is not None else None
    while net is not None:
        stages = next_stage(net)
        if len(stages) != 1:
            problem = f"{len(stages)} successors after {length} flops"
            break
        stage = stages[0]
        if isinstance(stage, odb.dbBTerm):
            if stage.getName() != f"scan_out[{chain}]":
                problem = f"ends on {stage.getName()}"
            break
        inst = stage.getInst()
        if inst.getName() in on_chain:
            problem = f"{inst.getName()} met twice"
            break
        on_chain[inst.getName()] = chain
        length += 1
        net = inst.findITerm("QN").getNet()
    else:
        problem = "no scan input port"
    lengths.append(length)
    check(f"scan chain {chain}", not problem and length > 0, problem or "empty")
print(f"  chain lengths {lengths}")
check(
    "every flop on a chain",
    len(on_chain) == len(flops),
    f"{len(flops) - len(on_chain)} of {len(flops)} flops on no chain",
)
check("chains balanced", lengths and max(lengths) - min(lengths) <= 1, str(lengths))

print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
