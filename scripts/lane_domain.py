#!/usr/bin/env python3
"""Prepare the isolation bench for one design. For a netlist, PD_LANE cells
are swapped for switched variants whose outputs are X while the bench's lane
rail is off and whose flops and SRAMs lose their contents; a copy of the
netlist under another name keeps its rail as the reference."""
import argparse
import glob
import os
import re
import sys

LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane[./]")
CLAMP_NAME = re.compile(r"[./]u_clamp[./]")
CLAMPED = ["lane_hit_valid", "lane_block_done", "lane_slot_free", "lane_busy"]
TOP = "grep_engine"
REFERENCE_TOP = "grep_engine_rail_on"
RAIL = "lane_rail::powered"


def fail(message):
    sys.exit(f"lane_domain: {message}")


def reference(name, top="dut"):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f"{top}.{name}"
    return f"{top}.\\{name} "


class Model:
    def __init__(self):
        self.order = []
        self.width = {}
        self.direction = {}
        self.notifier = False
        self.registers = False
        self.memory = None

    def outputs(self):
        return [pin for pin in self.order if self.direction[pin] == "output"]


def read_models(paths):
    models = {}
    for path in paths:
        module = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = models.setdefault(found.group(1), Model())
                    continue
                if module is None:
                    continue
                if re.match(r"\s*endmodule\b", line):
                    module = None
                    continue
                found = re.match(r"\s*(input|output)\s+(?:reg\s+)?(?:\[(\d+):0\]\s*)?([\w\s,]+);", line)
                if found:
                    for pin in found.group(3).split(","):
                        pin = pin.strip()
                        module.order.append(pin)
                        module.direction[pin] = found.group(1)
                        module.width[pin] = int(found.group(2)) + 1 if found.group(2) else 1
                    continue
                if re.match(r"\s*reg\s+notifier\s*;", line):
                    module.notifier = True
                    continue
                found = re.match(r"\s*reg\s+\[(\d+):0\]\s+mem\s*\[0:(\d+)\]\s*;", line)
                if found:
                    module.memory = int(found.group(2)) + 1
                    continue
                if re.search(r"\breg\b|\bprimitive\b", line):
                    module.registers = True
    return models


def cell_models(model_dir, macro_paths):
    files = glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {model_dir}")
    if not macro_paths:
        fail("no SRAM models")
    models = read_models(files + macro_paths)
    # twins of other threshold flavours have the same pins
    for name in list(models):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                models[name[:-1] + flavour] = models[name]
    return models


def netlist_body(text, path):
    body = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module {TOP} in {path}")
    return body


INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\((.*?)\)\s*;)", re.S | re.M)


def read_netlist(text, path):
    instances = []
    for found in INSTANCE.finditer(netlist_body(text, path).group(1)):
        master, name, pins = found.group(2), found.group(4), found.group(6)
        if master in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2)
        instances.append((master, name, connections))
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def def_group(path, group):
    members = []
    text = open(path).read()
    section = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no GROUPS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-" and words[1] == group:
            members += [word.replace("\\", "") for word in words[2:] if not word.startswith("+")]
            break
    else:
        fail(f"{path} has no group {group}")
    return members


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def bits(connection):
    # nets of one pin, a bit for each name in a concatenation
    if not connection:
        return []
    return [net.strip() for net in connection.strip("{}").split(",") if net.strip()]


def lane_members(args, text, models, instances):
    patterns = [re.compile(line.strip()) for line in open(args.extra) if line.strip()] if args.extra else []
    members = set()
    for master, name, _ in instances:
        if LANE_NAME.match(name) or any(p.search(name) for p in patterns):
            members.add(name)
    if args.def_file:
        exact = set(def_group(args.def_file, "PD_LANE"))
        wild = [re.compile(re.escape(m).replace(r"\*", ".*") + "$") for m in exact if "*" in m]
        for _, name, _ in instances:
            if name in exact or any(w.match(name) for w in wild):
                members.add(name)

    # unnamed gates follow their drivers into the domain, up to the clamps
    unknown = sorted({m for m, _, _ in instances if m not in models})
    if unknown:
        fail("no pin directions for " + ", ".join(unknown[:5]))
    driver = {}
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if models[master].direction.get(pin) == "output":
                for bit in bits(net):
                    driver[bit] = name
            else:
                for bit in bits(net):
                    loads.setdefault(bit, []).append(name)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))

    # and gates that feed only the domain join it too
    def feeds_only_lane(master, pins):
        nets = [bit for pin in models[master].outputs() for bit in bits(pins.get(pin))]
        if not nets or any(net.split("[")[0] in ports for net in nets):
            return False
        sinks = [load for net in nets for load in loads.get(net, [])]
        return bool(sinks) and all(load in members for load in sinks)

    changed = True
    while changed:
        changed = False
        for master, name, pins in instances:
            if name in members or is_flop(master) or CLAMP_NAME.search(name):
                continue
            ins = [bit for pin, net in pins.items() if pin not in models[master].outputs() for bit in bits(net)]
            if any(driver.get(net) in members for net in ins) or feeds_only_lane(master, pins):
                members.add(name)
                changed = True
    return members


