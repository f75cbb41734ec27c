#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan rules
# ==============================================================================
"""Usage: check_floorplan.py --settings FILE... --engines N --lef FILE... [--scan-check FILE] [--outline FILE] DEF

Exits 1 when a rule is broken, and when a file is missing or holds a line
that the reader does not know. With --outline, the die, the core, every
macro's box and orientation and the order of the pads on each edge must be
those of the reference, which scripts/outline_reference.py writes.
"""

import argparse
import os
import re
import subprocess
import sys


class Unreadable(Exception):
    pass


class NoOutline(Exception):
    """The layout lacks what its outline needs, such as rows or placed pads."""


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_settings(path):
    """{name: str or list} from lines of the form 'set name value'."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"set\s+(\w+)\s+(\{.*\}|\S+)$", text)
            if not match:
                raise Unreadable("%s:%d: not a 'set name value' line" % (path, number))
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lefs(paths):
    """Masters and sites {name: (class, width, height)}, and routing layers in order."""
    masters = {}
    layers = []
    for path in paths:
        macro = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and macro is None:
                    macro = words[1]
                    masters[macro] = ["", 0.0, 0.0]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro and words[0] == "CLASS":
                    masters[macro][0] = " ".join(words[1:])
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    masters[macro][1] = float(words[1])
                    masters[macro][2] = float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters, layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "BLOCKAGES", "SPECIALNETS", "PINS", "SCANCHAINS", "FILLS", "STYLES"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                "ROW", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}


def statements(path):
    """Statements of a DEF, each a list of words, without the closing ';'."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    for chunk in text.split(";"):
        words = chunk.split()
        if words:
            # END lines carry no ';', so they lead the next chunk.
            while words and words[0] == "END":
                yield words[:2]
                words = words[2:]
            if words:
                yield words


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": {}, "routed_layers": set()}
    section = None
    for words in statements(path):
        if section:
            if words[0] == "END":
                if words[1:] != [section]:
                    raise Unreadable("%s: END %s inside %s" % (path, " ".join(words[1:]), section))
                section = None
            elif section == "COMPONENTS":
                read_component(path, words, layout)
            elif section == "NETS":
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                        layout["routed_layers"].add(words[index + 1])
            continue

        keyword = words[0]
        if keyword in ("COMPONENTS", "NETS") or keyword in SKIPPED_SECTIONS:
            section = keyword
        elif keyword == "END" and words[1:] == ["DESIGN"]:
            break
        elif keyword == "UNITS":
            layout["units"] = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(word) for word in words if re.match(r"-?\d", word)]
            if len(numbers) != 4:
                raise Unreadable("%s: DIEAREA is not a box" % path)
            layout["die"] = numbers
        elif keyword == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)$",
                             " ".join(words))
            if not match:
                raise Unreadable("%s: ROW not understood: %s" % (path, " ".join(words)))
            layout["rows"].append([match.group(1)] + [float(value) for value in match.groups()[1:]])
        elif keyword in HEADER_WORDS:
            pass
        else:
            raise Unreadable("%s: statement not understood: %s" % (path, " ".join(words[:6])))
    if section:
        raise Unreadable("%s: section %s does not end" % (path, section))
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable("%s: no UNITS or DIEAREA" % path)
    return layout


