#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VDD_LANE", "VSS")


class Unreadable(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Unreadable("%s not found" % path)
    if os.path.getsize(path) == 0:
        raise Unreadable("%s is empty" % path)
    return path


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Unreadable("%s: no line matching %r" % (where, pattern))
    return found


# sign-off report

def read_report(path, def_path):
    try:
        report = json.load(open(need_file(path)))
    except json.JSONDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))
    try:
        checks = report["checks"]
        figures = report["figures"]
        ir_items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
        power_items = {item["name"]: item["text"] for item in checks["power"]["items"]}
        power_notes = checks["power"]["notes"]
        die = (float(figures["die_width_um"]), float(figures["die_height_um"]))
        inputs = report["inputs"]
        ir_status = checks["ir"]["status"]
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable("%s: missing %s" % (path, error))

    # the layout of the run must be the one beside it
    digest = hashlib.sha256(open(need_file(def_path), "rb").read()).hexdigest()
    recorded = [value for name, value in inputs.items() if os.path.basename(name) == os.path.basename(def_path)]
    if not recorded:
        raise Unreadable("%s does not list %s among its inputs" % (path, def_path))
    if digest not in recorded:
        raise Unreadable("%s is not the DEF that %s was run on" % (def_path, path))

    found = match(r"^([\d.]+) mW on the run (?:test=)?(\S+), mode (\S+), corner (\S+)$", power_items.get("total", ""), path + " power/total")
    run = {"power_mw": float(found.group(1)), "test": found.group(2), "mode": found.group(3), "corner": found.group(4)}
    window = None
    for note in power_notes:
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups())
    if window is None:
        raise Unreadable("%s: no activity window among the power notes" % path)
    run["window"] = window
    run["estimate"] = any("estimate" in note for note in power_notes)
    run["ir_status"] = ir_status

    drops = {}
    for rail in RAILS:
        text = ir_items.get("drop/" + rail)
        if text is None:
            raise Unreadable("%s: no IR item drop/%s" % (path, rail))
        found = match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$",
                      text, path + " drop/" + rail)
        drops[rail] = {"percent": float(found.group(1)), "limit_percent": float(found.group(2)),
                       "mv": float(found.group(3)), "instance": found.group(4),
                       "x": float(found.group(5)), "y": float(found.group(6))}
    return die, run, drops


# solver output of one rail

def read_log(path, rail):
    text = open(need_file(path)).read()
    if "SCRIPT FINISHED" not in text:
        raise Unreadable("%s: the analysis did not finish" % path)
    if match(r"^Net\s*:\s*(\S+)", text, path).group(1) != rail:
        raise Unreadable("%s is not the log of %s" % (path, rail))

    def number(label):
        try:
            return float(match(r"^%s\s*:\s*(\S+)" % re.escape(label), text, path).group(1))
        except ValueError:
            raise Unreadable("%s: %s is not a number" % (path, label))

    return {"power_w": number("Total power"), "supply_v": number("Supply voltage"),
            "worst_drop_v": number("Worstcase IR drop"), "percent": number("Percentage drop"),
            "max_current_a": number("Maximum current")}