def switched_model(model, master):
    # The kit model stays inside, so X handling while the rail is on matches
    # the reference copy. Inputs of a cell with state go X while off, so that
    # no clock edge restores what the notifier toggle or the cleared array lost.
    stateful = model.notifier or model.memory is not None
    lines = [f"module {master}_switched ({', '.join(model.order)});"]
    for pin in model.order:
        width = f" [{model.width[pin] - 1}:0]" if model.width[pin] > 1 else ""
        lines.append(f"  {model.direction[pin]}{width} {pin};")
    for pin in model.outputs():
        width = f" [{model.width[pin] - 1}:0]" if model.width[pin] > 1 else ""
        lines.append(f"  wire{width} {pin}_powered;")
    inner = "u_macro" if model.memory is not None else "u_kit"
    connections = []
    for pin in model.order:
        if model.direction[pin] == "output":
            connections.append(f".{pin}({pin}_powered)")
        elif stateful:
            connections.append(f".{pin}({RAIL} ? {pin} : 'x)")
        else:
            connections.append(f".{pin}({pin})")
    lines.append(f"  {master} {inner} ({', '.join(connections)});")
    for pin in model.outputs():
        lines.append(f"  assign {pin} = {RAIL} ? {pin}_powered : 'x;")
    if model.notifier:
        lines.append(f"  always @(negedge {RAIL}) {inner}.notifier = {inner}.notifier !== 1'b1;")
    if model.memory is not None:
        lines.append(f"  always @(negedge {RAIL}) begin")
        lines.append(f"    for (int a = 0; a < {model.memory}; a++) {inner}.mem[a] = 'x;")
        for pin in model.outputs():
            lines.append(f"    {inner}.{pin} = 'x;")
        lines.append("  end")
    lines.append("endmodule\n")
    return "\n".join(lines)


def netlist_include(args, out):
    folder = os.path.dirname(os.path.abspath(args.output))
    models = cell_models(args.models, args.macros)
    text = open(args.netlist).read()
    instances = read_netlist(text, args.netlist)
    members = lane_members(args, text, models, instances)

    lane_cells = [(m, n, p) for m, n, p in instances if n in members]
    macros = [n for m, n, _ in lane_cells if models[m].memory is not None]
    always_on = [(m, n) for m, n, _ in instances if n not in members and is_flop(m)]
    if not any(m == "fakeram_256x128" for m, _, _ in lane_cells):
        fail("no history SRAM found in PD_LANE")
    if not always_on:
        fail("no always-on flop found")
    masters = sorted({m for m, _, _ in lane_cells})
    for master in masters:
        model = models[master]
        if model.registers and not model.notifier and model.memory is None:
            fail(f"no way to take the state of {master} when the rail is off")

    # switched outputs against the nets that the domain drives
    switched = sum(models[m].width[pin] for m, _, _ in lane_cells for pin in models[m].outputs())
    driven = set()
    for master, _, pins in lane_cells:
        for pin in models[master].outputs():
            nets = bits(pins.get(pin))
            if len(nets) == 1 and models[master].width[pin] > 1:
                nets = [f"{nets[0]}[{bit}]" for bit in range(models[master].width[pin])]
            driven.update(nets)

    # design under test: the domain's cells take their switched variants
    swaps = []

    def swap(found):
        if found.group(4).lstrip("\\") in members:
            swaps.append(found.group(4))
            return found.group(1) + found.group(2) + "_switched" + found.group(3) + found.group(4) + found.group(5)
        return found.group(0)

    body = netlist_body(text, args.netlist)
    swapped = INSTANCE.sub(swap, body.group(1))
    if len(swaps) != len(lane_cells):
        fail(f"{len(swaps)} of {len(lane_cells)} PD_LANE cells switched")
    with open(os.path.join(folder, "lane_power.v.tmp"), "w") as netlist:
        netlist.write(f"// generated by scripts/lane_domain.py from {args.netlist}\n")
        netlist.write("package lane_rail;\n  logic powered = 1'b1;\nendpackage\n\n")
        for master in masters:
            netlist.write(switched_model(models[master], master) + "\n")
        netlist.write(text[:body.start(1)] + swapped + text[body.end(1):])
    os.replace(os.path.join(folder, "lane_power.v.tmp"), os.path.join(folder, "lane_power.v"))

    # reference: the same netlist under another name, its rail kept on
    with open(os.path.join(folder, "rail_on.v.tmp"), "w") as netlist:
        netlist.write(f"// generated by scripts/lane_domain.py from {args.netlist}\n")
        netlist.write(text[:body.start()] + re.sub(rf"^module\s+{TOP}\b", f"module {REFERENCE_TOP}", body.group(0))
                      + text[body.end():])
    os.replace(os.path.join(folder, "rail_on.v.tmp"), os.path.join(folder, "rail_on.v"))

    summary = (f"{len(lane_cells)} cells in PD_LANE drive {len(driven)} nets, {switched} outputs switched, "
               f"{len(macros)} SRAMs cleared, {len(always_on)} always-on flops")
    print(f"lane_domain: {summary}")
    out.write(f"// generated by scripts/lane_domain.py: {summary}\n")
    out.write(f"`define LANE_REFERENCE {REFERENCE_TOP}\n\n")
    out.write(f'localparam string LANE_DOMAIN = "{len(driven)} lane nets";\n\n')
    out.write(f"task automatic lane_power_lost();\n  {RAIL} = 1'b0;\nendtask\n\n")
    out.write(f"task automatic lane_power_restored();\n  {RAIL} = 1'b1;\nendtask\n\n")

    out.write(f"localparam int ALWAYS_ON_POINTS = {len(always_on)};\n\n")
    out.write("function automatic int always_on_check();\n  int lost = 0;\n")
    for master, name in always_on:
        pin = "Q" if "Q" in models[master].outputs() else "QN"
        out.write(f"  if ($isunknown({reference(name)}.{pin}) && !$isunknown({reference(name, 'ref_dut')}.{pin})) begin lost++; "
                  f"if (lost <= 10) $error(\"CHECK FAIL: always-on flop {name} unknown at %0.1f ns\", $realtime); end\n")
    out.write("  return lost;\nendfunction\n")


