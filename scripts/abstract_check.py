import json
import os
import re
import resource
import subprocess
import sys
import time
import traceback

import klayout.db as db

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
cell_name = os.environ.get("ABSTRACT_CELL", "cone_engine")
lef_path = os.environ.get("ABSTRACT_LEF", "build/%s/views/%s.lef" % (cell_name, cell_name))
gds_path = os.environ.get("ABSTRACT_GDS", "build/%s/final.gds" % cell_name)
odb_path = os.environ.get("ABSTRACT_ODB", "build/%s/final.odb" % cell_name)
work = os.environ.get("WORK", "build/checks/abstract")
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
layer_map_path = os.environ.get("LAYER_MAP", os.path.join(platform, "KLayout/asap7.lyt"))
openroad_seconds = 600

OBSTRUCTED = os.environ.get("OBSTRUCTED_LAYERS", "M1 M2 M3 M4 M5").split()
UPPER = os.environ.get("EMPTY_LAYERS", "M6 M7 M8 M9 V5 V6 V7 V8").split()
TOLERANCE_NM = 1.0
LISTED = 20

failures = {}
summary = []
begun = started = time.monotonic()
times = []


def counted(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def say(text):
    print(text)
    summary.append(text)


def fail(key, text):
    failures[key] = failures.get(key, 0) + 1
    if failures[key] <= LISTED:
        say("FAIL %s: %s" % (key, text))


# Seconds and peak memory of each part go to their own file, so the summary stays the same
# from run to run.
def lap(part, since=None):
    global started
    now = time.monotonic()
    peak = max(resource.getrusage(who).ru_maxrss for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN)) / 1024.0
    times.append("%-14s %7.1f s, peak %6.0f MB" % (part, now - (since or started), peak))
    started = now


def finish():
    lap("total", begun)
    with open(os.path.join(work, "times.txt"), "w") as output:
        output.write("\n".join(times) + "\n")
    for key, count in failures.items():
        if count > LISTED:
            say("FAIL %s: %d more not listed" % (key, count - LISTED))
    if failures:
        say("FAIL abstract: %s" % counted(sum(failures.values()), "failure"))
    else:
        say("PASS abstract: the LEF of %s agrees with its database and GDS" % lef_path)
    with open(os.path.join(work, "summary.txt"), "w") as output:
        output.write("\n".join(summary) + "\n")
    sys.exit(1 if failures else 0)


# LEF READER
# Only the statements that an abstract of this flow holds are read. Any other statement stops the
# check, because a shape in a statement that is skipped would go unchecked.
class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.items = []
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                line = line.split("#", 1)[0]
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.items.append((token, number))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError("the file ends inside a statement")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError("line %d: %s is not a number" % (line, word))