def read_voltages(path):
    points = []
    with open(need_file(path), newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(rows, start=2):
            try:
                points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot parse line %d" % (path, number))
    if not points:
        raise Unreadable("%s has no points" % path)
    return points


def read_max_current(path):
    largest = None
    with open(need_file(path), newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise Unreadable("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(rows, start=2):
            try:
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise Unreadable("%s: cannot parse line %d" % (path, number))
            if largest is None or current > largest[0]:
                largest = (current, float(row[1]), float(row[2]), row[0])
    if largest is None:
        raise Unreadable("%s has no segments" % path)
    return largest


def read_region(path, name="PD_LANE"):
    units = None
    with open(need_file(path)) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["-"] and len(words) > 1 and words[1] == name and units:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                return [value / units for value in numbers[:4]]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Unreadable("%s has no region %s" % (path, name))


def same(a, b, tolerance):
    return abs(a - b) <= tolerance


def rail_results(rail, ir_dir, drops, nominal):
    log = read_log(os.path.join(ir_dir, rail + ".log"), rail)
    points = read_voltages(os.path.join(ir_dir, rail + ".voltage.csv"))
    current = read_max_current(os.path.join(ir_dir, rail + ".current.csv"))
    supply = log["supply_v"]
    ground = rail == "VSS"
    if ground != (supply == 0.0):
        raise Unreadable("%s.log gives %.3g V, which does not fit a %s rail" % (rail, supply, "ground" if ground else "power"))

    values = [(voltage if ground else supply - voltage, name, x, y) for name, x, y, voltage in points]
    largest = max(value[0] for value in values)
    # several pins can share the worst voltage; the report names one of them
    ties = [value for value in values if value[0] == largest]
    worst = next((value for value in ties if value[1] == drops[rail]["instance"]), ties[0])
    result = {"rail": rail, "points": values, "drop_mv": worst[0] * 1000, "instance": worst[1],
              "x": worst[2], "y": worst[3], "percent": worst[0] / nominal * 100, "power_mw": log["power_w"] * 1000,
              "max_current_ma": current[0] * 1000, "supply_v": supply}

    # the three records of one analysis must agree
    recorded = drops[rail]
    faults = []
    if not same(result["drop_mv"], log["worst_drop_v"] * 1000, 0.051):
        faults.append("log %.2f mV" % (log["worst_drop_v"] * 1000))
    if not same(result["drop_mv"], recorded["mv"], 0.051) or not same(result["percent"], recorded["percent"], 0.001):
        faults.append("report %.2f mV, %.4f %%" % (recorded["mv"], recorded["percent"]))
    if (recorded["instance"], round(recorded["x"], 3), round(recorded["y"], 3)) != (
            worst[1], round(worst[2], 3), round(worst[3], 3)):
        faults.append("report at %s (%.3f, %.3f)" % (recorded["instance"], recorded["x"], recorded["y"]))
    if not same(current[0], log["max_current_a"], log["max_current_a"] * 0.006):
        faults.append("log maximum current %.3g A against %.3g A" % (log["max_current_a"], current[0]))
    if faults:
        raise Unreadable("%s: the voltage file gives %.2f mV at %s (%.3f, %.3f), but %s" % (
            rail, result["drop_mv"], worst[1], worst[2], worst[3], ", ".join(faults)))
    result["limit_percent"] = recorded["limit_percent"]
    return result


# picture

FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202",
    "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f",
    "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404",
    "Z": "1f01020408101f", "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e",
    "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f", " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408", "-": "0000001f000000", "+": "0004041f040400",
    "_": "0000000000001f", ":": "000c0c000c0c00", "/": "00010204081000", "=": "00001f001f0000",
}


def glyph_rows(character):
    code = FONT.get(character)
    if code is None or len(code) != 14:
        raise ValueError("no glyph for %r" % character)
    return [int(code[2 * row:2 * row + 2], 16) for row in range(7)]


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.put(x, y, colour)

    def frame(self, x0, y0, x1, y1, colour, dash=0, gap_colour=None):
        steps = [(x, y0) for x in range(x0, x1 + 1)] + [(x, y1) for x in range(x0, x1 + 1)]
        steps += [(x0, y) for y in range(y0, y1 + 1)] + [(x1, y) for y in range(y0, y1 + 1)]
        for x, y in steps:
            if not dash or ((x + y) // dash) % 2 == 0:
                self.put(x, y, colour)
            elif gap_colour:
                self.put(x, y, gap_colour)

    def text(self, x, y, string, scale=2, colour=(0, 0, 0)):
        for character in string:
            for row, bits in enumerate(glyph_rows(character)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def write(self, path, comment):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n")
            picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            picture.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
            picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            picture.write(chunk(b"IEND", b""))


# viridis, sampled at five points
RAMP = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]


def colour_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def draw_map(result, die, region, top_mv, run_name, path):
    scale = 2
    bin_um = 1.0
    columns = math.ceil(die[0] / bin_um)
    rows = math.ceil(die[1] / bin_um)
    worst = [[None] * columns for _ in range(rows)]
    for drop, _, x, y in result["points"]:
        column = min(int(x / bin_um), columns - 1)
        row = min(int(y / bin_um), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # A bin between two rows of cell pins takes the worst of its neighbours,
    # so that only macros and empty areas stay grey.
    filled = [line[:] for line in worst]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                near = [worst[r][c] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                        if 0 <= r < rows and 0 <= c < columns and worst[r][c] is not None]
                if near:
                    filled[row][column] = max(near)

    left, top = 16, 56
    map_width = columns * scale
    map_height = rows * scale
    bar_x = left + map_width + 20
    picture = Picture(bar_x + 16 + 60, top + map_height + 44)
    picture.text(left, 6, "%s static IR drop, worst %.2f mV (%.2f%%)" % (result["rail"], result["drop_mv"], result["percent"]))
    picture.text(left, 28, "%s, %.1f mW" % (run_name, result["power_mw"]))

    grey = (200, 200, 200)
    for row in range(rows):
        for column in range(columns):
            value = filled[row][column]
            colour = grey if value is None else colour_of(value * 1000 / top_mv)
            y = top + (rows - 1 - row) * scale
            picture.fill(left + column * scale, y, left + (column + 1) * scale, y + scale, colour)

    def pixel(x_um, y_um):
        return left + round(x_um / bin_um * scale), top + map_height - round(y_um / bin_um * scale)

    picture.frame(left - 1, top - 1, left + map_width, top + map_height, (0, 0, 0))
    x0, y1 = pixel(region[0], region[1])
    x1, y0 = pixel(region[2], region[3])
    picture.frame(x0, y0, x1, y1, (255, 255, 255), dash=4, gap_colour=(0, 0, 0))
    cross_x, cross_y = pixel(result["x"], result["y"])
    for offset in range(-7, 8):
        for width in (-1, 0, 1):
            picture.put(cross_x + offset, cross_y + width, (0, 0, 0))
            picture.put(cross_x + width, cross_y + offset, (0, 0, 0))
    for offset in range(-6, 7):
        picture.put(cross_x + offset, cross_y, (255, 255, 255))
        picture.put(cross_x, cross_y + offset, (255, 255, 255))

    # colour bar in mV
    for y in range(map_height):
        picture.fill(bar_x, top + y, bar_x + 16, top + y + 1, colour_of(1 - y / (map_height - 1)))
    picture.frame(bar_x - 1, top - 1, bar_x + 16, top + map_height, (0, 0, 0))
    step = 2 if top_mv <= 16 else 4
    for tick in range(0, int(top_mv) + 1, step):
        y = top + map_height - 1 - round(tick / top_mv * (map_height - 1))
        picture.fill(bar_x + 16, y, bar_x + 21, y + 1, (0, 0, 0))
        picture.text(bar_x + 24, y - 7, "%d" % tick)
    picture.text(bar_x + 20, top - 22, "mV")

    picture.text(left, top + map_height + 10, "die %.2f x %.2f um, PD_LANE dashed, + worst pin" % die)
    picture.write(path, "generated by scripts/ir_results.py from %s: static IR drop of %s" % (run_name, result["rail"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off run's ir folder")
    parser.add_argument("--report", required=True, help="sign-off run's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the run read")
    parser.add_argument("--run", required=True, help="name of the run, as the pictures and tables give it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, run, drops = read_report(args.report, args.def_file)
        region = read_region(args.def_file)
        nominal = read_log(os.path.join(args.ir, "VDD.log"), "VDD")["supply_v"]
        results = [rail_results(rail, args.ir, drops, nominal) for rail in RAILS]
    except Unreadable as error:
        sys.exit("ir_results: %s" % error)

    os.makedirs(args.out, exist_ok=True)
    top_mv = 2 * math.ceil(max(result["drop_mv"] for result in results) / 2)
    for result in results:
        draw_map(result, die, region, top_mv, args.run, os.path.join(args.out, "ir_%s.png" % result["rail"]))

    start, end, length = run["window"]
    with open(os.path.join(args.out, "ir_results.csv"), "w", newline="") as table:
        table.write("# generated by scripts/ir_results.py from %s (%s)\n" % (args.run, args.report))
        writer = csv.writer(table)
        writer.writerow(["rail", "worst_drop_mv", "worst_drop_percent", "limit_percent", "x_um", "y_um", "instance",
                         "rail_power_mw", "total_power_mw", "activity", "window_ns", "max_grid_current_ma"])
        for result in results:
            writer.writerow([result["rail"], "%.2f" % result["drop_mv"], "%.2f" % result["percent"],
                             "%.1f" % result["limit_percent"], "%.3f" % result["x"], "%.3f" % result["y"],
                             result["instance"], "%.1f" % result["power_mw"], "%.2f" % run["power_mw"],
                             "test %s, mode %s, corner %s" % (run["test"], run["mode"], run["corner"]),
                             "%g to %g of %g" % (start, end, length), "%.2f" % result["max_current_ma"]])

    print("ir_results: %s, IR check %s, activity of test %s from %g to %g ns, %.2f mW in all%s" % (
        args.run, run["ir_status"], run["test"], start, end, run["power_mw"],
        " (estimate: SRAM power from typical views)" if run["estimate"] else ""))
    for result in results:
        print("ir_results: %-8s %6.2f mV %5.2f %% (limit %.1f %%) at (%.3f, %.3f) %s, %.1f mW on the rail" % (
            result["rail"], result["drop_mv"], result["percent"], result["limit_percent"], result["x"], result["y"],
            result["instance"], result["power_mw"]))


if __name__ == "__main__":
    main()
