#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import os
import re
import sys

RAILS = ("VDD", "VDD_LANE", "VSS")
POWER_PINS = {"VDD"}
GROUND_PINS = {"VSS"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|DECAP)_ASAP7_75t_(L|R|SL)$")
TAP_CELL = re.compile(r"^TAPCELL_ASAP7_75t_(L|R|SL)$")
CLAMP_NAME = re.compile(r"^g_lane\[\d+\]\.u_clamp\.")
# the isolation gates themselves; the wrapper's enable inverter is always-on
# like them but is no isolation cell
CLAMP_GATE_NAME = re.compile(r"^g_lane\[\d+\]\.u_clamp\.g_bit\[\d+\]\.u_(and|or)$")
# names that synthesis and the layout flow give the cells they add; a cell on
# VDD_LANE with any other flat name must be named by the UPF
FLOW_MADE_NAME = re.compile(
    r"^(_\d+_|(clkbuf|clkload|rebuffer|split|hold|input|output|wire|place|clone|max_length|load_slew|fanout|buffer)\w*)$")


class CannotRun(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.faults = collections.defaultdict(list)
        self.notes = collections.defaultdict(list)
        self.order = []

    def start(self, name):
        self.order.append(name)

    # faults of one kind are shown by their first few examples
    def fault(self, name, text, kind=None):
        self.faults[name].append((kind or re.sub(r"\S*\d\S*", "#", text), text))

    def note(self, name, text):
        self.notes[name].append(text)

    def report(self, shown=4):
        failed = 0
        for name in self.order:
            for text in self.notes[name]:
                print("  %s: %s" % (name, text))
            faults = self.faults[name]
            if not faults:
                print("check %s: PASS" % name)
                continue
            failed += 1
            print("check %s: FAIL, %d faults" % (name, len(faults)))
            kinds = collections.OrderedDict()
            for kind, text in faults:
                kinds.setdefault(kind, []).append(text)
            for texts in kinds.values():
                for text in texts[:shown]:
                    print("  %s: %s" % (name, text))
                if len(texts) > shown:
                    print("  %s: and %d more like the above" % (name, len(texts) - shown))
        if failed:
            print("CHECK FAIL: %d of %d checks failed" % (failed, len(self.order)))
            return 1
        print("CHECK PASS: %d checks" % len(self.order))
        return 0


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun("%s not found" % path)
    if os.path.getsize(path) == 0:
        raise CannotRun("%s is empty" % path)
    return path


def plain(name):
    return name.replace("\\", "")


# statements of the wanted sections, and header lines as HEADER
def def_statements(path, wanted):
    section = None
    tokens = []
    with open(need_file(path)) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                                "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS", "FILLS"):
                    section = words[0]
                    tokens = []
                    continue
                yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in wanted:
                continue
            tokens += words
            if tokens[-1] == ";":
                yield section, tokens[:-1]
                tokens = []


def read_def(path, wanted=("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS", "GROUPS")):
    design = {"units": None, "die": None, "tracks": collections.defaultdict(list), "regions": {},
              "components": {}, "pins": {}, "special": {}, "groups": {}, "rows": []}
    for section, tokens in def_statements(path, set(wanted)):
        try:
            if section == "HEADER":
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [int(word) for word in tokens if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif tokens[0] == "ROW":
                    design["rows"].append((int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])))
                elif tokens[0] == "TRACKS":
                    # TRACKS X start DO count STEP step LAYER name...
                    start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for layer in tokens[8:tokens.index(";")] if ";" in tokens else tokens[8:]:
                        design["tracks"][(layer, tokens[1])].append((start, count, step))
            elif section == "REGIONS":
                numbers = [int(word) for word in tokens[2:] if re.fullmatch(r"-?\d+", word)]
                boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - len(numbers) % 4, 4)]
                design["regions"][tokens[1]] = [(min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3]))
                                                for b in boxes]
            elif section == "COMPONENTS":
                name, cell = plain(tokens[1]), tokens[2]
                place = None
                for index, word in enumerate(tokens):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                design["components"][name] = (cell, place)
            elif section == "PINS":
                design["pins"][plain(tokens[1])] = read_def_pin(tokens)
            elif section == "SPECIALNETS":
                design["special"][tokens[1]] = read_special_net(tokens)
            elif section == "GROUPS":
                members = []
                region = None
                index = 2
                while index < len(tokens) and tokens[index] != "+":
                    members.append(plain(tokens[index]))
                    index += 1
                if "REGION" in tokens:
                    region = tokens[tokens.index("REGION") + 1]
                design["groups"][tokens[1]] = (members, region)
        except (IndexError, ValueError) as error:
            raise CannotRun("%s: cannot parse %s statement %s (%s)" % (path, section, " ".join(tokens[:8]), error))
    if design["units"] is None or design["die"] is None:
        raise CannotRun("%s has no units or die area" % path)
    return design


