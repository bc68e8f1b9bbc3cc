import argparse
import os
import re
import sys

import odb

MICRONS = 1000.0
TARGET_UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 3.0
SRAM_PIN_KEEPOUT = 6.0
SRAM_KEEPOUT = 2.0
MAX_CHANNEL = 12.0
ASPECT_RANGE = (2.8, 3.2)
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

results = []


def report(name, passed, figures):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figures}")


def load(def_file, block_lefs):
    if not os.path.isfile(def_file):
        raise SystemExit(f"FAIL {def_file} is missing")
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + block_lefs:
        if not os.path.isfile(lef):
            raise SystemExit(f"FAIL {lef} is missing")
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_file)
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"FAIL {def_file} holds no design")
    return block


def um(value):
    return value / MICRONS


def box_of(item):
    box = item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += float(right - left) * covered
    return area


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets())


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def signal_bterms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


# PARTITION

def sram_keepouts(block, srams):
    """The keep-out ring of each SRAM, 6 um on the side that faces its pins and 2 um elsewhere."""
    rings = []
    for inst in srams:
        left, bottom, right, top = box_of(inst)
        pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
        pin_x = sum((box.xMin() + box.xMax()) / 2 for box in pins) / len(pins)
        pin_side = "west" if pin_x - left < right - pin_x else "east"
        margin = int(SRAM_KEEPOUT * MICRONS)
        pin_margin = int(SRAM_PIN_KEEPOUT * MICRONS)
        ring = (left - (pin_margin if pin_side == "west" else margin), bottom - margin,
                right + (pin_margin if pin_side == "east" else margin), top + margin)
        near = (left - margin, bottom - margin, right + margin, top + margin)
        rings.append((inst, pin_side, ring, near))
    return rings