def read_geometry(tokens, shapes):
    layer = None
    while True:
        keyword, line = tokens.next()
        if keyword == "END":
            return
        words = tokens.statement()
        if keyword == "LAYER" and words:
            layer = words[0]
            shapes.setdefault(layer, [])
        elif keyword in ("WIDTH", "CLASS"):
            continue
        elif keyword in ("RECT", "POLYGON") and layer is not None:
            if words[:1] == ["MASK"]:
                words = words[2:]
            points = [number(word, line) for word in words]
            if keyword == "RECT" and len(points) == 4:
                shapes[layer].append(("box", points))
            elif keyword == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
                shapes[layer].append(("polygon", points))
            else:
                raise LefError("line %d: unparsed statement: %s %s" % (line, keyword, " ".join(words)))
        else:
            raise LefError("line %d: unparsed statement: %s %s" % (line, keyword, " ".join(words)))


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": {}}
    while True:
        keyword, line = tokens.next()
        if keyword == "END":
            end, _ = tokens.next()
            if end != name:
                raise LefError("line %d: PIN %s ends as %s" % (line, name, end))
            return pin
        if keyword == "PORT":
            read_geometry(tokens, pin["shapes"])
            continue
        words = tokens.statement()
        if keyword == "DIRECTION" and words:
            pin["direction"] = words[0]
        elif keyword == "USE" and words:
            pin["use"] = words[0]
        elif keyword in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise LefError("line %d: unparsed statement in PIN %s: %s %s" % (line, name, keyword, " ".join(words)))


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstruction": {}}
    while True:
        keyword, line = tokens.next()
        if keyword == "END":
            end, _ = tokens.next()
            if end != name:
                raise LefError("line %d: MACRO %s ends as %s" % (line, name, end))
            return macro
        if keyword == "PIN":
            pin_name, _ = tokens.next()
            if pin_name in macro["pins"]:
                raise LefError("line %d: PIN %s appears twice" % (line, pin_name))
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if keyword == "OBS":
            read_geometry(tokens, macro["obstruction"])
            continue
        words = tokens.statement()
        if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(words[0], line), number(words[2], line))
        elif keyword == "ORIGIN" and len(words) == 2:
            macro["origin"] = (number(words[0], line), number(words[1], line))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"):
            continue
        else:
            raise LefError("line %d: unparsed statement in MACRO %s: %s %s" % (line, name, keyword, " ".join(words)))


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.position < len(tokens.items):
        keyword, line = tokens.next()
        if keyword == "END":
            end, _ = tokens.next()
            if end != "LIBRARY":
                raise LefError("line %d: END %s outside a block" % (line, end))
            break
        if keyword == "MACRO":
            name, _ = tokens.next()
            macros.append(read_macro(tokens, name))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            previous = None
            while True:
                token, _ = tokens.next()
                if previous == "END" and token == keyword:
                    break
                previous = token
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            tokens.statement()
        else:
            raise LefError("line %d: unparsed statement: %s" % (line, keyword))
    if tokens.position < len(tokens.items):
        raise LefError("line %d: text after END LIBRARY" % tokens.items[tokens.position][1])
    return macros


# LAYER MAP
# The GDS numbers come from the LEF/DEF map of the platform's KLayout technology, the one that
# streams the engine. The pin datatype is counted as metal, as the sign-off LVS counts it.
def read_layer_map(path):
    with open(path) as text:
        found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text.read(), re.S)
    if not found:
        return {}
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


# GEOMETRY
def lef_region(shapes, origin, die, dbu):
    region = db.Region()
    dx, dy = origin[0] + die[0], origin[1] + die[1]
    for kind, points in shapes:
        xs = [round((value + dx) / dbu) for value in points[0::2]]
        ys = [round((value + dy) / dbu) for value in points[1::2]]
        if kind == "box":
            region.insert(db.Box(xs[0], ys[0], xs[1], ys[1]))
        else:
            region.insert(db.Polygon([db.Point(x, y) for x, y in zip(xs, ys)]))
    return region.merged()


def box_region(boxes, scale):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*[round(value * scale) for value in box]))
    return region.merged()


def area(region, dbu):
    return region.area() * dbu * dbu


def where(region, dbu):
    box = region.bbox()
    return "(%.3f, %.3f) to (%.3f, %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def layer_list(names):
    order = {name: index for index, name in enumerate(OBSTRUCTED + UPPER)}
    return " ".join(sorted(names, key=lambda name: (order.get(name, len(order)), name))) or "none"