def read_component(path, words, layout):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable("%s: component not understood: %s" % (path, " ".join(words[:6])))
    name = words[1].replace("\\", "")
    placement = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise Unreadable("%s: component %s not understood at '%s'" % (path, name, words[index]))
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable("%s: placement of %s not understood" % (path, name))
            placement = (keyword, float(words[index + 3]), float(words[index + 4]), words[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        elif keyword == "HALO":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Unreadable("%s: component %s has '+ %s'" % (path, name, keyword))
    layout["components"][name] = (words[2], placement)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def outline(layout, masters, name):
    master, placement = layout["components"][name]
    _, width, height = masters[master]
    _, x, y, orientation = placement
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout["units"]
    return [x / units, y / units, x / units + width, y / units + height]


def core_box(layout, masters):
    """The core from the rows, each spanning its steps plus one site, or
    (None, site) for the first row whose site has no LEF view."""
    units = layout["units"]
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in masters:
            return None, site
        _, site_width, site_height = masters[site]
        core = [min(core[0], x / units), min(core[1], y / units),
                max(core[2], (x + (count_x - 1) * step_x) / units + site_width),
                max(core[3], (y + (count_y - 1) * step_y) / units + site_height)]
    return core, None


def placed_areas(layout, masters):
    """Area of the standard cells without fill and decap, and of the macros."""
    cell_area = macro_area = 0.0
    for name, (master, _) in layout["components"].items():
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind.startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += width * height
    return cell_area, macro_area


def separation(first, second):
    horizontal = max(second[0] - first[2], first[0] - second[2])
    vertical = max(second[1] - first[3], first[1] - second[3])
    return max(horizontal, vertical)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def check_layout(layout, masters, layers, settings, report):
    components = layout["components"]

    unknown = sorted({master for master, _ in components.values() if master not in masters})
    report.check("masters", not unknown, "every master has a LEF view" if not unknown
                 else "no LEF view for %s" % ", ".join(unknown[:5]))
    if unknown:
        return

    unplaced = [name for name, (_, placement) in components.items() if placement is None]
    report.check("placed", not unplaced, "%d components placed" % len(components) if not unplaced
                 else "%d unplaced, such as %s" % (len(unplaced), unplaced[0]))

    # Core and utilization
    if not layout["rows"]:
        report.check("rows", False, "no placement rows")
        return
    # Rows give the core: each spans its steps plus one site.
    core, site = core_box(layout, masters)
    if core is None:
        report.check("rows", False, "no LEF view of site %s" % site)
        return
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    cell_area, macro_area = placed_areas(layout, masters)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    low = float(settings["utilization_min"])
    high = float(settings["utilization_max"])
    report.check("utilization", low <= utilization <= high,
                 "%.1f%% of the %.0f x %.0f um core (cells %.0f um2, macros %.0f um2), allowed %.0f to %.0f%%"
                 % (100 * utilization, core_width, core_height, cell_area, macro_area, 100 * low, 100 * high))

    held = settings.get("core_hold") or []
    if held:
        want = [float(value) for value in held]
        report.check("core_hold", abs(core_width - want[0]) < 0.01 and abs(core_height - want[1]) < 0.01,
                     "core %.2f x %.2f um, held at %.2f x %.2f um" % (core_width, core_height, want[0], want[1]))

    aspect = max(core_width, core_height) / min(core_width, core_height)
    report.check("aspect", aspect <= float(settings["max_aspect"]),
                 "core aspect %.3f, at most %s" % (aspect, settings["max_aspect"]))

    # Macros
    macros = sorted(name for name, (master, _) in components.items() if masters[master][0].startswith("BLOCK"))
    boxes = {name: outline(layout, masters, name) for name in macros}
    spacing = float(settings["macro_spacing"])
    closest = min(((separation(boxes[a], boxes[b]), a, b) for a in macros for b in macros if a < b),
                  default=(float("inf"), "", ""))
    report.check("macro_spacing", closest[0] >= spacing,
                 "closest macros %.2f um apart (%s, %s), at least %.0f um" % (closest[0], closest[1], closest[2], spacing)
                 if macros else "no macros")
    margin = float(settings["macro_edge_margin"])
    edge = min(((min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]), name)
                for name, box in boxes.items()), default=(float("inf"), ""))
    report.check("macro_edge", edge[0] >= margin,
                 "closest macro %.2f um from the core edge (%s), at least %.0f um" % (edge[0], edge[1], margin))

    check_macro_rows(layout, settings, boxes, report)
    check_pads(layout, masters, settings, report)

    # Routing layers
    allowed = layers[:layers.index("Metal5") + 1] if "Metal5" in layers else []
    span = [settings["min_signal_layer"], settings["max_signal_layer"]]
    bad_span = [layer for layer in span if layer not in allowed]
    stray = sorted(layout["routed_layers"] - set(allowed))
    report.check("routing_layers", allowed and not bad_span and not stray,
                 "signals on %s to %s, %s" % (span[0], span[1],
                 "no routed wire above Metal5" if not stray else "wires on %s" % ", ".join(stray)))


