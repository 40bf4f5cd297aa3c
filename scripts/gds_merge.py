#!/usr/bin/env python3
# Streams a routed DEF to GDS with the kit's cell and SRAM layouts, and checks that nothing was lost

import argparse
import collections
import ctypes
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    import pya as db
    lay = db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
TECH_DIR = os.path.join(KIT, "libs.tech", "klayout", "tech")
STDCELL = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")
SRAM = os.path.join(KIT, "libs.ref", "sg13g2_sram")

# Reader warnings about DEF objects that have no drawn layer in the stream: the routing
# blockages over the reserved Metal4 tracks and the placement blockages of the halos.
HARMLESS_WARNINGS = [
    re.compile(r"No mapping for layer '\w+', purpose 'BLK' - layer is ignored"),
    re.compile(r"No mapping for purpose 'BLOCKAGE' - layer is ignored"),
]

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
            print("FAIL: " + message)
        return ok


# DEF scan

def def_statements(path, sections):
    """Yields (section, statement) for every '-' statement of the named sections."""
    section = None
    parts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2 and words[1] != ";" and words[0] != "END":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                parts = []
                continue
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(parts)
                parts = []


def def_header(path):
    """The design's name and its die in microns."""
    design = None
    die = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
    return design, die


def count_wiring(tokens, special, totals):
    """Adds the wire segments, rectangles and vias of one NETS or SPECIALNETS statement."""
    in_wire = False
    last_point = None
    last_via = None
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "+" and i + 1 < count:
            keyword = tokens[i + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                in_wire = True
                last_point = None
                i += 3
                if special and i < count and re.fullmatch(r"\d+", tokens[i]):
                    i += 1
            elif keyword in ("SHAPE", "STYLE", "MASK") and in_wire:
                i += 3
            elif keyword in ("RECT", "POLYGON") and special:
                totals["shapes"] += 1
                in_wire = False
                i += 3
            else:
                in_wire = False
                i += 2
        elif not in_wire:
            i += 1
        elif token == "NEW":
            last_point = None
            i += 2
            if special and i < count and re.fullmatch(r"\d+", tokens[i]):
                i += 1
        elif token in ("TAPER",):
            i += 1
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            i += 2
        elif token == "(":
            end = tokens.index(")", i)
            if last_point is not None:
                totals["shapes"] += 1
            last_point = tokens[i + 1:end]
            i = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", i)
            last_point = None
            i = end + 1
        elif token == "RECT":
            end = tokens.index(")", i)
            totals["shapes"] += 1
            i = end + 1
        elif token == "DO" and last_via is not None:
            # DO columns BY rows STEP dx dy repeats the last via
            totals["vias"][last_via] += int(tokens[i + 1]) * int(tokens[i + 3]) - 1
            i += 7
        elif token == ";":
            i += 1
        else:
            last_via = token
            totals["vias"][token] += 1
            i += 1
            if i < count and tokens[i] in ORIENTATIONS:
                i += 1


def scan_def(path):
    scan = {"masters": collections.Counter(), "vias": collections.Counter(), "shapes": 0, "pin_shapes": 0, "fills": 0}
    for section, text in def_statements(path, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS")):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS":
            scan["masters"][tokens[2]] += 1
        elif section == "FILLS":
            scan["fills"] += tokens.count("RECT") + tokens.count("POLYGON")
        elif section == "PINS":
            scan["pin_shapes"] += sum(1 for i, word in enumerate(tokens[:-1])
                                      if word == "+" and tokens[i + 1] in ("LAYER", "POLYGON"))
        else:
            count_wiring(tokens, section == "SPECIALNETS", scan)
    return scan


# Kit layer map

def read_layer_map(path):
    """Drawing, pin and cut layers by name, from the kit's LEF/DEF layer map."""
    drawing, pins, cuts = {}, {}, {}
    pins_drawn = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#") or words[0] == "NAME":
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if "NET" in purposes:
                drawing[name] = (layer, datatype)
                if "PIN" in purposes:
                    pins_drawn.add(name)
            elif set(purposes) == {"PIN", "LEFPIN"}:
                pins[name] = (layer, datatype)
            elif "VIA" in purposes:
                cuts[name] = (layer, datatype)
    return drawing, pins, cuts, pins_drawn


# Layout helpers

def cell_fingerprint(layout, cell):
    """What the cell's tree holds: each cell by base name, with its shapes per layer and its instances."""
    prints = []
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        base = member.name.split("$")[0]
        for layer in layout.layer_indexes():
            size = member.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                prints.append((base, "%d/%d" % (info.layer, info.datatype), size))
        prints.append((base, "instances", member.child_instances()))
    return sorted(prints)


def layer_index(layout, pair):
    return layout.find_layer(db.LayerInfo(*pair))


def top_shape_counts(layout, top, pairs):
    counts = {}
    for name, pair in pairs.items():
        index = layer_index(layout, pair)
        counts[name] = top.shapes(index).size() if index is not None else 0
    return counts


def all_shapes(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return 0
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def via_instances(layout, top):
    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            counts[name[4:]] += instance.size() if instance.is_regular_array() else 1
    return counts


def master_instances(layout, top, fill_cell):
    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_") and name != fill_cell:
            counts[name] += instance.size() if instance.is_regular_array() else 1
    return counts


def read_capturing_warnings(layout, path, options, log_path):
    """Reads a layout and returns the reader's warnings, which KLayout prints on the process's stdout."""
    libc = ctypes.CDLL(None)
    sys.stdout.flush()
    libc.fflush(None)
    saved = os.dup(1)
    with open(log_path, "w") as log:
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            libc.fflush(None)
            os.dup2(saved, 1)
            os.close(saved)
    with open(log_path) as log:
        text = log.read()
    sys.stdout.write(text)
    return [line.strip() for line in text.splitlines() if "warning" in line.lower() or "error" in line.lower()]


def copy_pins_to_drawing(layout, top, drawing, pins):
    """Puts every top-level pin shape on its drawing layer too, where it is not drawn already."""
    copied = 0
    for name, pin_pair in pins.items():
        pin_layer = layer_index(layout, pin_pair)
        if pin_layer is None or name not in drawing:
            continue
        draw_layer = layout.layer(db.LayerInfo(*drawing[name]))
        for shape in list(top.shapes(pin_layer).each()):
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            pin_region = db.Region(shape.polygon)
            nearby = db.Region()
            for other in top.shapes(draw_layer).each_overlapping(pin_region.bbox()):
                if other.is_box() or other.is_polygon() or other.is_path():
                    nearby.insert(other.polygon)
            if not (pin_region - nearby).is_empty():
                top.shapes(draw_layer).insert(shape.polygon)
                copied += 1
    return copied


def write_picture(gds_path, png_path, width=1200):
    view = lay.LayoutView()
    view.load_layout(gds_path, False)
    view.load_layer_props(os.path.join(TECH_DIR, "sg13g2.lyp"))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(round(width * box.height() / box.width())))
    view.save_image(png_path, width, height)
    return width, height


# Merge

def merge(def_path, gds_path, png_path, map_path):
    failures = Failures()
    design, die = def_header(def_path)
    failures.check(design is not None and die is not None, "no DESIGN or DIEAREA in %s" % def_path)
    if failures.items:
        return failures

    print("scanning %s" % def_path)
    scan = scan_def(def_path)
    print("DEF: %d components of %d masters, %d vias of %d kinds, %d wire shapes, %d pin shapes, %d fill shapes"
          % (sum(scan["masters"].values()), len(scan["masters"]), sum(scan["vias"].values()),
             len(scan["vias"]), scan["shapes"], scan["pin_shapes"], scan["fills"]))

    # Kit views for every master in the DEF
    stdcell_gds = os.path.join(STDCELL, "gds", "sg13g2_stdcell.gds")
    kit = db.Layout()
    kit.read(stdcell_gds)
    lef_files = [os.path.join(STDCELL, "lef", "sg13g2_tech.lef"), os.path.join(STDCELL, "lef", "sg13g2_stdcell.lef")]
    gds_files = [stdcell_gds]
    kit_prints = {}
    for master in sorted(scan["masters"]):
        if kit.has_cell(master):
            kit_prints[master] = cell_fingerprint(kit, kit.cell(master))
            continue
        lef = os.path.join(SRAM, "lef", master + ".lef")
        gds = os.path.join(SRAM, "gds", master + ".gds")
        if not failures.check(os.path.isfile(lef) and os.path.isfile(gds), "no kit LEF or GDS for master %s" % master):
            continue
        lef_files.append(lef)
        gds_files.append(gds)
        macro = db.Layout()
        macro.read(gds)
        if failures.check(macro.has_cell(master), "%s has no cell %s" % (gds, master)):
            kit_prints[master] = cell_fingerprint(macro, macro.cell(master))
    if failures.items:
        return failures

    # Read the DEF with the kit's LEF/DEF set-up. Every path is absolute and no LEF is picked
    # up beside the DEF, because the set-up's relative paths would count from the DEF's folder.
    tech = db.Technology()
    tech.load(os.path.join(TECH_DIR, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = map_path
    config.read_lef_with_def = False
    config.lef_files = lef_files
    config.macro_layout_files = gds_files
    options.lefdef_config = config

    layout = db.Layout()
    out_dir = os.path.dirname(os.path.abspath(gds_path))
    reader_log = os.path.join(out_dir, os.path.basename(gds_path) + ".reader.log")
    warnings = read_capturing_warnings(layout, def_path, options, reader_log)
    for warning in warnings:
        harmless = any(pattern.search(warning) for pattern in HARMLESS_WARNINGS)
        failures.check(harmless, "reader: " + warning)
    top = layout.cell(design)
    if not failures.check(top is not None, "no top cell %s after reading the DEF" % design):
        return failures

    drawing, pins, cuts, pins_drawn = read_layer_map(map_path)
    copied = copy_pins_to_drawing(layout, top, drawing, pins)
    print("pin shapes copied to their drawing layer: %d" % copied)

    # The reader puts the DEF's metal fill into a cell of its own below the top
    fill_cell = design + "_DEF_FILL"
    before_fills = all_shapes(layout, fill_cell)
    before = top_shape_counts(layout, top, drawing)
    before_pins = top_shape_counts(layout, top, pins)
    before_vias = via_instances(layout, top)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print("wrote %s" % gds_path)

    # Read the result back and hold it to the DEF and to the kit
    result = db.Layout()
    result.read(gds_path)
    tops = [cell.name for cell in result.top_cells()]
    failures.check(tops == [design], "top cells of the GDS are %s, not %s" % (tops, design))
    top = result.cell(design)
    if top is None:
        return failures

    fills = all_shapes(result, fill_cell)
    print("fill shapes: %d in the DEF, %d read, %d written" % (scan["fills"], before_fills, fills))
    failures.check(fills == scan["fills"] and before_fills == scan["fills"],
                   "fill shapes: %d written, %d read, %d in the DEF" % (fills, before_fills, scan["fills"]))

    masters = master_instances(result, top, fill_cell)
    for master, number in sorted(scan["masters"].items()):
        cell = result.cell(master)
        if not failures.check(cell is not None, "cell %s is missing from the GDS" % master):
            continue
        failures.check(not cell.is_empty(), "cell %s is empty in the GDS" % master)
        failures.check(masters[master] == number, "%s: %d instances in the GDS, %d in the DEF"
                       % (master, masters[master], number))
        failures.check(cell_fingerprint(result, cell) == kit_prints[master],
                       "cell %s differs from the kit's GDS" % master)
    for master in sorted(set(masters) - set(scan["masters"])):
        failures.check(False, "cell %s is placed in the GDS but not in the DEF" % master)

    vias = via_instances(result, top)
    failures.check(sum(scan["vias"].values()) > 0, "the DEF has no vias")
    for name in sorted(set(scan["vias"]) | set(vias)):
        failures.check(vias[name] == scan["vias"][name], "via %s: %d in the GDS, %d in the DEF"
                       % (name, vias[name], scan["vias"][name]))
        cell = result.cell("VIA_" + name)
        if cell is not None:
            cut_shapes = sum(cell.shapes(index).size() for index in
                             (layer_index(result, pair) for pair in cuts.values()) if index is not None)
            failures.check(cut_shapes > 0, "via %s has no cut in the GDS" % name)
    failures.check(vias == before_vias, "via instances changed between the read and the written GDS")

    after = top_shape_counts(result, top, drawing)
    after_pins = top_shape_counts(result, top, pins)
    print("%-10s %10s %10s %8s" % ("layer", "read", "written", "pins"))
    for name in drawing:
        print("%-10s %10d %10d %8d" % (name, before[name], after[name], after_pins.get(name, 0)))
        failures.check(after[name] == before[name], "%s: %d top-level shapes written, %d read"
                       % (name, after[name], before[name]))
        if name in pins:
            failures.check(after_pins[name] == before_pins[name], "%s pins: %d written, %d read"
                           % (name, after_pins[name], before_pins[name]))
    # The map decides whether the reader draws the DEF's pins on the metal layers too
    pins_written = sum(after_pins.values())
    failures.check(pins_written == scan["pin_shapes"], "the GDS has %d top-level pin shapes, the DEF %d"
                   % (pins_written, scan["pin_shapes"]))
    expected = scan["shapes"] + copied + (scan["pin_shapes"] if pins_drawn >= set(pins) else 0)
    drawn = sum(after.values())
    print("top-level wire and pin shapes on the metal layers: %d in the GDS, %d from the DEF" % (drawn, expected))
    failures.check(drawn >= expected, "the GDS has %d top-level wire and pin shapes, the DEF %d" % (drawn, expected))

    uncovered = copy_pins_to_drawing(result, top, drawing, pins)
    failures.check(uncovered == 0, "%d pin shapes of the GDS lie off their drawing layer" % uncovered)

    box = top.bbox()
    die_box = db.DBox(*die).to_itype(result.dbu)
    failures.check(die_box.contains(box.p1) and die_box.contains(box.p2),
                   "layout %s reaches outside the die %s" % (box, die_box))

    if png_path:
        width, height = write_picture(gds_path, png_path)
        print("wrote %s (%d x %d)" % (png_path, width, height))
    return failures


def main():
    if "in_def" in globals():
        arguments = argparse.Namespace(def_file=in_def, gds=out_gds, png=globals().get("out_png"), map=None)
    else:
        parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's layouts.")
        parser.add_argument("def_file", help="routed DEF")
        parser.add_argument("gds", help="GDS to write")
        parser.add_argument("--png", help="picture of the whole layout")
        parser.add_argument("--map", help="LEF/DEF layer map (default: the kit's)")
        arguments = parser.parse_args()
    map_path = os.path.abspath(arguments.map or os.path.join(TECH_DIR, "sg13g2.map"))
    for path in (arguments.gds, arguments.png):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    failures = merge(arguments.def_file, arguments.gds, arguments.png, map_path)
    if failures.items:
        print("gds_merge: FAIL (%d problems)" % len(failures.items))
        sys.exit(1)
    print("gds_merge: PASS")


main()
