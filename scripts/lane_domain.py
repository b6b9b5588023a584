#!/usr/bin/env python3
"""Write the isolation bench's include for one design: forces that take
PD_LANE to X while its rail is off, their release, and a check of every
always-on flop."""
import argparse
import glob
import os
import re
import sys

LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")
CLAMP_NAME = re.compile(r"[./]u_clamp[./]")
CLAMPED = ["lane_hit_valid", "lane_block_done", "lane_slot_free", "lane_busy"]
MACRO_OUTPUTS = {"fakeram_256x64": ["rd_out"], "fakeram_256x128": ["rd_out"]}


def fail(message):
    sys.exit(f"lane_domain: {message}")


def reference(name, top="dut"):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f"{top}.{name}"
    return f"{top}.\\{name} "


def cell_outputs(model_dir):
    outputs = dict(MACRO_OUTPUTS)
    files = glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {model_dir}")
    for path in files:
        module = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, [])
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    for pin in found.group(1).split(","):
                        outputs[module].append(pin.strip())
    # twins of other threshold flavours have the same pins
    for module in list(outputs):
        if module.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs[module[:-1] + flavour] = outputs[module]
    return outputs


def read_netlist(path):
    instances = []
    text = open(path).read()
    body = re.search(r"\bmodule\s+grep_engine\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module grep_engine in {path}")
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
    for found in pattern.finditer(body.group(1)):
        master, name, pins = found.groups()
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


def netlist_include(args, out):
    outputs = cell_outputs(args.models)
    instances = read_netlist(args.netlist)
    patterns = [re.compile(line.strip()) for line in open(args.extra)] if args.extra else []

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
    driver = {}
    for master, name, pins in instances:
        for pin in outputs.get(master, []):
            if pin in pins and pins[pin]:
                driver[pins[pin]] = name
    unknown = sorted({m for m, _, _ in instances if m not in outputs})
    if unknown:
        fail("no pin directions for " + ", ".join(unknown[:5]))
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append(name)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", open(args.netlist).read(), re.M))

    # and gates that feed only the domain join it too
    def feeds_only_lane(master, pins):
        nets = [pins[pin] for pin in outputs[master] if pins.get(pin)]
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
            ins = [net for pin, net in pins.items() if pin not in outputs[master]]
            if any(driver.get(net) in members for net in ins) or feeds_only_lane(master, pins):
                members.add(name)
                changed = True

    lane_cells = [(m, n) for m, n, _ in instances if n in members]
    macros = [n for m, n in lane_cells if m == "fakeram_256x128"]
    always_on = [(m, n) for m, n, _ in instances if n not in members and is_flop(m)]
    if not macros:
        fail("no history SRAM found in PD_LANE")
    if not always_on:
        fail("no always-on flop found")

    out.write(f"// {len(lane_cells)} cells in PD_LANE, {len(always_on)} always-on flops\n")
    out.write("task automatic lane_power_lost();\n")
    for master, name in lane_cells:
        for pin in outputs[master]:
            out.write(f"  force {reference(name)}.{pin} = 'x;\n")
        if is_flop(master) or master.startswith("ICG"):
            out.write(f"  {reference(name)}.notifier = 1'b0;\n")
    for name in macros:
        out.write(f"  for (int a = 0; a < 256; a++) {reference(name)}.mem[a] = 'x;\n")
    out.write("endtask\n\n")

    out.write("task automatic lane_power_restored();\n")
    for master, name in lane_cells:
        for pin in outputs[master]:
            out.write(f"  release {reference(name)}.{pin};\n")
    out.write("endtask\n\n")

    out.write(f"localparam int ALWAYS_ON_POINTS = {len(always_on)};\n\n")
    out.write("function automatic int always_on_check();\n  int lost = 0;\n")
    for master, name in always_on:
        pin = "Q" if "Q" in outputs[master] else "QN"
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
    parser.add_argument("output")
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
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
