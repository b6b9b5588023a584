#!/usr/bin/env python3
"""Power of the always-on rail by unit and kind, from the power table's reports."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
INSTANCE_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
                        rf"\s+{NUMBER}(\s+\S+%)?\s*$")
TABLE_LINE = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Group\s+Internal\s+Switching\s+Leakage\s+Total"
                        r"|Power\s+Power\s+Power\s+Power \(Watts\)|-+|[\d.]+%(\s+[\d.]+%){2})\s*$")
SECTIONS = ("window", "nets", "macro clocks", "lane clock gates", "design", "instances", "end")

# The timer prints seven digits, so the instances add up to its totals far
# inside the two decimals of the table.
TOLERANCE_W = 5e-6

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SUFFIX = re.compile(r"\$.*$")
ENABLE = re.compile(r"\$_S?DFFE_")
BIT = re.compile(r"(\[\d+\])+$")

UNASSIGNED = "unassigned"
LANE = "PD_LANE"
KINDS = ("clock", "register", "data", "sram", "cell leakage", "sram leakage")
KIND_LABELS = ("Clock network", "Register clock and internal", "Data nets", "SRAM access",
               "Cell leakage", "SRAM leakage")


def fail(message):
    print(f"power_units: FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def mw(value):
    return f"{value * 1e3:.2f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# timer reports

def read_report(path):
    sections = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("== "):
            key = next((name for name in SECTIONS if (line[3:] + " ").startswith(name + " ")), None)
            if key is None:
                fail(f"{path}:{number}: unknown section '{line}'")
            if key in sections:
                fail(f"{path}:{number}: section '{key}' given twice")
            current = key
            sections[key] = {"head": line[3 + len(key):].split(), "lines": [], "at": number}
            continue
        if current is None:
            fail(f"{path}:{number}: text before the first section")
        sections[current]["lines"].append((number, line))
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path}: no '{name}' section")
    if [sections[name]["at"] for name in SECTIONS] != sorted(sections[name]["at"] for name in SECTIONS):
        fail(f"{path}: sections out of order")

    report = {"path": path, "name": os.path.basename(path)}
    head = sections["window"]["head"]
    try:
        report["case"] = head[0]
        report["window"] = [float(value) for value in head[1:4]]
    except (IndexError, ValueError):
        fail(f"{path}: window line '{' '.join(head)}' does not parse")

    groups = {}
    for number, line in sections["design"]["lines"]:
        if not line.strip() or TABLE_LINE.match(line):
            continue
        found = GROUP_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: '{line}' does not parse")
        groups[found.group(1)] = [float(found.group(k)) for k in range(2, 6)]
    if "Total" not in groups:
        fail(f"{path}: no Total line in the design section")
    report["groups"] = groups

    instances = {}
    for number, line in sections["instances"]["lines"]:
        if not line.strip() or TABLE_LINE.match(line):
            continue
        found = INSTANCE_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: '{line}' does not parse")
        name = plain(found.group(5))
        if name in instances:
            fail(f"{path}:{number}: instance {name} given twice")
        instances[name] = [float(found.group(k)) for k in range(1, 5)]
    if not instances:
        fail(f"{path}: no instance lines")
    if any(line.strip() for _, line in sections["end"]["lines"]):
        fail(f"{path}: text after the end marker")
    report["instances"] = instances

    sums = [math.fsum(values[k] for values in instances.values()) for k in range(4)]
    for k, column in enumerate(("internal", "switching", "leakage", "total")):
        if abs(sums[k] - groups["Total"][k]) > TOLERANCE_W:
            fail(f"{path}: {column} power of the instances adds to {sums[k]:.6e} W, "
                 f"the design total is {groups['Total'][k]:.6e} W")
    return report


# cell views

def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"block": False, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = BIT.sub("", words[1])
                cells[macro]["pins"].setdefault(pin, {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin:
                cells[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cells[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and BIT.sub("", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not cells:
        fail(f"no cell in {' '.join(paths)}")
    return cells


# netlist

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^\s()]*)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            name = plain(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in ASSIGN.findall(text):
            alias[find(plain(left))] = find(plain(right))

        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in STATEMENT.findall(text):
            if master in KEYWORDS:
                continue
            name = plain(name)
            cell = cells.get(master)
            if cell is None:
                fail(f"{path}: cell {master} of {name} is in no LEF")
            if name in self.master:
                fail(f"{path}: instance {name} given twice")
            self.master[name] = master
            inputs = []
            outputs = []
            for pin, value in CONNECTION.findall(body):
                view = cell["pins"].get(pin)
                if view is None:
                    fail(f"{path}: {master} has no pin {pin} ({name})")
                if value.startswith("{"):
                    nets = [plain(net.strip()) for net in value[1:-1].split(",") if net.strip()]
                elif value:
                    nets = [plain(value)]
                else:
                    nets = []
                for net in nets:
                    if "'" in net:
                        continue
                    net = find(net)
                    if view["direction"] == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} is driven by {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                        outputs.append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
                        inputs.append((pin, net))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        if not self.master:
            fail(f"{path}: no instances")
        for port, direction in self.ports.items():
            net = find(port)
            if direction == "input":
                self.driver.setdefault(net, (None, port))
            else:
                self.loads[net].append((None, port))
        self.cells = cells

    def pin_net(self, name, pin):
        for each, net in self.inputs[name] + self.outputs[name]:
            if each == pin:
                return net
        return None


def cell_kind(netlist, name):
    master = netlist.master[name]
    cell = netlist.cells[master]
    if cell["block"]:
        return "macro"
    if CLOCK_GATE.match(master):
        return "gate"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if any(view["use"] == "CLOCK" and view["direction"] == "INPUT" for view in cell["pins"].values()):
        return "register"
    return "logic"


def clock_pins(netlist, name, kind):
    # the SRAM views mark no pin as a clock, so theirs is taken by name
    if kind == "macro":
        return [pin for pin, _ in netlist.inputs[name] if pin == "clk"]
    cell = netlist.cells[netlist.master[name]]
    return [pin for pin, _ in netlist.inputs[name] if cell["pins"][pin]["use"] == "CLOCK"]


# units from the top module

def read_units(path, top):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"(?P<begin>\bbegin\b(?:\s*:\s*(?P<label>\w+))?)|(?P<end>\bend\b)"
                       r"|(?P<inst>^[ \t]*(?P<module>\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(?P<name>\w+)\s*\()"
                       r"|(?P<reg>^[ \t]*(?P<target>\w+)(?:\[[^\]]*\])*\s*<=)", re.M)
    stack = []
    units = []
    registers = set()
    for found in token.finditer(text):
        if found.group("begin"):
            stack.append(found.group("label"))
        elif found.group("end"):
            if stack:
                stack.pop()
        elif found.group("inst"):
            if found.group("module") in {"module", "function", "task", "if", "for", "case"}:
                continue
            scope = [f"{label}[*]" for label in stack if label]
            units.append((".".join(scope + [found.group("name")]), found.group("module")))
        else:
            scope = [f"{label}[*]" for label in stack if label]
            registers.add(".".join(scope + [found.group("target")]))
    if not units:
        fail(f"{path}: no instance in module {top}")
    return units, sorted(registers)


def path_pattern(path):
    return re.escape(path).replace(r"\[\*\]", r"\[\d+\]")


def read_lane_elements(path):
    text = read_text(path).replace("\\\n", " ")
    found = re.search(r"create_power_domain\s+PD_LANE\s+-elements\s*\{([^}]*)\}", text)
    if not found:
        fail(f"{path}: no PD_LANE domain with -elements")
    return [element.replace("/", ".") for element in found.group(1).split()]


# lane group and rails

def read_layout(path):
    group = set()
    rails = {}
    section = None
    net = None
    member = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                section = None
            elif line.startswith("GROUPS"):
                section = "groups"
            elif line.startswith("END GROUPS"):
                break
            elif section == "special":
                found = re.match(r"^\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                if net and "+ ROUTED" not in line and "NEW " not in line:
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if instance not in ("PIN", "*"):
                            rails[plain(instance)] = net
                if re.search(r"\+ (USE|ROUTED)", line):
                    net = None
            elif section == "groups":
                found = re.match(r"^\s*- (\S+)(.*)$", line)
                if found:
                    member = found.group(1)
                    words = found.group(2).split()
                else:
                    words = line.split()
                for word in words:
                    if word.startswith("+") or word == ";":
                        member = None
                        break
                    if member == LANE:
                        group.add(plain(word))
    if not group:
        fail(f"{path}: no {LANE} group")
    if not rails:
        fail(f"{path}: no supply connections")
    return group, rails


# simulator activity of one window

def read_saif(path, scope):
    duration = None
    toggles = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = float(line[10:].rstrip(")"))
                continue
            if line.startswith("(INSTANCE ") or line in ("(SAIFILE", "(NET"):
                stack.append(plain(line[10:]) if line.startswith("(INSTANCE ") else line[1:])
                continue
            if line == ")":
                if not stack:
                    fail(f"{path}: unbalanced parentheses")
                stack.pop()
                continue
            if not stack or stack[1:-1] != scope or stack[-1] != "NET":
                continue
            found = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$", line)
            if not found:
                fail(f"{path}: cannot read the net record '{line}'")
            toggles[plain(found.group(1))] = int(found.group(2))
    if not duration or not toggles:
        fail(f"{path}: no duration or no net of {'/'.join(scope)}")
    return duration, toggles


# analysis

class Design:
    def __init__(self, args):
        self.netlist = Netlist(args.netlist, read_lef(args.lef))
        netlist = self.netlist
        self.kind = {name: cell_kind(netlist, name) for name in netlist.master}

        units, top_registers = read_units(args.rtl, args.top)
        elements = read_lane_elements(args.upf)
        self.units = []
        self.modules = {}
        lane_prefix = re.compile("^(" + "|".join(path_pattern(element) for element in elements) + r")[./]")
        unit_rules = []
        for path, module in units:
            if lane_prefix.match(path.replace("[*]", "[0]") + "."):
                continue
            unit_rules.append((re.compile("^" + path_pattern(path) + r"[./]"), path))
            self.units.append(path)
            self.modules[path] = module
        register_rule = None
        if top_registers:
            names = "|".join(path_pattern(register) for register in top_registers)
            register_rule = re.compile(f"^({names})" + r"(\[\d+\])*(\$|$)")
            self.units.append(args.top)
            self.modules[args.top] = "top-level registers"

        # lane group against rails and names
        group, rails = read_layout(args.def_file)
        named_lane = {name for name in netlist.master if lane_prefix.match(name)}
        self.lane = group & set(netlist.master)
        stray = sorted(named_lane - self.lane)
        if stray:
            fail(f"{len(stray)} instances named in {LANE} are outside its layout group, such as {', '.join(stray[:3])}")
        wrong = sorted(name for name in netlist.master if (rails.get(name) == "VDD_LANE") != (name in self.lane))
        if wrong:
            fail(f"{len(wrong)} instances differ between the {LANE} group and the VDD_LANE connections, "
                 f"such as {', '.join(wrong[:3])}")
        self.unnamed_lane = sorted(self.lane - named_lane)

        # units by name
        self.unit = {}
        self.named = set()
        for name in netlist.master:
            if name in self.lane:
                self.unit[name] = LANE
                continue
            for rule, label in unit_rules:
                if rule.match(name):
                    self.unit[name] = label
                    break
            else:
                if register_rule and register_rule.match(name):
                    self.unit[name] = args.top
            if name in self.unit:
                self.named.add(name)
        named_elsewhere = sorted(name for name in self.unnamed_lane
                                 if any(rule.match(name) for rule, _ in unit_rules))
        if named_elsewhere:
            fail(f"{LANE} group holds cells of always-on units, such as {', '.join(named_elsewhere[:3])}")

        self.trace_clocks()
        self.assign_clock_cells()
        self.assign_by_connectivity()

    def trace_clocks(self):
        netlist = self.netlist
        memo = {}

        def trace(net):
            chain = []
            start = net
            while len(chain) < 1000:
                if net in memo:
                    root, cells = memo[net]
                    result = (root, chain + cells)
                    break
                driver, pin = netlist.driver.get(net, (None, None))
                kind = self.kind.get(driver)
                if driver is None:
                    result = (pin or net, chain)
                    break
                if kind in ("buffer", "inverter"):
                    chain.append(driver)
                    net = netlist.inputs[driver][0][1]
                    continue
                if kind == "gate":
                    chain.append(driver)
                    net = next(each for pin, each in netlist.inputs[driver] if pin == "CLK")
                    continue
                result = (net, chain)
                break
            else:
                fail(f"the clock of net {start} runs through a loop")
            memo[start] = result
            return result

        self.sinks = {}
        self.root = {}
        self.gates = {}
        self.clock_cells = defaultdict(list)
        for name, kind in self.kind.items():
            if kind not in ("register", "macro"):
                continue
            for pin in clock_pins(netlist, name, kind):
                net = netlist.pin_net(name, pin)
                root, cells = trace(net)
                self.sinks[name] = kind
                self.root[name] = root
                self.gates[name] = [cell for cell in cells if self.kind[cell] == "gate"]
                for cell in cells:
                    self.clock_cells[cell].append(name)
        clock_nets = {net for cell in self.clock_cells for _, net in netlist.outputs[cell]}
        for name, kind in self.kind.items():
            if kind in ("buffer", "inverter", "gate") and name not in self.clock_cells \
                    and any(net in clock_nets for _, net in netlist.inputs[name]):
                self.clock_cells[name] = []

    def assign_clock_cells(self):
        # A clock cell goes with most of the always-on sinks below it. One
        # without sinks is left to connectivity, which takes its driver.
        for cell, sinks in self.clock_cells.items():
            if cell in self.named or cell in self.lane:
                continue
            votes = Counter(self.unit[sink] for sink in sinks if self.unit[sink] != LANE)
            if votes:
                self.unit[cell] = pick(votes)
            elif sinks:
                self.unit[cell] = "clock feed of the lane gates"

    def assign_by_connectivity(self):
        # Buffers and inverters follow their driver, failing that their loads;
        # other logic follows its loads, failing that its drivers. Loads and
        # drivers in the lane domain carry no vote for an always-on cell.
        netlist = self.netlist
        sys.setrecursionlimit(20000)
        visiting = set()
        unresolved = set()

        def drivers(name):
            return [netlist.driver.get(net, (None, None))[0] for _, net in netlist.inputs[name]]

        def loads(name):
            return [load for _, net in netlist.outputs[name] for load, _ in netlist.loads.get(net, [])]

        def resolve(name):
            if name is None:
                return None
            if name in self.unit:
                return self.unit[name]
            if name in visiting or name in unresolved:
                return None
            visiting.add(name)
            sides = (drivers, loads) if self.kind[name] in ("buffer", "inverter") else (loads, drivers)
            result = None
            for side in sides:
                votes = Counter()
                for neighbor in side(name):
                    unit = resolve(neighbor)
                    if unit and unit not in (LANE, UNASSIGNED):
                        votes[unit] += 1
                if votes:
                    result = pick(votes)
                    break
            visiting.discard(name)
            if result:
                self.unit[name] = result
            else:
                unresolved.add(name)
            return result

        # second pass after loops
        for attempt in range(2):
            unresolved.clear()
            for name in netlist.master:
                if name not in self.unit:
                    resolve(name)
        for name in netlist.master:
            self.unit.setdefault(name, UNASSIGNED)

    def power_kind(self, name):
        kind = self.kind[name]
        if kind == "macro":
            return "sram"
        if name in self.clock_cells:
            return "clock"
        if kind == "register":
            return "register"
        return "data"


def pick(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def register_of(name):
    head, _, last = SUFFIX.sub("", name).rpartition(".")
    return (head + "." if head else "") + BIT.sub("", last)


def only_cells(design, flops):
    return sorted(cell for cell, sinks in design.clock_cells.items()
                  if sinks and cell not in design.lane and set(sinks) <= flops)


def vdd_total(design, report):
    return report["groups"]["Total"][3] - math.fsum(report["instances"][name][3] for name in design.lane)


def check_report(design, report):
    names = set(report["instances"])
    missing = sorted(set(design.netlist.master) - names)
    if missing:
        more = f" (and {len(missing) - 1} more)" if len(missing) > 1 else ""
        fail(f"{report['path']}: instance {missing[0]} of the netlist has no line in the report{more}")
    extra = sorted(names - set(design.netlist.master))
    if extra:
        fail(f"{report['path']}: instance {extra[0]} is not in the netlist")

    # kinds against the timer's groups
    ours = defaultdict(float)
    for name, (internal, switching, leakage, total) in report["instances"].items():
        kind = design.power_kind(name)
        ours[kind] += internal if kind == "register" else internal + switching
    groups = report["groups"]
    for kind, group, theirs in (("clock", "Clock", groups["Clock"][0] + groups["Clock"][1]),
                                ("register", "Sequential", groups["Sequential"][0]),
                                ("sram", "Macro", groups["Macro"][0] + groups["Macro"][1])):
        if abs(ours[kind] - theirs) > TOLERANCE_W:
            fail(f"{report['path']}: {kind} power {ours[kind] * 1e3:.4f} mW, "
                 f"the timer's {group} group {theirs * 1e3:.4f} mW")


def split_power(design, report):
    table = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    for name, (internal, switching, leakage, _) in report["instances"].items():
        if name in design.lane:
            continue
        row = table[design.unit[name]]
        kind = design.power_kind(name)
        if kind == "register":
            row["register"] += internal
            row["data"] += switching
        else:
            row[kind] += internal + switching
        row["sram leakage" if kind == "sram" else "cell leakage"] += leakage

    total = vdd_total(design, report)
    kinds = math.fsum(row[kind] for row in table.values() for kind in KINDS)
    units = math.fsum(math.fsum(row.values()) for row in table.values())
    print(f"power_units: {report['name']}: design {report['groups']['Total'][3] * 1e3:.4f} mW, VDD "
          f"{total * 1e3:.4f} mW, kinds add to {kinds * 1e3:.4f} mW, units to {units * 1e3:.4f} mW")
    if abs(kinds - total) > TOLERANCE_W or abs(units - total) > TOLERANCE_W:
        fail(f"{report['path']}: kinds add to {kinds * 1e3:.4f} mW and units to {units * 1e3:.4f} mW, "
             f"the design total on VDD is {total * 1e3:.4f} mW")
    return table


def list_table(out, caption, header, rows):
    out.append(f".. list-table:: {caption}")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    out.append("")


def parse_set(text):
    found = re.match(r"^(\w+)=([\w.\[\]*]+):([\w.,\[\]]+)$", text)
    if not found:
        fail(f"register set '{text}' is not NAME=UNIT:REGISTER,REGISTER")
    return found.group(1), found.group(2), found.group(3).split(",")


class Activity:
    def __init__(self, design, toggles, cycles):
        self.netlist = design.netlist
        self.toggles = toggles
        self.cycles = cycles

    def rate(self, net):
        return self.toggles[net] / self.cycles if net in self.toggles else None

    def data_net(self, name):
        return next((net for pin, net in self.netlist.inputs[name] if pin == "D"), None)

    def mean(self, nets):
        rates = [self.rate(net) for net in nets]
        if not rates or None in rates:
            return None
        return sum(rates) / len(rates)


def unit_tables(out, design, reports, unit_order):
    for report in reports:
        table = split_power(design, report)
        rows = []
        for unit in unit_order:
            if unit in table:
                label = f"{unit} ({design.modules[unit]})" if unit in design.modules else unit
                rows.append([label] + [mw(table[unit][kind]) for kind in KINDS] + [mw(math.fsum(table[unit].values()))])
        totals = [math.fsum(row[kind] for row in table.values()) for kind in KINDS]
        rows.append(["total"] + [mw(value) for value in totals] + [mw(math.fsum(totals))])
        list_table(out, f"VDD power in mW by unit and kind, {report['name']} (window {report['case']}, "
                        f"{report['window'][0]:.1f} to {report['window'][1]:.1f} ns)",
                   ["Unit"] + list(KIND_LABELS) + ["Total"], rows)
        lane = report["groups"]["Total"][3] - vdd_total(design, report)
        out.append(f"- design total {mw(report['groups']['Total'][3])} mW, of which {LANE} {mw(lane)} mW "
                   f"({len(design.lane)} instances), VDD {mw(vdd_total(design, report))} mW")
        out.append("")


def flop_table(out, design, unit_order, vdd_flops):
    roots = sorted({design.root[name] for name in vdd_flops})
    entries = defaultdict(lambda: {"cells": 0, "connected": 0, "flops": 0, "gated": 0, "roots": Counter()})
    for name, unit in design.unit.items():
        if name not in design.lane:
            entries[unit]["cells"] += 1
            entries[unit]["connected"] += name not in design.named
    for name in vdd_flops:
        entry = entries[design.unit[name]]
        entry["flops"] += 1
        entry["gated"] += bool(design.gates[name])
        entry["roots"][design.root[name]] += 1
    rows = []
    for unit in unit_order + ["total"]:
        if unit == "total":
            entry = {"cells": sum(each["cells"] for each in entries.values()),
                     "connected": sum(each["connected"] for each in entries.values()),
                     "flops": len(vdd_flops), "gated": sum(bool(design.gates[name]) for name in vdd_flops),
                     "roots": Counter(design.root[name] for name in vdd_flops)}
        elif unit in entries:
            entry = entries[unit]
        else:
            continue
        share = f"{100.0 * entry['gated'] / entry['flops']:.0f}%" if entry["flops"] else "-"
        rows.append([unit, str(entry["cells"]), str(entry["connected"]), str(entry["flops"]), str(entry["gated"]),
                     share] + [str(entry["roots"][root]) for root in roots])
    list_table(out, "VDD cells and flops by unit: cells placed by connectivity, flops behind a clock gate, "
                    "flops by clock root",
               ["Unit", "Cells", "By connectivity", "Flops", "Gated", "Share"] + [f"On {root}" for root in roots], rows)


def register_table(out, design, idle, activity, registers, period):
    free = []
    for (unit, register), names in registers.items():
        if any(design.gates[name] for name in names):
            continue
        power = idle["instances"]
        internal = math.fsum(power[name][0] for name in names)
        switching = math.fsum(power[name][1] for name in names)
        cells = only_cells(design, set(names))
        clock = math.fsum(sum(power[cell][:3]) for cell in cells)
        data = activity.mean([activity.data_net(name) for name in names])
        output = activity.mean([net for name in names for _, net in design.netlist.outputs[name]])
        short = register[len(unit) + 1:] if register.startswith(unit + ".") else register
        free.append({"unit": unit, "register": short,
                     "enable": any(ENABLE.search(name) for name in names), "flops": names, "internal": internal,
                     "switching": switching, "cells": cells, "clock": clock, "data": data, "output": output})
    free.sort(key=lambda item: (-(item["internal"] + item["switching"]), item["register"]))
    rows = []
    for item in free:
        rows.append([item["unit"], item["register"], str(len(item["flops"])), "yes" if item["enable"] else "no",
                     uw(item["internal"]), uw(item["switching"]), f"{len(item['cells'])}, {uw(item['clock'])}",
                     "-" if item["data"] is None else f"{item['data']:.3f}",
                     "-" if item["output"] is None else f"{item['output']:.3f}"])
    list_table(out, f"VDD registers that load in every cycle, by power in {idle['name']} (uW), with the clock "
                    f"cells that serve only them and the mean toggles of a bit's D and output net per "
                    f"{period:g} ns cycle",
               ["Unit", "Register", "Bits", "Enable", "Flop internal", "Output nets", "Own clock cells", "D toggles",
                "Q toggles"], rows)
    out.append(f"- {len(free)} registers, {sum(len(item['flops']) for item in free)} flops, "
               f"{mw(math.fsum(item['internal'] + item['switching'] + item['clock'] for item in free))} mW "
               f"with their own clock cells")
    out.append("")
    return free


def set_groups(design, sets):
    # clock cells shared only by sets
    owner = {flop: name for name, (_, _, flops) in sets.items() for flop in flops}
    groups = {name: [name] for name in sets}
    label = {}
    for cell, sinks in design.clock_cells.items():
        if not sinks or cell in design.lane or any(sink not in owner for sink in sinks):
            continue
        touched = sorted({owner[sink] for sink in sinks}, key=list(sets).index)
        label[cell] = "+".join(touched)
        groups.setdefault(label[cell], touched)
    return groups, label, owner


def subtree_table(out, design, reports, sets, groups):
    rows = []
    for group, names in groups.items():
        flops = set().union(*(sets[name][2] for name in names))
        cells = only_cells(design, flops)
        for report in reports:
            power = report["instances"]
            clock = math.fsum(sum(power[cell][:3]) for cell in cells)
            internal = math.fsum(power[flop][0] for flop in flops)
            switching = math.fsum(power[flop][1] for flop in flops)
            leakage = math.fsum(power[flop][2] for flop in flops)
            rows.append([group, report["name"], str(len(flops)), str(len(cells)), uw(clock), uw(internal),
                         uw(switching), uw(leakage), uw(clock + internal + switching + leakage)])
    list_table(out, "Clock subtrees of register sets in uW: the clock buffers and gates that drive only the "
                    "set's flops, and the flops",
               ["Set", "Report", "Flops", "Clock cells", "Clock cells power", "Flop internal", "Output nets",
                "Flop leakage", "Total"], rows)
    for name, (unit, registers, _) in sets.items():
        out.append(f"- {name}: {unit} {', '.join(registers)}")
    out.append("")


def shared_clock_cells(design):
    return {cell for cell, sinks in design.clock_cells.items()
            if cell not in design.lane and len({design.unit[sink] for sink in sinks}) > 1}


def parts_table(out, design, report, sets, groups, label, owner, unit_order, trunk):
    parts = defaultdict(float)
    for name, (internal, switching, leakage, _) in report["instances"].items():
        if name in design.lane:
            continue
        if design.power_kind(name) == "sram":
            parts["SRAM access"] += internal + switching
            parts["SRAM leakage"] += leakage
            continue
        parts["cell leakage"] += leakage
        if name in owner:
            parts[f"set {owner[name]}"] += internal + switching
        elif name in label:
            parts[f"set {label[name]}"] += internal + switching
        elif name in trunk:
            parts["clock trunk shared by units"] += internal + switching
        else:
            unit = design.unit[name]
            parts[unit if unit == UNASSIGNED else f"rest of {unit}"] += internal + switching
    total = math.fsum(parts.values())
    if abs(total - vdd_total(design, report)) > TOLERANCE_W:
        fail(f"{report['path']}: the parts add to {total * 1e3:.4f} mW, "
             f"VDD is {vdd_total(design, report) * 1e3:.4f} mW")
    order = [f"set {group}" for group in groups] + [f"rest of {unit}" for unit in unit_order if unit != UNASSIGNED] \
        + [UNASSIGNED, "clock trunk shared by units", "SRAM access", "SRAM leakage", "cell leakage"]
    rows = [[part, mw(parts[part]), f"{100.0 * parts[part] / total:.1f}%"] for part in order if part in parts]
    rows.append(["total", mw(total), "100.0%"])
    list_table(out, f"Where the VDD power of {report['name']} goes, in mW: register sets with the clock cells that "
                    f"serve only them, the rest of each unit without leakage, and the clock trunk shared by units",
               ["Part", "Power", "Share"], rows)


def fit(samples):
    # power = a + b * data toggles + c * output toggles
    sums = [[0.0] * 4 for _ in range(3)]
    for data, output, power in samples:
        row = (1.0, data, output)
        for i in range(3):
            for j in range(3):
                sums[i][j] += row[i] * row[j]
            sums[i][3] += row[i] * power
    for i in range(3):
        pivot = max(range(i, 3), key=lambda r: abs(sums[r][i]))
        sums[i], sums[pivot] = sums[pivot], sums[i]
        if abs(sums[i][i]) < 1e-30:
            fail("the running flops' toggles do not vary enough to fit their internal power")
        for r in range(3):
            if r != i:
                factor = sums[r][i] / sums[i][i]
                sums[r] = [a - factor * b for a, b in zip(sums[r], sums[i])]
    return [sums[i][3] / sums[i][i] for i in range(3)]


class Enables:
    def __init__(self, design, idle, activity):
        self.design = design
        self.power = idle["instances"]
        self.activity = activity
        netlist = design.netlist
        vdd = [name for name in design.sinks if design.kind[name] == "register" and name not in design.lane]
        self.vdd_flops = vdd

        # Flop internal power against its D and output toggles, fitted over
        # the flops of the commonest cell whose clock runs at full rate.
        self.master = Counter(netlist.master[name] for name in vdd).most_common(1)[0][0]
        full = max(activity.rate(netlist.pin_net(name, "CLK")) or 0.0 for name in vdd)
        samples = []
        for name in vdd:
            data = activity.rate(activity.data_net(name))
            output = activity.mean([net for _, net in netlist.outputs[name]])
            clock = activity.rate(netlist.pin_net(name, "CLK"))
            if netlist.master[name] == self.master and None not in (data, output, clock) and clock >= 0.99 * full:
                samples.append((data, output, self.power[name][0]))
        if len(samples) < 10:
            fail(f"only {len(samples)} {self.master} flops with running clocks and recorded pins to fit")
        self.samples = len(samples)
        self.still_pins, self.per_data, self.per_output = fit(samples)

        # A shut gate still runs its clock pin, so each new enable costs
        # the median of the shut gates here.
        shut = sorted(sum(self.power[name][:3]) for name in design.clock_cells
                      if design.kind[name] == "gate" and name not in design.lane
                      and all(activity.rate(net) == 0 for _, net in netlist.outputs[name]))
        if not shut:
            fail("no shut clock gate on VDD in the idle window to cost a new one")
        self.gate_cost = shut[len(shut) // 2]

    def estimate(self, flops, enables):
        design = self.design
        netlist = design.netlist
        activity = self.activity
        power = self.power
        cells = only_cells(design, flops)

        # Logic goes still when each input is a held output, an output of
        # logic already still, or a net that does not toggle in the window.
        still = {net for flop in flops for _, net in netlist.outputs[flop]}
        cone = set()
        queue = list(still)
        while queue:
            net = queue.pop()
            for load, _ in netlist.loads.get(net, []):
                if load is None or load in cone or load in design.lane or load in design.clock_cells \
                        or design.kind[load] not in ("logic", "buffer", "inverter"):
                    continue
                if all(each in still or activity.rate(each) == 0 for _, each in netlist.inputs[load]):
                    cone.add(load)
                    for _, each in netlist.outputs[load]:
                        if each not in still:
                            still.add(each)
                            queue.append(each)

        def data_part(name):
            return self.per_data * (activity.rate(activity.data_net(name)) or 0.0)

        kept = math.fsum(data_part(flop) for flop in flops if activity.data_net(flop) not in still)
        fed = [name for name in self.vdd_flops if name not in flops and activity.data_net(name) in still]
        parts = {
            "clock": math.fsum(sum(power[cell][:2]) for cell in cells),
            "flops": math.fsum(power[flop][0] for flop in flops) - kept,
            "outputs": math.fsum(power[flop][1] for flop in flops),
            "cone": math.fsum(sum(power[name][:2]) for name in cone),
            "fed": math.fsum(data_part(name) for name in fed),
            "gates": -enables * self.gate_cost,
        }
        parts["saving"] = math.fsum(parts.values())
        counts = {"clock": len(cells), "flops": len(flops), "outputs": len(flops), "cone": len(cone),
                  "fed": len(fed), "gates": enables}
        return parts, counts, kept


def enable_table(out, design, idle, activity, sets, chosen, free, trunk):
    enables = Enables(design, idle, activity)
    columns = [[name] for name in chosen] + ([chosen] if len(chosen) > 1 else [])
    results = []
    for names in columns:
        flops = set().union(*(sets[name][2] for name in names))
        results.append(enables.estimate(flops, len(names)))
    labels = (("clock", "clock cells that serve only these flops"),
              ("flops", "flop internal power, less what the D pins keep"),
              ("outputs", "flop output nets"),
              ("cone", "logic that goes still with the outputs"),
              ("fed", "D pins of other flops fed by that logic"),
              ("gates", f"one new clock gate an enable, {uw(enables.gate_cost)} uW when shut"),
              ("saving", "saving"))
    rows = []
    for key, text in labels:
        rows.append([text] + [f"{uw(parts[key])} ({counts[key]})" if key in counts else uw(parts[key])
                              for parts, counts, _ in results])
    list_table(out, f"Load enables: estimated VDD saving in {idle['name']} in uW (cells)",
               ["Part"] + ["+".join(names) for names in columns], rows)

    total = vdd_total(design, idle)
    saving = results[-1][0]["saving"]
    flops = set().union(*(sets[name][2] for name in chosen))
    leakage = math.fsum(values[2] for name, values in idle["instances"].items() if name not in design.lane)
    trunk_power = math.fsum(sum(idle["instances"][cell][:2]) for cell in trunk)
    others = [item for item in free if not set(item["flops"]) & flops]
    out.append(f"- flop internal power fitted over {enables.samples} running {enables.master} flops: "
               f"{uw(enables.still_pins)} uW with still pins, {uw(enables.per_data)} uW per D toggle a cycle, "
               f"{uw(enables.per_output)} uW per output toggle a cycle")
    out.append(f"- D pins that still see their input data keep {uw(results[-1][2])} uW of the flops' internal power")
    out.append(f"- VDD {mw(total)} mW, about {mw(total - saving)} mW with all these enables "
               f"({100.0 * saving / total:.1f}% less)")
    out.append(f"- out of reach of these registers: leakage {mw(leakage)} mW, clock trunk shared by units "
               f"{mw(trunk_power)} mW, {len(others)} other registers that load every cycle "
               f"{mw(math.fsum(item['internal'] + item['switching'] + item['clock'] for item in others))} mW "
               f"with their own clock cells")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Always-on power by unit and kind. The first report is the idle "
                                                 "window that the register table and the estimate read.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="the top module's source, for its unit instances")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top", default="grep_engine")
    parser.add_argument("--saif", required=True, help="activity of the first report's window")
    parser.add_argument("--scope", required=True, help="the design's instance path in the SAIF, such as tb/dut")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--set", dest="sets", action="append", default=[],
                        help="NAME=UNIT:REGISTER,... for the clock subtree figure")
    parser.add_argument("--enable", default="", help="comma-separated set names for the load enable estimate")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    reports = [read_report(path) for path in args.reports]
    idle = reports[0]
    duration, toggles = read_saif(args.saif, args.scope.split("/"))
    if abs(duration / 1000.0 - idle["window"][2]) > 0.01:
        fail(f"{args.saif} lasts {duration / 1000.0} ns, the window of {idle['path']} {idle['window'][2]} ns")
    design = Design(args)
    for report in reports:
        check_report(design, report)
    activity = Activity(design, toggles, duration / (args.period_ns * 1000.0))

    unit_order = design.units + sorted(set(design.unit.values()) - set(design.units) - {LANE, UNASSIGNED}) \
        + [UNASSIGNED]
    vdd_flops = [name for name, kind in design.sinks.items() if kind == "register" and name not in design.lane]
    registers = defaultdict(list)
    for name in vdd_flops:
        registers[(design.unit[name], register_of(name))].append(name)

    sets = {}
    for text in args.sets:
        name, unit, names = parse_set(text)
        if name in sets:
            fail(f"register set {name} given twice")
        flops = []
        for register in names:
            found = registers.get((unit, f"{unit}.{register}"))
            if not found:
                fail(f"register set {name}: no VDD flop of register {register} in {unit}")
            flops += found
        if any(flop in other for _, _, other in sets.values() for flop in flops):
            fail(f"register set {name} shares flops with an earlier set")
        sets[name] = (unit, names, set(flops))
    chosen = [name for name in args.enable.split(",") if name]
    for name in chosen:
        if name not in sets:
            fail(f"--enable names {name}, which no --set defines")

    folders = " ".join(sorted({os.path.dirname(report["path"]) for report in reports}))
    command = " ".join(["scripts/power_units.py"] + [report["name"] for report in reports])
    out = [f".. generated by make power-units ({command}) from the reports in {folders}", ""]
    unit_tables(out, design, reports, unit_order)
    flop_table(out, design, unit_order, vdd_flops)
    free = register_table(out, design, idle, activity, registers, args.period_ns)
    trunk = shared_clock_cells(design)
    if sets:
        groups, label, owner = set_groups(design, sets)
        subtree_table(out, design, reports, sets, groups)
        for report in reports:
            parts_table(out, design, report, sets, groups, label, owner, unit_order, trunk)
    if chosen:
        enable_table(out, design, idle, activity, sets, chosen, free, trunk)

    elements = sorted({re.sub(r"\[\d+\]", "[N]", element) for element in read_lane_elements(args.upf)})
    out.append(f"- The {LANE} instances are the members of the layout's {LANE} group. The group must hold every "
               f"instance named under the UPF's elements ({', '.join(elements)}) and exactly the cells on VDD_LANE. "
               f"{len(design.unnamed_lane)} of its cells carry no unit name.")
    out.append("- A cell without a unit name goes with most of the VDD flops and SRAMs below it if it is on a "
               "clock net, with its driver if it is a buffer or inverter, and with its loads if it is other logic. "
               "Each then falls back on the other side.")
    unassigned = sorted(name for name, unit in design.unit.items() if unit == UNASSIGNED)
    if unassigned:
        out.append(f"- {len(unassigned)} cells stay unassigned, such as {', '.join(unassigned[:4])}.")
    out.append("")

    text = "\n".join(out)
    temporary = f"{args.output}.{os.getpid()}.tmp"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    print(text, end="")


if __name__ == "__main__":
    main()
