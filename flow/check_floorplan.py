"""Hold a placed database and the flow's settings to the floorplan and scan targets."""

import re
import sys
from pathlib import Path

import odb

# The floorplan leaves a fifth of the cell area for the clock tree and hold
# repair, about four points of utilization that a placed design has not used.
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 5.0
ASPECT = 1.4
MIN_HALO = 20.0
ORIENTATIONS = {
    "u_bank0": "MX", "u_bank1": "R90", "u_bank2": "R0", "u_bank3": "MXR90",
    "u_symbol_buffer": "R0", "u_estimate": "R0", "u_reliability": "MX",
}
CHAINS = {index: "clk" for index in range(7)} | {7: "pclk"}
BOTTOM_SIGNAL_LAYER = "Metal2"
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
FLOP = "sg13g2_sdfrbpq_1"
SPARE = re.compile(r"spare\d+_")
FLOW = Path(__file__).resolve().parent

failures = []


def result(name, problems, detail=""):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {detail}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")
    else:
        print(f"PASS {name}: {detail}")


def side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def through_buffers(net, forward):
    """The nets reached from net through buffers, forward to every load or back to the driver."""
    reached = [net]
    if forward:
        for current in reached:
            for pin in current.getITerms():
                inst = pin.getInst()
                if pin.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
                    following = inst.findITerm("X").getNet()
                    if following is not None and following not in reached:
                        reached.append(following)
        return reached
    while True:
        pin = driver(net)
        if pin is None or not pin.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return reached
        net = pin.getInst().findITerm("A").getNet()
        if net is None:
            return reached
        reached.append(net)


def clock_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        pin = driver(net)
        if pin is None:
            return ""
        inst = pin.getInst()
        name = inst.getMaster().getName()
        if name.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = inst.findITerm("A").getNet()
        elif name == "sg13g2_slgcp_1":
            net = inst.findITerm("CLK").getNet()
        else:
            return ""
    return ""


def launching_flop(net):
    origin = through_buffers(net, forward=False)[-1]
    pin = driver(origin)
    if pin is not None and pin.getInst().getMaster().getName() == FLOP:
        return pin.getInst()
    return None