def check_macro_rows(layout, settings, boxes, report):
    slots = {}
    pattern = re.compile(settings["bank_index_regexp"][0] if isinstance(settings["bank_index_regexp"], list)
                         else settings["bank_index_regexp"])
    for name in boxes:
        master = layout["components"][name][0]
        if master == settings["capture_master"]:
            slots.setdefault("capture", []).append(name)
        elif master == settings["bank_master"]:
            match = pattern.search(name)
            slots.setdefault(match.group(1) if match else "?", []).append(name)
    # The south row holds every bank that the north row does not, highest
    # index to the west.
    bank_count = sum(len(names) for slot, names in slots.items() if slot != "capture")
    low, high = int(settings["bank_count_min"]), int(settings["bank_count_max"])
    north_row = settings["north_row"]
    south_row = [str(index) for index in range(bank_count - 1, -1, -1) if str(index) not in north_row]
    wanted = north_row + south_row
    missing = [slot for slot in wanted if len(slots.get(slot, [])) != 1]
    extra = sorted(set(slots) - set(wanted))
    report.check("bank_count", bank_count == settings["engines"],
                 "%d banks for %d engines" % (bank_count, settings["engines"]))
    report.check("macro_slots", low <= bank_count <= high and not missing and not extra,
                 "%d banks, %d to %d allowed, slots without exactly one macro: %s"
                 % (bank_count, low, high, " ".join(missing + extra) or "none")
                 if missing or extra or not low <= bank_count <= high
                 else "one macro for each slot %s" % " ".join(wanted))
    if missing or extra:
        return

    orientation = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    problems = []
    for row, side in ((north_row, "north"), (south_row, "south")):
        wanted_orientation = orientation[settings["%s_orientation" % side]]
        names = [slots[slot][0] for slot in row]
        for slot, name in zip(row, names):
            if layout["components"][name][1][3] != wanted_orientation:
                problems.append("%s is %s, not %s" % (name, layout["components"][name][1][3], wanted_orientation))
        lefts = [boxes[name][0] for name in names]
        if lefts != sorted(lefts):
            problems.append("the %s row is not %s west to east" % (side, " ".join(row)))
    north_bottom = min(boxes[slots[slot][0]][1] for slot in north_row)
    south_top = max(boxes[slots[slot][0]][3] for slot in south_row)
    if north_bottom <= south_top:
        problems.append("the north row does not lie above the south row")
    report.check("macro_rows", not problems,
                 "north row %s in %s, south row %s in %s" % (" ".join(north_row), settings["north_orientation"],
                 " ".join(south_row), settings["south_orientation"]) if not problems else "; ".join(problems))


def check_pads(layout, masters, settings, report):
    die = [value / layout["units"] for value in layout["die"]]
    problems = []
    tabled = set()
    for side in ("north", "east", "south", "west"):
        names = ["u_pad_" + name for name in settings["pads_" + side] if name != "*"]
        tabled.update(names)
        positions = []
        for name in names:
            if name not in layout["components"] or layout["components"][name][1] is None:
                problems.append("%s is missing" % name)
                continue
            box = outline(layout, masters, name)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            distances = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
            nearest = min(distances, key=distances.get)
            if nearest != side:
                problems.append("%s is on the %s edge, not %s" % (name, nearest, side))
            positions.append(x if side in ("north", "south") else y)
        if positions != sorted(positions):
            problems.append("the %s pads are not in the table's order" % side)
    stray = sorted(name for name, (master, _) in layout["components"].items()
                   if re.match(r"sg13g2_IOPad", master) and name not in tabled)
    if stray:
        problems.append("pads outside the table: %s" % ", ".join(stray[:5]))
    report.check("pad_sides", not problems,
                 "%d pads on their edges in order" % len(tabled) if not problems else "; ".join(problems[:6]))


