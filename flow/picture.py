"""Placement picture of a DEF with the main units in colour, or its clock routes, drawn to a PNG"""

import argparse
import re
import subprocess

import numpy as np

UNITS = [
    ("filter bank", (31, 119, 180), ("u_input", "u_history", "u_polyphase")),
    ("FFT", (255, 127, 14), ("u_fft",)),
    ("canceller", (44, 160, 44), ("u_canceller",)),
    ("rotator", (214, 39, 40), ("u_rotator",)),
    ("coupling", (148, 103, 189), ("u_coupling",)),
    ("writer, streamer", (140, 86, 75), ("u_record_writer", "u_streamer")),
    ("registers, ring", (227, 119, 194), ("u_regs", "u_ring", "u_chirp", "u_core_reset", "u_ring_reset")),
    ("SRAM wrappers", (23, 190, 207), ("g_record", "g_profile")),
]
OTHER = (200, 200, 200)
SPARE = (0, 0, 0)
TAKEN = (255, 0, 0)
MACRO = (80, 80, 80)
PIN = (0, 0, 0)
BACKGROUND = (255, 255, 255)
KEY_HEIGHT = 44


CLOCK_COLOURS = [
    ("clk to roots, trunk", (214, 39, 40)),
    ("clk trees", (31, 119, 180)),
    ("ring_clk", (44, 160, 44)),
]


def draw_clock_routes(text, units, paint, scale):
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    width = 1 / scale
    drawn = 0
    for block in nets.split("\n    - ")[1:]:
        if "+ USE CLOCK" not in block:
            continue
        name = block.split()[0]
        if "ring" in name:
            colour = CLOCK_COLOURS[2][1]
        elif name == "clk" or name.startswith("clock_") or name.endswith("_clk"):
            colour = CLOCK_COLOURS[0][1]
        else:
            colour = CLOCK_COLOURS[1][1]
        for statement in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = []
            last = None
            for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", statement.split("RECT")[0]):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                paint(min(x1, x2), min(y1, y2), max(abs(x2 - x1), width), max(abs(y2 - y1), width), colour)
                drawn += 1
    if not drawn:
        raise SystemExit("picture: no routed clock nets")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro and macro not in sizes:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def unit_colour(name):
    prefix = name.replace("\\", "").split(".")[0]
    prefix = re.sub(r"\[\d+\]$", "", prefix)
    for _, colour, prefixes in UNITS:
        if prefix.startswith(prefixes):
            return colour
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--ppm", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--clocks", action="store_true", help="draw the clock routes over the macros instead of the cells")
    parser.add_argument("--taken", help="table of the spare cells that an ECO took (first column), drawn apart")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height + KEY_HEIGHT, args.width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    def paint(x, y, width, box_height, colour):
        left = int((x - die[0]) * scale)
        right = max(left + 1, int(round((x + width - die[0]) * scale)))
        top = height - int(round((y + box_height - die[1]) * scale))
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        image[max(top, 0):min(bottom, height), max(left, 0):min(right, args.width)] = colour

    # Cells, the others first so that the units lie on top
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
    if not placed:
        raise SystemExit("picture: no placed components in " + args.def_file)
    taken = set()
    if args.taken:
        for line in open(args.taken):
            if line.startswith(("#", "spare\t")):
                continue
            taken.add(line.split("\t")[0].replace("\\", ""))
    layers = {"other": [], "unit": [], "macro": [], "spare": [], "taken": []}
    for name, master, x, y, orient in placed:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            raise SystemExit("picture: no size for " + master)
        width, box_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, box_height = box_height, width
        box = (int(x) / units, int(y) / units, width, box_height)
        if master.startswith("RM_IHP"):
            layers["macro"].append((box, MACRO))
            continue
        if name.startswith("spare_"):
            margin = 2 / scale
            layer = "taken" if name.replace("\\", "") in taken else "spare"
            layers[layer].append(((box[0] - margin, box[1] - margin, width + 2 * margin, box_height + 2 * margin),
                                  TAKEN if layer == "taken" else SPARE))
            continue
        colour = unit_colour(name)
        layers["unit" if colour else "other"].append((box, colour or OTHER))
    if args.clocks:
        for box, colour in layers["macro"]:
            paint(*box, (215, 215, 215))
        draw_clock_routes(text, units, paint, scale)
    else:
        for layer in ("other", "unit", "macro", "spare", "taken"):
            for box, colour in layers[layer]:
                paint(*box, colour)

    # Pins as short marks into the die from its edge
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    mark = 6 / scale
    count = 0
    for block in pins.split("\n    - ")[1:]:
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if "USE SIGNAL" not in block or not found:
            continue
        x, y = found.groups()
        x = int(x) / units
        y = int(y) / units
        if x <= die[0] + 1 or x >= die[2] - 1:
            paint(x - mark if x > die[0] + 1 else x, y - 0.5 / scale, mark, 1 / scale, PIN)
        else:
            paint(x - 0.5 / scale, y - mark if y > die[1] + 1 else y, 1 / scale, mark, PIN)
        count += 1
    if not count:
        raise SystemExit("picture: no placed pins in " + args.def_file)

    # Key: a swatch and a label for each colour
    if args.clocks:
        entries = [(label, colour) for label, colour in CLOCK_COLOURS] + [("SRAMs", (215, 215, 215))]
    else:
        entries = [(label, colour) for label, colour, _ in UNITS]
        entries += [("other cells", OTHER), ("SRAMs", MACRO)]
        if layers["spare"]:
            entries.append(("spare cells", SPARE))
        if layers["taken"]:
            entries.append(("spares taken", TAKEN))
    columns = 6
    step = args.width // columns
    draw = []
    for index, (label, colour) in enumerate(entries):
        left = 8 + (index % columns) * step
        top = height + 6 + (index // columns) * 19
        image[top:top + 12, left:left + 12] = colour
        draw.append("text %d,%d '%s'" % (left + 17, top + 11, label))

    with open(args.ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (args.width, height + KEY_HEIGHT))
        out.write(image.tobytes())

    # The labels come from ImageMagick, and the copy is cut to 48 colours,
    # which keeps it near 100 kB
    command = ["convert", args.ppm, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
    for item in draw:
        command += ["-draw", item]
    command += ["-colors", "48", "PNG8:" + args.png]
    subprocess.run(command, check=True)
    print("picture: %d cells, %d spare cells (%d taken), %d macros, %d pins" % (
        len(layers["other"]) + len(layers["unit"]), len(layers["spare"]) + len(layers["taken"]), len(layers["taken"]),
        len(layers["macro"]), count))
    if args.taken and len(layers["taken"]) != len(taken):
        raise SystemExit("picture: %d of the %d taken spares found" % (len(layers["taken"]), len(taken)))


main()
