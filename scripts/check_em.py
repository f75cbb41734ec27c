#!/usr/bin/env python3
# ==============================================================================
# check_em.py : supply grid current density against the LEF limits
# ==============================================================================
"""Usage: check_em.py --def DEF --tech-lef LEF [--lef LEF]... CURRENT_CSV...

CURRENT_CSV is NET.current.csv of the sign-off IR check, in amperes. Wire
limits are read in mA per um of width and cut limits in mA per cut.

Exits 1 when a limit is exceeded, and when a file is missing, a line cannot
be read or a segment lies on no shape of its net.
"""

import argparse
import collections
import csv
import math
import os
import sys


class Unreadable(Exception):
    pass


BIN_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def box(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.layers = []            # stack order of the technology LEF
        self.kind = {}              # layer: ROUTING, CUT, ...
        self.limit = {}             # layer: (widths or cut areas, values)
        self.vias = {}              # via: {layer: [rects]}
        self.macros = {}            # macro: (width, height, {supply pin: [(layer, rect)]})


def lef_statements(path):
    """(line number, words) for every statement, split at ';'."""
    if not os.path.isfile(path):
        raise Unreadable("missing file %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for part in line.split("#", 1)[0].split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_lef(path, library, technology):
    """Layers and limits (technology LEF only), vias and macro supply pins."""
    block = name = None
    layer = pin = shape_layer = None
    table = None
    for number, words in lef_statements(path):
        where = "%s:%d" % (path, number)
        keyword = words[0].upper()

        if block is None:
            if keyword in ("END",) and words[1:] == ["LIBRARY"]:
                break
            if keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                block, name = keyword, words[1]
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block, name = keyword, keyword
            else:
                continue
            if block == "LAYER" and technology and name not in library.kind:
                library.layers.append(name)
                library.kind[name] = ""
            elif block == "VIA":
                library.vias[name] = collections.defaultdict(list)
                shape_layer = None
            elif block == "MACRO":
                library.macros[name] = [0.0, 0.0, {}]
                pin = None
            continue

        if keyword == "END" and words[1:] == [name] and pin is None:
            if table is not None:
                raise Unreadable("%s: DCCURRENTDENSITY table without TABLEENTRIES" % where)
            block = name = None
            continue

        if block == "LAYER" and technology:
            if keyword == "TYPE":
                library.kind[name] = words[1]
            elif keyword == "DCCURRENTDENSITY":
                if len(words) == 3 and words[1] == "AVERAGE":
                    library.limit[name] = ([0.0], [float(words[2])])
                elif len(words) > 3 and words[1] == "AVERAGE" and words[2] in ("WIDTH", "CUTAREA"):
                    table = [float(value) for value in words[3:]]
                else:
                    raise Unreadable("%s: DCCURRENTDENSITY is not read" % where)
            elif keyword == "TABLEENTRIES" and table is not None:
                values = [float(value) for value in words[1:]]
                if len(values) != len(table):
                    raise Unreadable("%s: TABLEENTRIES do not match the table" % where)
                library.limit[name] = (table, values)
                table = None

        elif block == "VIA":
            if keyword == "LAYER":
                shape_layer = words[1]
            elif keyword == "RECT" and shape_layer is not None:
                library.vias[name][shape_layer].append(box(*(float(value) for value in words[1:5])))
            elif keyword == "POLYGON":
                raise Unreadable("%s: a via polygon is not read" % where)

        elif block == "MACRO":
            macro = library.macros[name]
            if pin is None:
                if keyword == "SIZE":
                    macro[0], macro[1] = float(words[1]), float(words[3])
                elif keyword == "PIN":
                    pin, supply, shapes, shape_layer = words[1], False, [], None
                continue
            if keyword == "END" and words[1:] == [pin]:
                if supply:
                    macro[2][pin] = shapes
                pin = None
            elif keyword == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif keyword == "LAYER":
                shape_layer = words[1]
            elif keyword == "RECT" and shape_layer is not None:
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                shapes.append((shape_layer, box(*values)))
            elif keyword == "POLYGON" and supply:
                raise Unreadable("%s: a supply pin polygon is not read" % where)
    if block is not None:
        raise Unreadable("%s: %s %s has no END" % (path, block, name))
    if technology and not library.limit:
        raise Unreadable("%s: no DCCURRENTDENSITY limits" % path)


def limit_at(library, layer, size):
    """Limit for a wire width or cut area, interpolated in a table."""
    if layer not in library.limit:
        raise Unreadable("layer %s has no DCCURRENTDENSITY in the technology LEF" % layer)
    sizes, values = library.limit[layer]
    if len(values) == 1 or size <= sizes[0]:
        return values[0]
    for index in range(1, len(sizes)):
        if size <= sizes[index]:
            share = (size - sizes[index - 1]) / (sizes[index] - sizes[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def cut_between(library, lower, upper):
    """The one cut layer between two adjacent routing layers, or None."""
    if lower not in library.kind or upper not in library.kind:
        return None
    first, second = sorted((library.layers.index(lower), library.layers.index(upper)))
    between = library.layers[first + 1:second]
    cuts = [layer for layer in between if library.kind[layer] == "CUT"]
    if len(cuts) != 1 or any(library.kind[layer] == "ROUTING" for layer in between):
        return None
    return cuts[0]


def orient(rect, orientation, width, height):
    """A macro rect turned as placed, relative to the placed corner."""
    moves = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "E":  lambda x, y: (y, width - x),
        "W":  lambda x, y: (height - y, x),
        "FE": lambda x, y: (height - y, width - x),
        "FW": lambda x, y: (y, x),
    }
    move = moves[orientation]
    return box(*move(rect[0], rect[1]), *move(rect[2], rect[3]))


# ------------------------------------------------------------------------------
# Net shapes
# ------------------------------------------------------------------------------
def bins(rect):
    for bin_x in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
        for bin_y in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
            yield bin_x, bin_y


def inside(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and
            rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


class Shapes:
    """Metal rects of one net by layer, and its via cut arrays by cut layer."""

    def __init__(self):
        self.rects = collections.defaultdict(lambda: collections.defaultdict(list))
        self.arrays = collections.defaultdict(lambda: collections.defaultdict(list))
        self.array_count = 0

    def add(self, layer, rect):
        for key in bins(rect):
            self.rects[layer][key].append(rect)

    def add_array(self, layer, bounds, cuts, cut_area, label):
        self.array_count += 1
        entry = (self.array_count, bounds, cuts, cut_area, label)
        for key in bins(bounds):
            self.arrays[layer][key].append(entry)

    def rects_at(self, layer, x, y):
        return self.rects[layer].get((int(x // BIN_UM), int(y // BIN_UM)), [])

    def array_at(self, layer, x, y):
        for entry in self.arrays[layer].get((int(x // BIN_UM), int(y // BIN_UM)), []):
            if inside(entry[1], x, y):
                return entry
        return None

    def array_near(self, layer, x, y, radius):
        """The cut array closest to a point, within radius."""
        best = None
        reach = int(math.ceil(radius / BIN_UM))
        home_x, home_y = int(x // BIN_UM), int(y // BIN_UM)
        for bin_x in range(home_x - reach, home_x + reach + 1):
            for bin_y in range(home_y - reach, home_y + reach + 1):
                for entry in self.arrays[layer].get((bin_x, bin_y), []):
                    bounds = entry[1]
                    distance = math.hypot(max(bounds[0] - x, 0, x - bounds[2]), max(bounds[1] - y, 0, y - bounds[3]))
                    if distance <= radius and (best is None or distance < best[0]):
                        best = (distance, entry)
        return best

    def place_via(self, library, vias, name, x, y):
        if name not in vias:
            raise Unreadable("via %s is defined in neither the DEF nor a LEF" % name)
        for layer, rects in vias[name].items():
            moved = [(a + x, b + y, c + x, d + y) for a, b, c, d in rects]
            if library.kind.get(layer) == "CUT":
                bounds = (min(r[0] for r in moved), min(r[1] for r in moved),
                          max(r[2] for r in moved), max(r[3] for r in moved))
                area = (moved[0][2] - moved[0][0]) * (moved[0][3] - moved[0][1])
                self.add_array(layer, bounds, len(moved), area, "%s at (%.3f, %.3f)" % (name, x, y))
            else:
                for rect in moved:
                    self.add(layer, rect)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    """Statements of VIAS, COMPONENTS and SPECIALNETS as word lists, and the units."""
    if not os.path.isfile(path):
        raise Unreadable("missing file %s" % path)
    wanted = ("VIAS", "COMPONENTS", "SPECIALNETS")
    sections = {name: [] for name in wanted}
    units = section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words[:1] == ["UNITS"]:
                    units = float(words[3])
                elif words and words[0] in wanted:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                elif statement:
                    sections[section].append(statement)
                    statement = []
    if units is None:
        raise Unreadable("%s: no UNITS" % path)
    return sections, units


def until_plus(words, start):
    end = start
    while end < len(words) and words[end] != "+":
        end += 1
    return words[start:end], end


def numbers(words, units):
    return [float(word) / units for word in words if word not in ("(", ")")]


def read_def_vias(statements, units):
    """{via: {layer: [rects in um]}}, fixed and generated."""
    vias = {}
    for words in statements:
        if words[0] != "-":
            raise Unreadable("VIAS: unreadable statement %s" % " ".join(words[:6]))
        name = words[1]
        rects = collections.defaultdict(list)
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable("VIAS %s: unreadable word %s" % (name, words[index]))
            key = words[index + 1]
            values, index = until_plus(words, index + 2)
            if key == "RECT":
                rects[values[0]].append(box(*numbers(values[1:], units)[-4:]))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = values
            else:
                raise Unreadable("VIAS %s: + %s is not read" % (name, key))
        vias[name] = generated_via(name, rule, units) if rule else rects
    return vias


def generated_via(name, rule, units):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            raise Unreadable("VIAS %s: no %s" % (name, key))
    cut_x, cut_y = numbers(rule["CUTSIZE"], units)
    space_x, space_y = numbers(rule["CUTSPACING"], units)
    bottom, cut, top = rule["LAYERS"]
    bottom_x, bottom_y, top_x, top_y = numbers(rule["ENCLOSURE"], units)
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = numbers(rule.get("ORIGIN", ["0", "0"]), units)
    offsets = numbers(rule.get("OFFSET", ["0", "0", "0", "0"]), units)

    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    rects = collections.defaultdict(list)
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects[cut].append((x, y, x + cut_x, y + cut_y))
    rects[bottom].append((left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                          left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]))
    rects[top].append((left - top_x + offsets[2], low - top_y + offsets[3],
                       left + width + top_x + offsets[2], low + height + top_y + offsets[3]))
    return rects


def read_components(statements, units):
    """{component: (master, x, y, orientation)} for placed components."""
    components = {}
    for words in statements:
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = numbers(words[index + 2:index + 4], units)
                if words[index + 5] not in ORIENTATIONS:
                    raise Unreadable("COMPONENTS %s: orientation %s" % (words[1], words[index + 5]))
                components[words[1]] = (words[2], x, y, words[index + 5])
                break
    return components


def read_wiring(words, units, library, vias, shapes):
    """Special wiring of one net into shapes; returns its (component, pin) pairs."""
    net = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    while index < len(words):
        if words[index] != "+":
            raise Unreadable("SPECIALNETS %s: unreadable word %s" % (net, words[index]))
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_path(net, words, index, units, library, vias, shapes)
        elif key == "RECT":
            shapes.add(words[index], box(*numbers(words[index + 1:index + 7], units)))
            index += 7
        elif key in ("USE", "SOURCE", "WEIGHT", "ESTCAP", "VOLTAGE", "ORIGINAL", "PATTERN", "PROPERTY"):
            index = until_plus(words, index)[1]
        else:
            raise Unreadable("SPECIALNETS %s: + %s is not read" % (net, key))
    return connections


def read_path(net, words, index, units, library, vias, shapes):
    """One routed statement with its NEW parts; returns the index after it."""
    while True:
        layer = words[index]
        half = float(words[index + 1]) / units / 2
        index += 2
        while words[index:index + 2] in (["+", "SHAPE"], ["+", "MASK"]):
            index += 3
        if words[index:index + 2] == ["+", "STYLE"]:
            raise Unreadable("SPECIALNETS %s: + STYLE is not read" % net)
        last = None
        while index < len(words) and words[index] not in ("+", "NEW"):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None:
                    if abs(last[1] - y) < TOLERANCE_UM:
                        shapes.add(layer, box(last[0], y - half, x, y + half))
                    elif abs(last[0] - x) < TOLERANCE_UM:
                        shapes.add(layer, box(x - half, last[1], x + half, y))
                    else:
                        raise Unreadable("SPECIALNETS %s: a diagonal wire is not read" % net)
                last = (x, y)
                index = end + 1
            elif words[index] == "MASK":
                index += 2
            else:
                name = words[index]
                index += 1
                count_x = count_y = 1
                step_x = step_y = 0.0
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = numbers(words[index + 5:index + 7], units)
                    index += 7
                if last is None:
                    raise Unreadable("SPECIALNETS %s: via %s without a point" % (net, name))
                for column in range(count_x):
                    for row in range(count_y):
                        shapes.place_via(library, vias, name, last[0] + column * step_x, last[1] + row * step_y)
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def add_pin_shapes(connections, components, library, shapes):
    """Supply pin shapes of the macros and pads that the net connects."""
    everywhere = {pin for component, pin in connections if component == "*"}
    named = collections.defaultdict(set)
    for component, pin in connections:
        named[component].add(pin)
    added = 0
    for component, (master, x, y, orientation) in components.items():
        if master not in library.macros:
            continue
        width, height, pins = library.macros[master]
        for pin, pin_shapes in pins.items():
            if pin in everywhere or pin in named.get(component, ()):
                for layer, rect in pin_shapes:
                    a, b, c, d = orient(rect, orientation, width, height)
                    shapes.add(layer, (a + x, b + y, c + x, d + y))
                    added += 1
    return added


# ------------------------------------------------------------------------------
# Current segments
# ------------------------------------------------------------------------------
def merged_span(intervals, point):
    """Length of the union of intervals around point, 0 if none holds it."""
    low = high = None
    for start, end in intervals:
        if start - TOLERANCE_UM <= point <= end + TOLERANCE_UM:
            low = start if low is None else min(low, start)
            high = end if high is None else max(high, end)
    if low is None:
        return 0.0
    grown = True
    while grown:
        grown = False
        for start, end in intervals:
            if start <= high + TOLERANCE_UM and end >= low - TOLERANCE_UM and (start < low or end > high):
                low, high = min(low, start), max(high, end)
                grown = True
    return high - low


def wire_width(shapes, layer, x1, y1, x2, y2):
    """Width across the net's shapes at the middle of a segment.

    Shapes that run the whole segment count first, then shapes that run
    along it past the middle, and only then any shape at the middle, so
    that a crossing stripe does not widen a rail. A slanted segment, which
    joins two nodes of one wide shape, is taken along its longer side."""
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    along_x = abs(x2 - x1) >= abs(y2 - y1)
    start, end = (min(x1, x2), max(x1, x2)) if along_x else (min(y1, y2), max(y1, y2))
    whole, lengthwise, crossing = [], [], []
    for rect in shapes.rects_at(layer, x, y):
        low, high, across_low, across_high = (rect[0], rect[2], rect[1], rect[3]) if along_x else \
                                             (rect[1], rect[3], rect[0], rect[2])
        if not low - TOLERANCE_UM <= (x if along_x else y) <= high + TOLERANCE_UM:
            continue
        interval = (across_low, across_high)
        if low - TOLERANCE_UM <= start and end <= high + TOLERANCE_UM:
            whole.append(interval)
        elif high - low >= across_high - across_low:
            lengthwise.append(interval)
        else:
            crossing.append(interval)
    for intervals in (whole, whole + lengthwise, whole + lengthwise + crossing):
        width = merged_span(intervals, y if along_x else x)
        if width > 0:
            return width
    return 0.0


def pad_outlines(components, library):
    """Outlines of the pads and bond pads, whose metal is the kit's own."""
    outlines = []
    for component, (master, x, y, orientation) in components.items():
        if not (master.startswith("sg13g2_IOPad") or master.startswith("bondpad_")):
            continue
        if master not in library.macros:
            raise Unreadable("no LEF for %s of %s" % (master, component))
        width, height, _ = library.macros[master]
        a, b, c, d = orient((0.0, 0.0, width, height), orientation, width, height)
        outlines.append((a + x, b + y, c + x, d + y))
    return outlines


def in_pad(outlines, x1, y1, x2, y2):
    """Both ends in pads or bond pads, which abut one another."""
    return (any(inside(outline, x1, y1) for outline in outlines)
            and any(inside(outline, x2, y2) for outline in outlines))


def judge_currents(path, library, shapes, outlines):
    """(ratio, text) of every wire and via, the segments on no shape, and those inside pads."""
    judged = []
    unmatched = []
    padded = []
    array_current = collections.defaultdict(float)
    arrays = {}
    nearby = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise Unreadable("%s: the header is not %s" % (path, ",".join(HEADER)))
        for number, row in enumerate(reader, 2):
            where = "%s:%d" % (path, number)
            if len(row) != len(HEADER):
                raise Unreadable("%s: %d columns, not %d" % (where, len(row), len(HEADER)))
            layer1, layer2 = row[0].strip(), row[3].strip()
            try:
                x1, y1, x2, y2, current = (float(row[column]) for column in (1, 2, 4, 5, 6))
            except ValueError:
                raise Unreadable("%s: unreadable number" % where)
            if not all(math.isfinite(value) for value in (x1, y1, x2, y2, current)):
                raise Unreadable("%s: a number is not finite" % where)
            amperes = abs(current)

            if layer1 == layer2:
                if layer1 not in library.kind:
                    raise Unreadable("%s: layer %s is not in the technology LEF" % (where, layer1))
                width = wire_width(shapes, layer1, x1, y1, x2, y2)
                if width <= 0 and in_pad(outlines, x1, y1, x2, y2):
                    padded.append(where)
                    continue
                if width <= 0:
                    unmatched.append("%s: %s wire (%.3f, %.3f) to (%.3f, %.3f) on no shape of the net"
                                     % (where, layer1, x1, y1, x2, y2))
                    continue
                limit = limit_at(library, layer1, width)
                density = 1e3 * amperes / width
                judged.append((density / limit, "%s wire at (%.3f, %.3f): %.4f mA over %.3f um, %.4f mA/um, limit %g"
                               % (layer1, (x1 + x2) / 2, (y1 + y2) / 2, 1e3 * amperes, width, density, limit)))
                continue

            cut = cut_between(library, layer1, layer2)
            if cut is None:
                raise Unreadable("%s: %s and %s are not adjacent layers" % (where, layer1, layer2))
            # The solver splits a cut array into several nodes, and may put
            # them on the nearest node of each layer, a few um off the array.
            # Their currents add up over the array's cuts.
            entry = shapes.array_at(cut, x1, y1) or shapes.array_at(cut, x2, y2)
            if entry is None:
                near = [found for found in (shapes.array_near(cut, x1, y1, VIA_REACH_UM),
                                            shapes.array_near(cut, x2, y2, VIA_REACH_UM)) if found]
                if not near and in_pad(outlines, x1, y1, x1, y1):
                    padded.append(where)
                    continue
                if not near:
                    unmatched.append("%s: %s at (%.3f, %.3f) in no via of the net" % (where, cut, x1, y1))
                    continue
                entry = min(near, key=lambda found: found[0])[1]
                nearby.add(entry[0])
            array_current[entry[0]] += amperes
            arrays[entry[0]] = (cut, entry)

    for key, amperes in array_current.items():
        cut, (_, bounds, cuts, cut_area, label) = arrays[key]
        limit = limit_at(library, cut, cut_area)
        per_cut = 1e3 * amperes / cuts
        judged.append((per_cut / limit, "%s %s: %.4f mA over %d cuts, %.4f mA per cut, limit %g"
                       % (cut, label, 1e3 * amperes, cuts, per_cut, limit)))
    return judged, len(arrays), len(nearby), unmatched, padded


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--show", type=int, default=5, help="worst items printed for each net")
    parser.add_argument("currents", nargs="+")
    options = parser.parse_args()

    try:
        library = Library()
        read_lef(options.tech_lef, library, technology=True)
        for path in options.lef:
            read_lef(path, library, technology=False)
        sections, units = read_def(options.def_path)
        vias = dict(library.vias)
        vias.update(read_def_vias(sections["VIAS"], units))
        components = read_components(sections["COMPONENTS"], units)
        nets = {words[1].replace("\\", ""): words for words in sections["SPECIALNETS"] if words[0] == "-"}

        failed = False
        results = []
        for path in options.currents:
            name = os.path.basename(path)
            if not name.endswith(".current.csv"):
                raise Unreadable("%s is not a NET.current.csv file" % path)
            net = name[:-len(".current.csv")]
            if net not in nets:
                raise Unreadable("%s is not a special net of %s" % (net, options.def_path))
            if not os.path.isfile(path):
                raise Unreadable("missing file %s" % path)

            shapes = Shapes()
            connections = read_wiring(nets[net], units, library, vias, shapes)
            pins = add_pin_shapes(connections, components, library, shapes)
            judged, array_count, nearby, unmatched, padded = judge_currents(path, library, shapes,
                                                                            pad_outlines(components, library))
            if not judged:
                raise Unreadable("%s: no segment could be judged" % path)
            judged.sort(key=lambda item: item[0], reverse=True)
            over = [text for ratio, text in judged if ratio > 1.0]

            print("%s: %d wire segments and %d vias judged (%d of them by their nearest node), %d pin shapes"
                  % (net, len(judged) - array_count, array_count, nearby, pins))
            for ratio, text in judged[:options.show]:
                print("  %6.1f%%  %s" % (100 * ratio, text))
            if padded:
                # The feed points sit on the supply bond pads, so the solver's
                # first segments run through the pads' own metal, which the
                # DEF does not draw. The kit rates the pads for their current.
                print("  %d segments inside pads and bond pads, the kit's own metal, not judged" % len(padded))
            for text in unmatched[:options.show]:
                print("  not judged: %s" % text)
            print("FIGURE em_%s_worst_pct %.1f" % (net, 100 * judged[0][0]))

            if over:
                failed = True
                results.append("%s has %d items over the limit, worst %.1f%%" % (net, len(over), 100 * judged[0][0]))
            elif unmatched:
                failed = True
                results.append("%s has %d segments on no shape of the net" % (net, len(unmatched)))
            else:
                results.append("%s worst %.1f%% of the limit" % (net, 100 * judged[0][0]))
        print("%s check_em: %s" % ("FAIL" if failed else "PASS", "; ".join(results)))
        return 1 if failed else 0
    except (Unreadable, OSError, IndexError, ValueError, KeyError) as error:
        print("FAIL check_em: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