def check_partition(block, routed):
    die = block.getDieArea()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    srams = [inst for inst in block.getInsts() if master_name(inst).startswith("fakeram")]
    if len(srams) != 4:
        report("partition SRAMs", False, f"{len(srams)} SRAMs, four expected")
        return
    rings = sram_keepouts(block, srams)

    # UTILIZATION
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master_name(inst).startswith(("FILLER", "DECAP")):
            continue
        cell_area += float(master.getWidth()) * master.getHeight()
    free = float(core.dx()) * core.dy() - union_area([clip(ring, core_box) for _, _, ring, _ in rings])
    utilization = 100.0 * cell_area / free
    figures = f"{utilization:.2f}% of {um(um(free)):.0f} um2 beside the SRAM keep-outs"
    if routed:
        within = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
        report("partition utilization", within, f"{figures}, target {TARGET_UTILIZATION:.0f} +/- "
               f"{UTILIZATION_TOLERANCE:.0f}%")
    else:
        print(f"INFO partition utilization: {figures}, judged at the routed stage")

    # SRAM KEEP-OUTS
    # Rows stop 2 um from every SRAM edge. The rest of the pin side is kept by a soft blockage, where
    # repair may put buffers beside the pins, so only logic cells and flops there count as a miss.
    blockages = [box_of(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
    for inst, pin_side, ring, near in rings:
        name = plain(inst.getName())
        left, bottom, right, top = box_of(inst)
        if pin_side == "west":
            pin_zone = (ring[0], bottom, left, top)
        else:
            pin_zone = (right, bottom, ring[2], top)
        inside_near = []
        inside_pin_zone = []
        for other in block.getInsts():
            if other is inst or other.getMaster().isBlock():
                continue
            other_box = box_of(other)
            if overlap(other_box, near):
                inside_near.append(plain(other.getName()))
            elif overlap(other_box, pin_zone) and not master_name(other).startswith(PASS_THROUGH + PHYSICAL_ONLY):
                inside_pin_zone.append(plain(other.getName()))
        reserved = any(blockage[0] <= pin_zone[0] and blockage[2] >= pin_zone[2] for blockage in blockages)
        passed = not inside_near and not inside_pin_zone and reserved
        examples = inside_near + inside_pin_zone
        report(f"keep-out of {name}", passed,
               f"pins {pin_side}, {len(inside_near)} cells within {SRAM_KEEPOUT:.0f} um, {len(inside_pin_zone)} "
               f"logic cells in the {SRAM_PIN_KEEPOUT:.0f} um pin zone, pin zone "
               f"{'reserved' if reserved else 'not reserved'}"
               + (f", such as {', '.join(examples[:3])}" if examples else ""))

    # SRAM ORIENTATIONS
    middle = (die.xMin() + die.xMax()) / 2
    for inst in srams:
        name = plain(inst.getName())
        number = re.search(r"\[(\d)\]", name)
        if number is None:
            report(f"orientation of {name}", False, "no SRAM number in the name")
            continue
        number = int(number.group(1))
        side = "west" if (box_of(inst)[0] + box_of(inst)[2]) / 2 < middle else "east"
        wanted = ("west", "MY") if number % 2 == 0 else ("east", "R0")
        report(f"SRAM {number}", (side, inst.getOrient()) == wanted,
               f"{inst.getOrient()} on the {side} side ({wanted[1]} on the {wanted[0]} side wanted)")

    # PINS
    stray = []
    for term in signal_bterms(block):
        for box in pin_boxes(term):
            if box.yMin() > die.yMin():
                stray.append(term.getName())
    count = len(signal_bterms(block))
    stray = sorted(set(stray))
    report("partition pins on the south edge", not stray,
           f"{count - len(stray)} of {count}" + (f", off it: {', '.join(stray[:5])}" if stray else ""))


# TOP

def top_edge_wanted(name):
    if name.startswith(("fft_", "pilot_ref_")):
        return "west"
    if name.startswith("eq_"):
        return "east"
    return "north"


def check_top(block):
    die = block.getDieArea()
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and not master_name(inst).startswith("fakeram"):
            found = re.fullmatch(r"u_chain(\d)_sub(\d)", inst.getName())
            if found is None:
                report("partition placements", False, f"{plain(inst.getName())} is no placement of the plan")
                return
            partitions[(int(found.group(1)), int(found.group(2)))] = inst
    if sorted(partitions) != [(chain, sub) for chain in (0, 1) for sub in range(4)]:
        report("partition placements", False, f"found {sorted(partitions)}, eight expected")
        return

    # PARTITION PLACEMENTS
    for chain, row, orient in ((0, "north", "R0"), (1, "south", "MX")):
        places = [partitions[(chain, sub)] for sub in range(4)]
        lefts = [box_of(inst)[0] for inst in places]
        wrong = [inst.getName() for inst in places if inst.getOrient() != orient]
        in_order = lefts == sorted(lefts) and len(set(lefts)) == 4
        report(f"{row} row", not wrong and in_order,
               f"chain {chain}, {', '.join(inst.getOrient() for inst in places)} ({orient} wanted), subblocks "
               f"{'west to east' if in_order else 'out of order'}")
    north_bottom = min(box_of(partitions[(0, sub)])[1] for sub in range(4))
    south_top = max(box_of(partitions[(1, sub)])[3] for sub in range(4))
    report("rows astride the spine", north_bottom > south_top,
           f"spine from {um(south_top):.2f} to {um(north_bottom):.2f} um")

    # CHANNELS
    gaps = []
    for chain in (0, 1):
        boxes = [box_of(partitions[(chain, sub)]) for sub in range(4)]
        gaps.append(um(boxes[0][0] - die.xMin()))
        gaps += [um(right[0] - left[2]) for left, right in zip(boxes, boxes[1:])]
        gaps.append(um(die.xMax() - boxes[3][2]))
    gaps.append(um(die.yMax() - max(box_of(partitions[(0, sub)])[3] for sub in range(4))))
    gaps.append(um(min(box_of(partitions[(1, sub)])[1] for sub in range(4)) - die.yMin()))
    report("channels", max(gaps) <= MAX_CHANNEL and min(gaps) >= 0,
           f"{min(gaps):.2f} to {max(gaps):.2f} um, at most {MAX_CHANNEL:.0f} um")

    # OUTLINE
    aspect = die.dx() / die.dy()
    report("outline", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
           f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.2f} : 1, "
           f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]} wanted")

    # PINS BY EDGE
    # West and east pins lie within the spine's span. The north pins sit above the centre channel,
    # between subblocks 1 and 2.
    channel_left = max(box_of(partitions[(chain, 1)])[2] for chain in (0, 1))
    channel_right = min(box_of(partitions[(chain, 2)])[0] for chain in (0, 1))
    misplaced = {}
    spans = {}
    for term in signal_bterms(block):
        name = term.getName()
        wanted = top_edge_wanted(name)
        for box in pin_boxes(term):
            edge = edge_of(box, die)
            along = (box.yMin(), box.yMax()) if edge in ("west", "east") else (box.xMin(), box.xMax())
            low, high = spans.get(edge, along)
            spans[edge] = (min(low, along[0]), max(high, along[1]))
            if edge != wanted:
                misplaced[name] = f"{name} on the {edge} edge"
            elif edge in ("west", "east") and not (along[0] >= south_top and along[1] <= north_bottom):
                misplaced[name] = f"{name} outside the spine's span"
            elif edge == "north" and not (along[0] >= channel_left and along[1] <= channel_right):
                misplaced[name] = f"{name} beyond the centre channel"
    figures = ", ".join(f"{edge} {um(low):.2f} to {um(high):.2f} um" for edge, (low, high) in sorted(spans.items()))
    report("top pins by edge", not misplaced,
           f"{figures}; spine {um(south_top):.2f} to {um(north_bottom):.2f} um, centre channel "
           f"{um(channel_left):.2f} to {um(channel_right):.2f} um; {len(misplaced)} misplaced"
           + (f", such as {', '.join(list(misplaced.values())[:4])}" if misplaced else ""))