def rtl_include(args, out):
    # the clamps' inputs stand for the lane's outputs here, since a released
    # output port that is a variable would keep its forced value
    found = re.search(r"\bLANES\s*=\s*(\d+)", open(args.package).read())
    if not found:
        fail(f"no LANES in {args.package}")
    lanes = int(found.group(1))
    out.write(f"`define LANE_REFERENCE {TOP}\n\n")
    out.write(f'localparam string LANE_DOMAIN = "the outputs of {lanes} lanes";\n\n')
    out.write("task automatic lane_power_lost();\n")
    for lane in range(lanes):
        out.write(f"  force dut.g_lane[{lane}].raw_out = 'x;\n")
        out.write(f"  for (int a = 0; a < 256; a++) dut.g_lane[{lane}].u_lane.u_history.u_macro.mem[a] = 'x;\n")
    out.write("endtask\n\ntask automatic lane_power_restored();\n")
    for lane in range(lanes):
        out.write(f"  release dut.g_lane[{lane}].raw_out;\n")
    out.write("endtask\n\n")
    out.write(f"localparam int ALWAYS_ON_POINTS = {len(CLAMPED)};\n\n")
    out.write("function automatic int always_on_check();\n  int lost = 0;\n")
    for signal in CLAMPED:
        out.write(f"  if ($isunknown(dut.{signal}) && !$isunknown(ref_dut.{signal})) begin lost++; "
                  f"if (lost <= 10) $error(\"CHECK FAIL: clamped {signal} unknown at %0.1f ns\", $realtime); end\n")
    out.write("  return lost;\nendfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist, or rtl")
    parser.add_argument("output", help="include for the bench; a netlist's two copies go beside it")
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("sim/fakeram_*.v")), help="SRAM models")
    parser.add_argument("--def", dest="def_file", help="final layout, whose PD_LANE group is added")
    parser.add_argument("--extra", help="file of further instance patterns taken as PD_LANE")
    parser.add_argument("--package", default=os.environ.get("DESIGN_PACKAGE", "rtl/grep_engine_pkg.sv"))
    args = parser.parse_args()
    temporary = args.output + ".tmp"
    with open(temporary, "w") as out:
        if args.netlist == "rtl":
            rtl_include(args, out)
        else:
            if not args.models:
                fail("--models is needed for a netlist")
            netlist_include(args, out)
    os.replace(temporary, args.output)


if __name__ == "__main__":
    main()
