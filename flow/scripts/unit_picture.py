import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# One colour for each unit's registers, drawn over the layout.
COLOURS = [0xE41A1C, 0x377EB8, 0x4DAF4A, 0xFF7F00, 0x984EA3, 0xA65628]
MARKER_LAYER = 1000


def master_sizes(lef_files):
    """The width and height in microns of every macro in the LEF files."""
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def unit_boxes(def_file, units, sizes):
    """Boxes in database units of the instances whose names start with each unit's prefix."""
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    boxes = {unit: [] for unit in units}
    scale = None
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                unit = next((unit for unit in units if name.startswith(unit)), None)
                if unit is None or master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[unit].append((int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale)))
    if scale is None:
        raise SystemExit(f"{def_file} gives no distance units")
    return boxes, scale


def signal_pins(def_file):
    """Points in database units of the signal pins, which mark the pin edge."""
    points = []
    in_pins = False
    supply = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    supply = "POWER" in words or "GROUND" in words
                if supply:
                    continue
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    points.append((int(match.group(1)), int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser(description="Draws a layout with each unit's registers in its own colour.")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    boxes, scale = unit_boxes(args.def_file, args.units, sizes)
    for unit in args.units:
        if not boxes[unit]:
            raise SystemExit(f"no placed instance starts with {unit}")

    pins = signal_pins(args.def_file)
    if not pins:
        raise SystemExit(f"{args.def_file} places no signal pin")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    factor = 1.0 / (scale * layout.dbu)
    for index, unit in enumerate(args.units):
        layer = layout.layer(MARKER_LAYER + index, 0)
        shapes = top.shapes(layer)
        for left, bottom, right, upper in boxes[unit]:
            shapes.insert(db.Box(round(left * factor), round(bottom * factor), round(right * factor),
                                 round(upper * factor)))

    pin_layer = layout.layer(MARKER_LAYER + len(args.units), 0)
    half = round(0.4 * scale * factor)
    for x, y in pins:
        x = round(x * factor)
        y = round(y * factor)
        top.shapes(pin_layer).insert(db.Box(x - half // 4, y - half, x + half // 4, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # LAYERS
    # The cells' own layers are drawn in grey, the SRAM outlines and pins stay visible, and the units'
    # markers go on top in colour.
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer >= MARKER_LAYER:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = 0xE6E6E6
        properties.frame_color = 0xD0D0D0
        properties.dither_pattern = 1
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    for index, unit in enumerate(args.units):
        properties = lay.LayerProperties()
        properties.source = f"{MARKER_LAYER + index}/0@1"
        properties.name = unit
        properties.fill_color = COLOURS[index % len(COLOURS)]
        properties.frame_color = COLOURS[index % len(COLOURS)]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    properties = lay.LayerProperties()
    properties.source = f"{MARKER_LAYER + len(args.units)}/0@1"
    properties.name = "pins"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"pins: {len(pins)} signal pins in black")
    for index, unit in enumerate(args.units):
        print(f"{unit}: {len(boxes[unit])} registers, colour #{COLOURS[index % len(COLOURS)]:06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