# SCAN CHAINS

def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def trace_back(net, through):
    """Follows net back through buffers, inverters and the given cells to a port or another cell's pin."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        master = master_name(source.getInst())
        pin = through.get(next((prefix for prefix in through if master.startswith(prefix)), None))
        if pin is None:
            return source
        net = source.getInst().findITerm(pin).getNet()
    return None


CLOCK_THROUGH = {"BUF": "A", "INV": "A", "CKINV": "A", "HB": "A", "ICG": "CLK"}
DATA_THROUGH = {"BUF": "A", "HB": "A"}


def is_scan_flop(inst):
    return master_name(inst).startswith("SDF")


def clock_of(inst, pin="CLK"):
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        return None
    source = trace_back(term.getNet(), CLOCK_THROUGH)
    return source.getName() if isinstance(source, odb.dbBTerm) else None


def is_first_stage(inst, domains, asynchronous_ports):
    """A synchronizer's first stage: named so in a synchronizer, or fed by another clock or an asynchronous port."""
    if re.search(r"(^|\.)stage_one(\\?\[|\$|$)", inst.getName()):
        return True
    net = inst.findITerm("D").getNet()
    source = trace_back(net, DATA_THROUGH) if net is not None else None
    if isinstance(source, odb.dbBTerm):
        return source.getName() in asynchronous_ports
    if source is None or not is_scan_flop(source.getInst()):
        return False
    return domains.get(source.getInst().getName()) != domains.get(inst.getName())


def next_links(net, depth=0):
    """What a chain reaches from net, through buffers and inverters: scan inputs and scan_out ports."""
    found = []
    for port in net.getBTerms():
        if port.getName().startswith("scan_out"):
            found.append(("port", port))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append(("flop", term))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("partition", term))
        elif master_name(inst).startswith(PASS_THROUGH) and depth < 32:
            output = next(other for other in inst.getITerms() if other.isOutputSignal())
            if output.getNet() is not None:
                found += next_links(output.getNet(), depth + 1)
    return found


