import csv
import re
import sys

def_path, csv_path = sys.argv[1], sys.argv[2]

# pin shape centre, turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

units = None
die = None
pins = []
pin = None
with open(def_path) as def_file:
    in_pins = False
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif not in_pins:
            continue
        elif words[0] == "-":
            pin = {"name": words[1], "direction": "", "special": "SPECIAL" in words, "layer": "", "shape": None, "place": None}
            pins.append(pin)
        if in_pins and pin is not None:
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1].lower()
                elif word == "LAYER" and not pin["layer"]:
                    pin["layer"] = words[index + 1]
                    numbers = [int(number) for number in re.findall(r"-?\d+", line.split(words[index + 1], 1)[1])[:4]]
                    pin["shape"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif word in ("PLACED", "FIXED") and pin["place"] is None:
                    x, y = int(words[index + 2]), int(words[index + 3])
                    pin["place"] = (x, y, words[index + 5])

if units is None or die is None or not pins:
    sys.exit("pin_map: %s has no units, die area or pins" % def_path)

# The supplies enter on the M9 straps under the bumps of the bump map, so
# they have no edge.
rows = []
unplaced = []
for pin in pins:
    if pin["special"]:
        rows.append([pin["name"], pin["direction"], "bumps", pin["layer"], "", ""])
        continue
    if pin["place"] is None or pin["shape"] is None:
        unplaced.append(pin["name"])
        continue
    x, y, orientation = pin["place"]
    dx, dy = TURNS[orientation](*pin["shape"])
    x, y = x + dx, y + dy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    rows.append([pin["name"], pin["direction"], side, pin["layer"], "%.3f" % (x / units), "%.3f" % (y / units)])

if unplaced:
    sys.exit("pin_map: %d pins are not placed, the first %s" % (len(unplaced), ", ".join(unplaced[:5])))

with open(csv_path, "w", newline="") as csv_file:
    csv_file.write("# pin map written by flow/pin_map.py from the final layout's DEF\n")
    writer = csv.writer(csv_file)
    writer.writerow(["port", "direction", "side", "layer", "x_um", "y_um"])
    writer.writerows(rows)

counts = {}
for row in rows:
    counts[row[2]] = counts.get(row[2], 0) + 1
print("pin_map: %d ports, %s" % (len(rows), ", ".join("%d %s" % (counts[side], side) for side in sorted(counts))))