def main():
    os.makedirs(work, exist_ok=True)

    # INPUTS
    missing = False
    for path in (lef_path, gds_path, odb_path, layer_map_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("inputs", "%s is missing or empty" % path)
            missing = True
    if missing:
        finish()

    layers = read_layer_map(layer_map_path)
    absent = [name for name in OBSTRUCTED + UPPER + [name + ".PIN" for name in OBSTRUCTED] if name not in layers]
    if absent:
        fail("layer map", "%s has no %s" % (layer_map_path, " ".join(absent)))
        finish()

    try:
        macros = read_lef(lef_path)
    except LefError as error:
        fail("lef", "%s: %s" % (lef_path, error))
        finish()
    if len(macros) != 1:
        fail("lef", "%s holds %d macros, expected one" % (lef_path, len(macros)))
        finish()
    macro = macros[0]
    if macro["size"] is None:
        fail("lef", "MACRO %s has no SIZE" % macro["name"])
        finish()
    if macro["name"] != cell_name:
        fail("names", "LEF macro %s, expected %s" % (macro["name"], cell_name))
    lap("lef")

    # DATABASE
    dump_path = os.path.join(work, "database.json")
    if os.path.exists(dump_path):
        os.remove(dump_path)
    with open(os.path.join(work, "database.log"), "w") as log:
        try:
            status = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
                                     os.path.join(root, "scripts/abstract_dump.py"), odb_path, dump_path],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=openroad_seconds).returncode
        except subprocess.TimeoutExpired:
            status = "no end after %d s" % openroad_seconds
    if status != 0 or not os.path.isfile(dump_path):
        fail("database", "openroad exit %s, see %s" % (status, os.path.join(work, "database.log")))
        finish()
    with open(dump_path) as text:
        database = json.load(text)
    lap("database")

    # GDS
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("gds", "%s has %d top cells" % (gds_path, len(tops)))
        finish()
    top = tops[0]
    lap("gds read")
    scale = 1.0 / database["dbu_per_micron"] / dbu
    die = [value / database["dbu_per_micron"] for value in database["die"]]
    for name, owner in ((top.name, "GDS top cell"), (database["block"], "database block")):
        if name != macro["name"]:
            fail("names", "%s %s, LEF macro %s" % (owner, name, macro["name"]))

    # DIE SIZE
    box = top.dbbox()
    width, height = die[2] - die[0], die[3] - die[1]
    say("die: LEF SIZE %.3f x %.3f um, database %.3f x %.3f um, GDS %s %.3f x %.3f um"
        % (macro["size"][0], macro["size"][1], width, height, top.name, box.width(), box.height()))
    if max(abs(macro["size"][0] - width), abs(macro["size"][1] - height)) * 1000 > TOLERANCE_NM:
        fail("size", "LEF SIZE %.3f x %.3f um, database die %.3f x %.3f um"
             % (macro["size"][0], macro["size"][1], width, height))
    corners = (box.left, box.bottom, box.right, box.top)
    if max(abs(corner - edge) for corner, edge in zip(corners, die)) * 1000 > TOLERANCE_NM:
        fail("size", "GDS bounding box (%.3f, %.3f) to (%.3f, %.3f) um, database die (%.3f, %.3f) to (%.3f, %.3f) um"
             % (corners + tuple(die)))

    # PINS AGAINST THE DATABASE
    terminals = database["terminals"]
    pins = macro["pins"]
    for name in sorted(set(terminals) - set(pins)):
        fail("pins", "terminal %s has no LEF pin" % name)
    for name in sorted(set(pins) - set(terminals)):
        fail("pins", "LEF pin %s has no terminal" % name)
    pin_regions = {}
    by_layer = {}
    lef_shapes = 0
    database_boxes = 0
    for name in sorted(set(pins) & set(terminals)):
        pin, terminal = pins[name], terminals[name]
        for field in ("direction", "use"):
            if pin[field] != terminal[field]:
                fail("pins", "%s %s %s in the LEF, %s in the database" % (name, field, pin[field], terminal[field]))
        database_layers = {}
        for shape in terminal["shapes"]:
            database_layers.setdefault(shape[0], []).append(shape[1:])
        if not terminal["shapes"]:
            fail("pins", "terminal %s has no shape in the database" % name)
        if set(pin["shapes"]) != set(database_layers):
            fail("pins", "%s on %s in the LEF, on %s in the database"
                 % (name, layer_list(pin["shapes"]), layer_list(database_layers)))
        kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        for layer in sorted(set(pin["shapes"]) | set(database_layers)):
            lef = lef_region(pin["shapes"].get(layer, []), macro["origin"], die, dbu)
            placed = box_region(database_layers.get(layer, []), scale)
            lef_shapes += len(pin["shapes"].get(layer, []))
            database_boxes += len(database_layers.get(layer, []))
            difference = lef ^ placed
            if not difference.is_empty():
                fail("pins", "%s on %s differs from the database by %.4f um2 at %s (LEF %.4f um2, database %.4f um2)"
                     % (name, layer, area(difference, dbu), where(difference, dbu), area(lef, dbu), area(placed, dbu)))
            if layer in pin["shapes"]:
                pin_regions[(name, layer)] = lef
                by_layer.setdefault((kind, layer), set()).add(name)
    for kind in ("signal", "supply"):
        counts = ["%s %d" % (layer, len(names)) for (each, layer), names in sorted(by_layer.items()) if each == kind]
        say("pins: %s %s" % (kind, ", ".join(counts) or "none"))
    say("pins: %d in the LEF, %d terminals in the database, %d LEF shapes against %d database boxes"
        % (len(pins), len(terminals), lef_shapes, database_boxes))
    lap("pins")

    # GDS METAL
    def gds_region(name):
        region = db.Region()
        index = layout.find_layer(*layers[name])
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
        return region.merged()

    # A terminal whose net reaches no cell (reserved input bits) has no wire, so its pin is a pin
    # shape alone. It is listed, and only a connected pin must have drawn metal under it.
    # Metal is cut to the pins of its layer here, because the pin by pin steps are slow on a
    # whole layer, and the drawn metal alone is not kept, to save memory on the top.
    pin_layers = sorted({layer for _, layer in pin_regions})
    metal = {}
    metal_at_pins = {}
    drawn_at_pins = {}
    for layer in OBSTRUCTED:
        drawn = gds_region(layer)
        metal[layer] = (drawn + gds_region(layer + ".PIN")).merged()
        if layer in pin_layers:
            pinned = db.Region()
            for (_, pin_layer), region in pin_regions.items():
                if pin_layer == layer:
                    pinned.insert(region)
            metal_at_pins[layer] = metal[layer] & pinned
            drawn_at_pins[layer] = drawn & pinned
        del drawn
    lap("gds metal")

    # PINS AGAINST THE GDS
    for layer in pin_layers:
        if layer not in metal:
            fail("gds", "pins on %s, a layer outside %s" % (layer, layer_list(OBSTRUCTED)))
    for kind in ("signal", "supply"):
        total = 0.0
        on_drawn = 0.0
        least = None
        unconnected = []
        for (name, layer), region in sorted(pin_regions.items()):
            if layer not in metal or (pins[name]["use"] in ("POWER", "GROUND")) != (kind == "supply"):
                continue
            bare = region - metal_at_pins[layer]
            if not bare.is_empty():
                fail("gds", "%s pin %s lacks GDS metal under %.4f um2 of its %s shape, at %s"
                     % (kind, name, area(bare, dbu), layer, where(bare, dbu)))
            wired = region & drawn_at_pins[layer]
            if not terminals[name]["cell_pins"]:
                unconnected.append(name)
            elif wired.is_empty():
                fail("gds", "%s pin %s has no drawn %s under its shape" % (kind, name, layer))
            else:
                share = 100.0 * area(wired, dbu) / area(region, dbu)
                least = share if least is None else min(least, share)
            total += area(region, dbu)
            on_drawn += area(wired, dbu)
        if total:
            say("gds: %s pin area %.3f um2, %.1f%% of it on drawn metal and the rest on pin shapes, at least %.1f%% of each connected pin"
                % (kind, total, 100.0 * on_drawn / total, least or 0.0))
        if unconnected:
            say("gds: %s with no cell in the block, pin shape only: %s"
                % (counted(len(unconnected), kind + " pin"), " ".join(unconnected)))
    lap("gds pins")

    # MACROS WITHOUT LAYOUT
    # The SRAM cells are empty in the GDS, so their LEF shapes from the database stand in for
    # their metal. A macro cell that has shapes in the GDS is taken from the GDS.
    empty = {}
    for instance in database["macros"]:
        cell = layout.cell(instance["master"])
        if cell is not None and not cell.is_empty():
            continue
        empty.setdefault(instance["master"], []).append(instance)
        for shape in instance["shapes"]:
            layer = shape[0]
            metal.setdefault(layer, db.Region()).insert(db.Box(*[round(value * scale) for value in shape[1:]]))
    for master, instances in sorted(empty.items()):
        found = sorted({shape[0] for instance in instances for shape in instance["shapes"]})
        say("macros: %s has no layout in the GDS, so the LEF shapes of its %s stand in (%s)"
            % (master, counted(len(instances), "instance"), layer_list(found)))
        for layer in found:
            if layer not in OBSTRUCTED:
                fail("upper layers", "%s has LEF shapes on %s" % (master, layer))

    # MACROS WITH LAYOUT
    # A block merged with its own GDS (the engine in the top) can hold empty cells of its own
    # (its SRAMs), which no database of this level places. Its LEF shapes must then lie within
    # the OBS and pins, because the block's own check holds those shapes over its empty cells.
    drawn_macros = {}
    abstracts = {}
    for instance in database["macros"]:
        if instance["master"] in empty:
            continue
        drawn_macros.setdefault(instance["master"], []).append(instance)
        for shape in instance["shapes"]:
            abstracts.setdefault(shape[0], db.Region()).insert(db.Box(*[round(value * scale) for value in shape[1:]]))
    inside = set()
    for master in drawn_macros:
        index = layout.cell(master).cell_index()
        inside |= {index} | set(layout.cell(master).called_cells())
    for cell in layout.each_cell():
        if not cell.is_empty() or cell.is_top() or cell.name in empty:
            continue
        if set(cell.each_parent_cell()) <= inside:
            say("macros: %s has no layout in the GDS and lies only within %s, whose LEF shapes stand in"
                % (cell.name, " ".join(sorted(drawn_macros))))
        else:
            fail("gds", "%s has no layout in the GDS and is no block of the database" % cell.name)
    for master, instances in sorted(drawn_macros.items()):
        found = sorted({shape[0] for instance in instances for shape in instance["shapes"]})
        say("macros: %s has layout in the GDS, and the LEF shapes of its %s (%s) must lie within OBS and pins"
            % (master, counted(len(instances), "instance"), layer_list(found)))
        for layer in found:
            if layer not in OBSTRUCTED:
                fail("upper layers", "%s has LEF shapes on %s" % (master, layer))
    lap("macros")

    # OBSTRUCTION
    obstruction = macro["obstruction"]
    say("obstruction: layers %s" % layer_list(obstruction))
    if sorted(obstruction) != sorted(OBSTRUCTED):
        fail("obstruction", "OBS layers %s, expected %s" % (layer_list(obstruction), layer_list(OBSTRUCTED)))
    for layer in OBSTRUCTED:
        blocked = lef_region(obstruction.get(layer, []), macro["origin"], die, dbu)
        pinned = db.Region()
        for (_, pin_layer), region in pin_regions.items():
            if pin_layer == layer:
                pinned.insert(region)
        merged = metal.pop(layer).merged()
        uncovered = merged - pinned - blocked
        say("obstruction: %s %.1f um2 (%.1f%% of the die), metal %.1f um2, of which %.4f um2 outside OBS and pins"
            % (layer, area(blocked, dbu), 100.0 * area(blocked, dbu) / width / height,
               area(merged, dbu), area(uncovered, dbu)))
        del merged
        if not uncovered.is_empty():
            fail("obstruction", "%s has %.4f um2 of GDS metal outside OBS and the pins, %d pieces within %s"
                 % (layer, area(uncovered, dbu), uncovered.count(), where(uncovered, dbu)))
        if layer in abstracts:
            shapes = abstracts[layer].merged()
            open_block = shapes - pinned - blocked
            say("obstruction: %s LEF shapes of %s %.1f um2, of which %.4f um2 outside OBS and pins"
                % (layer, " ".join(sorted(drawn_macros)), area(shapes, dbu), area(open_block, dbu)))
            if not open_block.is_empty():
                fail("obstruction", "%s has %.4f um2 of LEF shapes of %s outside OBS and the pins, within %s"
                     % (layer, area(open_block, dbu), " ".join(sorted(drawn_macros)), where(open_block, dbu)))
    lap("obstruction")

    # UPPER LAYERS
    counts = {}
    for name in UPPER:
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == layers[name][0]:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
        counts[name] = count
    if UPPER:
        say("upper layers: %s shapes in the GDS hierarchy" % ", ".join("%s %d" % (name, counts[name]) for name in UPPER))
    else:
        say("upper layers: none to check at this level")
    lap("upper layers")
    for name in UPPER:
        if counts[name]:
            fail("upper layers", "%s holds %s in the GDS" % (name, counted(counts[name], "shape")))

    finish()


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        fail("crash", traceback.format_exc().strip().splitlines()[-1])
        traceback.print_exc()
        finish()
