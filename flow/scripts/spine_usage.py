import argparse
import sys

import odb

import kit

PARTITION = "rud_partition"
LAYERS = ("M4", "M6")


def partitions_by_row(block):
    """The partition placements as (x_min, x_max, y_min, y_max), north row and south row, west first."""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            box = inst.getBBox()
            boxes.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    if len(boxes) != 8:
        raise SystemExit(f"expected eight {PARTITION} placements, found {len(boxes)}")
    middle = sorted(box[2] for box in boxes)[4]
    north = sorted(box for box in boxes if box[2] >= middle)
    south = sorted(box for box in boxes if box[2] < middle)
    if len(north) != 4 or len(south) != 4:
        raise SystemExit("the placements do not form two rows of four")
    return north, south


def main():
    parser = argparse.ArgumentParser(description="Counts the top's wires across the spine's cuts.")
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database, block = kit.load(args.def_file)
    tech = database.getTech()
    north, south = partitions_by_row(block)
    spine_bottom = max(box[3] for box in south)
    spine_top = min(box[2] for box in north)
    cuts = {}
    for name, west in zip("ABC", range(3)):
        cuts[name] = (north[west][1] + north[west + 1][0]) // 2

    # TRACKS
    available = {}
    for layer_name in LAYERS:
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise SystemExit(f"the technology has no layer {layer_name}")
        available[layer_name] = (spine_top - spine_bottom) // layer.getPitch()

    # WIRES
    # A wire crosses a cut when one of its segments on a spine layer spans the cut's x inside the
    # spine. Each net counts once on each layer and track.
    used = {(cut, layer): set() for cut in cuts for layer in LAYERS}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia() or segment.layer.getName() not in LAYERS:
                    continue
                centre_y = (shape.yMin() + shape.yMax()) // 2
                if not spine_bottom <= centre_y <= spine_top:
                    continue
                for cut, x in cuts.items():
                    if shape.xMin() < x < shape.xMax():
                        used[(cut, segment.layer.getName())].add((net.getName(), centre_y))

    units = block.getDbUnitsPerMicron()
    lines = [
        f"spine from y {spine_bottom / units:.3f} to {spine_top / units:.3f} um",
        "cut  x_um      layer  used  available  percent",
    ]
    for cut, x in cuts.items():
        for layer_name in LAYERS:
            count = len(used[(cut, layer_name)])
            share = 100.0 * count / available[layer_name]
            lines.append(f"{cut}    {x / units:8.3f}  {layer_name}     {count:4d}  {available[layer_name]:9d}  {share:7.1f}")
        both = sum(len(used[(cut, layer_name)]) for layer_name in LAYERS)
        total = sum(available.values())
        lines.append(f"{cut}    {x / units:8.3f}  both   {both:4d}  {total:9d}  {100.0 * both / total:7.1f}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