def check_outline(block, dbu):
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    problems = [] if abs(ratio - ASPECT) <= 0.01 * ASPECT else [f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um is {ratio:.3f}:1"]
    result("outline", problems, f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {ratio:.3f}:1")


def check_utilization(block, dbu):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy())
    problems = [] if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else [f"{utilization:.1f}% against {UTILIZATION}%"]
    result("utilization", problems, f"{utilization:.1f}% of the core (cells and macros), target {UTILIZATION}%")


def check_macros(block, dbu):
    problems = []
    macros = {}
    core = block.getCoreArea()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        found = re.search(r"(u_\w+)\.u_macro$", inst.getName())
        unit = found.group(1) if found else inst.getName()
        macros[unit] = inst
        orientation = inst.getOrient()
        if unit not in ORIENTATIONS:
            problems.append(f"{inst.getName()} is not in the plan")
        elif orientation != ORIENTATIONS[unit]:
            problems.append(f"{inst.getName()} is {orientation}, planned {ORIENTATIONS[unit]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} lies outside the core")
        halo = inst.getHalo()
        if halo is None:
            problems.append(f"{inst.getName()} has no halo")
        else:
            sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
            if min(sides) < MIN_HALO * dbu:
                problems.append(f"{inst.getName()} halo {[side / dbu for side in sides]} um")
    placed = sorted(macros.values(), key=lambda inst: inst.getName())
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            one = first.getBBox()
            two = second.getBBox()
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    missing = sorted(set(ORIENTATIONS) - set(macros))
    problems += [f"{unit} is missing" for unit in missing]
    result("macros", problems, f"{len(macros)} macros inside the core and apart, orientations as planned, halos of {MIN_HALO:.0f} um or more")
    return macros


def check_keepouts(block, dbu, macros):
    problems = []
    boxes = []
    for inst in macros.values():
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is not None:
            # a halo is given in the macro's own axes and turns with it
            west, south, east, north = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
            if inst.getOrient() in ("R90", "R270", "MXR90", "MYR90"):
                west, south, east, north = south, west, north, east
            boxes.append((inst.getName(), box.xMin() - west, box.yMin() - south, box.xMax() + east, box.yMax() + north))
    inside = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                inside.setdefault(name, []).append(inst.getName())
    for name, cells in sorted(inside.items()):
        problems.append(f"{len(cells)} cells lie in the halo of {name}, such as {cells[0]}")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for left, right in (("u_symbol_buffer", "u_estimate"),):
        if left not in macros or right not in macros:
            continue
        x0 = macros[left].getBBox().xMax()
        x1 = macros[right].getBBox().xMin()
        y0 = macros[left].getBBox().yMin()
        y1 = macros[left].getBBox().yMax()
        covered = [box for box in soft if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0]
        if not covered:
            problems.append(f"no soft blockage in the gap between {left} and {right}")
    result("keep-outs", problems, f"{len(soft)} soft blockages, no cell in a halo")


def check_pins(block):
    problems = []
    expected = {"bin_": "west", "llr_": "east"}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        want = next((edge for prefix, edge in expected.items() if name.startswith(prefix)), "north")
        sides = side(block, bterm)
        if want not in sides:
            problems.append(f"{name} is on {sides or 'no edge'}, planned {want}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
                    problems.append(f"{name} is on {layer.getName()}")
    result("pins", problems, "bin_* west, llr_* east, the rest north")


def first_stages(flops, domain):
    found = set()
    for inst in flops:
        data = inst.findITerm("D").getNet()
        if data is None:
            continue
        launch = launching_flop(data)
        if launch is not None and domain.get(launch.getName()) != domain[inst.getName()]:
            found.add(inst.getName())
            continue
        source = driver(through_buffers(data, forward=False)[-1])
        reset = inst.findITerm("RESET_B").getNet()
        if source is not None and source.getInst().getMaster().getName() == "sg13g2_tiehi" and \
                reset is not None and clock_port(reset) in ("rst_n", "presetn"):
            found.add(inst.getName())
    return found


def check_chains(block):
    problems = []
    # spare flops for metal-only changes are on no chain, with their inputs tied
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == FLOP and not SPARE.match(inst.getName())]
    domain = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
    synchronizers = first_stages(flops, domain)
    scan_enable = [inst.getName() for inst in flops
                   if inst.findITerm("SCE").getNet() is None or clock_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    if scan_enable:
        problems.append(f"{len(scan_enable)} flops have SCE off scan_en, such as {scan_enable[0]}")
    by_scan_input = {}
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        if net is not None:
            by_scan_input.setdefault(net.getName(), []).append(inst)
    chained = set()
    lengths = []
    for index, clock in CHAINS.items():
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] is missing")
            continue
        nets = through_buffers(port.getNet(), forward=True)
        chain = []
        while True:
            following = [inst for net in nets for inst in by_scan_input.get(net.getName(), [])]
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in chained or inst in chain:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            chain.append(inst)
            nets = through_buffers(inst.findITerm("Q").getNet(), forward=True)
        ports = [bterm.getName() for net in nets for bterm in net.getBTerms()]
        if f"scan_out[{index}]" not in ports:
            problems.append(f"chain {index} does not reach scan_out[{index}] after {len(chain)} flops")
        clocks = {domain[inst.getName()] for inst in chain}
        if clocks != {clock}:
            problems.append(f"chain {index} is clocked by {sorted(clocks)}, planned {clock}")
        if chain and chain[-1].getName() in synchronizers:
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
        chained |= {inst.getName() for inst in chain}
        lengths.append(len(chain))
    loose = [name for name in domain if name not in chained]
    if loose:
        problems.append(f"{len(loose)} flops are on no chain, such as {loose[0]}")
    result("chains", problems, f"{len(lengths)} chains of {lengths} flops, {len(synchronizers)} synchronizer first stages")


def check_layers(block):
    problems = []
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    bottom = tech.findLayer(BOTTOM_SIGNAL_LAYER).getRoutingLevel()
    highest = block.getMaxRoutingLayer()
    lowest = block.getMinRoutingLayer()
    if highest != top:
        problems.append(f"the highest routing layer is level {highest}, planned {TOP_SIGNAL_LAYER} ({top})")
    if lowest != bottom:
        problems.append(f"the lowest routing layer is level {lowest}, planned {BOTTOM_SIGNAL_LAYER} ({bottom})")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                        problems.append(f"{net.getName()} has a TopMetal2 shape")
                        break
            pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins()
                    for box in bpin.getBoxes()}
            if pins and pins != {SUPPLY_LAYER}:
                problems.append(f"{net.getName()} pins on {sorted(pins)}, planned {SUPPLY_LAYER}")
            continue
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
    settings = "".join((FLOW / name).read_text() for name in ("read_design.tcl", "floorplan.tcl", "place.tcl"))
    found = re.findall(r"set_routing_layers\s+(.*)", settings)
    if not found:
        problems.append("the flow sets no routing layers")
    for setting in found:
        for low, high in re.findall(r"(\w+)-(\w+)", setting):
            if (low, high) != (BOTTOM_SIGNAL_LAYER, TOP_SIGNAL_LAYER):
                problems.append(f"the flow routes on {low} to {high}: {setting.strip()}")
    result("layers", problems, f"signals on {BOTTOM_SIGNAL_LAYER} to {TOP_SIGNAL_LAYER}, supply pins on {SUPPLY_LAYER}, nothing on TopMetal2")


def check_settings():
    problems = []
    text = (FLOW / "floorplan.tcl").read_text()
    wanted = {"utilization": UTILIZATION / 100, "aspect": ASPECT}
    for name, value in wanted.items():
        found = re.search(rf"^set {name} ([\d.]+)", text, re.M)
        if not found or abs(float(found.group(1)) - value) > 1e-9:
            problems.append(f"floorplan.tcl sets {name} to {found.group(1) if found else 'nothing'}, planned {value}")
    for name in ("halo", "side_halo"):
        found = re.search(rf"^set {name} ([\d.]+)", text, re.M)
        if not found or float(found.group(1)) < MIN_HALO:
            problems.append(f"floorplan.tcl sets {name} to {found.group(1) if found else 'nothing'}")
    result("settings", problems, "outline, utilization and halos in the floorplan script")


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit flow/check_floorplan.py DATABASE")
        return 2
    path = Path(sys.argv[1])
    if not path.exists():
        print(f"FAIL {path} is missing")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"{path}: {block.getName()}")
    check_settings()
    check_outline(block, dbu)
    check_utilization(block, dbu)
    macros = check_macros(block, dbu)
    check_keepouts(block, dbu, macros)
    check_pins(block)
    check_chains(block)
    check_layers(block)
    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