def read_def_pin(tokens):
    if tokens.count("PORT") > 1:
        raise ValueError("pin %s has several ports" % tokens[1])
    pin = {"net": None, "special": False, "direction": None, "use": None, "shapes": [], "place": None}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "NET":
            pin["net"] = tokens[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            numbers = [int(tokens[index + k]) for k in (3, 4, 7, 8)]
            pin["shapes"].append((tokens[index + 1], tuple(numbers)))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        index += 1
    return pin


def read_special_net(tokens):
    net = {"connections": [], "stripes": []}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        net["connections"].append((plain(tokens[index + 1]), tokens[index + 2]))
        index += 4
    # straight stripes only: layer, width and two points of one path
    paths = []
    for word in tokens[index:]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            paths.append([])
        elif paths:
            paths[-1].append(word)
    for path in paths:
        if len(path) < 2 or not re.fullmatch(r"\d+", path[1]):
            continue
        points = [path[k + 1:k + 3] for k, word in enumerate(path) if word == "(" and k + 3 < len(path)
                  and path[k + 3] == ")"]
        if len(points) != 2 or "*" in points[0] + points[1]:
            continue
        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
        half = int(path[1]) // 2
        if x0 == x1:
            net["stripes"].append((path[0], (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        elif y0 == y1:
            net["stripes"].append((path[0], (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
    return net


def turn(orientation, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise CannotRun("unknown orientation %s" % orientation)
    return turns[orientation]


def pin_boxes(pin):
    boxes = []
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        if pin["place"] is None:
            boxes.append((layer, (x0, y0, x1, y1)))
            continue
        px, py, orientation = pin["place"]
        corners = [turn(orientation, x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [px + x for x, _ in corners]
        ys = [py + y for _, y in corners]
        boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# supply netlist

def read_pg_netlist(path):
    text = open(need_file(path)).read()
    body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CannotRun("%s has no module" % path)
    top, ports, items = body.group(1), body.group(2), body.group(3)
    instances = {}
    for statement in items.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            raise CannotRun("%s: assign statements are not expected in a supply netlist" % path)
        found = re.fullmatch(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not found:
            raise CannotRun("%s: cannot parse statement %s" % (path, " ".join(statement.split()[:4])))
        cell, name, pins = found.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", pins):
            depth = 1
            position = pin.end()
            while depth and position < len(pins):
                depth += {"(": 1, ")": -1}.get(pins[position], 0)
                position += 1
            connections[pin.group(1)] = pins[pin.end():position - 1].strip()
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise CannotRun("%s has no instances" % path)
    return top, [port.strip() for port in ports.split(",")], instances


def read_upf(path):
    text = open(need_file(path)).read().replace("\\\n", " ")
    upf = {}
    found = re.search(r"create_power_domain\s+PD_LANE\s+-elements\s*\{([^}]*)\}", text)
    if not found:
        raise CannotRun("%s does not define PD_LANE with -elements" % path)
    upf["lane_elements"] = found.group(1).split()
    # leaf cells that join the domain by a name pattern (the lane's spare gates)
    upf["lane_patterns"] = re.findall(
        r"create_power_domain\s+PD_LANE\s+-update\s+-elements\s*\[find_objects\s+\.\s+-pattern\s+(\S+)", text)
    upf["supply_ports"] = re.findall(r"create_supply_port\s+(\S+)", text)
    supplies = dict(re.findall(r"set_domain_supply_net\s+(\S+)\s+-primary_power_net\s+(\S+)", text))
    if supplies.get("PD_LANE") != "VDD_LANE" or supplies.get("PD_TOP") != "VDD":
        raise CannotRun("%s does not give PD_TOP on VDD and PD_LANE on VDD_LANE" % path)
    found = re.search(r"-isolation_power_net\s+(\S+)", text)
    upf["isolation_power"] = found.group(1) if found else None
    found = re.search(r"use_interface_cell\s.*?-lib_cells\s*\{([^}]*)\}", text, re.S)
    upf["isolation_cells"] = found.group(1).split() if found else []
    if not upf["isolation_power"] or not upf["isolation_cells"]:
        raise CannotRun("%s has no isolation strategy with its power net and cells" % path)
    return upf


def lane_prefixes(elements):
    # an element flattens to g_lane[i].u_lane/... where synthesis keeps the
    # module (the lane), and to g_lane[i].u_lane_cg.... where it does not
    prefixes = []
    for element in elements:
        parts = element.split("/")
        if len(parts) == 2:
            prefixes.append(parts[0] + "." + parts[1] + "/")
            prefixes.append(parts[0] + "." + parts[1] + ".")
    return prefixes


def check_supplies(args, verdicts):
    design = read_def(args.def_file)
    top, ports, instances = read_pg_netlist(args.pg_netlist)
    upf = read_upf(args.upf)

    if "PD_LANE" not in design["groups"] or "PD_LANE" not in design["regions"]:
        raise CannotRun("%s has no PD_LANE group and region" % args.def_file)
    members, region_name = design["groups"]["PD_LANE"]
    if any("*" in member or "?" in member for member in members):
        raise CannotRun("group PD_LANE uses name patterns, which this check does not expand")
    members = set(members)
    region = design["regions"]["PD_LANE"]
    prefixes = lane_prefixes(upf["lane_elements"])
    if not prefixes:
        raise CannotRun("no lane instances among the PD_LANE elements of %s" % args.upf)

    def in_region(component):
        cell, place = component
        return place is not None and any(inside(box, place[0] + 1, place[1] + 1) for box in region)

    special_rail = {}
    for rail in RAILS:
        if rail not in design["special"]:
            raise CannotRun("%s has no special net %s" % (args.def_file, rail))
        for instance, pin in design["special"][rail]["connections"]:
            if instance != "PIN":
                special_rail[(instance, pin)] = rail
    ground_wildcard = [rail for rail in RAILS if ("*", "VSS") in design["special"][rail]["connections"]]

    # every cell on the rail of its domain
    name = "supplies"
    verdicts.start(name)
    if region_name != "PD_LANE":
        verdicts.fault(name, "group PD_LANE is bound to region %s" % region_name)
    for rail in RAILS:
        if rail not in ports:
            verdicts.fault(name, "%s is not a port of %s" % (rail, top))
    if ground_wildcard != ["VSS"]:
        verdicts.fault(name, "the DEF joins every VSS pin to %s" % (", ".join(ground_wildcard) or "no net"))
    counts = collections.Counter()
    for instance, (cell, connections) in sorted(instances.items()):
        component = design["components"].get(instance)
        if component is None:
            verdicts.fault(name, "%s (%s) is in the netlist but not in the DEF" % (instance, cell), "not in DEF")
            continue
        if component[0] != cell:
            verdicts.fault(name, "%s is %s in the netlist and %s in the DEF" % (instance, cell, component[0]), "cell")
        member = instance in members
        located = in_region(component)
        sort = "macros" if cell.startswith("fakeram") else "cells"
        if member and not located:
            verdicts.fault(name, "%s is in group PD_LANE but placed outside its region" % instance, "outside")
        if member:
            expected = "VDD_LANE"
            if any(instance.startswith(prefix) for prefix in prefixes):
                kind = "PD_LANE group, %s under a lane" % sort
            elif any(fnmatch.fnmatchcase(instance, pattern) for pattern in upf["lane_patterns"]):
                kind = "PD_LANE group, %s by the UPF's name pattern" % sort
            elif FLOW_MADE_NAME.match(instance):
                kind = "PD_LANE group, %s named by the flow (buffers and gates that drive only lane cells)" % sort
            else:
                kind = "PD_LANE group, %s named outside the lanes" % sort
        elif located and TAP_CELL.match(cell):
            expected, kind = "VDD_LANE", "tap cells in PD_LANE rows, outside the group"
        elif located:
            verdicts.fault(name, "%s (%s) is placed in PD_LANE but is not in its group" % (instance, cell), "inside")
            continue
        else:
            expected = "VDD"
            if CLAMP_NAME.match(instance):
                kind = "clamp gates, always on"
            elif TAP_CELL.match(cell):
                kind = "tap cells"
            else:
                kind = "PD_TOP %s" % sort
        power = [pin for pin in connections if pin in POWER_PINS]
        ground = [pin for pin in connections if pin in GROUND_PINS]
        if not power or not ground:
            verdicts.fault(name, "%s (%s) has no %s pin" % (instance, cell, "power" if not power else "ground"), "no pin")
        for pin in power:
            if connections[pin] != expected:
                verdicts.fault(name, "%s (%s) has %s on %s, expected %s" % (
                    instance, cell, pin, connections[pin] or "nothing", expected), "power " + expected)
            elif special_rail.get((instance, pin)) != expected:
                verdicts.fault(name, "%s: %s is on %s in the netlist but on %s in the DEF" % (
                    instance, pin, expected, special_rail.get((instance, pin), "no special net")), "special")
        for pin in ground:
            if connections[pin] != "VSS":
                verdicts.fault(name, "%s (%s) has %s on %s, expected VSS" % (
                    instance, cell, pin, connections[pin] or "nothing"), "ground")
        counts[(expected, kind)] += 1

    # fill and decap: in the DEF and the GDS, left out of the netlist
    physical = collections.Counter()
    for instance, component in design["components"].items():
        if instance in instances:
            continue
        cell = component[0]
        if not PHYSICAL_ONLY.match(cell):
            verdicts.fault(name, "%s (%s) is in the DEF but not in the netlist" % (instance, cell), "not in netlist")
            continue
        rail = "VDD_LANE" if in_region(component) else "VDD"
        if special_rail.get((instance, "VDD")) != rail:
            verdicts.fault(name, "%s (%s) is on %s in the DEF, expected %s by its place" % (
                instance, cell, special_rail.get((instance, "VDD"), "no special net"), rail), "physical")
        physical[(rail, "DECAP" if cell.startswith("DECAP") else "FILLER")] += 1

    verdicts.note(name, "%d instances in %s, by power rail:" % (sum(counts.values()), args.pg_netlist))
    for (rail, kind), count in sorted(counts.items()):
        verdicts.note(name, "  %-8s %6d  %s" % (rail, count, kind))
    verdicts.note(name, "%d fill and decap cells in %s only, rail by place and checked in its special nets:"
                  % (sum(physical.values()), args.def_file))
    for (rail, kind), count in sorted(physical.items()):
        verdicts.note(name, "  %-8s %6d  %s" % (rail, count, kind.lower()))

    # the UPF against the layout
    name = "upf"
    verdicts.start(name)
    if sorted(upf["supply_ports"]) != sorted(RAILS):
        verdicts.fault(name, "supply ports %s, the netlist has %s" % (" ".join(upf["supply_ports"]), " ".join(RAILS)))
    clamps = collections.Counter()
    for instance, (cell, connections) in sorted(instances.items()):
        by_upf = any(instance.startswith(prefix) for prefix in prefixes) \
            or any(fnmatch.fnmatchcase(instance, pattern) for pattern in upf["lane_patterns"])
        member = instance in members
        named = "/" in instance or "." in instance or not FLOW_MADE_NAME.match(instance)
        if by_upf and not member:
            verdicts.fault(name, "%s is under a PD_LANE element of the UPF but not in the group" % instance, "not member")
        elif member and named and not by_upf:
            verdicts.fault(name, "%s (%s) is on VDD_LANE in the layout, but the UPF puts it in PD_TOP" % (instance, cell),
                           "top " + re.sub(r"\d+", "#", instance.split("/")[0].split(".u_")[0]))
        if CLAMP_NAME.match(instance):
            if CLAMP_GATE_NAME.match(instance):
                clamps[cell] += 1
            if connections.get("VDD") != upf["isolation_power"]:
                verdicts.fault(name, "clamp %s is on %s, the UPF isolates on %s" % (
                    instance, connections.get("VDD"), upf["isolation_power"]), "clamp power")
    if not clamps:
        verdicts.fault(name, "no clamp gates found (g_lane[i].u_clamp.*)")
    for cell, count in sorted(clamps.items()):
        if cell not in upf["isolation_cells"]:
            verdicts.fault(name, "%d clamp gate%s %s, which the UPF's isolation cells (%s) do not name" % (
                count, " is" if count == 1 else "s are", cell, " ".join(upf["isolation_cells"])))
    verdicts.note(name, "%d clamp gates: %s" % (sum(clamps.values()),
                  ", ".join("%d %s" % (count, cell) for cell, count in sorted(clamps.items()))))


def read_csv_rows(path, header):
    rows = []
    with open(need_file(path), newline="") as text:
        lines = [line for line in text if not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or table[0] != header:
        raise CannotRun("%s: header is %s, expected %s" % (path, table[0] if table else "missing", ",".join(header)))
    for number, row in enumerate(table[1:], start=2):
        if len(row) != len(header):
            raise CannotRun("%s: row %d has %d fields, expected %d" % (path, number, len(row), len(header)))
        rows.append(row)
    if not rows:
        raise CannotRun("%s has no rows" % path)
    return rows


def on_track(tracks, value):
    for start, count, step in tracks:
        if (value - start) % step == 0 and 0 <= (value - start) // step < count:
            return True
    return False


def check_pin_map(path, design, verdicts):
    name = "pin-map " + path
    verdicts.start(name)
    units = design["units"]
    die = design["die"]
    rows = read_csv_rows(path, ["port", "direction", "side", "layer", "x_um", "y_um"])
    seen = set()
    sides = collections.Counter()
    for port, direction, side, layer, x_text, y_text in rows:
        if port in seen:
            verdicts.fault(name, "%s is listed twice" % port)
        seen.add(port)
        pin = design["pins"].get(port)
        if pin is None:
            verdicts.fault(name, "%s is not a pin of the DEF" % port)
            continue
        if direction != (pin["direction"] or "").lower():
            verdicts.fault(name, "%s: direction %s, the DEF has %s" % (port, direction, pin["direction"]))
        boxes = pin_boxes(pin)
        if pin["special"]:
            layers = sorted({box_layer for box_layer, _ in boxes})
            if side != "bumps" or layers != [layer] or x_text or y_text:
                verdicts.fault(name, "%s: supply pin listed as %s %s (%s, %s), the DEF has %s straps" % (
                    port, side, layer, x_text, y_text, "/".join(layers)))
            sides[side] += 1
            continue
        if len(boxes) != 1:
            verdicts.fault(name, "%s has %d shapes in the DEF, expected one" % (port, len(boxes)))
            continue
        pin_layer, box = boxes[0]
        try:
            x, y = round(float(x_text) * units), round(float(y_text) * units)
        except ValueError:
            raise CannotRun("%s: %s has no position" % (path, port))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if layer != pin_layer:
            verdicts.fault(name, "%s: layer %s, the DEF has %s" % (port, layer, pin_layer))
        if abs(x - centre[0]) > 1 or abs(y - centre[1]) > 1:
            verdicts.fault(name, "%s: at (%s, %s), the DEF has (%.4f, %.4f)" % (
                port, x_text, y_text, centre[0] / units, centre[1] / units))
        touches = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1], "north": box[3] == die[3]}
        if side not in touches:
            verdicts.fault(name, "%s: side %s is not an edge" % (port, side))
            continue
        if not touches[side]:
            verdicts.fault(name, "%s: listed on the %s edge, its DEF shape (%s) does not reach it" % (
                port, side, " ".join("%.3f" % (value / units) for value in box)))
        # the pin's centre line on a routing track of its layer
        axis, value = ("Y", (box[1] + box[3]) // 2) if side in ("west", "east") else ("X", (box[0] + box[2]) // 2)
        tracks = design["tracks"].get((pin_layer, axis), [])
        if not tracks:
            verdicts.fault(name, "%s: the DEF has no %s tracks on %s" % (port, axis, pin_layer))
        elif (box[1] + box[3]) % 2 if axis == "Y" else (box[0] + box[2]) % 2:
            verdicts.fault(name, "%s: shape %s is not centred on a track" % (port, box))
        elif not on_track(tracks, value):
            verdicts.fault(name, "%s: %s = %.3f is off the %s tracks" % (port, "y" if axis == "Y" else "x",
                                                                          value / units, pin_layer))
        sides[side] += 1
    for port in sorted(set(design["pins"]) - seen):
        verdicts.fault(name, "%s is a pin of the DEF but not in the map" % port)
    verdicts.note(name, "%d ports: %s" % (len(rows), ", ".join("%d %s" % (sides[side], side) for side in sorted(sides))))


def check_bump_map(path, sources_path, design, verdicts, pitch=50.0, pad=16.0):
    name = "bump-map " + path
    verdicts.start(name)
    units = design["units"]
    die = [value / units for value in design["die"]]
    region = [[value / units for value in box] for box in design["regions"].get("PD_LANE", [])]
    if not region:
        raise CannotRun("%s has no PD_LANE region" % path)
    straps = {rail: [[value / units for value in box] for layer, box in design["special"].get(rail, {"stripes": []})["stripes"]
                     if layer == "M9"] for rail in RAILS}
    for rail in RAILS:
        if not straps[rail]:
            raise CannotRun("the DEF has no M9 straps of %s" % rail)
    bumps = {}
    for x_text, y_text, net in read_csv_rows(path, ["x_um", "y_um", "net"]):
        try:
            x, y = float(x_text), float(y_text)
        except ValueError:
            raise CannotRun("%s: bad position %s, %s" % (path, x_text, y_text))
        if (x, y) in bumps:
            verdicts.fault(name, "two bumps at (%s, %s)" % (x_text, y_text))
        bumps[(x, y)] = net
        if net not in RAILS:
            verdicts.fault(name, "bump at (%s, %s) carries %s, not a supply" % (x_text, y_text, net))

    xs = sorted({x for x, _ in bumps})
    ys = sorted({y for _, y in bumps})
    for lines, axis, values in (("columns", "x", xs), ("rows", "y", ys)):
        for low, high in zip(values, values[1:]):
            if abs(high - low - pitch) > 0.005:
                verdicts.fault(name, "bump %s at %s = %.2f and %.2f are %.2f um apart, not %.0f" % (
                    lines, axis, low, high, high - low, pitch))
    if len(bumps) != len(xs) * len(ys):
        verdicts.fault(name, "%d bumps do not fill a grid of %d columns and %d rows" % (len(bumps), len(xs), len(ys)))

    rows = design["rows"]
    if not rows:
        raise CannotRun("the DEF has no rows")
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(high - low for low, high in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + row_height) / units)

    half = pad / 2
    for (x, y), net in sorted(bumps.items()):
        where = "bump (%.2f, %.2f) %s" % (x, y, net)
        if x - half < die[0] or x + half > die[2] or y - half < die[1] or y + half > die[3]:
            verdicts.fault(name, "%s: pad leaves the die" % where)
        for dx, dy in ((pitch, 0), (0, pitch)):
            other = bumps.get((x + dx, y + dy))
            if other is not None and (net == "VSS") == (other == "VSS"):
                verdicts.fault(name, "%s and its neighbour at (%.2f, %.2f) %s do not alternate VSS and power" % (
                    where, x + dx, y + dy, other))
        # only the part of the pad over the rows counts, since the die's margin belongs to no domain
        cut = (max(x - half, core[0]), max(y - half, core[1]), min(x + half, core[2]), min(y + half, core[3]))
        over = [box for box in region if box[0] < cut[2] and cut[0] < box[2] and box[1] < cut[3] and cut[1] < box[3]]
        whole = [box for box in region if box[0] <= cut[0] and cut[2] <= box[2] and box[1] <= cut[1] and cut[3] <= box[3]]
        if over and not whole:
            verdicts.fault(name, "%s: pad straddles the PD_LANE edge" % where)
        if net != "VSS":
            expected = "VDD_LANE" if any(inside(box, x, y) for box in region) else "VDD"
            if net != expected:
                verdicts.fault(name, "%s: a power bump %s PD_LANE must carry %s" % (
                    where, "over" if expected == "VDD_LANE" else "outside", expected))
        reached = [box for box in straps.get(net, []) if x - half <= box[0] and box[2] <= x + half and box[1] <= y <= box[3]]
        if not reached:
            verdicts.fault(name, "%s: no M9 strap of %s lies under the pad" % (where, net))

    counts = collections.Counter(bumps.values())
    for rail in RAILS:
        if not counts[rail]:
            verdicts.fault(name, "no bump carries %s" % rail)
    verdicts.note(name, "%d bumps in %d columns and %d rows at %.0f um: %s" % (
        len(bumps), len(xs), len(ys), pitch, ", ".join("%d %s" % (counts[rail], rail) for rail in RAILS)))

    if not sources_path:
        return
    import tomllib
    name = "feed-points " + sources_path
    verdicts.start(name)
    try:
        sources = tomllib.load(open(need_file(sources_path), "rb"))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CannotRun("%s: no power.sources table (%s)" % (sources_path, error))
    fed = collections.Counter()
    for rail in RAILS:
        if rail not in sources:
            verdicts.fault(name, "%s has no feed points" % rail)
            continue
        for point in sources[rail]:
            if len(point) != 3 or point[0] != "M9":
                verdicts.fault(name, "%s: feed point %s is not on M9" % (rail, point))
                continue
            x, y = point[1], point[2]
            if not any(inside(box, x, y) for box in straps[rail]):
                verdicts.fault(name, "%s: feed point (%.3f, %.3f) is on no M9 strap of its net" % (rail, x, y))
            under = [bump for bump, net in bumps.items() if net == rail and abs(bump[0] - x) <= half and abs(bump[1] - y) <= half]
            if not under:
                verdicts.fault(name, "%s: feed point (%.3f, %.3f) is under no %s bump" % (rail, x, y, rail))
            for bump in under:
                fed[bump] += 1
        verdicts.note(name, "%s fed at %d points" % (rail, len(sources[rail])))
    for bump, net in sorted(bumps.items()):
        if not fed[bump]:
            verdicts.fault(name, "bump (%.2f, %.2f) %s has no feed point" % (bump[0], bump[1], net))


def check_lef_gds(args, verdicts):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("this Python (%s) has no klayout module; run it with PYTHON_EXE" % sys.executable)

    name = "lef-gds"
    verdicts.start(name)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    technology_file = need_file(os.path.join(platform, "KLayout", "asap7.lyt"))

    # the LEF as KLayout reads it for a top level, with the kit's layer map
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [need_file(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))]
    config.pin_property_name = "pin"
    config.produce_cell_outlines = True
    lef = db.Layout()
    lef.read(need_file(args.lef), options)
    gds = db.Layout()
    gds.read(need_file(args.gds))

    macros = [cell for cell in lef.each_cell() if not cell.is_empty()]
    if len(macros) != 1:
        raise CannotRun("%s gives %d macros, expected one" % (args.lef, len(macros)))
    macro = macros[0]
    tops = gds.top_cells()
    if len(tops) != 1:
        raise CannotRun("%s has %d top cells" % (args.gds, len(tops)))
    top = tops[0]
    if top.name != macro.name:
        verdicts.fault(name, "the LEF macro is %s, the GDS top cell %s" % (macro.name, top.name))

    def key(box):
        return tuple(round(value * 10000) for value in (box.left, box.bottom, box.right, box.top))

    def show(box_key):
        return "(%s)" % " ".join("%.4f" % (value / 10000) for value in box_key)

    layers = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if info.name:
            layers[info.name] = (info.layer, info.datatype)
    for needed in ("DIEAREA", "M4.PIN", "M4.LABEL"):
        if needed not in layers:
            raise CannotRun("KLayout's reading of %s has no %s layer (layer map of %s)" % (args.lef, needed, technology_file))

    def shapes(layout, cell, layer_name):
        number, datatype = layers[layer_name]
        index = layout.find_layer(number, datatype)
        if index is None:
            return []
        return list(cell.shapes(index).each())

    # outline
    lef_outline = [key(shape.dbox) for shape in shapes(lef, macro, "DIEAREA") if shape.is_box()]
    gds_outline = [key(shape.dbox) for shape in shapes(gds, top, "DIEAREA") if shape.is_box() or shape.is_polygon()]
    if len(lef_outline) != 1:
        raise CannotRun("%s gives %d outlines" % (args.lef, len(lef_outline)))
    if gds_outline != lef_outline:
        verdicts.fault(name, "outline %s in the LEF, %s in the GDS" % (
            show(lef_outline[0]), ", ".join(show(box) for box in gds_outline) or "none"))
    if key(top.dbbox()) != lef_outline[0]:
        verdicts.fault(name, "the GDS extends over %s, the LEF outline is %s" % (show(key(top.dbbox())), show(lef_outline[0])))
    elif gds_outline == lef_outline:
        verdicts.note(name, "outline %s um in both" % show(lef_outline[0]))

    # pin shapes and labels, metal by metal
    metals = sorted({layer.split(".")[0] for layer in layers if layer.endswith(".PIN")})
    lef_owner = {}
    lef_pins = collections.defaultdict(list)
    gds_shapes = set()
    labels = []
    for metal in metals:
        for shape in shapes(lef, macro, metal + ".PIN"):
            pin = shape.property("pin")
            if pin is None:
                raise CannotRun("a pin shape on %s in the LEF carries no pin name" % metal)
            box_key = (metal, key(shape.dbox))
            lef_owner[box_key] = str(pin)
            lef_pins[str(pin)].append(box_key)
        for shape in shapes(gds, top, metal + ".PIN"):
            if not shape.is_box():
                verdicts.fault(name, "a pin shape on %s in the GDS is not a rectangle" % metal)
                continue
            gds_shapes.add((metal, key(shape.dbox)))
        if metal + ".LABEL" in layers:
            for shape in shapes(gds, top, metal + ".LABEL"):
                if shape.is_text():
                    labels.append((metal, shape.text_string, shape.dtext.x, shape.dtext.y))
    if not lef_pins:
        raise CannotRun("no pins read from %s" % args.lef)

    for box_key in sorted(set(lef_owner) - gds_shapes):
        verdicts.fault(name, "pin %s: %s %s is in the LEF, not in the GDS" % (lef_owner[box_key], box_key[0], show(box_key[1])))
    for box_key in sorted(gds_shapes - set(lef_owner)):
        verdicts.fault(name, "GDS pin shape %s %s belongs to no LEF pin" % (box_key[0], show(box_key[1])))

    labelled = collections.defaultdict(list)
    for metal, text, x, y in labels:
        point = (round(x * 10000), round(y * 10000))
        owners = {lef_owner.get(box_key) for box_key in gds_shapes if box_key[0] == metal
                  and box_key[1][0] <= point[0] <= box_key[1][2] and box_key[1][1] <= point[1] <= box_key[1][3]}
        if not owners:
            verdicts.fault(name, "GDS label %s on %s at (%.4f, %.4f) is on no pin shape" % (text, metal, x, y))
        elif owners == {None}:
            verdicts.fault(name, "GDS label %s on %s at (%.4f, %.4f) is on a shape of no LEF pin" % (text, metal, x, y))
        elif owners != {text}:
            verdicts.fault(name, "GDS label %s on %s at (%.4f, %.4f) is on the LEF's %s" % (
                text, metal, x, y, ", ".join(sorted(str(owner) for owner in owners))))
        else:
            labelled[text].append(metal)
    for pin in sorted(lef_pins):
        if pin not in labelled:
            verdicts.fault(name, "pin %s has no label in the GDS" % pin)
    layer_count = collections.Counter(metal for metal, _ in lef_owner)
    verdicts.note(name, "%d pins with %d shapes (%s) and %d labels compared" % (
        len(lef_pins), len(lef_owner), ", ".join("%d %s" % (layer_count[m], m) for m in sorted(layer_count)), len(labels)))

    # against the pin map, which the maps check holds to the DEF
    for path in args.pin_map:
        for port, direction, side, layer, x_text, y_text in read_csv_rows(path, ["port", "direction", "side", "layer", "x_um", "y_um"]):
            boxes = lef_pins.get(port)
            if not boxes:
                verdicts.fault(name, "%s of %s is not a LEF pin" % (port, path))
                continue
            if side == "bumps":
                if {metal for metal, _ in boxes} != {layer}:
                    verdicts.fault(name, "supply %s is on %s in the LEF, %s in %s" % (port, boxes[0][0], layer, path))
                continue
            metal, box = boxes[0]
            centre = ((box[0] + box[2]) / 20000, (box[1] + box[3]) / 20000)
            if len(boxes) != 1 or metal != layer or abs(centre[0] - float(x_text)) > 0.001 or abs(centre[1] - float(y_text)) > 0.001:
                verdicts.fault(name, "%s: %s at (%.4f, %.4f) in the LEF, %s at (%s, %s) in %s" % (
                    port, metal, centre[0], centre[1], layer, x_text, y_text, path))
        verdicts.note(name, "LEF pins compared with %s" % path)

    # cells without layout
    empty = collections.Counter()
    for instance in top.each_inst():
        cell = gds.cell(instance.cell_index)
        if cell.is_empty():
            empty[cell.name] += 1
    for cell, count in sorted(empty.items()):
        if cell.startswith("fakeram"):
            verdicts.note(name, "%s: %d placements of an empty cell, the kit has no layout of this SRAM" % (cell, count))
        else:
            verdicts.fault(name, "%s: %d placements of an empty cell" % (cell, count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["supplies", "maps", "lef-gds"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--pg-netlist")
    parser.add_argument("--upf")
    parser.add_argument("--pin-map", action="append", default=[])
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--bump-map")
    parser.add_argument("--power-sources")
    args = parser.parse_args()
    needed = {"supplies": ["def_file", "pg_netlist", "upf"], "maps": ["def_file", "pin_map", "bump_map"],
              "lef-gds": ["lef", "gds"]}[args.check]
    missing = [name for name in needed if not getattr(args, name)]
    if missing:
        parser.error("%s needs %s" % (args.check, ", ".join("--" + name.replace("_", "-").replace("def-file", "def")
                                                           for name in missing)))
    verdicts = Verdicts()
    try:
        if args.check == "supplies":
            check_supplies(args, verdicts)
        elif args.check == "maps":
            design = read_def(args.def_file, ("PINS", "SPECIALNETS", "REGIONS"))
            for path in args.pin_map:
                check_pin_map(path, design, verdicts)
            check_bump_map(args.bump_map, args.power_sources, design, verdicts)
        elif args.check == "lef-gds":
            check_lef_gds(args, verdicts)
    except CannotRun as error:
        print("check %s: FAIL, cannot run: %s" % (args.check, error))
        print("CHECK FAIL: %s could not run" % args.check)
        return 2
    return verdicts.report()


if __name__ == "__main__":
    sys.exit(main())