def walk_chains(block, plan, asynchronous_ports, partition_chains):
    """Walks each chain from scan_in to scan_out and checks its number, clock and last flop."""
    domains = {inst.getName(): clock_of(inst) for inst in block.getInsts() if is_scan_flop(inst)}
    on_chains = set()
    passed_through = []
    for number, clock in sorted(plan.items()):
        label = f"chain {number}"
        port = block.findBTerm(f"scan_in[{number}]")
        if port is None or port.getNet() is None:
            report(label, False, f"scan_in[{number}] is missing or open")
            continue
        net = port.getNet()
        flops = []
        partitions = []
        problem = None
        while problem is None:
            links = next_links(net)
            if len(links) != 1:
                problem = f"forks or breaks after {len(flops)} flops at net {net.getName()}"
                break
            kind, item = links[0]
            if kind == "port":
                if item.getName() != f"scan_out[{number}]":
                    problem = f"ends at {item.getName()}"
                break
            if kind == "partition":
                inst = item.getInst()
                index = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
                wanted = partition_chains.get(number)
                if wanted != (inst.getName(), index):
                    problem = f"enters {inst.getName()}/scan_in[{index}], {wanted} wanted"
                    break
                if clock_of(inst, "clk") != clock:
                    problem = f"{inst.getName()} is not clocked by {clock}"
                    break
                partitions.append(inst.getName())
                net = inst.findITerm(f"scan_out[{index}]").getNet()
                if net is None:
                    problem = f"{inst.getName()}/scan_out[{index}] is open"
                continue
            flop = item.getInst()
            if flop.getName() in on_chains:
                problem = f"meets {plain(flop.getName())} a second time"
                break
            if domains[flop.getName()] != clock:
                problem = f"crosses to {domains[flop.getName()]} at {plain(flop.getName())}"
                break
            on_chains.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                problem = f"stops at {plain(flop.getName())}, whose QN is open"
        if problem is None and flops and is_first_stage(flops[-1], domains, asynchronous_ports):
            problem = f"ends on the synchronizer stage {plain(flops[-1].getName())}"
        if problem is None and not flops and not partitions:
            problem = "holds no flop"
        where = f"{len(flops)} flops on {clock}" + (f" through {', '.join(partitions)}" if partitions else "")
        if problem is None and partitions and not flops:
            passed_through.append(number)
            continue
        report(label, problem is None, where if problem is None else f"{where}; {problem}")
    if passed_through:
        report(f"chains {passed_through[0]} to {passed_through[-1]}", True,
               f"{len(passed_through)} chains, each through its partition's scan pins of the same number")
    left_out = [plain(name) for name in sorted(set(domains) - on_chains)]
    report("scan flops on chains", not left_out,
           f"{len(on_chains)} of {len(domains)}" + (f", left out: {', '.join(left_out[:3])}" if left_out else ""))


# FLOW SETTINGS

def check_layers(level, folder, wanted, block):
    lines = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as script:
                lines += [(name, line) for line in script if re.search(r"set_routing_layers|top_routing_layer", line)]
    tops = []
    for name, line in lines:
        if "set_routing_layers" in line:
            highest = max(int(layer) for layer in re.findall(r"M(\d+)", line))
        else:
            highest = int(re.search(r"-top_routing_layer\s+M(\d+)", line).group(1))
        tops.append((name, f"M{highest}"))
    wrong = [f"{name} reaches {layer}" for name, layer in tops if layer != wanted]
    pin_layers = sorted({box.getTechLayer().getName() for term in signal_bterms(block) for box in pin_boxes(term)})
    high_pins = [layer for layer in pin_layers if int(layer[1:]) > int(wanted[1:])]
    passed = bool(tops) and not wrong and not high_pins
    report(f"{level} routing layers", passed,
           f"{len(tops)} settings in {folder}, all to {wanted}" if passed and tops else
           f"{len(tops)} settings in {folder}; {'; '.join(wrong) or 'none found' if not tops or wrong else ''}"
           + (f" pins on {high_pins}" if high_pins else ""))
    print(f"INFO {level} pin layers: {', '.join(pin_layers)}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of both levels.")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", required=True, help="the partition's view for the top")
    parser.add_argument("--partition-flow", required=True)
    parser.add_argument("--top-flow", required=True)
    args = parser.parse_args()

    partition = load(args.partition_def, [])
    routed = is_routed(partition)
    print(f"INFO partition {args.partition_def}, {'routed' if routed else 'not routed'}")
    check_partition(partition, routed)
    walk_chains(partition, {number: "clk" for number in range(4)}, set(), {})
    check_layers("partition", args.partition_flow, PARTITION_TOP_LAYER, partition)

    top = load(args.top_def, [args.partition_lef])
    print(f"INFO top {args.top_def}")
    check_top(top)
    plan = {number: "clk" for number in range(35)}
    plan[35] = "pclk"
    partition_chains = {4 * (4 * chain + sub) + index: (f"u_chain{chain}_sub{sub}", index)
                        for chain in (0, 1) for sub in range(4) for index in range(4)}
    walk_chains(top, plan, {"rst_n", "presetn"}, partition_chains)
    check_layers("top", args.top_flow, TOP_TOP_LAYER, top)

    failed = results.count(False)
    print(f"check-targets: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} items met")
    sys.exit(1 if failed else 0)


main()
