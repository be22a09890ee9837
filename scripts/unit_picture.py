# ERU unit picture

import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
sram_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "lef")
lefs = [os.path.join(flow_home, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.join(sram_dir, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
        os.path.join(sram_dir, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")]
trunk_rule = "clock_trunk"
skipped = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|fakediode)")
outputs = {"X", "Y", "GCLK"}
synthesised = re.compile(r"_\d+_$")
largest_net = 40

# Name each unit by its leading hierarchy and give it a colour; no unit uses white, yellow or grey
units = [("u_ingress", "ingress", 0x3f8fff),
         ("u_splitter", "splitter", 0x00c8d8),
         ("u_corrector", "corrector", 0x2fb84a),
         ("u_staging", "staging", 0xa6e22e),
         ("u_regs", "regs", 0xff9ec8),
         ("u_precompute", "precompute", 0xff8c1a),
         ("u_scorer.u_lane[0]", "lane 0", 0xe8203c),
         ("u_scorer.u_lane[1]", "lane 1", 0xb45cff),
         ("u_scorer.u_lane[2]", "lane 2", 0xff4fe0),
         ("u_scorer.u_lane[3]", "lane 3", 0x1fa890),
         ("u_scorer", "scorer, rest", 0xb07a3c),
         ("u_formatter", "formatter", 0x8a9cff)]
neutral = ("no unit", 0x3c414c)


def fail(message):
    sys.exit("unit_picture: " + message)


def read_sizes(paths):
    # Read the size of every LEF macro in microns
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def polylines(words):
    # Split routed wiring into point lists: a statement starts at ROUTED or NEW, a RECT patch is left out
    lines, points, x, y, i = [], [], 0, 0, 0
    while i < len(words):
        word = words[i]
        if word in ("+", "ROUTED", "FIXED", "COVER", "NEW", ";"):
            lines.append(points)
            points = []
        elif word == "RECT":
            i += 6
        elif word == "(":
            x = x if words[i + 1] == "*" else int(words[i + 1])
            y = y if words[i + 2] == "*" else int(words[i + 2])
            points.append((x, y))
            i = words.index(")", i)
        i += 1
    lines.append(points)
    return [points for points in lines if len(points) > 1]


def read_def(path):
    scale, die, section = 1000, None, None
    cells, nets, clock_drivers, trunk, statement = [], [], set(), [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            # Keep each placed component as name, master, x, y, orientation
            if section == "COMPONENTS":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        name = words[1].replace("\\", "")
                        cells.append((name, words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                continue
            # Note the cells of each small net, the drivers of clock nets and the wiring of trunk nets
            options = words.index("+") if "+" in words else len(words)
            if options <= 2 + 4 * largest_net:
                nets.append([words[at + 1].replace("\\", "") for at in range(2, options, 4)])
            if "CLOCK" in words[options:]:
                for at in range(2, options, 4):
                    if words[at + 2] in outputs:
                        clock_drivers.add(words[at + 1].replace("\\", ""))
            if "NONDEFAULTRULE" in words[options:] and words[words.index("NONDEFAULTRULE") + 1] == trunk_rule:
                trunk.append(polylines(words[options:]))
    if section:
        fail(path + " ends inside its " + section + " section")
    if not cells:
        fail("no COMPONENTS in " + path)
    if not die or len(die) != 4:
        fail("no rectangular DIEAREA in " + path)
    if not trunk:
        fail("no net with the rule " + trunk_rule + " in " + path)
    return scale, die, cells, nets, clock_drivers, trunk


def unit_of(name):
    # Find the unit of a hierarchical name, or the neutral index past the units
    for index, (prefix, label, colour) in enumerate(units):
        if name.startswith(prefix + "."):
            return index
    return len(units)


def infer_units(cells, nets):
    # Give each synthesised cell (named _123_) the unit most of its net neighbours have, a ring at a time
    unit = {cell[0]: unit_of(cell[0]) for cell in cells}
    open_cells = {cell[0] for cell in cells if synthesised.match(cell[0])}
    touching = collections.defaultdict(list)
    for members in nets:
        for member in members:
            if member in open_cells:
                touching[member].append(members)
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit.get(member) for members in touching[name] for member in members)
            votes.pop(None, None)
            votes.pop(len(units), None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells -= found.keys()
    return unit


def macro_label(name, master):
    # Shorten a macro's instance name to its table and number
    found = re.search(r"u_(gain|stage)_(\d+)\.", name)
    if found:
        return found.group(1) + " " + found.group(2)
    return "depth" if "u_depth." in name else master.split("_")[-2]


def main():
    parser = argparse.ArgumentParser(description="Draw the ERU's units, macros and clock trunk")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png_path", metavar="PNG")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    arguments = parser.parse_args()
    for path in [arguments.def_path] + lefs:
        if not os.path.isfile(path):
            fail("missing input " + path)
    sizes = read_sizes(lefs)
    scale, die, cells, nets, clock_drivers, trunk = read_def(arguments.def_path)
    unit = infer_units(cells, nets)

    # Fit the die and a legend strip below it into the width, counting in DEF units per pixel
    width = arguments.width
    pad = max(8, width // 100)
    text = max(11, width // 75)
    rows = math.ceil((len(units) + 5) / 4)
    strip = rows * int(text * 1.6) + pad
    die_left, die_bottom, die_right, die_top = die
    per_pixel = (die_right - die_left) / (width - 2 * pad)
    height = round((die_top - die_bottom) / per_pixel) + 2 * pad + strip
    target = db.DBox(die_left - pad * per_pixel, die_bottom - (pad + strip) * per_pixel,
                     die_right + pad * per_pixel, die_top + pad * per_pixel) * (1.0 / scale)

    # Make one layer for each style (fill, frame, hollow or solid, frame pixels), listed from bottom to top
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("eru")
    styles = [(neutral[1], neutral[1], 0, 1)] + [(colour, colour, 0, 1) for prefix, label, colour in units]
    styles += [(0x4a4a4a, 0xa8a8a8, 0, 1), (0, 0x909090, 1, 1), (0xffffff, 0xffffff, 0, 1),
               (0, 0xd8d8d8, 1, 1), (0, 0xffe600, 1, 2), (0xf0f0f0, 0xf0f0f0, 0, 1)]
    layers = [layout.layer(index, 0) for index in range(len(styles))]
    unit_layers = layers[1:len(units) + 1] + layers[:1]
    macro_layer, die_layer, trunk_layer, buffer_layer, gate_layer, text_layer = layers[len(units) + 1:]
    marker_pixels = {buffer_layer: max(3, width / 240), gate_layer: max(7, width / 100)}
    line = round(max(1, width / 600) * per_pixel)
    generator = db.TextGenerator.default_generator()

    def write(string, x, y, pixels, centred=False):
        region = generator.text(string, layout.dbu, pixels * per_pixel * layout.dbu / 0.8)
        if centred:
            x, y = x - region.bbox().width() / 2, y - region.bbox().height() / 2
        top.shapes(text_layer).insert(region.moved(round(x), round(y)))

    def mark(layer, x, y):
        half = round(marker_pixels[layer] * per_pixel / 2)
        top.shapes(layer).insert(db.Box(round(x) - half, round(y) - half, round(x) + half, round(y) + half))

    # Draw the die, the macros with labels, the clock cells as markers and every other cell by unit
    top.shapes(die_layer).insert(db.Box(*die))
    counts = collections.Counter()
    for name, master, x, y, orientation in cells:
        if skipped.search(master):
            continue
        if master not in sizes:
            fail("no LEF size for " + master)
        cell_width, cell_height = (round(size * scale) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + cell_width, y + cell_height)
        if "sram" in master:
            top.shapes(macro_layer).insert(box)
            write(macro_label(name, master), box.center().x, box.center().y, text * 1.3, True)
            counts["macros"] += 1
        elif "__sdlclkp" in master or name in clock_drivers:
            mark(gate_layer if "__sdlclkp" in master else buffer_layer, box.center().x, box.center().y)
            counts["clock cells"] += 1
        else:
            top.shapes(unit_layers[unit[name]]).insert(box)
            counts["unit cells" if unit[name] < len(units) else "cells of no unit"] += 1

    # Draw the trunk wiring a few pixels wide
    for net in trunk:
        for points in net:
            top.shapes(trunk_layer).insert(db.Path([db.Point(x, y) for x, y in points], line))

    # Write the legend in columns below the die
    entries = [(unit_layers[index], label) for index, (prefix, label, colour) in enumerate(units)]
    entries += [(unit_layers[-1], neutral[0]), (macro_layer, "SRAM macro"), (trunk_layer, "clock trunk"),
                (buffer_layer, "clock buffer"), (gate_layer, "clock gate")]
    swatch = text * per_pixel
    for index, (layer, label) in enumerate(entries):
        left = die_left + (index // rows) * (die_right - die_left) / 4
        bottom = die_bottom - (pad + (index % rows + 1) * int(text * 1.6)) * per_pixel
        if layer in marker_pixels:
            mark(layer, left + swatch / 2, bottom + swatch / 2)
        elif layer == trunk_layer:
            middle = round(bottom + swatch / 2)
            ends = [db.Point(round(left), middle), db.Point(round(left + swatch), middle)]
            top.shapes(layer).insert(db.Path(ends, line))
        else:
            top.shapes(layer).insert(db.Box(round(left), round(bottom), round(left + swatch), round(bottom + swatch)))
        write(label, left + 1.6 * swatch, bottom, text)

    # Render the layers on a dark background and save the PNG
    view = lay.LayoutView()
    view.set_config("background-color", "#0c0e12")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (fill, frame, dither, frame_pixels) in enumerate(styles):
        properties = lay.LayerProperties()
        properties.source = "%d/0@1" % index
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern, properties.width = dither, frame_pixels
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png_path)), exist_ok=True)
    view.save_image_with_options(arguments.png_path, width, height, 0, 2, 0, target, False)
    summary = ", ".join("%d %s" % (count, kind) for kind, count in counts.items())
    print("unit_picture: wrote %s (%d x %d px): %d trunk nets, %s"
          % (arguments.png_path, width, height, len(trunk), summary))


main()