# ------------------------------------------------------------------------------
# Outline against a reference
# ------------------------------------------------------------------------------
# The outline of a layout is its die, its core from the rows, the box and
# orientation of each macro, and the pads of each edge in their order as
# placed: north and south west to east, east and west south to north. Pads
# are the components of LEF class PAD, but for spacers (corners and fillers);
# each belongs to the die edge nearest its centre. Boxes are in um.
EDGES = ("north", "east", "south", "west")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def outline_facts(layout, masters):
    """{"die": box, "core": box, "macros": {name: (box, orientation)},
    "pads": {edge: [name, ...]}} of a layout."""
    units = layout["units"]
    x1, y1, x2, y2 = [value / units for value in layout["die"]]
    die = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    if not layout["rows"]:
        raise NoOutline("no placement rows, so no core")
    core, site = core_box(layout, masters)
    if core is None:
        raise NoOutline("no LEF view of site %s, so no core" % site)
    macros = {}
    pads = {edge: [] for edge in EDGES}
    for name, (master, placement) in sorted(layout["components"].items()):
        if master not in masters:
            raise NoOutline("no LEF view for %s of %s" % (master, name))
        kind = masters[master][0]
        is_macro = kind.startswith("BLOCK")
        is_pad = kind.startswith("PAD") and not kind.startswith("PAD SPACER")
        if not (is_macro or is_pad):
            continue
        if placement is None:
            raise NoOutline("%s is not placed" % name)
        box = outline(layout, masters, name)
        if is_macro:
            macros[name] = (box, placement[3])
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distances = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
        edge = min(EDGES, key=distances.get)
        pads[edge].append((x if edge in ("north", "south") else y, name))
    return {"die": die, "core": core, "macros": macros,
            "pads": {edge: [name for _, name in sorted(pads[edge])] for edge in EDGES}}


def outline_digits(units):
    """Decimals that give every database unit exactly in um."""
    for digits in range(7):
        if (10 ** digits) % int(units) == 0:
            return digits
    return 6


def format_box(box, digits):
    return " ".join("%.*f" % (digits, value) for value in box)


def outline_lines(facts, units):
    """The body of an outline reference, one fact a line."""
    digits = outline_digits(units)
    lines = ["die %s" % format_box(facts["die"], digits), "core %s" % format_box(facts["core"], digits)]
    for name, (box, orientation) in sorted(facts["macros"].items()):
        lines.append("macro %s %s %s" % (name, format_box(box, digits), orientation))
    for edge in EDGES:
        lines.extend("pad %s %s" % (edge, name) for name in facts["pads"][edge])
    return lines


def read_outline(path):
    """Facts of an outline reference, as outline_facts gives them."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except UnicodeDecodeError:
        raise Unreadable("%s: not a text file" % path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    facts = {"die": None, "core": None, "macros": {}, "pads": {edge: [] for edge in EDGES}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (path, number)
        try:
            if words[0] in ("die", "core") and len(words) == 5:
                if facts[words[0]] is not None:
                    raise Unreadable("%s: a second %s" % (where, words[0]))
                facts[words[0]] = [float(word) for word in words[1:]]
            elif words[0] == "macro" and len(words) == 7 and words[6] in ORIENTATIONS:
                if words[1] in facts["macros"]:
                    raise Unreadable("%s: macro %s a second time" % (where, words[1]))
                facts["macros"][words[1]] = ([float(word) for word in words[2:6]], words[6])
            elif words[0] == "pad" and len(words) == 3 and words[1] in EDGES:
                if any(words[2] in names for names in facts["pads"].values()):
                    raise Unreadable("%s: pad %s a second time" % (where, words[2]))
                facts["pads"][words[1]].append(words[2])
            else:
                raise Unreadable("%s: line not understood: %s" % (where, " ".join(words[:8])))
        except ValueError:
            raise Unreadable("%s: not a number in: %s" % (where, " ".join(words[:8])))
    for kind in ("die", "core"):
        if facts[kind] is None:
            raise Unreadable("%s: no %s line" % (path, kind))
    return facts


def same_box(first, second):
    return all(abs(a - b) < 1e-6 for a, b in zip(first, second))


def outline_difference(facts, reference, units):
    """The first difference of a layout's outline from the reference, or None."""
    digits = outline_digits(units)
    for kind in ("die", "core"):
        if not same_box(facts[kind], reference[kind]):
            return "%s %s, the reference's %s" % (kind, format_box(facts[kind], digits),
                                                  format_box(reference[kind], digits))
    for name in sorted(set(facts["macros"]) | set(reference["macros"])):
        if name not in facts["macros"]:
            return "macro %s of the reference is missing" % name
        if name not in reference["macros"]:
            return "macro %s is not in the reference" % name
        (box, orientation), (want_box, want_orientation) = facts["macros"][name], reference["macros"][name]
        if not same_box(box, want_box) or orientation != want_orientation:
            return "macro %s at %s %s, the reference's %s %s" % (name, format_box(box, digits), orientation,
                                                                 format_box(want_box, digits), want_orientation)
    for edge in EDGES:
        names, wanted = facts["pads"][edge], reference["pads"][edge]
        for index in range(max(len(names), len(wanted))):
            have = names[index] if index < len(names) else "none"
            want = wanted[index] if index < len(wanted) else "none"
            if have != want:
                return "pad %d of the %s edge is %s, the reference's %s (%d pads, the reference %d)" % (
                    index + 1, edge, have, want, len(names), len(wanted))
    return None


