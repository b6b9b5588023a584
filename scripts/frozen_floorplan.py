#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

PIN_HEADER = ["port", "direction", "side", "layer", "x_um", "y_um"]
BUMP_HEADER = ["x_um", "y_um", "net"]


class CannotRun(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun("%s not found" % path)
    if os.path.getsize(path) == 0:
        raise CannotRun("%s is empty" % path)
    return path


# rows of a map, whose position columns must hold numbers
def read_table(path, header, positions):
    with open(need_file(path), newline="") as text:
        lines = [line for line in text if not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or table[0] != header:
        raise CannotRun("%s: header is %s, expected %s" % (path, ",".join(table[0]) if table else "missing", ",".join(header)))
    rows = table[1:]
    for number, row in enumerate(rows, start=2):
        if len(row) != len(header):
            raise CannotRun("%s: row %d has %d fields, expected %d" % (path, number, len(row), len(header)))
        for column in positions:
            if row[column] and not re.fullmatch(r"-?\d+\.\d+", row[column]):
                raise CannotRun("%s: row %d has %r for %s" % (path, number, row[column], header[column]))
    if not rows:
        raise CannotRun("%s has no rows" % path)
    return rows


# units, die area and regions, from the head of a DEF or from a reference excerpt
def read_regions(path):
    units = None
    die = None
    regions = None
    ended = False
    statement = []
    with open(need_file(path)) as text:
        for line in text:
            if regions is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(word) for word in line.split() if re.fullmatch(r"-?\d+", word))
                elif line.startswith("REGIONS"):
                    regions = {}
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["END", "REGIONS"]:
                ended = True
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise CannotRun("%s: cannot parse the region statement %s" % (path, " ".join(statement)))
            name = statement[1]
            numbers = []
            kind = ""
            index = 2
            while index < len(statement) - 1:
                word = statement[index]
                if word == "+" and statement[index + 1] == "TYPE":
                    kind = statement[index + 2]
                    index += 3
                    continue
                if re.fullmatch(r"-?\d+", word):
                    numbers.append(int(word))
                elif word not in ("(", ")"):
                    raise CannotRun("%s: cannot parse region %s at %r" % (path, name, word))
                index += 1
            if not numbers or len(numbers) % 4:
                raise CannotRun("%s: region %s has no whole box" % (path, name))
            boxes = tuple(sorted((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                                 for x0, y0, x1, y1 in zip(*[iter(numbers)] * 4)))
            regions[name] = (boxes, kind)
            statement = []
    if units is None or die is None or len(die) != 4:
        raise CannotRun("%s has no units or die area" % path)
    if regions is None:
        raise CannotRun("%s has no REGIONS section" % path)
    if statement or not ended:
        raise CannotRun("%s: the REGIONS section is cut short" % path)
    return units, die, regions


def microns(values, units):
    return "(%s)" % ", ".join("%.3f" % (value / units) for value in values)


def region_text(region, units):
    boxes, kind = region
    text = " and ".join("%s to %s" % (microns(box[:2], units), microns(box[2:], units)) for box in boxes)
    return text + (" %s" % kind.lower() if kind else "")


def check_pins(reference, path, release, report):
    expected = read_table(os.path.join(reference, "pin_map.csv"), PIN_HEADER, (4, 5))
    found = read_table(path, PIN_HEADER, (4, 5))
    expected = {row[0]: row[1:] for row in expected}
    found_ports = {}
    for row in found:
        if row[0] in found_ports:
            report.append("%s is listed twice" % row[0])
        found_ports[row[0]] = row[1:]

    def where(fields):
        direction, side, layer, x, y = fields
        if side == "bumps":
            return "on the bumps, %s" % layer
        return "%s %s (%s, %s)" % (side, layer, x, y)

    for port in sorted(set(expected) | set(found_ports)):
        if port not in found_ports:
            report.append("%s: missing, %s has it %s" % (port, release, where(expected[port])))
        elif port not in expected:
            report.append("%s: %s, a port that %s does not have" % (port, where(found_ports[port]), release))
        elif found_ports[port] != expected[port]:
            if found_ports[port][0] != expected[port][0]:
                report.append("%s: direction %s, %s has %s" % (port, found_ports[port][0], release, expected[port][0]))
            else:
                report.append("%s: %s, %s has %s" % (port, where(found_ports[port]), release, where(expected[port])))
    return "%d ports" % len(found_ports)


def check_bumps(reference, path, release, report):
    expected = read_table(os.path.join(reference, "bump_map.csv"), BUMP_HEADER, (0, 1))
    found = read_table(path, BUMP_HEADER, (0, 1))
    for number, (row, twin) in enumerate(zip(found, expected), start=1):
        if row != twin:
            report.append("bump %d: (%s, %s) %s, %s has (%s, %s) %s" % (number, *row, release, *twin))
    for number, row in enumerate(found[len(expected):], start=len(expected) + 1):
        report.append("bump %d: (%s, %s) %s, beyond the %d bumps of %s" % (number, *row, len(expected), release))
    for number, row in enumerate(expected[len(found):], start=len(found) + 1):
        report.append("bump %d: missing, %s has (%s, %s) %s" % (number, release, *row))
    return "%d bumps" % len(found)


def check_regions(reference, path, release, report):
    units, die, regions = read_regions(os.path.join(reference, "regions.def"))
    found_units, found_die, found_regions = read_regions(path)
    scale = found_units / units
    die = tuple(round(value * scale) for value in die)
    regions = {name: (tuple(tuple(round(value * scale) for value in box) for box in boxes), kind)
               for name, (boxes, kind) in regions.items()}
    if found_die != die:
        report.append("die %s to %s, %s has %s to %s" % (microns(found_die[:2], found_units), microns(found_die[2:], found_units),
                                                      release, microns(die[:2], found_units), microns(die[2:], found_units)))
    for name in sorted(set(regions) | set(found_regions)):
        if name not in found_regions:
            report.append("region %s: missing, %s has %s" % (name, release, region_text(regions[name], found_units)))
        elif name not in regions:
            report.append("region %s: %s, a region that %s does not have" % (name, region_text(found_regions[name], found_units), release))
        elif found_regions[name] != regions[name]:
            report.append("region %s: %s, %s has %s" % (name, region_text(found_regions[name], found_units), release,
                                                         region_text(regions[name], found_units)))
    lane = found_regions.get("PD_LANE")
    return "%d regions, PD_LANE %s" % (len(found_regions), region_text(lane, found_units) if lane else "missing")


def release_name(reference):
    with open(need_file(os.path.join(reference, "regions.def"))) as text:
        first = text.readline()
    match = re.match(r"# (release \S+)", first)
    if not match:
        raise CannotRun("%s: the first line does not name the release" % os.path.join(reference, "regions.def"))
    return match.group(1)


def check(args):
    release = release_name(args.reference)
    failed = []
    for name, step, path in (("pin-map", check_pins, args.pin_map), ("bump-map", check_bumps, args.bump_map),
                             ("regions", check_regions, args.def_file)):
        report = []
        summary = step(args.reference, path, release, report)
        if report:
            failed.append(name)
            print("check %s: FAIL, %d difference%s from %s in %s" % (name, len(report), "" if len(report) == 1 else "s",
                                                                  release, path))
            for line in report:
                print("  " + line)
        else:
            print("check %s: PASS, %s as in %s" % (name, summary, release))
    if failed:
        print("frozen-floorplan: FAIL, %s %s from %s" % (" and ".join(failed), "differs" if len(failed) == 1 else "differ", release))
        return 1
    print("frozen-floorplan: PASS, pins, bumps and regions as in %s" % release)
    return 0


def reference(args):
    digest = hashlib.md5()
    with open(need_file(args.def_file), "rb") as text:
        for block in iter(lambda: text.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != args.md5:
        raise CannotRun("%s has md5 %s, not %s's %s" % (args.def_file, digest.hexdigest(), args.release, args.md5))
    origin = "# %s (commit %s, final DEF md5 %s), generated from its build by make frozen-reference\n" % (
        args.release, args.commit, digest.hexdigest())
    os.makedirs(args.out, exist_ok=True)
    for path, header, positions, name in ((args.pin_map, PIN_HEADER, (4, 5), "pin_map.csv"),
                                          (args.bump_map, BUMP_HEADER, (0, 1), "bump_map.csv")):
        rows = read_table(path, header, positions)
        with open(os.path.join(args.out, name), "w", newline="") as text:
            text.write(origin)
            writer = csv.writer(text, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
    read_regions(args.def_file)
    with open(args.def_file) as source, open(os.path.join(args.out, "regions.def"), "w") as text:
        text.write(origin)
        copying = False
        for line in source:
            words = line.split()
            if words[:1] in (["UNITS"], ["DIEAREA"]):
                text.write(line)
            elif words[:1] == ["REGIONS"]:
                copying = True
            if copying:
                text.write(line)
                if words[:2] == ["END", "REGIONS"]:
                    break
    print("frozen-reference: %s written from %s" % (", ".join(os.path.join(args.out, name) for name in
                                                             ("pin_map.csv", "bump_map.csv", "regions.def")), args.def_file))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["check", "reference"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-map", required=True)
    parser.add_argument("--bump-map", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--out")
    parser.add_argument("--release")
    parser.add_argument("--commit")
    parser.add_argument("--md5")
    args = parser.parse_args()
    needed = {"check": ["reference"], "reference": ["out", "release", "commit", "md5"]}[args.step]
    missing = [name for name in needed if not getattr(args, name)]
    if missing:
        parser.error("%s needs %s" % (args.step, ", ".join("--" + name for name in missing)))
    try:
        return check(args) if args.step == "check" else reference(args)
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print("frozen-%s: FAIL, cannot run: %s" % ("floorplan" if args.step == "check" else "reference", error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