def check_outline(layout, masters, reference, path, report):
    try:
        facts = outline_facts(layout, masters)
    except NoOutline as error:
        report.check("outline", False, "no outline to compare with %s: %s" % (path, error))
        return
    difference = outline_difference(facts, reference, layout["units"])
    pad_count = sum(len(names) for names in facts["pads"].values())
    report.check("outline", difference is None,
                 "die, core, %d macros and the order of %d pads (%s) as in %s"
                 % (len(facts["macros"]), pad_count,
                    " ".join("%s %d" % (edge, len(facts["pads"][edge])) for edge in EDGES), path)
                 if difference is None else "%s (reference %s)" % (difference, path))


def check_chains(path, layout, lefs, scan_check, report):
    scan_flops = sum(1 for master, _ in layout["components"].values() if master.startswith("sg13g2_sdf"))
    if not scan_flops:
        report.check("scan_chains", True, "no scan flops yet, chains not judged")
        return
    if not os.path.exists(scan_check):
        report.check("scan_chains", False, "%d scan flops but no %s" % (scan_flops, scan_check))
        return
    command = [sys.executable, scan_check, path] + [word for lef in lefs for word in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    report.check("scan_chains", result.returncode == 0,
                 "%s says: %s" % (os.path.basename(scan_check), lines[-1] if lines else "nothing"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan rules.")
    parser.add_argument("design", help="placed DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings file, then the part's own, which override it")
    parser.add_argument("--engines", type=int, required=True, help="the part's engine count")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, pad and macro LEF")
    parser.add_argument("--scan-check", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan.py"))
    parser.add_argument("--outline", help="reference of the die, core, macros and pad order, "
                        "written by outline_reference.py, that the layout must keep")
    arguments = parser.parse_args()

    report = Report()
    try:
        references = [arguments.outline] if arguments.outline else []
        for path in [arguments.design] + arguments.settings + arguments.lef + references:
            if not os.path.isfile(path):
                raise Unreadable("%s: no such file" % path)
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        settings["engines"] = arguments.engines
        masters, layers = read_lefs(arguments.lef)
        layout = read_def(arguments.design)
        reference = read_outline(arguments.outline) if arguments.outline else None
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        report.check("read", False, str(error))
    else:
        try:
            check_layout(layout, masters, layers, settings, report)
            if reference is not None:
                check_outline(layout, masters, reference, arguments.outline, report)
            cell_lefs = [lef for lef in arguments.lef if not lef.endswith("_tech.lef")]
            check_chains(arguments.design, layout, cell_lefs, arguments.scan_check, report)
        except KeyError as error:
            report.check("settings", False, "the settings lack %s" % error)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
